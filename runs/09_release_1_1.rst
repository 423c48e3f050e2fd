====================================
Run 09: release 1.1, commit c64d1b1
====================================

1. Run
======

Commit c64d1b1 was cloned into a new folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there with the
default 8 threads. It built both levels from the RTL to GDS and their
views, ran the whole sign-off of the channel and then of the top, then
``make report-power`` and ``make checks`` on the same layouts. ``make
bench``, ``make bench-channel``, ``make bench-gates``, ``make
equivalence``, ``make erodium_top-equivalence-release``, ``make
handoff`` and ``make pictures`` were run in the same folder afterwards
or beside sign-off, without rebuilding anything. The run took 68: 12 for the two flows, 13 for the channel's sign-off, 41 for the top's (of which 30 in the DRC deck) and 3 for the power report and the checks
minutes.

Both levels ended SIGNOFF PASS, with 29 checks passed at the channel and
30 at the top, and every project check passed. The verdict lines
and main figures are in ``09_signoff.txt``, the hold report in
``09_hold_buffers.txt``, the power by group in ``09_power.txt`` and the
channel's port windows in ``09_port_budgets.txt``. The layout picture
of the README comes from this run.

A build of the same inputs at the commit before, differing only in
comments of the channel's constraints, gave final DEF files of the same
SHA-256 at both levels, as did a trial build with 6 threads, on which
the figures of the commit messages were measured.

::

  SIGNOFF PASS erodium_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS erodium_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS top: 184 hold buffers, 1999.5 um2 of 521551 um2 standard cells, 0.383% against 2.0%
  PASS channel: 156 hold buffers, 1930.5 um2 of 518458 um2 standard cells, 0.372% against 2.0%
  PASS check-budgets: 60 windows within the channel's budgets
  PASS checks

2. Causes and fixes
===================

The channel's hold buffers. Run 07 gave the channel 399 hold buffers, of
which 175 on port paths were needed by no scene of the flat timing, with
a smallest bare slack of +0.204 ns. The channel repaired hold at the
clock trees and at global route on estimated parasitics with a 0.05 ns
margin. Its scenes already read each corner's own port window, so the
envelope of the windows named in the constraints' comment applied only
to synthesis and placement, which repair no hold. The channel now
repairs hold only in the ECO, like the top.

The top's margin buffers. Of the 211 buffers that no scene of run 07
needed at the top, 101 lay on paths whose bare slack was under the ECO
margin of 0.03 ns, and 110 on paths that met it without them. In a trial
with a margin of 0.01 ns, the ends of all 244 buffers that met the
margin without them had already met it before the repair (0.011 to
0.177 ns). The router's hold repair pads ends that meet the margin
narrowly. A hook under tools/ now limits it to the ends that miss.

The margin itself. Without the padding, the next trial passed the
flow's hold and failed sign-off's at the fast corner in shift mode, by
-0.013 ns in the channel and -0.021 ns at the top. One top path
(u_bus_bridge.request into u_sync_request.stage_first) read +0.061 ns in
the flow and -0.013 ns at sign-off, where the clock of the capturing
flip-flop arrived 0.15 ns later. The router's extraction gave the clock
trees less delay than OpenROAD's extraction of the same DEF, which
sign-off runs. With OpenROAD's extraction the flow read +0.004 ns on
that path. The flow now extracts its routed layouts with OpenROAD. Over
the ends of both levels, the flow's hold slack then exceeded sign-off's
by 0.020 ns at most (90% within 0.004 ns), so the ECO keeps a floor of
0.03 ns, aims for 0.04 ns, and repeats its round while a scene keeps
less than the floor. The run-07 figure of sign-off reading no less hold
than the flow held only at the worst end.

Power. The power by group of run 07 (below) showed the registers as the
largest part at both levels, and at the top the 692 storage flip-flops
of the DAC queues took 3.43 mW of the top's 13.29 mW while the workload
writes them a few times a sweep. Each queue entry is now clocked through
its own clock gate. The synthesized top was proved equal to the RTL of
release 1.0 with scan_en held at 0 (``make
erodium_top-equivalence-release``, on a copy of the netlist whose entry
registers carry their release names, with registers free). The
channel's tone datapath toggles in the workload at 1 to 6 x 10^7
transitions a second a register and was left as it is.

3. Figures
==========

The main figures of release 1.0 and release 1.1 are compared below.
Slack figures are sign-off's, setup at the slow corner and hold the
worst over the three corners, in both modes.

=========================================  ==================  ==================
Figure                                     Run 07 (bf439a0)    Run 09 (c64d1b1)
=========================================  ==================  ==================
Channel setup slack                        +0.179 ns           +0.311 ns
Channel hold slack                         +0.085 ns           +0.041 ns
Top setup slack                            +0.616 ns           +0.559 ns
Top hold slack                             +0.074 ns           +0.028 ns
Flat timing, setup and hold                +0.205, +0.073 ns   +0.310, +0.037 ns
clk_smp skew, slow corner                  0.195 ns            0.246 ns
Channel hold buffers                       399, 4,467 um2      156, 1,931 um2
Top hold buffers                           330, 3,538 um2      184, 2,000 um2
Channel hold-buffer share                  0.86%               0.37%
Top hold-buffer share                      0.67%               0.38%
Channel cell area, utilization             521,076 um2, 70.1%  518,458 um2, 69.9%
Top cell area, utilization                 531,574 um2, 76.8%  521,551 um2, 76.7%
Channel static IR drop                     0.079%              0.079%
Top static IR drop                         0.160%              0.157%
Channel power (sign-off)                   21.00 mW            20.94 mW
Block power (sign-off, top)                97.35 mW            92.19 mW
Cells, sign-off's count                    134,724             133,506
=========================================  ==================  ==================

The hold buffers are split by scene below, from
``make check-hold`` on the flat timing of both levels.

=========  ===========================  =========  ==========  ===========
Level      Scene                        Run 07     Run 09      Run 09 um2
=========  ===========================  =========  ==========  ===========
Channel    func_slow (ADC)              67         48          720.3
Channel    shift_fast                   67         40          607.8
Channel    margin only                  332        108         1,210.2
Top        func_slow                    50         45          457.2
Top        shift_fast                   119        109         1,202.9
Top        margin only                  211        74          782.0
=========  ===========================  =========  ==========  ===========

Against the channel's own constraints (``reports/final_hold_need.txt``),
its 156 buffers split into 104 needed by a scene (48 ADC, 43 port paths,
13 scan), 37 needed only by the ECO margin and 15 by neither. The 43 on
port paths are needed by the early edges of the channel's budgets,
which lie before the windows of the built top by their stated widening.

Power by group at the typical corner, from ``make report-power``, is
given below in mW. The top's figures are its own cells.

=====================  ===========  ===========  ===========  ===========
Group                  Channel 07   Channel 09   Top 07       Top 09
=====================  ===========  ===========  ===========  ===========
Clock tree             4.451        4.393        4.830        3.229
Registers              11.631       11.615       7.699        4.262
Clock gates            0.101        0.101        0.049        0.117
Combinational logic    4.728        4.636        0.116        0.116
SRAMs                  0.142        0.142        0.568        0.568
Hold buffers           0.074        0.056        0.027        0.021
Total                  21.128       20.943       13.288       8.312
=====================  ===========  ===========  ===========  ===========

4. Other runs
=============

``make bench``, ``make bench-channel`` and ``make bench-gates`` (the
last on this run's final top netlist) passed their ten runs each, with
the assertions in the RTL and the bound checker. ``make equivalence``
proved the synthesized and final netlists of both levels equal to the
RTL, and ``make erodium_top-equivalence-release`` proved the synthesized
top equal to the RTL of commit bf439a0, each with exit 0.

5. CI
=====

``.ci/run`` was run from an empty clone of commit 382e44f, which holds
this record and the documents of release 1.1, with an empty home
folder, and passed in 16 minutes 17 seconds. ``make`` and then ``make
handoff`` were run in the same clone and passed in about a minute,
since CI had built the layouts. The hand-off GDS of both levels and the
top's netlist had the same SHA-256 as those of run 09.

6. Not run or open
==================

The power report of run 07 was made on that run's layouts and sign-off
activity with this release's script. The per-end comparison of the
flow's hold slack with sign-off's was made on the trial build, whose
final DEF files equal this run's. The 43 channel hold buffers that the
port budgets need stay, as do the open items of the README.
