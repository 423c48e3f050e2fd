============================================
Run 10: release 2.0 and 1.1, commit 62451ce
============================================

1. Run
======

Commit 62451ce was cloned into a new folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there. It built the
four levels of both products from the RTL to GDS and their views, two
layouts at a time, ran the whole sign-off of each product's channel and
then its top, the two products side by side at 7 threads each, then
``make report-power`` and ``make checks`` for both products on the same
layouts. The run took 61 minutes. ``make
bench``, ``make bench-channel``, ``make bench-gates``, their six-tone
forms, ``make equivalence`` of the eight netlists and ``make handoff``
were run in the same folder afterwards or beside sign-off, without
rebuilding anything, and all passed. A first start of the same run was
stopped by the kernel's out-of-memory killer at the derivative top's
clock-tree stage, when trial sign-off runs still held the memory; the
build folder was emptied and the run started again alone.

All four levels ended SIGNOFF PASS: 29 checks at release 1.1's
channel, 30 at its top, 28 at the derivative's channel (whose limits
set no goal) and 30 at its top. Every project check of both products
passed. The verdict lines and main figures are in ``10_signoff.txt``,
the derivative's hold report in ``10_hold_buffers.txt``, the power by
group of both products in ``10_power.txt`` and the derivative channel's
port windows in ``10_port_budgets.txt``. The derivative's layout
picture in the README comes from this run.

::

  SIGNOFF PASS erodium_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS erodium6_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS erodium_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS erodium6_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS top: 118 hold buffers, 1587.6 um2 of 681191 um2 standard cells, 0.233% against 2.0%
  PASS channel: 95 hold buffers, 1199.3 um2 of 688862 um2 standard cells, 0.174% against 2.0%
  PASS check-budgets: 72 windows within the channel's budgets
  PASS checks of erodium6_top

2. Derivative
=============

Release 2.0 is the six-tone derivative, which reads the 24 sensors of
the requirements. It is the RTL of release 1.1 built with
``ERODIUM_DERIVATIVE``, which sets TONES = 6 and the literal module
names ``erodium6_channel`` and ``erodium6_top``. Release 1.1's
synthesized netlists stayed byte-identical to run 09's through every
change of the RTL, and its final DEF files of this run are byte-identical to run 09's, GDS included, so release 1.1's sign-off figures of run 10 equal run 09's.

First synthesis. The first synthesis at six tones gave 39,541 cells and
4,939 registers a channel (717,442 um2 with its SRAMs, 640,837 um2 of
standard cells after the scan swap) and 21,937 cells and 6,501 registers
at the top of its own (566,091 um2 after the scan swap), 180,101 cells
after synthesis over both levels. The specification's planned size is
corrected to these figures (section 11.2).

Floorplan. The channel is 900 x 1,338.12 um (352 rows) at 66.1%
starting utilization, on a pitch of 928.8 um (1,935 sites, ten strap
pitches of 92.88 um), in a die of 3,726.72 x 1,863.54 um (6.945 mm2).

Top band. The first top, laid out as release 1.1's, overflowed global
routing by 23,825 tracks and had clk_smp registers up to 3.35 ns after
the port. The placement put statistics registers into the rows under
the channels (sensor registers from y = 4 to 1,660 um), and the logic
between SRAMs 1 and 2 had a 265 um strip. Five trials were judged at
global route on copies of the top (specification, section 11.3). The
band keeps the 2:1 die within 7 mm2: the rows under the channels are
held to 5% density during global placement, less Metal3 is held back at
global route, and the SRAMs stand in pairs at the die's ends, which
leaves a 452 um window at full band height in the middle. Routability-
driven placement was tried and dropped: it spread each sensor's
registers over the whole width and left 466 nets to cross into the
channel row through 443 tracks.

Port budgets. The budgets of the derivative's channel were set from its
own built tops in five rounds. The first, copied from release 1.1's,
lay 0.24 to 0.37 ns before the built top on the early side. From the
derivative's first top they moved by up to 0.7 ns on the late side from
build to build, because the top's repairs left long routes to and from
channel 0 on chains of the smallest buffers wherever the channel's
views gave slack. A channel built to those wider windows missed setup at
its own outputs (-0.015 ns). The top's flow now bounds those paths with
constraints of its own that sign-off does not read (specification,
section 11.4), and the scan outputs have their own window. The last
trial build had all 72 windows within the budgets, and so did this run
(72 of 72 windows, ``10_port_budgets.txt``).

Scan. The derivative's chains walk each clock gate's flip-flops together
and start and end on clk_smp's tree at the top. Chains that began on an
hclk flip-flop of the bridge gave -0.034 ns of setup on a scan_in port
in functional mode, and chains that ended on hclk gave an unlisted
crossing at sign-off. Scan hold buffers at the derivative's top over the
builds: 74 with the chains of release 1.1, then 50, 68, 78, 30 and 116 in this run
as the ordering and the flow changed, so the count moves with the whole
layout more than with the ordering.

Bench. The bench runs every case at six tones (tests/cases/tones6).
Outcome latency is 7 cycles and the fit at most 41 cycles a sensor over
the runs. The queues run keeps channel 0's DAC queue filled over the bus
during a fit round, outside the fit budget's assumption of queues free
of bus traffic, and that round took 72 cycles a sensor at four tones and
58 at six. The bench reports such rounds on their own line and keeps
them out of FIGURE fit_cycles. The workload run checks the result
read-out: 13 hclk cycles an entry at most and 330 of 408 hclk cycles for
a shot on all four feedlines at six tones (14 and 241 of 272 at four).

3. Figures
==========

The main figures of release 2.0 are set against release 1.1's below.
Slack figures are sign-off's, setup at the slow corner and hold the
worst over the three corners, in both modes.

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 2.0
=========================================  ==================  ==================
Sensors (TONES)                            16 (4)              24 (6)
Channel setup slack                        +0.311 ns           +0.095 ns
Channel hold slack                         +0.041 ns           +0.045 ns
Top setup slack                            +0.559 ns           +0.155 ns
Top hold slack                             +0.028 ns           +0.026 ns
Flat timing, setup and hold                +0.310, +0.037 ns   +0.113, +0.017 ns
clk_smp skew, slow corner                  0.246 ns            0.398 ns
clk_smp insertion, top registers, slow     2.15 to 2.32 ns     2.59 to 2.83 ns
Channel hold buffers                       156, 1,931 um2      95, 1,199 um2
Top hold buffers                           184, 2,000 um2      118, 1,588 um2
Top scan buffers for the ECO margin only   72                  17
Channel port windows within budgets        60 of 60            72 of 72
Channel cell area, utilization             518,458 um2, 69.9%  688,862 um2, 70.1%
Top cell area                              521,551 um2         681,191 um2
Channel static IR drop                     0.079%              0.072%
Top static IR drop                         0.157%              0.056%
Channel power (sign-off)                   20.94 mW            29.32 mW
Block power (sign-off, top)                92.19 mW            126.42 mW
Top's own power (report-power)             8.31 mW             9.04 mW
Die                                        6.52 mm2            6.945 mm2
Cells, sign-off's count                    133,506             173,861
=========================================  ==================  ==================

The derivative's channel carries 48 ADC hold buffers, 38 for scan and 8
on port paths, where release 1.1's carried 48, 40 and 65. Of its 95
buffers, 47 are needed by no scene of the flat timing of the assembled
chip: the 8 on port paths by the early edges of the budgets, and the 38
for scan by the shift-mode budget. The early edges lie 0.07 to 0.31 ns
before run 10's windows; the widest gaps, on the inputs, come from the
earlier builds that the budgets also cover. Release 1.1's channel has
43 port-path buffers that only its budgets' early edges need. The top's 116 scan buffers are needed by shift
mode at the fast and typical corners (91), by the ECO margin (17) and by
neither (4).

4. Not run or unchecked
=======================

- ``.ci/run`` was run once from an empty clone of the commit of this
  record (9d587f4), with an empty HOME, after it was written, and passed
  in 25 minutes 37 seconds; the README records that run.
- The scan hold buffers are compared over single builds. Their count
  moved between 30 and 116 over the derivative's trial builds as the
  layout changed, so the effect of the chain ordering alone is not
  separated.
- The derivative channel's equivalence was proved without the checker's
  pulse guard, which gave no answer with it (tools notes).
- The top's flow constraints are not read by sign-off; sign-off and the
  project's checks judged the layouts that they produced.
