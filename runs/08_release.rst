===================
Run 08: release 1.0
===================

1. Release
==========

Release 1.0 is the design of commit bf439a0 as built and signed off in
the closure run (run 07), with the documents and records of commit
ae31206. A git tag named the release in the working repository, but
tags were not carried into the landed repository, so the release is
named by these two commits. The commits between them change the README, the
specification, the integration notes, the review table, the run
records, the layout picture, the pending list and the testbench's
invariant checker. None of them changes the RTL, the constraints, the
flow, its settings, the tool scripts, sign-off's configurations or the
testbench files that sign-off reads, so the layouts were not built
again. The pending list gained two rows of the project's own, which
name no check of sign-off. The checker is not on sign-off's bench
lists, and its two new register-port rules were run in the closure
run's build folder as listed below.

2. Verdicts and figures
=======================

Sign-off's verdicts and the project's checks of run 07 are listed
below.

=========================================  ==========================
Check                                      Result
=========================================  ==========================
Sign-off, erodium_channel                  SIGNOFF PASS, 29 checks
Sign-off, erodium_top                      SIGNOFF PASS, 30 checks
``make checks``                            PASS, all seven checks
``make bench``                             10 of 10 runs pass
``make bench-channel``                     10 of 10 runs pass
``make bench-gates``                       10 of 10 runs pass
Same three, with the register-port rules   10 of 10 runs pass each
``make equivalence``                       4 of 4 netlists equivalent
``make handoff``                           Both levels' views built
=========================================  ==========================

The main figures are given below.

=====================================  ===============  ===============
Figure                                 Channel          Top
=====================================  ===============  ===============
Setup slack, slow corner               +0.179 ns        +0.616 ns
Hold slack, worst corner               +0.085 ns        +0.074 ns
Hold buffers, share of cell area       0.86%            0.67%
Static IR drop                         0.079%           0.160%
Standard-cell area, final              521,076 um2      531,574 um2
Utilization, final                     70.1%            76.8%
Mutants caught, all and control        29/30, 16/20     30/30, 19/20
Power at the workload activity         21.0 mW          97.3 mW
=====================================  ===============  ===============

Flat timing over both levels met setup (+0.205 ns) and hold
(+0.073 ns). The clk_smp skew over both levels was 0.195 ns at the slow
corner. The hold report of the final layouts, by level, scene and
cause, is ``07_hold_buffers.txt``.

3. Hand-off
===========

``make handoff`` was run in the closure run's build folder after
sign-off. It wrote the GDS, both netlists, the SDC by mode, the SPEF and
Liberty files by corner, the LEF and the scan chains of each level,
each folder with its list of files. That build folder's only change to
the checked-out tree was the sign-off figures that ``--record`` wrote to
``runs/signoff.csv``, which the lists show as a dirty work tree.

4. CI
=====

``.ci/run`` was run from an empty clone of commit 9802364, with an
empty home folder, and passed in 12 minutes 46 seconds. That commit
lacks the testbench checker's register-port rules and the later changes
to the README, the review table, the specification and this record,
none of which ``make ci`` reads. The channel's final layout of that run
had the same summary figures as the closure run's (30,232 cells,
521,076 um2, WNS +0.197 ns on the flow's extraction). The CI run of
the records commit is recorded below.

``.ci/run`` was then run from an empty clone of commit ae31206 with an
empty home folder, and passed
in 11 minutes. ``make`` and then ``make handoff`` were run in the same
clone and passed in 62 and 11 seconds, since CI had built the layouts.
The file lists show a clean work tree. The hand-off GDS of the channel
and the top's netlist had the same SHA-256 as those of the closure run.

5. Not run
==========

Sign-off was not run again on commit ae31206, because no input of
the layouts or of its checks changed. ``make equivalence`` proved the
synthesized and final netlists of both levels equal to the RTL with
scan_en held at 0. Sign-off's own equivalence of the RTL with the final
netlists rests on random cycles for some compare points (run 07). The
invariant checker does not run in sign-off's bench and gate-level runs.
The open items of the README stand.
