=====================================================
Run 14: releases 1.4 and 2.3, metal-only change
=====================================================

1. Change
=========

Releases 1.4 and 2.3 add STATUS bit 4 (DAC_WRITE_REFUSED) at the top and
set METAL_REV to 1 at the top and in the channel, on the final layouts
of releases 1.3 and 2.2, in the metal and via layers alone
(specification, section 13). Run 14 built commit 84dbbb5 with ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder. It rebuilt
the four base levels, checked them against the committed manifests of
releases 1.3 and 2.2, made the change of all four levels on them, signed
off all eight levels and ran the power reports, the project checks of
both releases of each product, the mask XOR and the changed levels'
hand-off on the same layouts. All eight levels ended SIGNOFF PASS, with
sign-off's frozen check judged at the four changed levels (keep =
base_layers, pins and outline, 0 changes) and the changed netlists
proved equal to the patched RTL's synthesis. Every project check of
both releases of both products passed, the rebuilt bases matched the
manifests at all four levels, and the four changed LEFs kept every pin
(runs/14_signoff.txt). The base levels' figures are those of run 13 to
the last digit that the table gives. The hand-off file lists name commit
84dbbb5 with one tracked file changed, runs/signoff.csv, which the run
itself rewrote with --record and which is committed with this record.

2. Method
=========

The change is three sessions on each level's final database. The first
joins the spares and ties that the level's change names
(``eco/rev1/LEVEL.tcl``) and removes the wires of every net whose pins
changed. The second reads that layout from a DEF in which every other
net's wiring is FIXED and routes the changed nets around it. The third
imports those wires into the changed database, writes the final views,
extracts the three corners and stops if any other net, cell or spare
census line differs from the base, or if a new path or a scene misses
timing.

A first trial that let the router reroute the changed nets in the base
database (as ``make metal-trial`` does) moved three other nets at the
four-tone top (_03406_, _05631_ and net3948, jogs of Metal2 and Metal4
beside the spare flip-flop of set s17). With the other nets held FIXED
the router instead reported the flip-flop's Q pin shut in, so the flag
took the flip-flop of set s05, 5.7 um below the register block. The same
held for the MUX2 output of set s20 in the four-tone channel and for bit
0's TIEHI in the six-tone channel.

The nets were found by simulating each base netlist in 8,192 parallel
runs (``scripts/find_eco_nets.py``) and matching each net against the
register block's functions. The read select under which overflow bit 0
reaches the read-data register has no net of its own at either top, so
it is rebuilt from the STATUS word decode and the net of the top window
with no wait pending. At the six-tone top the refusal has no net either
and is rebuilt from the DAC access and the sensor-address test.

The testbench run of the patched RTL found that the base RTL packs CH_INFO
as {20'd0, metal_rev, TONES}, 28 bits, so releases 1.3 and 2.2 read the
channel's METAL_REV in bits 7:4, where the interface reference has bits
11:8. Both read 0, so no released software sees it. The patched RTL puts
the field in bits 11:8, and the channels' change takes METAL_REV bit 0
high to bit 8 of the read-data register through a spare MUX2 under the
CH_INFO select, and ties the old bit-4 read low from a spare set.

3. Figures
==========

The main figures of the changed levels are set against run 13 (releases
1.3 and 2.2) below. Slack, power and cells come from sign-off, the clock
figures and hold buffers from ``make checks-rev1``, the change figures
from the change report and sign-off's frozen check.

=================================  ================  ================  ================  ================
Figure                             1.4 channel       1.4 top           2.3 channel       2.3 top
=================================  ================  ================  ================  ================
Verdict, run 14                    PASS (30)         PASS (31)         PASS (30)         PASS (31)
Setup slack, run 13                +0.109 ns         +0.547 ns         +0.045 ns         +0.189 ns
Setup slack, run 14                +0.109 ns         +0.547 ns         +0.045 ns         +0.071 ns
Hold slack, run 13                 +0.033 ns         +0.046 ns         +0.043 ns         +0.031 ns
Hold slack, run 14                 +0.033 ns         +0.046 ns         +0.043 ns         +0.031 ns
Flat timing, run 14                met               (both levels)     met               (both levels)
clk_smp insertion, run 13 and 14   2.20 ns           2.31 ns           2.39 ns           2.57 ns
Skew over both levels, 13 and 14   0.303 ns                            0.363 ns
Hold buffers, run 13 and 14        152 (0.36%)       200 (0.52%)       104 (0.20%)       128 (0.21%)
Power at the workload, run 13      20.9 mW           92.7 mW (block)   29.8 mW           128.6 mW (block)
Power at the workload, run 14      20.9 mW           92.7 mW (block)   29.8 mW           128.6 mW (block)
Cells (sign-off's count), run 13   28,926            133,220 (all)     38,486            174,771 (all)
Cells (sign-off's count), run 14   28,889            133,078 (all)     38,356            174,244 (all)
Nets changed and rerouted          8                 16                8                 20
Other nets rerouted                0                 0                 0                 0
Spares used                        3                 6                 4                 8
Wire added                         +843.57 um        +1,571.84 um      +467.38 um        +3,911.61 um
Cells added, removed, moved        0, 0, 0           0, 0, 0           0, 0, 0           0, 0, 0
Masks changed                      8                 8                 8                 8
=================================  ================  ================  ================  ================

Sign-off's cell count is that of the synthesized netlist of each level's
RTL, so the changed levels count the patched RTL's synthesis, which is
only the reference of equivalence. The changed layouts hold the base's
cells.

The four-tone levels keep their slack to the picosecond. The six-tone
top loses 0.118 ns of setup slack (+0.189 ns to +0.071 ns). Its worst
path after the change ends at the read-data register through the
sensor-address test (_01429_), a nand2_1 that drives a long net, which
now also feeds the NAND2 of set s14. In trials of the change the flow
read that path at +0.021 ns with the NAND2 taken from set s13, 200 um
from the driver, and read -0.043 ns at the read-data register with the
MUX2 in set s27, 360 um from it; the change takes the NAND2 of set s14
beside the driver and the MUX2 of set s39 beside the register.

4. Nets and spares
==================

Each level's change is written in ``eco/rev1/LEVEL.tcl``; the change
report lists each used cell's distance from its loads. The cells of each
level are below.

================  ==============================================================
Level             Cells used (set, kind)
================  ==============================================================
1.4 channel       s19 NAND2, MUX2 and TIELO; bit 0's own TIEHI
1.4 top           s05 flip-flop; s17 NAND2 (two), A21OI, inverter and MUX2;
                  bit 0's own TIEHI
2.3 channel       s26 NOR2, MUX2, TIEHI and TIELO
2.3 top           s13 flip-flop, NAND2, inverters (two) and O21AI; s14 NAND2;
                  s39 A21OI and MUX2; bit 0's own TIEHI
================  ==============================================================

The farthest load of a used spare is 234 um at the four-tone top (the
MUX2 to the read-data register) and 964 um at the six-tone top (the flag
flip-flop to the MUX2 beside the read-data register). No hold miss
arose, so no spare buffer was used, and every level keeps its base's
hold buffers by name and master.

5. Masks
========

``make mask-xor-rev1`` set each changed GDS against its base after the
manifest check. At all four levels Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 differ, and no other layer: Metal1, the top
metals and every front-end layer are equal. The integration notes give
the list for the mask order (section 16.3).

6. CI
=====

``.ci/run`` passed from an empty clone of 84dbbb5 with an empty HOME in
3,219 s (54 minutes), within its 180-minute limit, while run 14 ran on
the same machine. It made the change of both products on CI's own
routed layouts and ran sign-off's lock, design, patched bench, frozen
check and equivalence at the four changed levels, the self-tests of the
manifest, mask XOR, hold-buffer count, used-spares list and LEF pins,
and the mask XOR.

7. Not run or left open
=======================

- The flag's flip-flop is on no scan chain, so it and the gates of its
  next state lose scan test.
- The change's own timing reports and ``make check-budgets`` on the
  changed tops read the base channel's timing views; sign-off read the
  changed channel's. ``make check-gap`` reads the base's placed layout.
- Sign-off counts spare_s26_tiehi as an added cell in the six-tone
  channel (cells_added 1), because its only pin was open in the base,
  while base_layers found no change; that configuration has no goal on
  cells_added, and the change's own check found no cell added.
- A refusal and a STATUS write in one cycle cannot be made over the bus;
  only sign-off's equivalence covers the refusal's priority there.
- ``make handoff`` of the base levels and ``make equivalence`` were not
  run in this run; the base layouts are those of run 13 by the
  manifests.
