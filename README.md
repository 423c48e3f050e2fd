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

![Routed top level with its four channels, drawn by make pictures from the GDS of run 09 (commit c64d1b1)](doc/erodium_top.png)

## Releases

Each release is named by the commit whose layouts were built and signed
off, and by the commit that holds its documents and records.

| Release | Layouts and sign-off | Documents and records | Run | Record |
|---|---|---|---|---|
| 1.0 | bf439a0 | ae31206 | 07 | [runs/08_release.rst](runs/08_release.rst) |
| 1.1 | c64d1b1 | 382e44f | 09 | [runs/09_release_1_1.rst](runs/09_release_1_1.rst) |

Release 1.1 is the design of commit c64d1b1, built from an empty build
folder with one `make signoff` (run 09). Both levels ended SIGNOFF PASS
(29 checks at the channel, 30 at the top), and `make
report-power` and every project check (`make checks`) passed on the
same layouts. Against release 1.0 it repairs hold only on the routed
layouts and only where it misses, times them on the same extraction as
sign-off, clocks each DAC queue entry through its own clock gate, and
carries the round invariants as assertions in the RTL. The commits after
c64d1b1 change documents, run records and `runs/signoff.csv`, which
sign-off wrote, and no input of the layouts or of sign-off's checks.
`.ci/run` passed from an empty clone of commit 382e44f (record of run 09). The
hold report is [runs/09_hold_buffers.txt](runs/09_hold_buffers.txt), the
power report [runs/09_power.txt](runs/09_power.txt), and the integration
notes for the chip team are [doc/integration.rst](doc/integration.rst).

Every figure below comes from run 09 (commit c64d1b1), with release 1.0
(run 07, commit bf439a0) beside it.

| Target | Limit | Release 1.1 | Release 1.0 | From |
|---|---|---|---|---|
| Clock | 125 MHz, setup at slow with 5% OCV | setup slack +0.311 ns (channel), +0.559 ns (top) | +0.179 ns, +0.616 ns | sign-off |
| Hold, slow, typical and fast, func and shift | 0 ns | +0.041 ns (channel), +0.028 ns (top) | +0.085 ns, +0.074 ns | sign-off |
| Flat timing over both levels, every mode and corner | setup and hold met | setup +0.310 ns, hold +0.037 ns | +0.205 ns, +0.073 ns | `make check-flat-timing` |
| clk_smp skew over both levels | 0.6 ns | 0.246 ns at slow | 0.195 ns | `make check-clocks` |
| clk_smp insertion, top and channel registers | 3.0 ns, 5.1 ns | 2.32 ns, 2.22 ns at slow | 2.22 ns, 2.23 ns | `make check-clocks` |
| Hold buffers, share of standard-cell area | 2% a level | top 0.38%, channel 0.37% | 0.67%, 0.86% | `make check-hold`, [runs/09_hold_buffers.txt](runs/09_hold_buffers.txt) |
| Channel port windows on the built top | within the channel's budgets | 60 of 60 windows | 60 of 60 | `make check-budgets` |
| Channel starting utilization | 66% | 66.0% | 66.0% | `make check-gap` |
| Gap between channels | 30 um | 30.00 um | 30.00 um | `make check-gap` |
| Channel outline | at most 964,000 um2 | 963,560 um2 (870 x 1,107.54 um) | same | sign-off |
| Die area | 7 mm2 | 6.52 mm2 (3,610 x 1,807 um) | same | sign-off |
| Static IR drop | 1.5% a level | channel 0.079%, top 0.157% | 0.079%, 0.160% | sign-off |
| Power at the workload, typical corner | none set | 92.2 mW over the block | 97.3 mW | sign-off, `make report-power` |
| Outcome latency | 8 cycles | 7 cycles | 7 cycles | testbench, workload run |
| Fit cycles a sensor | 64 | 45 (53 at most over the runs) | same | testbench |
| Cells (estimate 132,000) | nearest TONES | 133,506 at TONES = 4 | 134,724 | sign-off |
| DRC and LVS | clean | clean at both levels | clean | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | channel 29/30, 16/20; top 30/30, 19/20 | 29/30, 16/20; 30/30, 19/20 | sign-off |
| Line and branch coverage | 90% | 99.6% and 99.7% (channel), 99.7% and 99.6% (top) | same | sign-off |

The cell figure is sign-off's count of the synthesized cells of both
levels with buffers and ties left out, 4 x 28,972 + 17,618 = 133,506. Counting every cell
after synthesis gives 4 x 30,050 + 18,491 = 138,691.

Sign-off's report also gives two clock figures that the limits above do
not cover. Its clock_latency_ns (3.739 ns at the top, 3.747 ns in
release 1.0) is the largest mean arrival at the registers over clocks,
modes and corners, which is scan_clk in shift mode at the slow corner,
counted from the scan_clk port through the shift-mode muxes. Its
clock_skew_ns (1.172 ns at the top, 1.109 ns in release 1.0) is the
spread of the clk_smp arrivals over all of the top's clock sinks in
func mode at the slow corner, and scan_clk in shift mode spreads as far. That count includes the two divider
flip-flops, which are clocked at the root of the tree by design
(specification, section 2.3), at 1.126 ns. The project's clk_smp
figures of the table above leave those two out and take the registers
of both levels, so they are the ones to set against the 3.0 ns and
0.6 ns limits. At the channel, sign-off gives 1.335 ns and 0.122 ns,
counted from the channel's clock pin.

## Closed

- Both levels are synthesized at full size, placed, given clock trees,
  routed with no router violation, streamed to GDS and signed off as
  above, from one `make signoff` at one commit.
- The channel's outline is fixed in its settings, and its port budgets
  are measured on the built top for each corner (specification,
  section 8.2).
- Hold is repaired only on the routed layouts, with each corner's
  parasitics and port windows, and only at the ends that miss the
  margin. Hold buffers fell from 399 to 156 in the channel and from 330
  to 184 at the top (specification, section 8.5). The ECO's margin is
  derived from the measured difference between the flow's hold slack and
  sign-off's (section 8.6).
- The flow times its routed layouts on OpenROAD's extraction, which is
  what sign-off runs. On the router's own extraction one hold path read
  0.074 ns better than at sign-off.
- Each entry of the DAC queues is clocked through its own clock gate.
  The top's own power at the workload fell from 13.29 mW to 8.31 mW
  (`make report-power`), and sign-off's figure for the block from
  97.3 mW to 92.2 mW (specification, section 7.2).
  `make erodium_top-equivalence-release` proved the synthesized top equal
  to the RTL of release 1.0 with scan_en held at 0.
- The round invariants of the fit and the channel control, and two
  rules of the channel's register port, stand as assertions in the RTL
  of those modules and again in a checker bound from the testbench.
  Sign-off's bench at both levels and the top's gate-level runs judge
  the assertions in the RTL, and `make bench`, `make bench-channel` and
  `make bench-gates` judge both. All of them passed in run 09, and the
  synthesized netlists of both levels are byte-identical with and
  without the assertions.
- A channel-control fault found by the testbench (step words of sweep
  point 39 sent to the DAC after the point closed) is fixed, with the
  sweep_end run that shows it.
- The hand-off views of both levels are built by `make handoff`
  (integration notes, section 2).

## Open and known weaknesses

- The kit's extraction rules hold one nominal model. The slow and fast
  parasitics of the flow and of sign-off are that extraction scaled by
  1.12 and 0.88.
- Single hold ends still read up to 0.020 ns less at sign-off than in
  the flow at the fast corner. The ECO's hold floor of 0.03 ns covers
  this, and run 09's hold slack at sign-off is +0.041 ns (channel) and
  +0.028 ns (top).
- In the channel, 43 hold buffers on port paths are needed by the early
  edges of the channel's port budgets and by no scene of the assembled
  chip. Those edges lie 0.18 to 0.33 ns before the earliest windows of
  the built top, because the budgets were set over two earlier builds
  and widened (specification, sections 8.2 and 8.5).
- Sign-off's mutant runs read the RTL without its assertions, so the
  round invariants judge no mutant there. They are not reached in the
  channel's netlist at all, where the fit and the control are flattened.
- At TONES = 3 the sweep_end run takes 65 cycles a sensor for a fit
  round, one over the goal of 64, because step words of the sweep can
  still wait in the DAC queues when the round starts. This release is
  built at TONES = 4, where the same run takes 53. The miss is in the
  pending list.
- Sign-off's equivalence of the RTL with the final netlists is not a
  full proof: 384 of 11,574 compare points of the channel and 32 of 16,712 of the top
  rest on 20,000 random cycles. `make equivalence`, run on run 09's
  netlists, proved all four netlists equal to the RTL, with scan_en held
  at 0, registers matched freely and an unknown value of the RTL taken
  as any value.
- The proof against release 1.0's RTL needed the DAC queue entries of a
  netlist copy renamed to their release names. On the netlist as written
  the equivalence checker found no partner for them and gave no answer.
- Six mutants survive sign-off's run, the same in run 09 as in run 07. Four were argued unreachable from
  the ports by reading the RTL, and no simulation or proof backs these
  arguments. Two can be reached, but change no value at the top's ports
  that the interface and register reference defines. One of them, the
  register-window mutant, fails the assertion register_ready_pulse,
  which sign-off's mutant runs leave out.
  - Fit result mask without reset (channel): every fit start reloads the
    mask, and before the first start a stale mask only holds the fit busy,
    which changes no register or port. Unreachable.
  - Fit flank sums updated on every gated edge (channel, control): a
    tone's trace words arrive on consecutive cycles, so the extra updates
    fall before its first word, which restarts the sums, or on the
    snapshot edge after its last, which takes the sums from before.
    Unreachable.
  - Fit result registers loaded on every gated edge (channel, control):
    they still hold the right values in the one cycle in which
    result_valid is high, and every reader uses them only in that cycle.
    Unreachable.
  - Fit point stage loaded on every gated edge (top, in u_channel_3):
    everything that reads it is qualified by point_word_valid, and at
    those cycles it holds the same values as the design. Unreachable.
  - Sweep-capture mask at group member 0 (channel, control): member 0's
    write also fills bits 31:24 of its trace word. The member 1 write of
    the same word rewrites them before the banks swap after point 39, so
    a sweep that runs to its end shows no difference. A sample-domain
    reset between the two writes can swap the banks and expose the byte
    in a trace word, which the reference leaves undefined after reset.
  - Register-window issue condition inverted (channel, control): a
    window read then returns reg_ready for three cycles instead of one at
    the channel's pins. The top's register block uses reg_ready only
    while its own reg_valid is high, which drops after the first, and the
    bus bridge presents no new access before the pulses end, so it was
    not shown to reach the top's ports. The register-port assertion
    register_ready_pulse (specification, section 3.6) fails on the same
    change in six of the ten runs of `make bench-channel` and of
    sign-off's bench.

## Building

The tools the project needs are the `signoff` command (the project's
sign-off), the four team tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
Verilator, GNU make and Python 3, and the IHP SG13G2 PDK with the
OpenROAD flow's platform files for it.

| Command | Result |
|---|---|
| `make` | Both levels from RTL to routed GDS and pictures, under `build/` |
| `make handoff` | GDS, netlists, SDC by mode, SPEF and Liberty by corner, LEF and scan chains for each level, under `build/handoff/` |
| `make bench` | The ten testbench runs in the simulator, in four states, with the invariant checker |
| `make bench-channel`, `make bench-gates` | The same runs with the channel as the design, and on the final top netlist |
| `make checks` | The project's own checks: scan shift, four-state reset, flat timing, clocks, hold buffers by scene and cause, gap and utilization, channel port budgets |
| `make equivalence` | Synthesized and final netlists proved equal to the RTL |
| `make erodium_top-equivalence-release` | The synthesized top proved equal to the RTL of release 1.0, with scan_en held at 0 |
| `make report-power` | Power of each level by group of cells, at the activity of sign-off's power check, after `make signoff` |
| `make signoff` | Both levels built to GDS, then the whole sign-off of each level, the power report and the own checks |
| `make ci` | The test command: what CI runs at every landing |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels beside the flow at full size through detailed routing and
the final views, then the routed-flow check, `signoff run --early` on
each placed layout, the floorplan and scan check, equivalence of the
final netlists, the channel's port budgets on the built top, the own
reset and scan simulations and the bad-input runs of the own checks.
`.ci/run` installs what it uses and calls it. The runs of `.ci/run` from
an empty clone are listed in the release record.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, invariant checker, reference model, generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script per layout stage, settings by level, hand-off views, port budgets |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The own checks, the floorplan check and the hand-off file lists |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, pending list |
| `doc/` | Specification, interface and register reference, integration notes, review table |
| `runs/` | Table and records of the runs that decided something |
