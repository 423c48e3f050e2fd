===================================================
Run 06: top hold buffers and channel port budgets
===================================================

1. Starting point
=================

On the layouts of commit 1111be7 the top's hold buffers took 1.99% of
its standard-cell area against a limit of 2%: 839 buffers and
10,808 um2, of which 508 were sorted to scan shift, 265 to SRAM pins and
66 to other paths. The report by scene (``make check-hold``) showed that
674 of the 839 were needed by no corner and mode of the routed layout,
that is, their paths met hold with every hold buffer's delay taken out.
The channel's port budgets still rested on the planned 1.1 ns from the
clk_smp port to the channel clock pins.

The trial builds below were made from the working tree before commit
272b3a4, in build folders of their own, with the top's synthesis
netlist of 1111be7 and, up to the last row of section 4, its channel
views. Figures are the
flow's own on the slow, typical and fast parasitics by scene.

2. Causes and fixes
===================

SRAM pins. Each result-buffer SRAM clock pin was driven by one buffer
beside a tree net near the die's centre, through 1.8 mm of wire
(0.19 pF). The clock slew at the pin was 0.26 to 0.50 ns, which raised
the SRAM's input hold time at the fast corner from about 0.34 ns to
1.19 ns, and the SRAM clock arrived 0.1 ns after its address registers
at the fast corner instead of ahead of them. The address bits took 10
to 12 buffers each. Each SRAM branch now has a repeater every 600 um and
a last buffer at the pin, and its tap is chosen for the branch's
delay. SRAM hold buffers fell from 265 to 61.

Repair on estimates. Hold was repaired at the clock tree and at global
route on estimated parasitics with a margin of 0.05 ns, and again after
routing with 0.10 ns on the nominal extraction. Most of the scan
buffers sat on the bus bridge's crossings between the hclk and clk_smp
registers, which both trees reach within 0.06 ns in shift mode once
routed, but which the estimates set apart. The top now repairs hold
only on the routed layout, on the parasitics of each corner, with
0.03 ns kept for the difference to sign-off's own extraction (0.02 ns
on the fast corner of 1111be7).

Corner parasitics. The ECO read the nominal extraction for every
corner. It now writes the nominal file, scales it to the slow and fast
files as sign-off does, and reads each into the scenes of its corner.
Run 04 left open why such files read by corner gave other figures than
the same file read without a corner. Read again on the layouts of
1111be7, one file read once for every scene and the same file read
into each scene by name gave identical slacks in all six scenes. The
difference came from the parasitics that the router extracts into its
own session: timed at once, without being written and read back, they
gave shift-mode hold of -0.448 ns against +0.357 ns from their own SPEF,
and setup of +0.804 ns against +0.492 ns. The flow now always reads the
extraction back.

ADC port buffers. The macro halos cut the five rows under the channels,
so the legalizer moved the 48 ADC port buffers into the band, 1.1 mm
north, and each ADC bit crossed the die twice (2.1 ns at the slow
corner, against 0.1 to 0.3 ns in the plan). The rows are laid again and
the buffers are fixed above their ports. A blockage of 20% density over
those rows was tried first: the router's legalizer takes such a
blockage as a full one.

Shift-mode trees. Delay buffers at the clk_dac and hclk muxes' scan
inputs, counted on the routed layout to bring each tree's mean to the
clk_smp tree's at the fast corner, were tried and rejected: scan hold
buffers rose from 276 to 348, since both directions of the bridge's
crossings then missed by a few picoseconds.

3. Channel port budgets
=======================

``flow/port_budgets.tcl`` times the top's final layout one corner a
session, with the channel's Liberty view, and writes for each channel
and group of pins the window in which the top delivers or takes the
data: for the ADC pins counted from the clock at the channel's clock
pin, for the other pins from the channel's mean register clock (the
clock at the pin plus the channel's own mean register latency). On the
trial top the windows were as below, over the four channels, in ns.

======  ======  ===============  ===============  ===============
Mode    Corner  ADC              North inputs     North outputs
======  ======  ===============  ===============  ===============
func    slow    -0.171 to 2.338  0.265 to 5.139   -0.380 to 5.519
func    typ     0.118 to 2.585   0.153 to 3.069   -0.233 to 4.986
func    fast    0.282 to 2.726   0.086 to 1.911   -0.154 to 4.732
shift   slow    n/a              0.189 to 5.215   -0.304 to 12.372
shift   typ     n/a              0.106 to 3.012   -0.185 to 11.898
shift   fast    n/a              0.054 to 1.753   -0.123 to 11.660
======  ======  ===============  ===============  ===============

The budgets widen each window by 0.15 ns on the late side and 0.05 ns
on the early side. A second trial top, built on the channel with those
budgets, reached the channel clock pins 0.2 ns later, and its ADC
windows opened 0.21 ns earlier (-0.379 ns at the slow corner), so the
ADC budget opens 0.3 ns earlier than measured. ``make check-budgets``
compares the windows of the final layouts with the budgets.

4. Figures
==========

The top's hold buffers by trial are listed below.

==============================================  =======  ========  =====
Build                                           Buffers  um2       Share
==============================================  =======  ========  =====
Layouts of 1111be7                              839      10,808.4  1.99%
SRAM repeaters, corner parasitics               600      7,181.4   1.31%
Hold on the routed layout only, ADC rows        505      5,227.3   0.97%
Shift-mode tree delay at the ECO (rejected)     576      5,492.2   1.02%
ECO hold margin 0.03 ns                         485      4,779.1   0.89%
Tap by branch delay, channel on new budgets     406      3,723.1   0.70%
==============================================  =======  ========  =====

5. Not checked
==============

The trial builds were not signed off. Their figures are the flow's and
the own checks'; the closure run (run 07) gives sign-off's.
