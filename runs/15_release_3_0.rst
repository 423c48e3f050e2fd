======================================================
Run 15: release 3.0, the four-tone product at 150 MHz
======================================================

1. Release
==========

Release 3.0 is the four-tone product (TONES = 4, 16 sensors) with
clk_smp at 150 MHz (6.666 ns), built under the levels erodium150_channel
and erodium150_top with release 1.x's module, macro and cell names
(specification, section 14). Run 15 built commit 66b44a2 with ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder. It built the
six levels of the three products, checked the base layouts of releases
1.3 and 2.2 against their committed manifests, made the metal change of
releases 1.4 and 2.3 on them, signed off all ten levels, and ran the
power reports, the project checks of every product and release, the mask
XOR and the hand-off of the changed levels and of release 3.0 on the
same layouts. All ten levels ended SIGNOFF PASS (runs/15_signoff.txt): 30 and 31
checks passed at release 1.3's channel and top, 29 and 31 at release
2.2's, 30 and 31 at each of the four changed levels, and 29 and 30 at
release 3.0's channel and top, whose runs also met the channel's outline
goal. Every project check of every product and release passed, the
rebuilt bases equal the committed manifests, and the figures of the
eight released levels equal run 14's, apart from line and branch
coverage, which moved by less than 0.01 points because the RTL now
holds the grade's lines too.

2. RTL of the grade
===================

The grade's differences hang on the package constant GRADE150, set by
the define ERODIUM_GRADE150 in the grade's design descriptions. At the
default the four base levels synthesize to run 14's netlists byte for
byte (checked after every RTL change), and run 15 found the rebuilt base
layouts equal to the manifests of releases 1.3 and 2.2.

The first synthesis at 6.666 ns counted 30,562 cells in the channel
(worst slack -0.875 ns by ideal clocks and fan-out wires, in the fit's
multiplier and divider and the mixers) and 18,492 at the top. Placed at
the slow corner with scan flip-flops, clock gates, 5% derates and the
3% uncertainty in, the channel read +0.289 ns on release 1.3's RTL, so
no register was added in the channel and the NCO restart stays
combinational (design review, G3). The top read -1.187 ns, all of it on
the 256 data registers after the result-buffer SRAMs, and its channel
outputs into the statistics cleared by 0.03 to 0.13 ns. The changes
below were made in that order, each for the path named.

==========================================  ==========================================  ==================================
Change                                      Path or test that called for it             After
==========================================  ==========================================  ==================================
Result stream and reg_rdata registered      channel results into the statistics,        every crossing +1.3 ns or more,
where they reach the band (G5)              +0.03 to +0.13 ns placed                    placed
gate_ready from a register beside each      dac_run synchronizer to the channels,       +2.4 ns placed; assertion
channel (G5)                                +0.8 ns placed                              gate_ready_exact in every run
Two-cycle result-buffer read (G4)           SRAM A_DOUT to data registers, -1.19 ns     multicycle path, assertion
                                            placed; no clock advance reaches banks      dout_multicycle_path; fails on
                                            0 and 3 over their 2.9 mm branches          ``make bench150-read-bad``
DAC clock stop held where dac_clk is high   dac_stop case: dac_clk rose 13.332 ns       20.0 ns at every phase;
(G2)                                        after dac_load changed                      ``make bench150-dac-stop-released``
                                                                                        fails on the released divider
Channel write answered as it starts         gate_codes: GATE_CODE writes 23 cycles      7 hclk cycles a channel write;
                                            apart fell behind 8-hclk writes (24         all thirteen runs pass
                                            cycles), the last landing 14 cycles late
==========================================  ==========================================  ==================================

The RTL was frozen at commit 61c6607, after the last of these (the
gate_ready assertion judged outside reset, a change of an assertion
alone). Placed at the slow corner the frozen RTL met the period with
+0.310 ns in the channel and +0.150 ns at the top. The
channel's outline (870 x 1,111.32 um, 292 rows at 65.9%) was added as a
goal on die_area_um2 then.

3. Closure
==========

The faults found on the layouts are listed by class below, each with its
fix. None needed a second attempt.

=============================  ==============================================  ================================================
Fault                          Cause                                           Fix
=============================  ==============================================  ================================================
Scan input into an hclk        chain 7 started on u_ahb_slave.hrdata[22], so   chains start and end on clk_smp's tree, ordered
register, -0.024 ns at         scan_in[7] was timed against the 6.666 ns       by clock gate (scan_first_tree,
sign-off                       bound of the clk_smp to hclk crossing           scan_order_by_gate), as in the derivative
Channel budgets against the    first guess of 3.30 and 3.60 ns; gate_valid     budgets measured on the built top and widened
built top, 17 windows over     and reg_ready reach the top's queue and bus     by 0.2 to 0.25 ns; scan outputs in a group of
                               logic, scan outputs carry shift hold buffers    their own
One input window 0.08 ns       reg_wdata to channel 0 at 4.18 ns; the views    top flow bounds register paths into the
past the new budget            leave those nets slack                          channels 0.45 ns inside each late edge
Gate-level runs of the         from random starts the ready register and the   assertion judges outside reset only
channel failed                 count settle a cycle apart inside reset
The routed report's SDC name   escaped brackets in the multicycle paths'       single-character wildcards
check stopped                  data register names
=============================  ==============================================  ================================================

4. Figures
==========

Release 3.0 is set against release 1.3 below, both from run 15. Slack,
power, IR drop, cells and area come from sign-off, the clock figures,
hold buffers and budgets from ``make checks`` and ``make checks150``,
power by group from ``make report-power``, and latency and fit cycles
from the testbench runs that sign-off made.

==============================================  ====================  ====================  ====================  ====================
Figure                                          1.3 channel           1.3 top               3.0 channel           3.0 top
==============================================  ====================  ====================  ====================  ====================
clk_smp period                                  8.000 ns              8.000 ns              6.666 ns              6.666 ns
Setup, func slow / typical / fast               +0.109 / 1.595 /      +0.547 / 1.801 /      +0.204 / 1.164 /      +0.321 / 1.444 /
                                                2.173 ns              2.372 ns              1.733 ns              2.073 ns
Setup, shift slow                               +24.53 ns             +7.47 ns              +24.38 ns             +7.62 ns
Hold, func slow / typical / fast                +0.262 / 0.112 /      +0.054 / 0.061 /      +0.218 / 0.161 /      +0.091 / 0.065 /
                                                0.033 ns              0.051 ns              0.052 ns              0.036 ns
Hold, shift slow / typical / fast               +0.271 / 0.112 /      +0.054 / 0.061 /      +0.312 / 0.161 /      +0.091 / 0.057 /
                                                0.033 ns              0.046 ns              0.024 ns              0.031 ns
Flat timing over both levels                    met                   (both levels)         met                   (both levels)
clk_smp insertion at slow (limit 3.0, 5.1 ns)   2.20 ns               2.31 ns               2.28 ns               2.37 ns
clk_smp skew over both levels (0.6 ns)          0.303 ns              (both levels)         0.298 ns              (both levels)
Hold buffers, share of cell area (2%)           152, 0.36%            200, 0.52%            146, 0.37%            171, 0.37%
Hold buffers: ADC, level, DAC, SRAM, scan,      46, 69, 0, 4, 33, 0   0, 0, 0, 37, 161, 2   48, 62, 0, 8, 28, 0   0, 0, 0, 27, 143, 1
other
Channel windows on the built top                60 of 60 (both)                             72 of 72 (both)
Cells, sign-off's count                         28,926                133,220 (all)         29,788                137,284 (all)
Standard-cell area                              523,351 um2           526,599 um2           525,038 um2           557,828 um2
Outline, die                                    870 x 1,107.54 um     3,610 x 1,807 um,     870 x 1,111.32 um     3,610 x 1,807 um,
                                                                      6.523 mm2                                   6.523 mm2
Utilization, start and placed                   65.9%, 70.4%          76.7%                 65.9%, 70.3%          77.4%
Spare sets, share of logic area                 35 (1.20%)            37 (1.28%)            36 (1.23%)            37 (1.20%)
Static IR drop (1.5%)                           0.055%                0.170%                0.120%                0.203%
Power at the workload, typical                  20.9 mW               92.7 mW (block)       24.9 mW               113.0 mW (block)
Outcome latency                                 7 cycles              7 cycles              7 cycles              7 cycles
Fit cycles a sensor, at most                    46                    46                    47                    47
Mutants caught, all and control                 29/30, 17/20          30/30, 19/20          29/30, 17/20          28/30, 17/20
Line and branch coverage                        99.6%, 99.5%          99.7%, 99.4%          99.6%, 99.5%          99.7%, 99.5%
==============================================  ====================  ====================  ====================  ====================

The grade's channel keeps more setup slack than release 1.3's at the
slow corner (+0.204 against +0.109 ns), since its budgets were measured
on the built top, and its top keeps less (+0.321 against +0.547 ns).
Hold is smallest in the grade's channel in shift mode at the fast corner
(+0.024 ns). The top's power is the block's: its own 13.1 mW and the
four channels' 24.9 mW each, against 9.0 mW and 20.9 mW at 125 MHz. The
workload run takes 306.2 us at the grade against 322.5 us, since its bus
traffic still runs at 50 MHz, so its energy grows from 29.9 to 34.6 uJ
over the block (16%) and from 6.7 to 7.6 uJ in a channel. Power by
group follows.

======================  ==============  ==============  ==============  ==============
Group                   1.3 channel     3.0 channel     1.3 top         3.0 top
======================  ==============  ==============  ==============  ==============
Clock tree              4.229 mW        4.940 mW        3.707 mW        5.094 mW
Registers               11.724 mW       14.045 mW       4.471 mW        7.122 mW
Clock gates             0.101 mW        0.121 mW        0.117 mW        0.139 mW
Combinational           4.640 mW        5.592 mW        0.111 mW        0.135 mW
SRAMs                   0.142 mW        0.166 mW        0.563 mW        0.627 mW
Hold buffers            0.054 mW        0.069 mW        0.029 mW        0.031 mW
Total                   20.890 mW       24.933 mW       8.997 mW        13.148 mW
======================  ==============  ==============  ==============  ==============

The top's rows leave out its four channels, whose timing views carry no
power. The hold buffers named by cause are those that the project's
check counts on the flat timing of both levels. The ADC inputs need 48
in each channel, to meet their hold from the pin, and no buffer serves
a crossing from clk_smp to clk_dac.

5. Hand-off
===========

``make handoff150`` wrote the grade's views into build/handoff: the GDS,
netlists with and without physical cells, the SDC of both modes, SPEF and
Liberty by corner, LEF and scan chains of each level, with a file list
naming the commit, the product and each file's SHA-256. Every LEF,
Liberty, netlist and SPEF view opens with the line "Erodium-RDO release
3.0 LEVEL, clk_smp 150 MHz (6.666 ns)", the GDS library name says the
same, and the Liberty libraries are erodium150_channel_CORNER and
erodium150_top_CORNER. Both LEFs keep release 1.x's macro name and every
pin name, direction and use. The file lists are committed as
runs/15_handoff_erodium150_channel.txt and
runs/15_handoff_erodium150_top.txt (written by scripts/handoff_list.py);
the views themselves are built, not committed.

6. CI
=====

``.ci/run`` passed from an empty clone of 66b44a2 with an empty HOME in
3,696 s (62 minutes), within its 180-minute limit, most of it while run
15 ran on the same machine. It ran sign-off's lock, design, bench,
coverage and mutants at all six levels, the flow of the three products
through the final views with its routed check, the early sign-off, the
floorplan check, equivalence of the final netlists, the three products'
budget checks, the reset and scan simulations, the bad-input runs of
the project's checks and of the grade (released divider, second-cycle
read, LEF names), and the metal change of releases 1.4 and 2.3 with its
checks. An earlier CI run at 66781c7 failed the grade's budget check,
which read the channel's view SDC under the module's name; 66b44a2 reads
it under the level's.

7. Not run or left open
=======================

- The grade top's sign-off left two more mutant survivors than release
  1.3's (28 of 30 and 17 of 20, against the bars of 26 and 14): bank 2's
  write held low in the SRAM wrapper's read enable, and bit 1 of the
  register DAC queue's count held low. The first lets a result write
  relaunch A_DOUT, which changes no read because no bench run writes a
  bank in the cycle after its read and then reads it, and the second
  needs three register words queued, which the bus cannot reach. Two
  control survivors lie in the channel's register port (reg_ready held
  high in the start of an access, and finish held high for the read
  data), which duplicate a read that has no side effect. No better test
  was written for these four in this run.
- gate_ready_exact compares the ready register with release 1.3's
  expression outside reset only. dac_run_ahead and the synchronizer's
  first stage both sample rst_sample_n, which is asserted at any time,
  so they can resolve a cycle apart when a reset starts; the channels
  are then held in reset and accept no word, which is argued from the
  RTL, not simulated. The formal proof of the equality ran in a scratch
  folder and is not among the project's checks.
- A write to a bank in the cycle between a read and its data register's
  load occurs twice in all the bench runs, both in workload.
- The top's layout flow bounds the register paths into the channels
  (flow/erodium150_top.flow.sdc); sign-off does not read those limits.
- The released interface reference states that a write takes at least 8
  hclk cycles (20 clk_smp cycles), but releases 1.x and 2.x end 8 of the
  22 DAC_WRITEs of the gate_codes and bus runs in 7 hclk cycles (17.5
  clk_smp cycles at 125 MHz), under the 20-cycle wait on which the
  register queue's argument rests. No run fills that queue. At the grade
  a write takes at least 7 hclk cycles, 21 clk_smp cycles.
- The corner parasitics are the nominal extraction scaled by 1.12 and
  0.88, as in every release.
