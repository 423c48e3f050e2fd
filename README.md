# Erodium-RDO

Erodium-RDO is the frequency-multiplexed charge-sensor readout of a
spin-qubit control chip, taken from SystemVerilog to GDS on IHP SG13G2
at 125 MHz, and in releases 3.0 and 3.1 at 150 MHz. It reads four RF feedlines, each sampled by a 12-bit ADC at
125 MS/s, mixes every sample against one NCO for each sensor,
integrates and thresholds each shot into one outcome bit per sensor,
and between shots fits each sensor's Coulomb-peak flank from a 40-point
sweep and moves its gate through the bias DACs. Each product has two
levels: a channel, a hardened partition placed four times, and a top,
with the shot sequencer, the DAC interface, statistics, a 2,048-entry
result buffer and an AHB-Lite slave. It holds 16 SRAMs.

## Products

The same RTL is built as three products. Release 1.3 reads four sensors a
feedline (TONES = 4) and is the build nearest the requirements' estimate
of 132,000 cells. Release 2.2, the six-tone derivative, reads the 24
sensors that the requirements describe (TONES = 6), under its own level,
module and view names, so that no view of one product can be linked into
the other (specification, section 11). Releases 1.2 and 2.1 order each
channel's DAC words so that a fit round meets its budget under any bus
traffic (specification, section 3.7); releases 1.1 and 2.0 did not.
Releases 1.3 and 2.2 add spare cells and a metal revision field to every
level, so that a later fix of a few gates can be made in the metal
layers alone (specification, section 12). Releases 1.4 and 2.3 are that
fix: STATUS bit 4 (DAC_WRITE_REFUSED) at the top and METAL_REV 1 at both
levels, made on the final layouts of releases 1.3 and 2.2 in the metal
and via layers alone, from spare cells and the revision ties
(specification, section 13). Release 3.0 is the four-tone product
re-implemented with clk_smp at 150 MHz (6.666 ns), cycle for cycle
release 1.3 at its sequencer, ADC and DAC ports, under level names of
its own and release 1.x's module, macro and cell names, with every
view naming the product and its clock (specification, section 14).
Releases 1.5, 2.4 and 3.1 are releases 1.4, 2.3 and 3.0 with five faults
at their ports mended and nothing else changed (interface and register
reference, section 12; specification, section 15). The mends need new
registers and resets, so the levels of metal revision 1 and the grade's
levels were laid out again on their releases' floorplans and pins.
Releases 1.3 and 2.2 are still built as taped out, and the metal change
of releases 1.4 and 2.3 is built at commit baf250d.

| Product | Levels | TONES, sensors | Cells, sign-off's count | Die |
|---|---|---|---|---|
| Release 1.3 | `erodium_channel`, `erodium_top` | 4, 16 | 133,220 = 4 x 28,926 + 17,516 | 3,610 x 1,807 um, 6.52 mm2 |
| Release 2.2 | `erodium6_channel`, `erodium6_top` | 6, 24 | 174,771 = 4 x 38,486 + 20,827 | 3,727 x 1,864 um, 6.95 mm2 |
| Release 1.5 | `erodium_channel_rev1`, `erodium_top_rev1` | 4, 16 | 133,852 = 4 x 29,058 + 17,620 | 3,610 x 1,807 um, 6.52 mm2 |
| Release 2.4 | `erodium6_channel_rev1`, `erodium6_top_rev1` | 6, 24 | 174,693 = 4 x 38,467 + 20,825 | 3,727 x 1,864 um, 6.95 mm2 |
| Release 3.1, 150 MHz | `erodium150_channel`, `erodium150_top` | 4, 16 | 137,021 = 4 x 29,735 + 18,081 | 3,610 x 1,807 um, 6.52 mm2 |

Sign-off counts the synthesized cells of both levels with buffers and
ties left out, and without the spares, which synthesis does not see.
Against the estimate of 132,000 cells, release 1.3 is 0.9% over,
release 1.5 1.4% over, release 2.2 32.4% and release 2.4 32.3% over, and
release 3.1 3.8% over. The estimate was made for
six tones before any synthesis; a tone costs about 4,700 cells in a
channel and 1,700 at the top, where the plan assumed about 3,500 in all
(design review, D3).

![Release 3.1: routed top level at 150 MHz with its four channels, drawn by make pictures from the GDS of run 16 (commit 458f528)](doc/erodium150_top.png)

![Release 1.5: routed top level of metal revision 1 with its four channels, laid out again, drawn by make pictures from the GDS of run 16 (commit 458f528)](doc/erodium_top_rev1.png)

![Release 2.4: routed top level of the six-tone metal revision 1 with its four channels, laid out again, drawn by make pictures from the GDS of run 16 (commit 458f528)](doc/erodium6_top_rev1.png)

![Release 2.2: routed top level with its four channels, drawn by make pictures from the GDS of run 13 (commit 211ac96); runs 14 to 16 rebuilt the same layout, and release 2.3 differs from it in a few wires only](doc/erodium6_top.png)

![Release 1.3: routed top level with its four channels, drawn by make pictures from the GDS of run 13 (commit 211ac96); runs 14 to 16 rebuilt the same layout, and release 1.4 differs from it in a few wires only](doc/erodium_top.png)

## Releases

Each release is named by the commit whose layouts were built and signed
off, and by the commit that holds its documents and records.

| Release | Product | Layouts and sign-off | Documents and records | Run | Record |
|---|---|---|---|---|---|
| 1.0 | four tones | bf439a0 | ae31206 | 07 | [runs/08_release.rst](runs/08_release.rst) |
| 1.1 | four tones | c64d1b1, again at 62451ce | 382e44f, 9d587f4 | 09, 10 | [runs/09_release_1_1.rst](runs/09_release_1_1.rst) |
| 2.0 | six tones | 62451ce | 9d587f4 | 10 | [runs/10_release_2_0.rst](runs/10_release_2_0.rst) |
| 1.2 | four tones | f986471 | 7fa6a0b | 12 | [runs/11_releases_1_2_2_1.rst](runs/11_releases_1_2_2_1.rst) |
| 2.1 | six tones | f986471 | 7fa6a0b | 12 | [runs/11_releases_1_2_2_1.rst](runs/11_releases_1_2_2_1.rst) |
| 1.3 | four tones | 211ac96 | f74ffcb | 13 | [runs/13_releases_1_3_2_2.rst](runs/13_releases_1_3_2_2.rst) |
| 2.2 | six tones | 211ac96 | f74ffcb | 13 | [runs/13_releases_1_3_2_2.rst](runs/13_releases_1_3_2_2.rst) |
| 1.4 | four tones | 84dbbb5 (metal change of 211ac96's layouts) | c5d5da7 | 14 | [runs/14_releases_1_4_2_3.rst](runs/14_releases_1_4_2_3.rst) |
| 2.3 | six tones | 84dbbb5 (metal change of 211ac96's layouts) | c5d5da7 | 14 | [runs/14_releases_1_4_2_3.rst](runs/14_releases_1_4_2_3.rst) |
| 3.0 | four tones at 150 MHz | 66b44a2 | 8c73f08 | 15 | [runs/15_release_3_0.rst](runs/15_release_3_0.rst) |
| 1.5 | four tones | 458f528, hand-off at 41ed09e | 284c40a | 16 | [runs/16_releases_1_5_2_4_3_1.rst](runs/16_releases_1_5_2_4_3_1.rst) |
| 2.4 | six tones | 458f528, hand-off at 41ed09e | 284c40a | 16 | [runs/16_releases_1_5_2_4_3_1.rst](runs/16_releases_1_5_2_4_3_1.rst) |
| 3.1 | four tones at 150 MHz | 458f528, hand-off at 41ed09e | 284c40a | 16 | [runs/16_releases_1_5_2_4_3_1.rst](runs/16_releases_1_5_2_4_3_1.rst) |

Releases 1.1 and 2.0 still build from their commit, 62451ce, and
releases 1.2 and 2.1 from f986471. Releases 1.3 and 2.2 were released
together from run 13, which built commit 211ac96 from an empty build
folder with one `make signoff SIGNOFF_FLAGS=--record`: it built and
signed off the four levels of both products and ran `make report-power`
and `make checks`, the spare reports included, on the same layouts. All
four levels ended SIGNOFF PASS, with 30 and 31 checks passed at release
1.3's channel and top and 29 and 31 at release 2.2's. Sign-off's frozen
check was judged at every level against run 10's floorplan and found no
change of outline, pins, pin order or macro places. Every project check
of both products passed. `make handoff` then passed on the same layouts.
The commits after 211ac96 change the routed-flow check of CI, the mutant
proofs, documents and records, and `runs/signoff.csv`, which sign-off
wrote; they change no input of the layouts. Commit 1615444 adds a test to
the testbench, which sign-off's function checks read, and those checks
were run again at that commit (run-13 record, section 7). A repeat of
run 13 at 657ca01 from an empty build folder gave the same verdicts and
figures, and `.ci/run` passed from an empty clone of 56d369f with an
empty HOME in 32 minutes. The verdicts and checks are
[runs/13_signoff.txt](runs/13_signoff.txt) and
[runs/13_repeat.txt](runs/13_repeat.txt), and
the integration notes for the chip team are
[doc/integration.rst](doc/integration.rst) (section 15 for releases 1.3
and 2.2).

Releases 1.4 and 2.3 were released together from run 14, one `make
signoff SIGNOFF_FLAGS=--record` at commit 84dbbb5 from an empty build
folder. It rebuilt the base layouts, found them equal to the committed
manifests of releases 1.3 and 2.2 (a build of 211ac96) cell for cell and
in every front-end layer, made the metal change of all four levels on
them and signed off all eight levels: every one ended SIGNOFF PASS,
with the frozen check judged at the four changed levels. The same run
passed the power reports, every project check of both releases of both
products, the mask XOR (Via1 to Via4 and Metal2 to Metal5 changed, no
other layer) and the changed levels' hand-off with their LEF pins
unchanged. `.ci/run` passed from an empty clone of 84dbbb5 with an
empty HOME in 54 minutes. The verdicts are
[runs/14_signoff.txt](runs/14_signoff.txt), and the integration notes
give the software view and the mask order (section 16). The base levels'
figures in run 14 equal run 13's, and the changed levels' figures are
set against them in the run-14 record; they differ only at release
2.3's top, whose setup slack falls from +0.189 ns to +0.071 ns.

Release 3.0 was released from run 15, one `make signoff
SIGNOFF_FLAGS=--record` at commit 66b44a2 from an empty build folder,
which built all six levels and signed off all ten: releases 1.3 and 2.2,
their metal changes 1.4 and 2.3, and release 3.0's two levels. Every one
ended SIGNOFF PASS, 29 and 30 checks passed at release 3.0's channel and
top. The rebuilt bases of releases 1.3 and 2.2 equal their committed
manifests, so the grade's RTL leaves them as released, and the eight
released levels keep run 14's figures. The same run passed the power
reports, every project check of every product and release, the mask XOR,
and the hand-off of the changed levels and of release 3.0, whose views
name the product and its clock and keep release 1.x's macro and pin
names. The verdicts are [runs/15_signoff.txt](runs/15_signoff.txt), and
the integration notes give the views and the chip's clocks (section 17).
`.ci/run` passed from an empty clone of 66b44a2 with an empty HOME in
62 minutes. The commits after 66b44a2 up to baf250d change documents and
records only, and releases 1.4, 2.3 and 3.0 build at baf250d.

Releases 1.5, 2.4 and 3.1 were released from run 16, one `make signoff
SIGNOFF_FLAGS=--record` at commit 458f528 from an empty build folder,
which built all ten levels, the six changed ones laid out whole, and
signed them off. Every one ended SIGNOFF PASS: 30 and 31 checks passed
at release 1.5's channel and top, 29 and 31 at release 2.4's and 29 and
30 at release 3.1's, and the rebuilt bases of releases 1.3 and 2.2 equal
their manifests and keep run 14's figures. The same run passed the power
reports, every project check of every product and release and the
mended port-fault cases. It then stopped at the released form of those
cases, which passed on the grade because they took the grade's
ERODIUM_PORT_FIX, a fault of that target. With that mended (20cade3) and
the hand-off's LEF compare made to leave antenna figures out (41ed09e),
the rest of the run passed in the same build folder: both released
targets failed on every run as they must, the reset faults' tests
passed, and the hand-off of the six levels kept every pin of the
releases they replace. Neither commit changes an input of a layout or a
sign-off run. The verdicts are [runs/16_signoff.txt](runs/16_signoff.txt),
and the integration notes give the views (section 18). `.ci/run`
passed from an empty clone of 41ed09e with an empty HOME in 101
minutes, the four layouts of metal revision 1 included. The commits
after 41ed09e change documents and records only.

The figures of releases 3.1, 1.5 and 2.4 are set beside each other
below, all from run 16. Release 3.0's are in the run-15 record, and
those of releases 1.4 and 2.3 in the run-14 record.

| Target | Limit | Release 3.1 | Release 1.5 | Release 2.4 | From |
|---|---|---|---|---|---|
| Clock | 150 MHz for 3.1, else 125 MHz, setup at slow with 5% OCV | setup slack +0.034 ns (channel), +0.157 ns (top) | +0.303 ns, +0.447 ns | +0.076 ns, +0.186 ns | sign-off |
| Hold, slow, typical and fast, func and shift | 0 ns | +0.019 ns (channel), +0.033 ns (top) | +0.034 ns, +0.029 ns | +0.031 ns, +0.040 ns | sign-off |
| Flat timing over both levels, every mode and corner | setup and hold met | met | met | met | `make check-flat-timing` |
| clk_smp skew over both levels | 0.6 ns | 0.278 ns at slow | 0.357 ns | 0.440 ns | `make check-clocks` |
| clk_smp insertion, top and channel registers | 3.0 ns, 5.1 ns | 2.29 ns, 2.19 ns at slow | 2.42 ns, 2.30 ns | 2.71 ns, 2.45 ns | `make check-clocks` |
| Hold buffers, share of standard-cell area | 2% a level | top 0.48%, channel 0.36% | 0.30%, 0.43% | 0.42%, 0.21% | `make check-hold` |
| Channel port windows on the built top | within the channel's budgets | 72 of 72 | 60 of 60 | 72 of 72 | `make check-budgets` |
| Spare sets, channel and top | at least 1% of the logic area | 36, 37 | 37, 37 | 40, 41 | `make report-spares` |
| Outline, pins, pin order and macro places | kept | grade outline goal met | no change | no change | sign-off's frozen check and goal |
| Die area | 7 mm2 | 6.52 mm2 | 6.52 mm2 | 6.945 mm2 | sign-off |
| Static IR drop | 1.5% a level | channel 0.082%, top 0.181% | 0.088%, 0.163% | 0.095%, 0.159% | sign-off |
| Power at the workload, typical corner | none set | 115.7 mW over the block | 92.8 mW | 129.5 mW | sign-off, `make report-power` |
| Outcome latency | exactly 7 cycles (8 for 2.x) | 7 cycles | 7 cycles | 7 cycles | testbench |
| Fit cycles a sensor, every round with any bus traffic | 64 | 47 at most | 46 at most | 41 at most | testbench |
| Cells (estimate 132,000) | nearest TONES | 137,021 at TONES = 4 | 133,852 | 174,693 at TONES = 6 | sign-off |
| DRC and LVS | clean | clean at both levels | clean | clean | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | channel 29/30, 17/20; top 27/30, 17/20 | channel 29/30, 17/20; top 29/30, 19/20 | same as 1.5 | sign-off |
| Line and branch coverage | 90% | 99.6% and 99.5% (channel), 99.7% and 99.5% (top) | 99.6% and 99.5%, 99.7% and 99.5% | same as 1.5 | sign-off |
| The five port rules | met | met | met | met | `make bench-port-fix`, `make bench-port-resets`, sign-off's extra bench |

The figures below come from run 13 (commit 211ac96) for both releases.
Those of releases 1.2 and 2.1 (run 12) are set beside them in the run-13
record.

| Target | Limit | Release 2.2 | Release 1.3 | From |
|---|---|---|---|---|
| Clock | 125 MHz, setup at slow with 5% OCV | setup slack +0.045 ns (channel), +0.189 ns (top) | +0.109 ns, +0.547 ns | sign-off |
| Hold, slow, typical and fast, func and shift | 0 ns | +0.043 ns (channel), +0.031 ns (top) | +0.033 ns, +0.046 ns | sign-off |
| Flat timing over both levels, every mode and corner | setup and hold met | met | met | `make check-flat-timing` |
| clk_smp skew over both levels | 0.6 ns | 0.363 ns at slow | 0.303 ns | `make check-clocks` |
| clk_smp insertion, top and channel registers | 3.0 ns, 5.1 ns | 2.57 ns, 2.39 ns at slow | 2.31 ns, 2.20 ns | `make check-clocks` |
| Hold buffers, share of standard-cell area | 2% a level | top 0.21%, channel 0.20% | 0.52%, 0.36% | `make check-hold` |
| Channel port windows on the built top | within the channel's released budgets | 72 of 72 windows | 60 of 60 | `make check-budgets` |
| Outline, pins, pin order and macro places of the release | kept | no change at either level | no change | sign-off's frozen check |
| Spare sets, share of the logic area | at least 1% | channel 40 (1.03%), top 41 (1.10%) | 35 (1.20%), 37 (1.28%) | `make report-spares` |
| Logic within one grid pitch of a spare of every kind | every cell of the spare region | met | met | `make report-spares` |
| Channel utilization, start and with spares | start 66% | 66.1%, 70.8% | 65.9%, 70.4% | `make check-gap`, `make report-spares` |
| Die area | 7 mm2 | 6.945 mm2 | 6.52 mm2 | sign-off |
| Static IR drop | 1.5% a level | channel 0.056%, top 0.055% | 0.055%, 0.170% | sign-off |
| Power at the workload, typical corner | none set | 128.6 mW over the block | 92.7 mW | sign-off, `make report-power` |
| Outcome latency | 8 cycles | 7 cycles | 7 cycles | testbench |
| Fit cycles a sensor, every round with any bus traffic | 64 | 41 at most | 46 at most | testbench |
| Cells (estimate 132,000) | nearest TONES for release 1.x | 174,771 at TONES = 6 | 133,220 at TONES = 4 | sign-off |
| DRC and LVS | clean | clean at both levels | clean | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | channel 29/30, 17/20; top 29/30, 19/20 | same | sign-off |
| Line and branch coverage | 90% | 99.6% and 99.5% (channel), 99.7% and 99.4% (top) | same | sign-off |

Sign-off's report also gives two clock figures that the limits above do
not cover. Its clock_latency_ns (3.646 ns at release 2.2's top, 3.902 ns
at release 1.3's) is the largest mean arrival at the registers over
clocks, modes and corners, which is scan_clk in shift mode at the slow
corner, counted from the scan_clk port through the shift-mode muxes.
Its clock_skew_ns (1.238 ns and 1.148 ns) is the spread of the clk_smp
arrivals over all of the top's clock sinks in func mode at the slow
corner, the two divider flip-flops included, which are clocked at the
root of the tree by design (specification, section 2.3). The project's
clk_smp figures of the table above leave those two out and take the
registers of both levels, so they are the ones to set against the
3.0 ns and 0.6 ns limits.

## Closed

Releases 1.5, 2.4 and 3.1, the five port faults mended (interface and
register reference, section 12; specification, section 15; design
review, P1 to P5):

- A code word of an unswept tone no longer restarts a point's settling
  time, a point that closes as its walk takes its first word no longer
  starts the next walk before that word is loaded, a closed shot keeps
  its RESULT_SHIFT and TRACE_SHIFT, dac_load is low from 11 cycles after
  rst_smp_n falls from any power-up state, and a register write cut by
  hresetn is performed whole or not at all.
- Each mend hangs on ERODIUM_PORT_FIX. Without it the base channel and
  top synthesize byte for byte to their netlists at baf250d, and run
  16's rebuilt bases of releases 1.3 and 2.2 equal their manifests.
- Each fault has a test that fails on the released RTL and passes on
  the mended RTL at four and six tones and at 150 MHz: settle_codes,
  walk_close with the request order checker and late_shift (also
  sign-off's extra bench of the six mended levels), and
  dac_power_up_tb (a targeted stuck start and 24,000 random two-state
  starts a size) and bridge_reset_tb (402 cut writes). `make
  bench-port-fix-released` and `make bench-port-resets-released` fail
  the released RTL on every run.
- The four levels of metal revision 1 are laid out whole with their base
  levels' settings, floorplans and view names, held by sign-off's frozen
  check to the release floorplan, and their LEFs keep every pin shape,
  direction and use of the release they replace (`make handoff-rev1`).
  The grade's levels keep release 3.0's outline.
- All ten levels ended SIGNOFF PASS in run 16, with every own check of
  the five products passed, as the table above gives.

Release 3.0, the four-tone product at 150 MHz, and release 3.1 after it
(specification, section 14; design review, G1 to G5):

- Both levels are built under names of their own, with release 1.x's
  module, macro and cell names and pins; every hand-off view's first
  line, the GDS library name and the file list name the product and its
  clock, and the Liberty libraries are erodium150_channel_CORNER and
  erodium150_top_CORNER (`make handoff150` compares the LEFs' macro and
  pin names with release 1.x's, and `make check-lef-names-bad` shows
  that comparison fail).
- The grade's RTL hangs on GRADE150. At the default the four base
  levels synthesize to run 14's netlists byte for byte, and run 15's
  rebuilt bases equal the manifests of releases 1.3 and 2.2.
- The locked testbench passes at 6.666 ns on the RTL at both levels
  (`make bench150`, `make bench150-channel`, also at TONES 3, 5 and 7),
  and in sign-off's bench, gate-level and mutant runs of both grade
  levels: outcome latency 7 cycles (G1) and every result and outcome as
  release 1.3's.
- The DAC clock's stop at a sample reset holds the divider only where
  dac_clk is high, so no dac_clk rise comes within 3 clk_smp cycles
  (20 ns) of a dac_load change; the dac_stop case meets all four divider
  phases and fails on the released divider (G2,
  `make bench150-dac-stop-released`).
- No register was needed in the channel, so the NCO restart stays
  combinational (G3).
- The result-buffer read takes two cycles with a multicycle path that
  rests on the assertion dout_multicycle_path, which holds in every run
  and fails on a read in the second cycle (G4, `make bench150-read-bad`).
- The result stream and reg_rdata are registered where they reach the
  band, and gate_ready comes from a register equal every cycle to
  release 1.3's value (assertion gate_ready_exact). The channel's
  budgets were measured on the built top and `make check-budgets150`
  finds all 72 windows inside them (G5).
- A channel write is answered as it starts at the grade, so it takes 7
  hclk cycles (21 clk_smp cycles) and the locked gate_codes case passes.
- Sign-off passed at both levels with every project check: flat timing,
  skew and insertion, hold buffers by cause, scan shift through all 20
  chains, four-state reset, spares (36 and 37 sets), budgets and IR
  drop, as the table above gives.

Releases 1.4 and 2.3, the metal-only change, built at commit baf250d (specification, section 13;
design review, M1 to M6):

- The change is a scripted stage on each level's final routed database
  (`make rev1`), which uses only spare cells and the revision ties. It
  routes the nets whose pins it changes in a session where every other
  net's wiring is held FIXED, imports those wires, and stops if any
  other net's wiring, any cell or any line of the spare census differs
  from the base. At every level exactly the named nets changed (8, 16, 8
  and 20), with no cell added, removed, moved or resized, and sign-off's
  frozen check with keep = base_layers, pins and outline found no change.
- The rebuilt bases equal the committed manifests of releases 1.3 and
  2.2, taken from a build of 211ac96, cell for cell and in every
  front-end layer, and the change stops otherwise (`make
  check-manifest-bad` shows it). An XOR by layer finds Via1 to Via4 and
  Metal2 to Metal5 changed at every level and no other layer.
- The patched RTL is synthesized as usual, and sign-off proves each
  changed netlist equal to it. The patched testbench checks STATUS bit
  4, REVISION and every CH_INFO at both sizes and at TONES 3, 5 and 7,
  on RTL and on each changed top's netlists.
- The scan check and the spare report read the change's list of used
  spares, and fail on a changed top whose list leaves one out (`make
  checks-rev1-bad`). Each changed level keeps its base's hold buffers by
  name and master.
- The reference model holds a swept tone from its first step word, as
  the interface reference does, and run gate_codes writes GATE_CODE in
  that window on both testbenches.

Releases 1.3 and 2.2, spares and metal revision (specification, section
12; design review, S1 to S4):

- Every level holds at least 1% of its standard-cell area in spare sets
  on a grid, with every logic cell of its spare region within one pitch
  of a spare of every kind, and a 4-bit METAL_REV read at REVISION (top)
  and CH_INFO bits 11:8 (channel), each bit on a pair of ties side by
  side. ID reads version 3; every testbench run reads and checks ID,
  REVISION and every CH_INFO at both sizes and at TONES 3, 5 and 7.
- The flow's census of spares and revision ties is equal at the end of
  every stage from insertion to the final layout, and stops a stage that
  changes one (`make check-census-bad` shows it).
- Spare flip-flops are clock sinks on the clk_smp tree and on no scan
  chain; sign-off's constrained and clock checks pass on the layouts
  that hold them.
- The channels' port budgets stay as released; both rebuilt tops meet
  them.
- A trial of a metal-only change (`make metal-trial`) moves bit 0 of
  METAL_REV by routing alone and is judged by sign-off's frozen check
  with keep = base_layers. It passed the frozen check, DRC, LVS,
  antennas and routing at release 1.3's channel and release 2.2's top
  (run-13 record, sections 4 and 7).

Releases 1.2 and 2.1, the DAC words of a channel (specification, section
3.7; design review, E1 to E5):

- A fit round takes at most 64 cycles a sensor at every TONES from 3 to
  7, with bus writes to GATE_CODE and DAC_WRITE during the round and with
  step words left in the queues. The queues and sweep_end runs, which
  took the RTL of releases 1.1 and 2.0 to 72 cycles at four tones and
  69 at three, take 50 at the most at any size, and the pending row of
  TONES = 3 is closed.
- The code loaded last at each sensor's DAC address is its GATE_CODE,
  checked at the end of every run at every size. A DAC_WRITE to a
  sensor's address is refused with ERROR, step words are never replaced,
  a GATE_CODE write is answered at once, and CH_STATUS.CODE_REPLACED
  marks a code that was never sent.
- Functional operation after a scan shift starts with the stated
  resets, and a shift in the middle of a round, then that reset, then a
  round within budget passes on RTL and on both tops' netlists.
- All four levels were rebuilt from the changed RTL under sign-off's
  frozen check against run 10's floorplans, with every released pin
  placed back and the router reading the channel's gate areas as
  sign-off does.

From release 2.0 on, the six-tone derivative:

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

From release 1.1 on:

- Hold is repaired only on the routed layouts, with each corner's
  parasitics and port windows, and only at the ends that miss the
  margin (specification, section 8.5). The flow times its routed
  layouts on OpenROAD's extraction, which is what sign-off runs.
- Each entry of the DAC queues is clocked through its own clock gate,
  and the round invariants stand as assertions in the RTL, judged by
  sign-off's bench and the gate-level runs.

## Open and known weaknesses

Releases 1.5, 2.4 and 3.1:

- Each mended top keeps one new mutant survivor, dac_load held at 0 in
  the DAC stop's new term, which restores the released stop. Sign-off's
  benches may not reach inside the design, so none starts from a
  power-up state, and only `make bench-port-resets-released` shows that
  logic failing (run-16 record, section 6).
- The power-up test finds the released fault in 1 of 3,000 random
  starts, where the report gave 1 in 1,200, and draws the same states at
  every size. The bridge test sees the fault only at the sample side's
  access in zero-delay simulation, where the cut write becomes a read;
  the partial clear of silicon is not modelled. late_shift checks
  RESULT_SHIFT alone, not the trace point through TRACE_SHIFT, and
  settle_codes uses a long settling time, not four channels sweeping
  at exactly the gap G.
- The releases read ID, REVISION and CH_INFO as the releases they
  replace, so software cannot tell them apart (interface and register
  reference, section 8.3).
- Run 16 stopped at the released form of the port-fault cases, which
  took the grade's define; the steps after it ran in the same build
  folder at commits 20cade3 and 41ed09e, which change no input of a
  layout or a sign-off run.
- The grade channel's setup slack at sign-off is +0.034 ns, against
  +0.204 ns in run 15, on a register-bus input path through a hold
  buffer at the pin.

Releases 3.0 and 3.1:

- The grade top's mutant runs leave six survivors in run 16 (27 of 30
  and 17 of 20 caught, against bars of 26 and 14): the DAC stop's new
  term above, bank 2's write held low in the SRAM wrapper's read enable,
  bit 1 of the register DAC queue's count held low, two in the channel's
  register port that duplicate a read, and the fit's point_in_b. No
  better test was written for the four of run 15 (run-15 record,
  section 6). The channel keeps release 1.3's four survivors.
- gate_ready_exact judges outside reset only, and the copy of the
  dac_run synchronizer's first stage that feeds the ready register can
  resolve a cycle apart from it when a reset is asserted, while the
  channels are held in reset; this is argued, not simulated. The formal
  proof of the register's equality ran in a scratch folder only.
- A result write to a bank in the cycle between its read and the data
  register's load occurs only twice in all bench runs.
- The grade top's layout flow bounds the register paths into the
  channels, as the derivative's does; sign-off does not read these
  flow-only limits.
- Sign-off's equivalence of the RTL with the final netlists of releases
  3.1, 1.5 and 2.4 rests in part on random cycles: 385, 388 and 550
  registers in the channels and 32, 31 and 32 at the tops rest on 64 runs
  of 20,000 random cycles (run 16), as for the released levels.
- The corner parasitics are the nominal extraction scaled, as for every
  release.
- The released interface reference states that a write takes at least 8
  hclk cycles, but releases 1.x and 2.x end some DAC_WRITEs in 7 (17.5
  clk_smp cycles at 125 MHz), under the 20 cycles on which the register
  queue's argument rests (interface reference, section 5.4). No run
  fills that queue.

Releases 1.x and 2.x:

- The kit's extraction rules hold one nominal model. The slow and fast
  parasitics of the flow and of sign-off are that extraction scaled by
  1.12 and 0.88.
- Single hold ends read up to 0.020 ns less at sign-off than in the
  flow at the fast corner. The ECO's hold floor of 0.03 ns covers this;
  the smallest hold slack at sign-off is +0.027 ns (release 2.1's
  channel).
- Sign-off's mutant runs read the RTL without its assertions, so the
  round invariants judge no mutant there, and they are not reached in
  the channel's netlist, where the fit and the control are flattened.
- The testbench hits neither a GATE_CODE write in the same cycle as an
  accepted fit of its tone, which the bus cannot place, nor a full
  register DAC queue, which the bus cannot fill. Case d of gate_codes
  shows the fault of release 1.1's RTL only at three and four tones, and
  the E1 case relies on the fit's and the bus's timing.
- In RTL the scan shift of round_resets loads no flip-flop, since the
  chains are stitched in the layout; the top netlists of `make
  bench-gates` hold them.
- Sign-off's equivalence of the RTL with the final netlists rests in
  part on random cycles: 389 compare points in release 1.2's channel,
  556 in release 2.1's and 32 at each top rest on 20,000 random cycles.
  `make equivalence-final` proves the four final netlists equal to the
  RTL with scan_en held at 0 in CI. The six-tone channel is proved
  without the checker's pulse guard, which gave no answer after 758 s
  with it (tools notes), so glitches on its clock and reset nets are not
  looked for there.
- Sign-off's run 13 left four mutant survivors in each channel (three
  in the fit and the capture mutant of fill_mask) and two in each top
  (the fit's point_in_b, and want_code held at 0 in the risk_code term
  of CODE_REPLACED). Run gate_codes now writes a tone's GATE_CODE twice
  while its code word waits behind a busy DAC path, and sign-off's
  mutant runs of both tops at commit 1615444 report the risk_code mutant
  caught by it, leaving point_in_b. The four fit mutants stay undecided
  by the equivalence checker and by the open-tool miter that stands in
  for it, so `make mutant-proofs` fails (run whole at ff5a147, run-13
  record, section 7). None of the four can be caught at the pins, since
  each changes a fit register only in cycles in which no pin depends
  on it. `make mutant-lockstep` runs them beside the RTL under every
  bench with equal pins, and sign-off's mutant runs at 4db8e41 still
  list them (tests/cases/mutants/README.rst, section 5). The capture
  mutant differs only
  in a trace byte that the interface reference leaves undefined after a
  sample reset. The register-window mutant of run 12 is killed by the
  channel-port bench, which sign-off counts as an extra bench of both
  channels but not at a release (tests/cases/mutants/README.rst).
- The RTL holds every swept tone from the start of a sweep's first walk,
  up to about TONES cycles before that tone's own first step word, where
  the interface reference holds it from the tone's own first step word.
  No access over the bus can fall in that gap, so no run shows it.
- At each top the rows in the gaps between the channels are narrower
  than a spare set, so the gap repeaters and the ADC port buffers under
  the channels are farther than a pitch from a spare (specification,
  section 12.2). The spares cost release 1.3's channel 0.30 ns of setup
  slack at sign-off, and the four-tone top has 200 hold buffers against
  run 12's 145; both stay within their limits, and the grid was not
  moved for them.
- The metal-only trial changes one tie joint (`make metal-trial`); the
  change of releases 1.4 and 2.3 uses spare gates and a spare flip-flop.

Releases 1.4 and 2.3, built at commit baf250d:

- The flag's flip-flop is a spare on no scan chain, with its scan enable
  and scan data tied low, so it and the gates of its next state are not
  covered by scan test.
- Releases 1.3 and 2.2 read the channel's METAL_REV in CH_INFO bits 7:4,
  a packing fault of their RTL that the interface reference does not
  show; both fields read 0 there. The change moves the field to bits
  11:8 in metal.
- Three pins of the spares nearest the logic are shut in by wiring that
  the change must keep: the Q pin of the flip-flop of set s17 at the
  four-tone top, the output of the MUX2 of set s20 in the four-tone
  channel, and bit 0's own TIEHI (and those of sets s25, s20 and s21) in
  the six-tone channel. The next spares were taken, and the six-tone
  channel's bit 0 is joined to the TIEHI of set s26. At the six-tone top
  the flag's logic spans three sets and about 1 mm of wire, since its
  read-data register stands far from the register block.
- A refusal and a STATUS write in the same cycle cannot be placed over
  the bus, so the refusal's priority over a clear rests on sign-off's
  equivalence alone. The testbench clears both kinds of STATUS bit in
  one write only with the flag alone set.
- The change's own timing reports read the base channel's timing views
  at the tops, and `make check-budgets` on the changed tops reads them
  too; sign-off times the changed tops with the changed channel's views.
  `make check-gap` reads the base's placed layout, since the change has
  none of its own.

Release 2.2:

- The top's clk_smp registers are reached up to 2.57 ns after the port at
  the slow corner, against the limit of 3.0 ns; release 1.3's are at
  2.31 ns.
- The top's layout flow reads constraints of its own on the paths to
  and from the channels, the scan outputs in shift mode included, which
  sign-off does not read. They keep the
  built top inside the channel's budgets; a new top must still be
  measured against them (`make check-budgets6`).
- The scan hold buffers at the derivative's top moved between 30 and 116
  over the builds as the layout changed, so the effect of the chains'
  ordering alone is not separated. Run 12 has 115, of which 35 are
  needed only by the ECO margin. In the channel, 24 hold buffers on port
  paths are needed by no scene of the assembled chip, only by the early
  edges of the budgets.

Both tops:

- Each top's flow holds its inputs 0.15 ns earlier in shift mode, a
  constraint that sign-off does not read, so that flat timing, which
  takes the inputs' budget from the mean clock arrival over both levels,
  keeps its hold margin (specification, section 10).

Release 1.2:

- In the channel, 84 hold buffers on port paths are needed by the early
  edges of the channel's port budgets and by no scene of the assembled
  chip, because the budgets were set over two earlier builds and
  widened (specification, sections 8.2 and 8.5); release 1.2's channel
  had 84 and release 1.1's 43. The budgets were kept as released, since the frozen pins and
  the chip's integration rest on them.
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
| `make` | The ten levels from RTL to routed GDS and pictures, with their hand-off views, under `build/` |
| `make handoff` | GDS, netlists, SDC by mode, SPEF and Liberty by corner, LEF and scan chains for each level of the three products, under `build/handoff/` |
| `make bench`, `make bench6` | The twelve testbench runs in the simulator, in four states, with the invariant checker, at four and six tones |
| `make bench-channel`, `make bench-gates` and their `bench6` forms | The same runs with the channel as the design, and on the final top netlist |
| `make bench-tones` | The same runs on the top RTL at three, five and seven tones |
| `make bench150`, `make bench150-channel`, `make bench150-gates`, `make bench150-tones`, `make bench150-channel-port` | The testbench runs of release 3.1 at its period of 6.666 ns with the DAC stop case added, at both levels, on the final top netlist, at three, five and seven tones, and the channel's port bench |
| `make bench-port-fix`, `make bench-port-resets` | The tests of the five port faults on the mended RTL at four and six tones and at 150 MHz: three model cases with the request order checker, and the power-up and bridge testbenches |
| `make bench-port-fix-released`, `make bench-port-resets-released` | The same on the RTL without the mends, which pass only where every run fails on its own fault |
| `make bench150-dac-stop-released`, `make bench150-read-bad`, `make check-lef-names-bad` | Bad inputs that must fail: the released divider on the DAC stop case, a result-buffer read in the second cycle, and the six-tone channel's LEF against release 1.x's names |
| `make checks150`, `make report-power150`, `make report-spares150`, `make handoff150` | The own checks, power report, spare report and hand-off views of release 3.1 |
| `make checks`, `make checks6` | The project's own checks of the three products, or of the derivative alone: scan shift, four-state reset, flat timing, clocks, hold buffers by scene and cause, gap and utilization, channel port budgets |
| `make check-floorplan` | Floorplan and scan settings of the four placed levels, with every channel origin, pin and gap on the top's grid |
| `make equivalence` | Synthesized and final netlists of the six levels proved equal to the RTL |
| `make report-spares` | Spare report of each level of the three products: sets, share of the area, reach, revision pairs |
| `make metal-trial` | Bit 0 of METAL_REV moved by routing alone on release 1.3's channel and release 2.2's top, judged by sign-off's frozen check with keep = base_layers |
| `make erodium_top-equivalence-release` | The synthesized top proved equal to the RTL of release 1.0, with scan_en held at 0 |
| `make report-power` | Power of each level of the three products by group of cells, at the activity of sign-off's power check, after `make signoff` |
| `make signoff` | The ten levels built to GDS, three at a time, then the whole sign-off of all ten, the power reports, the own checks of every product and release, the base layouts against the manifests of releases 1.3 and 2.2, the port-fault tests with and without the mends, and the hand-off of releases 1.5, 2.4 and 3.1 |
| `make rev1` | The four levels of metal revision 1 (releases 1.5 and 2.4) laid out under `build/LEVEL_rev1/`, from the patched RTL under `build/eco/rev1/` with the port mends |
| `make signoff-rev1` | The whole sign-off of the four levels of metal revision 1 |
| `make checks-rev1`, `make report-power-rev1` | The own checks and power report of releases 1.5 and 2.4 |
| `make handoff-rev1` | Hand-off views of releases 1.5 and 2.4, with each LEF's pins held to the base level's |
| `make check-manifest`, `make check-manifest6` | The rebuilt base layouts against the committed manifests of releases 1.3 and 2.2 |
| `make mutant-lockstep` | Each fit mutant of the channel run beside the RTL under every bench, pins compared |
| `make ci` | The test command: what CI runs at every landing |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
at the six levels of the three products, one at a time, beside the flow
of those levels at full size through detailed routing and the final
views, then the routed-flow check, `signoff run --early` on each placed
layout, the floorplan and scan check, equivalence of the final netlists,
each channel's port budgets on its built top, the testbench at the sizes
that no product builds, the own reset and scan simulations, the
bad-input runs of the own checks and the port-fault tests with and
without the mends. It then lays out the four levels of metal revision
1, checks their routed counts and slack, and runs `signoff run --only
lock,design,bench,frozen,equiv` on them. `.ci/run` installs what it uses
and calls it. The metal change of releases 1.4 and 2.3 (`make rev1`,
`make mask-xor-rev1`) runs at commit baf250d and earlier; its scripts
stay in `flow/` and `eco/rev1/` but no target builds them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, for every product and release |
| `tb/`, `model/`, `tests/cases/` | Testbench, invariant checker, reference model, generated test cases (other sizes under `tests/cases/tonesN/`; those of metal revision 1 under `tests/cases_rev1/`) |
| `eco/` | Metal revision 1: the RTL and testbench patch (`eco/rev1/`, with the scripts of the metal change of releases 1.4 and 2.3, which no target runs since commit baf250d), and the manifests of the base layers of releases 1.3 and 2.2 (`eco/manifest/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script per layout stage, settings by level, the derivative top's flow constraints, hand-off views, port budgets |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The own checks, the floorplan check and the hand-off file lists |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, design descriptions of the levels |
| `tb/pending` | The list of open sign-off items, empty while nothing is open |
| `doc/` | Specification, interface and register reference, integration notes, review table, layout pictures |
| `runs/` | Table and records of the runs that decided something |
