==============================================================
Run 16: releases 1.5, 2.4 and 3.1, the five port faults mended
==============================================================

1. Releases
===========

Releases 1.5, 2.4 and 3.1 are releases 1.4, 2.3 and 3.0 with five faults
at their ports mended (interface and register reference, section 12;
specification, section 15; design review, P1 to P5). The mends cannot
be made in metal, since two add registers and one takes the reset
off 49 flip-flops, so every changed level was laid out again:
the four levels of metal revision 1 whole, on their base levels'
settings and floorplans, and the two grade levels.

Run 16 built commit 458f528 with ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, in 158 minutes. It built the ten levels
three at a time, signed off all ten, and ran the power reports, the own
checks of every product and release, the base layouts against the
manifests of releases 1.3 and 2.2, and the mended port-fault cases. All
ten levels ended SIGNOFF PASS (runs/16_signoff.txt). The run then
stopped at ``bench-port-fix-released``, whose runs on erodium150_top
passed, where they must fail: the grade's design descriptions set
ERODIUM_PORT_FIX, and the target took the design's defines, so its
"released" runs of the grade were mended ones. Commit 20cade3 takes the
define out of the released runs; in the same build folder both released
targets then failed on every run as they must, and the reset faults'
tests passed. ``make handoff-rev1`` then failed on the LEF pin compare of
the metal change, which compared antenna figures too. Commit 41ed09e
leaves the ANTENNA lines out of that compare, and the hand-off of the
six levels then passed with every pin shape, direction and use equal to
the base level's. Neither commit changes an input of a layout or of a
sign-off run. ``.ci/run`` passed from an empty clone of 41ed09e with an
empty HOME in 6,057 s (101 minutes), within its 180-minute limit,
laying out the four levels of metal revision 1 one after another.

2. RTL
======

Each mend hangs on the package constant PORT_FIX, set by the define
ERODIUM_PORT_FIX in the grade's design descriptions and in the design
descriptions that eco.mk writes for metal revision 1. Without it the
base channel and top synthesized byte for byte to their netlists at
commit baf250d (checked before the run), and run 16's rebuilt bases of
releases 1.3 and 2.2 equal their committed manifests, so those releases
are built as taped out. The mends are listed below.

=========================  ===================================================
Fault                      Mend
=========================  ===================================================
P1 settling                step_busy marks a walk's words until the DAC path
                           is idle; the point stays loaded under a code word
P2 next point's walk       the walk's own request holds walk_start off
P3 scaling after a close   RESULT_SHIFT and TRACE_SHIFT held with the sums
P4 dac_load at power-up    the stop gives way to the hold while clk_dac and
                           dac_load are high
P5 bridge under hresetn    the request's data registers have no reset
=========================  ===================================================

The twelve locked bench runs passed with the mends at four and six
tones and the thirteen grade runs at 6.666 ns before any layout.

3. Tests
========

The tests were written from the interface reference and the fault
reports apart from the mends, and each was run on the RTL with and
without the define at four tones, six tones and 150 MHz.

============================  ===========================  ====================================
Test                          With the mends               Without
============================  ===========================  ====================================
settle_codes                  pass                         EARLY set in every channel, one fit
                                                           rejected
walk_close with the request   pass                         stopped by the checker (45, 27 and
order checker                                              20 early requests when counted)
late_shift                    pass                         64, 124 and 28 wrong entries
dac_power_up_tb, 4 runs of    0 of 24,000 random starts    targeted start and 2 of 6,000
6,000 random starts a size    fail; targeted start passes  random starts fail
bridge_reset_tb, 402 cut      236 performed whole,         68, 68 and 58 accesses that were
writes                        166 dropped, 0 mismatches    not requested
============================  ===========================  ====================================

The first three also run as an extra bench in sign-off at the six
mended levels, where the design's bench already has twelve runs.

4. Layout
=========

The flow's stage rules take a level's flow level and channel folder
(flow_level and FLOW_BLOCK_BUILD), so a level of metal revision 1 runs
every stage with its base level's settings, floorplan, frozen pins,
constraints and view names in a folder of its own, and its top reads
the changed channel's views. The trial builds before the run, at the
same 8 threads, gave the same slack in every ECO log. No stage
needed a second attempt and no ECO beyond the flow's own round.

The slack is listed below, the flow's after its ECO round and sign-off's.

==================  ==================  ================  ================
Level               Flow setup, hold    Sign-off setup    Sign-off hold
==================  ==================  ================  ================
erodium150_channel  +0.015, +0.041      +0.034            +0.019
erodium150_top      +0.248, +0.031      +0.157            +0.033
chan_r1 (1.5)       +0.260, +0.042      +0.303            +0.034
top_r1 (1.5)        +0.419, +0.041      +0.447            +0.029
chan6_r1 (2.4)      +0.025, +0.041      +0.076            +0.031
top6_r1 (2.4)       +0.078, +0.040      +0.186            +0.040
==================  ==================  ================  ================

The grade channel's worst path is a register-bus input (reg_wdata[11],
budget 4.10 ns) to the tones' NCO registers, through a hold buffer at
the pin, and closed with 0.034 ns
at sign-off, against 0.204 ns in run 15. The spare report counts 36 sets
in the grade channel and 37 at its top, 37 and 37 in release 1.5 and 40
and 41 in release 2.4, each at least the 1% needed; the four-tone
channel of metal revision 1 has 37 where its base has 35, because its
own grid is sized from its own area.

5. Figures
==========

The figures of the three new releases are set beside each other below,
all from run 16.

==================================  =================  =================  =================
Figure                              3.1                1.5                2.4
==================================  =================  =================  =================
Cells, 4 x channel + top            137,021            133,852            174,693
Setup slack, channel / top (ns)     +0.034 / +0.157    +0.303 / +0.447    +0.076 / +0.186
Hold slack, channel / top (ns)      +0.019 / +0.033    +0.034 / +0.029    +0.031 / +0.040
clk_smp skew at slow (ns)           0.278              0.357              0.440
Insertion, top / channel (ns)       2.285 / 2.190      2.415 / 2.304      2.711 / 2.450
Hold buffers, top / channel         194 / 147          112 / 172          199 / 114
Share of cell area, top / channel   0.475% / 0.359%    0.299% / 0.429%    0.424% / 0.212%
Budget windows                      72 of 72           60 of 60           72 of 72
IR drop, channel / top              0.082% / 0.181%    0.088% / 0.163%    0.095% / 0.159%
Power over the block (mW)           115.7              92.8               129.5
Mutants caught, channel             29/30, 17/20       29/30, 17/20       29/30, 17/20
Mutants caught, top                 27/30, 17/20       29/30, 19/20       29/30, 19/20
Fit cycles a sensor, at most        47                 46                 41
==================================  =================  =================  =================

The base levels' figures (releases 1.3 and 2.2) equal run 14's.

6. Open
=======

- Each mended top keeps one new mutant survivor: dac_load held at 0 in
  the stop's new term, which restores the released stop. No bench that
  sign-off can run starts from a power-up state, since its benches may
  not reach inside the design, so only ``make bench-port-resets-released``
  shows that logic failing. The grade top's other five survivors are
  run 15's; the channels keep their four.
- The power-up test finds the released fault in 1 of 3,000 random
  starts where the report gave 1 in 1,200, and draws the same states at
  every size. The bridge test sees the fault only at the sample side's
  access in zero-delay simulation, where the cut write becomes a read;
  the partial clear of silicon is not modelled.
- late_shift checks RESULT_SHIFT alone, not the trace point through
  TRACE_SHIFT, and settle_codes uses a long settling time rather than
  four channels at exactly the gap G.
- Releases 1.5, 2.4 and 3.1 read ID, REVISION and CH_INFO as the releases
  they replace, so software cannot tell them apart.
- The scan testbench was not run on the mended RTL apart from the layouts:
  run 16's scan check shifted every chain of the five products' final
  netlists.
