=====================================
Run 07: closure run of commit bf439a0
=====================================

1. Run
======

Commit bf439a0 was cloned into a new folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there. It built
both levels from the RTL to GDS, their LEF and Liberty views, ran the
whole sign-off of the channel and then of the top, and ran
``make checks`` on the same layouts. ``make handoff`` and
``make pictures`` were run afterwards in the same folder, without
rebuilding anything. The run took 74 minutes: 9 for the two flows, 16
for the channel's sign-off, 48 for the top's (of which 32 in the DRC
deck) and 1 for the checks.

Both levels ended SIGNOFF PASS, with 29 checks passed at the channel and
30 at the top, and every project check passed. The verdict lines and
main figures are in ``07_signoff.txt``, the hold report in
``07_hold_buffers.txt`` and the channel's port windows in
``07_port_budgets.txt``. The layout picture of the README comes from
this run.

::

  SIGNOFF PASS erodium_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS erodium_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS top: 330 hold buffers, 3538.1 um2 of 531574 um2 standard cells, 0.666% against 2.0%
  PASS channel: 399 hold buffers, 4467.1 um2 of 521076 um2 standard cells, 0.857% against 2.0%
  PASS check-budgets: 60 windows within the channel's budgets
  PASS checks

2. Changes since run 05
=======================

Run 05 signed off the layouts of commit 1111be7. Since then the channel
outline is fixed in its settings, the top's SRAM clock branches have
repeaters, the top repairs hold only on the routed layout and on the
parasitics of each corner (run 06), the channel's port budgets are
measured on the built top by corner, the channel control drops the step
words of point 39 that were not requested when the point closed, and
the testbench has the runs queues and sweep_end and the round
invariants.

3. Figures
==========

The main figures of the two runs are compared below. Slack figures are
sign-off's. Setup is at the slow corner and hold the worst over the
three corners, in both modes.

=========================================  ==================  ==================
Figure                                     Run 05 (1111be7)    Run 07 (bf439a0)
=========================================  ==================  ==================
Channel setup slack                        +0.973 ns           +0.179 ns
Channel hold slack                         +0.051 ns           +0.085 ns
Top setup slack                            +0.255 ns           +0.616 ns
Top hold slack                             +0.099 ns           +0.074 ns
Flat timing, setup and hold                +0.243, +0.087 ns   +0.205, +0.073 ns
clk_smp skew over both levels, slow        0.449 ns            0.195 ns
clk_smp insertion, top and channel, slow   2.48, 2.71 ns       2.22, 2.23 ns
Hold buffers, top                          1.99%               0.67%
Hold buffers, channel                      0.67%               0.86%
Channel cell area, final                   526,983 um2         521,076 um2
Top cell area, final                       542,707 um2         531,574 um2
Channel starting utilization               65.9%               66.0%
IR drop, channel and top                   0.071%, 0.174%      0.079%, 0.160%
Mutants caught, channel (all, control)     28/30, 15/20        29/30, 16/20
Mutants caught, top (all, control)         28/30, 19/20        30/30, 19/20
Cells after synthesis, channel and top     30,013, 20,030      30,050, 20,004
Sign-off's cells over both levels          135,180             134,724
=========================================  ==================  ==================

The channel's setup slack fell to +0.179 ns, near the ECO's setup
margin of 0.20 ns on the flow's extraction. Sign-off's worst setup paths
at the slow corner are an internal one (u_control.start_strobe to an NCO
register, +0.179 ns) and the result and register-read outputs (result_q
+0.180 ns, reg_rdata +0.211 ns). The output budgets now come from the
built top, which takes a result or register-read bit up to 5.78 ns
before the next edge at the slow corner, against an output delay of
4 ns in the plan. The channel's hold buffers rose from 0.67% to 0.86%. The report sorts
175 of its 399 buffers to level crossings and finds that no scene of the
channel's timing on the final budgets needs them. The channel still
repairs hold before routing, on estimated parasitics with a 0.05 ns
margin, which is the likely cause. It was not changed for this run.

The top's hold buffers fell from 839 to 330. Of those, 119 are needed
by some scene and 211 keep the 0.03 ns margin of the ECO. Scan shift at
the fast corner needs the most (76 buffers).

The flow's own figures by stage are listed below, on the flow's
parasitics (estimates before routing, the corner extraction after it).

========  ============  ========  =========  ========  ==========
Level     Stage         WNS (ns)  Hold (ns)  Overflow  Cells um2
========  ============  ========  =========  ========  ==========
channel   placement     +0.518    n/a        n/a       500,789
channel   clock tree    +0.389    +0.050     n/a       515,602
channel   global route  +0.300    +0.066     50        520,116
channel   routed        +0.297    +0.037     n/a       520,116
channel   ECO, final    +0.167    +0.052     n/a       521,076
top       placement     +0.105    n/a        n/a       510,512
top       clock tree    +0.389    -0.299     n/a       520,972
top       global route  +0.689    -0.420     2         528,404
top       routed        +0.672    -0.378     n/a       528,404
top       ECO, final    +0.594    +0.073     n/a       531,574
========  ============  ========  =========  ========  ==========

The top's hold is negative until the ECO because it is repaired on the
routed layout only.

4. Not run or not checked
=========================

The round invariants of the specification, section 3.6, are not part of
sign-off's bench and gate-level runs, and ``make bench``,
``make bench-channel`` and ``make bench-gates`` were not run in this
run. Sign-off's own notes stand as printed: its equivalence of the RTL
to the final netlists rests on random cycles for 383 of 11,574 compare
points in the channel and 31 of 16,712 at the top, the DRC of the top
treats the channel and the 512x64 SRAM as black boxes and did not check
density, and the parasitics of the slow and fast corners are the
nominal extraction scaled by 1.12 and 0.88.
