=====================================
Run 02: first sign-off of the channel
=====================================

1. Runs
=======

The routed channel was signed off three times with the whole command
(8 cores, about 25 minutes each). The report lines are kept in
``02_channel_signoff.txt`` beside this record.

2. Causes and fixes
===================

The first run failed eleven checks. Six of them (bench, coverage,
mutants, power, drop and gate simulation) had one cause: the bench did
not build, because the 512x64 SRAM, which the top's RTL instantiates,
had no macro entry in the channel's configuration. The equivalence and
RTL checks failed because scan was not declared as inserted logic.
Repair had removed the buffers on 15 input ports, which the electrical
check holds to. The flow now keeps the port buffers, the configuration
lists the SRAM and the scan ports, and the second run passed 26 checks.

The structure check then found the four scan inputs unread. The scan
stitch had renamed their nets, and the netlist writer lost the join
between port and net. The stitch now keeps each port's net name.

The gate simulation of the bus test failed from every start on both
netlists, with the AHB-domain holding register returning random data.
Its clock is gated, and the testbench held the reset low from time 0
without an edge, so in simulation the register saw neither a reset edge
nor a clock edge. The testbench now asserts both resets by an edge.
That is a fault of the testbench, not of the design.

3. Figures
==========

The figures of the third run are listed below.

=========================  ================
Figure                     Run 3
=========================  ================
Setup slack (func, slow)   +0.973 ns
Hold slack (func, fast)    +0.051 ns
Clock latency, skew        1.254 ns, 0.163 ns
Router and DRC markers     0, 0
Utilization                70.8%
Power (workload)           21.3 mW
Static IR drop             0.071%
Mutants caught             86.7%
Line coverage              99.6%
=========================  ================

4. Open
=======

Run 3 failed only the gate simulation (fixed since, not yet rerun) and
the record check, which needs a whole run with the figures recorded.
