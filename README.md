# Erodium-RDO

Erodium-RDO is the frequency-multiplexed charge-sensor readout of a
spin-qubit control chip, taken from SystemVerilog to GDS on IHP SG13G2
at 125 MHz. It reads four RF feedlines, each sampled by a 12-bit ADC at
125 MS/s, mixes every sample against one NCO for each sensor (TONES = 4
sensors a feedline in this release), integrates and thresholds each shot
into one outcome bit per sensor, and between shots fits each sensor's
Coulomb-peak flank from a 40-point sweep and moves its gate through the
bias DACs. The design has two levels: `erodium_channel`, a hardened
partition placed four times, and `erodium_top`, with the shot sequencer,
the DAC interface, statistics, a 2,048-entry result buffer and an
AHB-Lite slave. It holds 16 SRAMs.

![Routed top level with its four channels, drawn by make pictures from the GDS of commit 1111be7](doc/erodium_top.png)

## Status

Both levels are signed off. A whole run of `signoff` on the routed
channel ended SIGNOFF PASS (28 checks), and a whole run on the routed
top, with that channel as its hardened block, ended SIGNOFF PASS
(30 checks). Both runs were made on the layouts built from commit
1111be7, whose layout inputs later commits leave unchanged, and every
figure below comes from them or from the project's own checks on the
same layouts. The testbench cases were rewritten while the top's run
was under way and committed in e41c3af; with them,
`signoff run --only bench,coverage,mutants` passes at both levels. RTL freeze is declared at commit b554973; later RTL
changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | From |
|---|---|---|---|
| Clock | 125 MHz, setup at slow with 5% OCV | setup slack +0.973 ns (channel), +0.255 ns (top) | sign-off |
| Hold, slow, typical and fast, func and shift | 0 ns | +0.051 ns (channel), +0.099 ns (top) | sign-off |
| Flat timing over both levels, every mode and corner | setup and hold met | setup +0.243 ns, hold +0.087 ns | `make check-flat-timing` |
| clk_smp skew over both levels | 0.6 ns | 0.449 ns at slow | `make check-clocks` |
| clk_smp insertion, top and channel sinks | 3.0 ns, 5.1 ns | 2.48 ns, 2.71 ns at slow | `make check-clocks` |
| Hold buffers, share of cell area | 2% a level | top 1.99%, channel 0.67% | `make check-hold` |
| Channel starting utilization | 66% | 65.9% | `make check-gap` |
| Gap between channels | 30 um | 30.00 um | `make check-gap` |
| Static IR drop | 1.5% a level | channel 0.071%, top 0.174% | sign-off |
| Outcome latency | 8 cycles | 7 cycles | testbench, workload run |
| Fit cycles a sensor | 64 | 45 | testbench, workload run |
| Die area | 7 mm2 | 6.52 mm2 (3,610 x 1,807 um) | sign-off |
| Cells (estimate 132,000) | nearest TONES | 135,180 over both levels at TONES = 4 (30,013 a channel, 20,030 at the top, after synthesis) | sign-off |
| DRC and LVS | clean | clean at both levels | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | channel 28/30, 15/20; top 28/30, 19/20 | sign-off, function checks |
| Line and branch coverage | 90% | 99.6% and 99.7% (channel), 99.7% and 99.6% (top) | sign-off |

Closed: both levels are synthesized at full size, placed, clock-tree
built, routed with no router violation, streamed to GDS and signed off
as above; the testbench passes its eight runs in Verilator and, in four
states, in the simulator; the own checks pass (`make checks`).

Open and known weaknesses:

- The kit's extraction rules hold one nominal model. The slow and fast
  parasitics of the flow are that extraction scaled by 1.12 and 0.88,
  as sign-off scales it, and the ECO stage repairs on the nominal one,
  with margins.
- Hold buffers at the top stand at 1.99% of its cell area, close to
  the limit of 2%.
- Mutants that survive (both bars are met: top 28 of 30 and 19 of 20
  in control logic, channel 28 of 30 and 15 of 20). At the top: the
  DAC_WRITE queue's level bit 1, because at the specified clock rates a
  single AHB transfer reaches the queue only every 20 cycles and the
  queue never holds two words; the fit's trace-valid input; a clock
  mux's scan input, seen only in shift mode. In the channel: the
  sweep-capture mask of point position 0, whose only effect is
  rewritten before the bank can be read; the fit's result mask reset,
  flank-closing condition and result-status condition; the channel
  control's GATE_CODE slot conditions, which act only while a GATE_CODE
  write waits behind a full DAC queue; and a register-window issue
  condition that needs two window reads closer together than the bridge
  issues them.
- The channel's port budget for the ADC input was derived from the
  planned 1.1 ns to the channel clock pin; the built tree takes 1.20
  to 1.38 ns. Flat timing of the whole path meets hold at every corner.
- Equivalence of the channel treats unknown values of the RTL as free
  (reads of tone arrays past TONES - 1 in unreachable states).

## Building

The tools the project needs are the `signoff` command (the project's
sign-off), the four team tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
Verilator, GNU make and Python 3, and the IHP SG13G2 PDK with the
OpenROAD flow's platform files for it.

| Command | Result |
|---|---|
| `make` | Both levels from RTL to routed GDS and pictures, under `build/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode, for each level, under `build/handoff/` |
| `make bench` | The eight testbench runs in the simulator, in four states |
| `make checks` | The project's own checks: scan shift, four-state reset, flat timing, clocks, hold buffers by cause, gap and utilization |
| `make equivalence` | Synthesized and final netlists proved equal to the RTL |
| `make signoff` | Every level rebuilt to GDS, then the whole sign-off of each level and the own checks |
| `make ci` | The test command: what CI runs at every landing |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels beside the flow at full size through detailed routing,
then the routed-flow check, `signoff run --early` on each placed layout,
the floorplan and scan check, equivalence of the final netlists and the
own reset and scan simulations. `.ci/run` installs what it uses and
calls it. From an empty clone with an empty home folder, `.ci/run`
passed in about 10 minutes on commit a3ebb23.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script per layout stage, settings by level |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The own checks and the floorplan check |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, pending list |
| `doc/` | Specification, interface and register reference, integration notes, review table |
| `runs/` | Table and records of the runs that decided something |
