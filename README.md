# Erodium-RDO

Erodium-RDO is the frequency-multiplexed charge-sensor readout of a
spin-qubit control chip, taken from SystemVerilog to GDS on IHP SG13G2
at 125 MHz. It reads four RF feedlines, each sampled by a 12-bit ADC at
125 MS/s, mixes every sample against one NCO for each sensor,
integrates and thresholds each shot into one outcome bit per sensor,
and between shots fits each sensor's Coulomb-peak flank from a 40-point
sweep and moves its gate through the bias DACs. Each product has two
levels: a channel, a hardened partition placed four times, and a top,
with the shot sequencer, the DAC interface, statistics, a 2,048-entry
result buffer and an AHB-Lite slave. It holds 16 SRAMs.

## Products

The same RTL is built as two products. Release 1.1 reads four sensors a
feedline (TONES = 4) and is the build nearest the requirements' estimate
of 132,000 cells. Release 2.0, the six-tone derivative, reads the 24
sensors that the requirements describe (TONES = 6), under its own level,
module and view names, so that no view of one product can be linked into
the other (specification, section 11).

| Product | Levels | TONES, sensors | Cells, sign-off's count | Die |
|---|---|---|---|---|
| Release 1.1 | `erodium_channel`, `erodium_top` | 4, 16 | 133,506 = 4 x 28,972 + 17,618 | 3,610 x 1,807 um, 6.52 mm2 |
| Release 2.0 | `erodium6_channel`, `erodium6_top` | 6, 24 | 173,861 = 4 x 38,273 + 20,769 | 3,727 x 1,864 um, 6.95 mm2 |

Sign-off counts the synthesized cells of both levels with buffers and
ties left out. Against the estimate of 132,000 cells, release 1.1 is
1.1% over and release 2.0 31.7% over. The estimate was made for
six tones before any synthesis; a tone costs about 4,700 cells in a
channel and 1,700 at the top, where the plan assumed about 3,500 in all
(design review, D3).

![Release 2.0: routed top level with its four channels, drawn by make pictures from the GDS of run 10 (commit 62451ce)](doc/erodium6_top.png)

![Release 1.1: routed top level with its four channels, drawn by make pictures from the GDS of run 09 (commit c64d1b1)](doc/erodium_top.png)

## Releases

Each release is named by the commit whose layouts were built and signed
off, and by the commit that holds its documents and records.

| Release | Product | Layouts and sign-off | Documents and records | Run | Record |
|---|---|---|---|---|---|
| 1.0 | four tones | bf439a0 | ae31206 | 07 | [runs/08_release.rst](runs/08_release.rst) |
| 1.1 | four tones | c64d1b1, again at 62451ce | 382e44f, 9d587f4 | 09, 10 | [runs/09_release_1_1.rst](runs/09_release_1_1.rst) |
| 2.0 | six tones | 62451ce | 9d587f4 | 10 | [runs/10_release_2_0.rst](runs/10_release_2_0.rst) |

Run 10 built commit 62451ce from an empty build folder with one `make
signoff`, which built and signed off the four levels of both products
and ran `make report-power` and `make checks` on the same layouts. All
four levels ended SIGNOFF PASS, with 29 and 30 checks passed at release
1.1's channel and top and 28 and 30 at release 2.0's, whose channel
limits set no goal. Release 1.1's layouts of run 10 are byte-identical to those of run 09 (final DEF and GDS of
both levels), so release 1.1 keeps its run-09 figures below. The
commits after 62451ce change documents, run records and
`runs/signoff.csv`, which sign-off wrote, and no input of the layouts or
of sign-off's checks. `.ci/run` passed from an empty clone of commit
9d587f4 (the records of run 10) with an empty HOME in 25 minutes 37
seconds, for both products. The hold report of
release 2.0 is [runs/10_hold_buffers.txt](runs/10_hold_buffers.txt)
(release 1.1's, unchanged, is
[runs/09_hold_buffers.txt](runs/09_hold_buffers.txt)),
the power report [runs/10_power.txt](runs/10_power.txt), the port
windows [runs/10_port_budgets.txt](runs/10_port_budgets.txt), and the
integration notes for the chip team are
[doc/integration.rst](doc/integration.rst) (section 13 for release 2.0).

The figures below come from run 10 (commit 62451ce) for release 2.0 and
from run 09 (commit c64d1b1) for release 1.1.

| Target | Limit | Release 2.0 | Release 1.1 | From |
|---|---|---|---|---|
| Clock | 125 MHz, setup at slow with 5% OCV | setup slack +0.095 ns (channel), +0.155 ns (top) | +0.311 ns, +0.559 ns | sign-off |
| Hold, slow, typical and fast, func and shift | 0 ns | +0.045 ns (channel), +0.026 ns (top) | +0.041 ns, +0.028 ns | sign-off |
| Flat timing over both levels, every mode and corner | setup and hold met | setup +0.113 ns, hold +0.017 ns | +0.310 ns, +0.037 ns | `make check-flat-timing` |
| clk_smp skew over both levels | 0.6 ns | 0.398 ns at slow | 0.246 ns | `make check-clocks` |
| clk_smp insertion, top and channel registers | 3.0 ns, 5.1 ns | 2.83 ns, 2.57 ns at slow | 2.32 ns, 2.22 ns | `make check-clocks` |
| Hold buffers, share of standard-cell area | 2% a level | top 0.23%, channel 0.17% | 0.38%, 0.37% | `make check-hold`, [runs/10_hold_buffers.txt](runs/10_hold_buffers.txt) |
| Scan hold buffers at the top needed only by the ECO margin | none set | 17 of 116 | 72 of 142 | `make check-hold` |
| Channel port windows on the built top | within the channel's budgets | 72 of 72 windows | 60 of 60 | `make check-budgets` |
| Channel starting utilization | 66% | 66.0% | 66.0% | `make check-gap` |
| Gap between channels | 30 um, with a VDD and a VSS strap | 28.80 um | 30.00 um | `make check-gap` |
| Channel pitch | whole sites and strap pitches | 928.8 um, 1,935 sites, ten of 92.88 um | 900 um, 1,875 sites, ten of 90 um | `make check-floorplan` |
| Channel outline | release 1.x only: 964,000 um2 | 1,204,308 um2 (900 x 1,338.12 um) | 963,560 um2 (870 x 1,107.54 um) | sign-off |
| Die area | 7 mm2 | 6.945 mm2 | 6.52 mm2 | sign-off |
| Static IR drop | 1.5% a level | channel 0.072%, top 0.056% | 0.079%, 0.157% | sign-off |
| Power at the workload, typical corner | none set | 126.4 mW over the block | 92.2 mW | sign-off, `make report-power` |
| Outcome latency | 8 cycles | 7 cycles | 7 cycles | testbench |
| Fit cycles a sensor | 64 | 41 at most over the runs | 53 at most | testbench |
| Result read-out, a shot on all feedlines | 4 x TONES x 17 hclk cycles | 330 of 408 | 241 of 272 | testbench, workload run |
| Cells (estimate 132,000) | nearest TONES for release 1.x | 173,861 at TONES = 6 | 133,506 at TONES = 4 | sign-off |
| DRC and LVS | clean | clean at both levels | clean | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | channel 29/30, 16/20; top 30/30, 19/20 | same | sign-off |
| Line and branch coverage | 90% | 99.6% and 99.7% (channel), 99.7% and 99.6% (top) | same | sign-off |

The read-out figure of release 1.1 was measured with the testbench of
run 10 on the same RTL, since run 09's testbench did not check the rate.

Sign-off's report also gives two clock figures that the limits above do
not cover. Its clock_latency_ns (4.590 ns at release 2.0's top, 3.739 ns
at release 1.1's) is the largest mean arrival at the registers over
clocks, modes and corners, which is scan_clk in shift mode at the slow
corner, counted from the scan_clk port through the shift-mode muxes.
Its clock_skew_ns (1.403 ns and 1.172 ns) is the spread of the clk_smp
arrivals over all of the top's clock sinks in func mode at the slow
corner, the two divider flip-flops included, which are clocked at the
root of the tree by design (specification, section 2.3). The project's
clk_smp figures of the table above leave those two out and take the
registers of both levels, so they are the ones to set against the
3.0 ns and 0.6 ns limits.

## Closed

Release 2.0, the six-tone derivative:

- Both derivative levels are synthesized at full size from the same RTL
  as release 1.1 with `ERODIUM_DERIVATIVE`, placed, routed with no router
  violation, streamed to GDS and signed off, from the same `make
  signoff` as release 1.1. Release 1.1's synthesized netlists stayed
  byte-identical through the changes of the RTL, and its layouts of run
  10 are byte-identical to run 09's.
- The derivative has its own module, LEF macro, GDS cell, Liberty cell
  and hand-off names, with no wrapper level (design review, D2).
- The channel's outline comes from a 66% starting utilization, on a
  pitch of whole sites and strap pitches, which the floorplan check
  reports for every origin, pin and gap (D1).
- The top band was redesigned for six tones: the rows under the channels
  are kept free of the band's logic during global placement and the
  SRAMs stand in pairs at the die's ends. Global-route overflow fell
  from 23,825 tracks to a few hundred, and the clk_smp registers from
  3.35 ns to 2.83 ns after the port (specification, section 11.3).
- The channel's port budgets are measured on the derivative's own built
  tops, each corner's window widened by 0.10 ns early and 0.20 ns late,
  and the top's flow bounds the long paths to and from the channels so
  that its windows stay inside them (specification, section 11.4).
- The bench runs every case at six tones, with the result read-out rate
  checked in the workload run. Coverage and mutants pass at every level.
- The hand-off views of both products are built by `make handoff`
  (integration notes, section 13).

Release 1.1, unchanged from run 09:

- Hold is repaired only on the routed layouts, with each corner's
  parasitics and port windows, and only at the ends that miss the
  margin (specification, section 8.5). The flow times its routed
  layouts on OpenROAD's extraction, which is what sign-off runs.
- Each entry of the DAC queues is clocked through its own clock gate,
  and the round invariants stand as assertions in the RTL, judged by
  sign-off's bench and the gate-level runs.

## Open and known weaknesses

Both products:

- The kit's extraction rules hold one nominal model. The slow and fast
  parasitics of the flow and of sign-off are that extraction scaled by
  1.12 and 0.88.
- Single hold ends read up to 0.020 ns less at sign-off than in the
  flow at the fast corner. The ECO's hold floor of 0.03 ns covers this;
  the smallest hold slack at sign-off is +0.026 ns (release 2.0's top).
- Sign-off's mutant runs read the RTL without its assertions, so the
  round invariants judge no mutant there, and they are not reached in
  the channel's netlist, where the fit and the control are flattened.
- The RTL of releases 1.1 and 2.0 misses the fit budget where step words
  or bus writes wait in a channel's DAC queue. With the present testbench
  it takes the sweep_end run to 69 cycles a sensor at TONES = 3 (pending
  list) and the queues run to 72 at four tones and 58 at six. The RTL
  change to the channel's DAC words (specification, section 3.7) meets
  the budget in every run at TONES = 3 to 7, with 50 cycles a sensor at
  the most; it is not yet built or signed off.
- The testbench reaches the register DAC queue at two words at the most.
  The bus brings one DAC_WRITE in at most every 8 hclk cycles, no faster
  than the queue's turns, so the stated wait of a DAC_WRITE that finds
  the queue full is never measured (specification, section 3.7).
- In a scan shift of the top's netlist, the scrambled top drives random
  accesses into the channels' register ports, and the register-port
  rules, which the RTL and the checker judge whenever rst_n is high, stop
  the round_resets run. In RTL the shift loads no flip-flop, since the
  chains are stitched in the layout, and the run passes.
- Sign-off's equivalence of the RTL with the final netlists rests in
  part on random cycles: the next states of 384 of 3,669 registers in release 1.1's channel and 553 of 4,939 in release 2.0's, and 32 registers at each top, rest on 64 random runs of 20,000 cycles. `make equivalence` proved all
  eight netlists of both products equal to the RTL with scan_en held at
  0. The six-tone channel is proved without the checker's pulse guard,
  which gave no answer after 758 s with it (tools notes), so glitches on
  its clock and reset nets are not looked for there.
- Six mutants survive sign-off's run at each product, the same six as in
  run 07. Four were argued unreachable from the ports by reading the
  RTL, and no simulation or proof backs these arguments. Two can be
  reached, but change no value at the top's ports that the interface
  and register reference defines. The run-09 record describes each.

Release 2.0:

- The top's clk_smp registers are reached up to 2.83 ns after the port at
  the slow corner, against the limit of 3.0 ns, which is 0.17 ns of
  margin; release 1.1's are at 2.32 ns.
- The top's layout flow reads constraints of its own on the paths to
  and from the channels, which sign-off does not read. They keep the
  built top inside the channel's budgets; a new top must still be
  measured against them (`make check-budgets6`).
- The scan hold buffers at the derivative's top moved between 30 and 78
  over the trial builds as the layout changed, more than with the
  ordering of the chains, so the ordering's own effect is not separated
  from the rest. Run 10 has 116, of which 17 are needed only by the ECO margin.

Release 1.1:

- In the channel, 43 hold buffers on port paths are needed by the early
  edges of the channel's port budgets and by no scene of the assembled
  chip, because the budgets were set over two earlier builds and
  widened (specification, sections 8.2 and 8.5). The derivative's
  budgets avoid this; release 1.1 keeps its signed-off layouts.
- The proof against release 1.0's RTL needed the DAC queue entries of a
  netlist copy renamed to their release names.

## Building

The tools the project needs are the `signoff` command (the project's
sign-off), the four team tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
Verilator, GNU make and Python 3, and the IHP SG13G2 PDK with the
OpenROAD flow's platform files for it.

| Command | Result |
|---|---|
| `make` | The four levels of both products from RTL to routed GDS and pictures, under `build/` |
| `make handoff` | GDS, netlists, SDC by mode, SPEF and Liberty by corner, LEF and scan chains for each level of both products, under `build/handoff/` |
| `make bench`, `make bench6` | The twelve testbench runs in the simulator, in four states, with the invariant checker, at four and six tones |
| `make bench-channel`, `make bench-gates` and their `bench6` forms | The same runs with the channel as the design, and on the final top netlist |
| `make bench-tones` | The same runs on the top RTL at three, five and seven tones |
| `make checks`, `make checks6` | The project's own checks of both products, or of the derivative alone: scan shift, four-state reset, flat timing, clocks, hold buffers by scene and cause, gap and utilization, channel port budgets |
| `make check-floorplan` | Floorplan and scan settings of the four placed levels, with every channel origin, pin and gap on the top's grid |
| `make equivalence` | Synthesized and final netlists of the four levels proved equal to the RTL |
| `make erodium_top-equivalence-release` | The synthesized top proved equal to the RTL of release 1.0, with scan_en held at 0 |
| `make report-power` | Power of each level of both products by group of cells, at the activity of sign-off's power check, after `make signoff` |
| `make signoff` | The four levels built to GDS, then the whole sign-off of each level, the two products side by side, the power report and the own checks |
| `make ci` | The test command: what CI runs at every landing |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
at the four levels, one at a time, beside the flow of both products at
full size through detailed routing and the final views, then the
routed-flow check, `signoff run --early` on each placed layout, the
floorplan and scan check, equivalence of the final netlists, each
channel's port budgets on its built top, the testbench at the sizes that
no product builds, the own reset and scan
simulations and the bad-input runs of the own checks, for both products.
`.ci/run` installs what it uses and calls it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, for both products |
| `tb/`, `model/`, `tests/cases/` | Testbench, invariant checker, reference model, generated test cases (other sizes under `tests/cases/tonesN/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script per layout stage, settings by level, the derivative top's flow constraints, hand-off views, port budgets |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The own checks, the floorplan check and the hand-off file lists |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, pending list, design descriptions of the four levels |
| `doc/` | Specification, interface and register reference, integration notes, review table, layout pictures |
| `runs/` | Table and records of the runs that decided something |
