==============================
Run 05: both levels signed off
==============================

1. Runs
=======

The layouts of commit 1111be7 were signed off with whole runs, the
channel first and then the top, which takes the channel's run as the
report of its hardened block. Both runs recorded their main figures in
``signoff.csv``. The verdicts and the state of every check are kept in
``05_signoff.txt`` beside this record.

2. Results
==========

The two runs gave the figures below.

==========================  ==============  ==============
Figure                      Channel         Top
==========================  ==============  ==============
Verdict                     SIGNOFF PASS    SIGNOFF PASS
Checks passed               28              30
Setup slack, func slow      +0.973 ns       +0.255 ns
Hold slack, worst           +0.051 ns       +0.099 ns
Static IR drop              0.071%          0.174%
DRC, router markers         0, 0            0, 0
Power, workload             21.3 mW         98.7 mW
Utilization, final          70.8%           77.0%
Mutants caught, all         26 of 30        28 of 30
Mutants caught, control     15 of 20        19 of 20
==========================  ==============  ==============

The channel's earlier whole run on the same layout failed only its
record check, because the pending list still held a row for it, and
the top's levels check waited for a passing channel run. Both rows were
removed and both levels were run again.

The hold report of the same layouts, with the hold-buffer area of each
level, mode and corner sorted by cause, is kept in
``05_hold_buffers.txt``. Scan shift (5,946 um2) and SRAM pins
(3,859 um2) take most of the top's 10,808 um2, and level crossings
(1,923 um2) and ADC inputs (987 um2) most of the channel's 3,518 um2.

3. Not checked here
===================

The testbench cases were rewritten while the top's run was under way,
so that run's bench and mutants read a mix of old and new cases. Runs
of bench, coverage and mutants with the new cases alone passed at both
levels (28 of 30 mutants caught at each level).
