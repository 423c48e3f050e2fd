# ============================================================================
# mutant_miter.py : miter of a design and its mutant, as AIGER
# ============================================================================

import os

from pyosys import libyosys as ys


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise SystemExit(f"mutant_miter: {name} is not set")
    return value


top = setting("PROOF_TOP")
out = setting("PROOF_OUT")
clock = setting("PROOF_CLOCK")
reset = setting("PROOF_RESET")
reset_cycles = int(setting("PROOF_RESET_CYCLES", "3"))
held = setting("PROOF_HELD", "").split()
defines = setting("PROOF_DEFINES", "").split()
models = setting("PROOF_MODELS")
boxes = setting("PROOF_BOX_LIBS", "").split()
sources = {"gold": setting("PROOF_GOLDEN").split(), "gate": setting("PROOF_MUTANT").split()}

GATE_CELL = "\\sg13g2_slgcp_1"


def name(text):
    return ys.IdString(text)


def run(design, command):
    ys.run_pass(command, design)


def key(signal):
    return ys.log_signal(signal)


# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# A flip-flop behind a latch clock gate takes the edge of the free clock when
# the gate's enable, sampled at that edge, is high. Each such flip-flop gets
# the free clock and a hold multiplexer, and the gate cell goes, so that the
# model has one clock.
def ungate_clocks(module):
    gates = {}
    for cell in list(module.selected_cells()):
        if cell.type.str() != GATE_CELL:
            continue
        enable = module.addWire(name(f"$ungate${cell.name.str()}$enable"), 1)
        module.addOr(name(f"$ungate${cell.name.str()}$or"), cell.getPort(name("\\GATE")),
                     cell.getPort(name("\\SCE")), ys.SigSpec(enable))
        gates[key(cell.getPort(name("\\GCLK")))] = (cell, ys.SigSpec(enable))

    # A gate clocked by another gate is not expected
    for cell, _ in gates.values():
        if key(cell.getPort(name("\\CLK"))) in gates:
            raise SystemExit(f"mutant_miter: {cell.name.str()} is clocked by a gate")

    moved = 0
    for cell in list(module.selected_cells()):
        if not cell.hasPort(name("\\CLK")) or cell.type.str() == GATE_CELL:
            continue
        found = gates.get(key(cell.getPort(name("\\CLK"))))
        if found is None:
            continue
        if cell.type.str() not in ("$dff", "$adff", "$aldff", "$dffsr"):
            raise SystemExit(f"mutant_miter: {cell.name.str()} ({cell.type.str()}) behind a gate")
        gate, enable = found
        data = cell.getPort(name("\\D"))
        width = data.size()
        held_data = module.addWire(name(f"$ungate${cell.name.str()}$d"), width)
        module.addMux(name(f"$ungate${cell.name.str()}$mux"), cell.getPort(name("\\Q")), data,
                      enable, ys.SigSpec(held_data))
        cell.setPort(name("\\D"), ys.SigSpec(held_data))
        cell.setPort(name("\\CLK"), gate.getPort(name("\\CLK")))
        moved += 1

    for cell, _ in gates.values():
        module.remove(cell)

    # No other load may remain on a gated clock
    for cell in module.selected_cells():
        for port, signal in cell.connections_.items():
            if key(signal) in gates:
                raise SystemExit(f"mutant_miter: {cell.name.str()} reads a gated clock at {port.str()}")
    print(f"mutant_miter: {len(gates)} clock gates, {moved} flip-flops moved to their enables")


# ----------------------------------------------------------------------------
# Held inputs
# ----------------------------------------------------------------------------

# The port stays, unread, and its old wire is driven low
def hold(module, port):
    wire = module.wire(name("\\" + port))
    if wire is None or not wire.port_input:
        raise SystemExit(f"mutant_miter: {module.name.str()} has no input {port}")
    module.rename(wire, name(f"$proof${port}"))
    replacement = module.addWire(name("\\" + port), wire.width)
    replacement.port_input = True
    wire.port_input = False
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.State.S0, wire.width))
    module.fixup_ports()


# Undefined bits, such as reads past the end of the tone arrays, are zero.
# Flip-flops without a start value start free. A flip-flop that starts
# free leaves undefined constants after opt, which the AIGER writer
# refuses, so they are set to zero once more after mapping.
def lower(design):
    run(design, "async2sync")
    run(design, "techmap")
    run(design, "setundef -undriven -zero")
    run(design, "setundef -zero")
    run(design, "opt -fast")
    run(design, "dffunmap")
    run(design, "aigmap")
    run(design, "setundef -zero")
    run(design, "opt_clean")


# ----------------------------------------------------------------------------
# Each side
# ----------------------------------------------------------------------------

for side, files in sources.items():
    design = ys.Design()
    run(design, f"read_verilog -sv {models}")
    for lib in boxes:
        run(design, f"read_liberty -lib {lib}")
    options = " ".join(f"-D {define}" for define in defines)
    run(design, f"read_slang --ignore-assertions {options} --top {top} {' '.join(files)}")
    run(design, f"hierarchy -top {top}")
    run(design, "proc")
    run(design, "flatten")
    run(design, "opt_clean")
    module = design.module(name("\\" + top))
    ungate_clocks(module)
    run(design, "opt_clean")
    run(design, "memory")

    # Macros become ports: their outputs are inputs that both sides share,
    # and their inputs are outputs that are compared
    run(design, f"expose -evert {top}/t:RM_*")
    module = design.module(name("\\" + top))
    for port in held:
        hold(module, port)
    run(design, "opt_clean")

    # Start values are those at the end of the reset. A flip-flop that the
    # reset does not set keeps x and starts free.
    run(design, f"sim -clock {clock} -resetn {reset} -rstlen {reset_cycles} -n {reset_cycles} -w {top}")
    run(design, f"rename {top} {side}")
    run(design, f"write_rtlil {out}/{side}.il")

# ----------------------------------------------------------------------------
# Both sides and their miter
# ----------------------------------------------------------------------------

# Each side is lowered from its file, so that both list their ports in the
# same order
for side in sources:
    design = ys.Design()
    run(design, f"read_rtlil {out}/{side}.il")
    lower(design)
    run(design, f"write_aiger -zinit {out}/{side}.aig")

design = ys.Design()
run(design, f"read_rtlil {out}/gold.il {out}/gate.il")
run(design, "miter -equiv -flatten gold gate miter")
run(design, "hierarchy -top miter")
lower(design)
run(design, f"write_rtlil {out}/miter.il")
run(design, f"write_aiger -zinit -ywmap {out}/miter.ywmap {out}/miter.aig")
