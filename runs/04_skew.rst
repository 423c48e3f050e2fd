=====================================================
Run 04: skew over both levels and corner parasitics
=====================================================

1. Failing check
================

The project's clock check read 0.69 ns of clk_smp skew over the
registers of both levels at the slow corner, against the limit of
0.6 ns. The top's registers lay at 2.64 to 2.89 ns and the channel's
registers up to 3.33 ns. The flat-timing, clock and hold checks also
failed because the slow, typical and fast parasitics were the same
file, the kit's extraction rules holding one nominal model.

2. Cause and fix
================

Channel 1's clock pin was reached 0.44 ns later once routed than its
padding had assumed (2.06 ns against 1.62 to 1.80 ns for the others).
Two faults stood behind it. The clock mux drove one buffer for each
channel, and legalization moved those buffers up to 900 um away from
the crowded gap column beside the mux, so the mux drove 0.2 to
0.36 pF. The last delay buffer of channels 1 and 2, a small buffer,
drove about 400 um of wire to the pin (0.19 pF, 0.5 ns slew). The
clock tree stage now puts one feed buffer for each gap beside the mux,
which drives a repeater at the foot of its gap, and places each
channel's delay buffers in front of that repeater. The first layout
with the new feed failed sign-off's clock slew at the divider flops
(312 ps against 150 ps), which were fed from the root buffer 1 mm
away, so the divider got a repeater of its own.

The final stage now writes the slow and fast parasitics as the
nominal extraction scaled by 1.12 and 0.88, the spread that sign-off
applies to the same rules. Two tries were rejected at global route
(padding ahead of the driver, and buffers in the rows under the
channels), both of which made the skew worse.

3. Figures
==========

The figures before and after are listed below, from the flat timing of
both levels at the slow corner.

=======================================  ===============  ===============
Figure                                   Before           After
=======================================  ===============  ===============
clk_smp skew over both levels            0.69 ns          0.449 ns
Top registers                            2.64 to 2.89 ns  2.26 to 2.48 ns
Channel registers                        up to 3.33 ns    2.36 to 2.71 ns
Channel clock pins (flow, nominal)       1.62 to 2.06 ns  1.20 to 1.38 ns
Flow setup slack, func slow              +0.268 ns        +0.492 ns
Hold-buffer share, top                   1.72%            1.99%
Flat hold, worst corner and mode         not judged       +0.087 ns
=======================================  ===============  ===============

4. Left open
============

The ECO stage still repairs on the nominal extraction, so it keeps a
hold margin of 0.10 ns at the top, which costs about 0.4% of
hold-buffer area and leaves the top at 1.99% against the limit of 2%.
Reading the scaled files into the ECO by corner gave hold figures that
disagreed with the same file read without a corner, and the cause was
not found.
