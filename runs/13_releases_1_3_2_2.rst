==================================================
Run 13: releases 1.3 and 2.2, spares and METAL_REV
==================================================

1. Change
=========

Releases 1.3 and 2.2 add spare cell sets and a 4-bit metal revision
field to every level (specification, section 12; interface and register
reference, section 8.3), built from releases 1.2 and 2.1 with no other
change of function. The ID register's version goes to 3. Run 13 built
commit 211ac96 with ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder. It built and signed off the four levels of both
products and ran ``make report-power`` and ``make checks``, the spare
reports included, on the same layouts. All four levels ended SIGNOFF
PASS, and every project check of both products passed
(runs/13_signoff.txt).

2. Figures
==========

The main figures of run 13 are set against run 12 (releases 1.2 and
2.1) below. Slack, IR drop, power and cells come from sign-off, the
clock figures and hold buffers from ``make checks``.

=================================  ================  ================  ================  ================
Figure                             1.3 channel       1.3 top           2.2 channel       2.2 top
=================================  ================  ================  ================  ================
Verdict                            PASS (30)         PASS (31)         PASS (29)         PASS (31)
Setup slack, run 12                +0.410 ns         +0.645 ns         +0.109 ns         +0.272 ns
Setup slack, run 13                +0.109 ns         +0.547 ns         +0.045 ns         +0.189 ns
Hold slack, run 12                 +0.053 ns         +0.029 ns         +0.027 ns         +0.037 ns
Hold slack, run 13                 +0.033 ns         +0.046 ns         +0.043 ns         +0.031 ns
Hold buffers, run 12               0.35%             0.35%             0.25%             0.22%
Hold buffers, run 13               0.36%             0.52%             0.20%             0.21%
clk_smp insertion, run 12          2.10 ns           2.24 ns           2.52 ns           2.80 ns
clk_smp insertion, run 13          2.20 ns           2.31 ns           2.39 ns           2.57 ns
Skew over both levels, run 12      0.278 ns                            0.439 ns
Skew over both levels, run 13      0.303 ns                            0.363 ns
Static IR drop, run 13             0.055%            0.170%            0.056%            0.055%
Power at the workload, run 12      20.7 mW           91.5 mW (block)   29.3 mW           126.0 mW (block)
Power at the workload, run 13      20.9 mW           92.7 mW (block)   29.8 mW           128.6 mW (block)
Cells (sign-off's count), run 12   29,000            133,568 (all)     38,430            174,529 (all)
Cells (sign-off's count), run 13   28,926            133,220 (all)     38,486            174,771 (all)
Utilization, start / with spares   65.9% / 70.4%     75.6% / 76.7%     66.1% / 70.8%     86.6% / 88.1%
Spare sets (needed)                35 (29)           37 (30)           40 (39)           41 (38)
Grid pitch                         154.98 um         298.62 um         162.54 um         204.12 um
Spare area over logic              1.20%             1.28%             1.03%             1.10%
Mutants, all and control           29/30, 17/20      29/30, 19/20      29/30, 17/20      29/30, 19/20
=================================  ================  ================  ================  ================

Flat timing over both levels met setup and hold in both modes at every
corner, and the port windows of both built tops (60 and 72) lie inside
the channels' released budgets. Sign-off's frozen check found no change
of outline, pins, pin order or macro places against run 10's floorplans
at any level. The scan chains keep the lengths of run 12, and no spare
flip-flop is on a chain.

The spares cost the four-tone channel 0.30 ns of setup slack at
sign-off (+0.109 ns). The channel's worst path was +0.348 ns in the flow
at run 12 and is +0.085 ns with the spares in the same flow, at about
4.5 points more utilization where the sets stand; the grid was not moved
for it, since every level met timing. The top of release 1.3 has 200
hold buffers (0.52%) against 145; both products stay under a quarter of
the 2% limit.

3. Spares and revision ties
===========================

The flow's census of the spares and revision ties was equal at the end
of every stage from detailed placement to the final layout at all four
levels. Each level's spare report passed: every logic cell of the spare
region lies within one pitch of a spare of every kind (farthest 0.73 to
0.96 of the pitch), every revision pair stands side by side with its
TIELO joined (METAL_REV 0), 3.4 to 7.7 um from the gate that reads it,
and at each top the nearest spare flip-flop and six spare gates lie
inside the register block's outline. At the tops the region is the band
above the channels; 88 and 79 cells below it, in the rows under the
channels and in the gaps, are left out.

The first build of release 2.2's top (trial at 6d0edcf) passed sign-off
but not the port windows: channel 2's shift-mode outputs ended 0.012 ns
past the budget, on a path to a scan_out port that repair had left on
small inverters. The top's flow now bounds those paths (35830ca), and
the windows end 1.0 ns inside the budget.

4. Metal-only trial
===================

``make metal-trial`` moves bit 0 of METAL_REV from its TIELO to its
TIEHI by routing alone on copies of release 1.3's channel and release
2.2's top, and runs sign-off's frozen check with keep = ["base_layers"]
against each level's final layout, with DRC, LVS, antennas and routing.
It ran on run 13's layouts after the run, at commit 6fae213, whose
inputs to the layouts are those of 211ac96.

======================  ========================  ========================
Item                    Release 1.3 channel       Release 2.2 top
======================  ========================  ========================
Pin moved               _41007_/A2                _18085_/A2
Nets rerouted           2 (the TIELO's and the    2 (_02664_ and _16185_)
                        TIEHI's nets)
Wire length change      -2.09 um                  +0.56 um
Router violations       0                         0
Cells added, removed,   0, 0, 0, 0                0, 0, 0, 0
moved, resized
frozen (base_layers)    PASS                      PASS
antenna                 PASS                      PASS
routing                 PASS                      PASS
lvs                     PASS                      PASS (section 7)
drc                     PASS                      PASS (section 7)
======================  ========================  ========================

The router touched only the two nets of the bit. The top's LVS and DRC
were still running when this record was first committed. They were run
again with the whole trial on the repeat's layouts (section 7), where
both passed.

5. Mutants
==========

Each channel has four survivors: three in the fit (result_mask never
reset, flank_closed, result_status) and the capture mutant of fill_mask.
The register-window mutant of run 12 was not drawn this time; the
channel-port bench kills it at both sizes when it is applied. Each top
has two: want_code held at 0 in the risk_code term of CODE_REPLACED, and
the fit's point_in_b. The mutant proofs show the risk_code mutant to
differ (a counterexample from reset with an armed sweep and two
GATE_CODE writes), so it needed a test in the top's bench, which was
added after the run (section 7). The four fit mutants remain undecided by the equivalence
checker and by the open-tool miter. The capture mutant differs only in a
trace byte that the interface reference leaves undefined after a sample
reset.

6. Not run or unchecked
=======================

- ``make handoff`` passed on run 13's layouts after the run (four
  manifests), and again on the repeat's layouts at commit ff5a147.
- The metal-only trial's top LVS and DRC had not finished when this
  record was first committed; they passed in the repeat (section 7).
- ``make mutant-proofs`` was not run as a whole with run 13; its parts
  were run one by one (tests/cases/mutants/README.rst). Section 7 gives
  the whole target's result, which fails on the four fit mutants.
- ``make equivalence`` on the final netlists with spares was run only
  inside CI's ``equivalence-final`` with run 13, and in full on the
  repeat's netlists (section 7).
- The trial builds ran beside other jobs; the run of record used 8
  threads a flow stage, as CI does, and its layouts equal the trial's
  and CI's where the inputs were the same (compared by DEF).

7. Repeat and added test
========================

The build folders of run 13 were lost with the machine's cache, so
``make signoff`` was run again from an empty build folder at commit
657ca01, whose inputs to the layouts are those of 211ac96, at the same
8 threads a flow stage. It took 74 minutes and ran the project's checks
of both products as part of the target. All four levels ended SIGNOFF
PASS, with every figure of section 2 equal to run 13's: setup and hold
slack, cells, IR drop, power, hold buffers, clock insertion and skew,
scan lengths and the port windows (runs/13_repeat.txt). The counts of
passed checks are one higher at each level (31, 32, 30, 32), because
the record check was judged here and was not applicable under run 13's
``--record``.

On the repeat's layouts ``make metal-trial`` gave the result of section
4 at both levels, with the same nets, pins and wire length changes, and
this time the top's LVS (11 of 11) and DRC (3 of 3, 2,154 s) passed as
well. ``make equivalence`` proved all eight netlists equal to the RTL,
the four synthesized ones and the four final ones with spares and
revision ties (scan_en held at 0 for the final ones).

Run gate_codes of the top's bench now writes the last tone's GATE_CODE
twice while every channel sweeps its other tones with back-to-back early
points, so that the code word waits behind a busy DAC path, and reads
CH_STATUS.CODE_REPLACED in each channel at TONES 3 to 7 (commit 1615444).
Sign-off's function checks (design, bench and mutants, with coverage at
the channels) were then run at that commit, each level with its own
output folder. The table below gives the survivors.

================  =========================  ===========================
Level             Run 13                     Commit 1615444
================  =========================  ===========================
erodium_channel   25, 94, 96, 101            25, 94, 96, 101
erodium_top       28 (risk_code), 110        110
erodium6_channel  25, 95, 96, 102            25, 95, 96, 102
erodium6_top      28 (risk_code), 110        110
================  =========================  ===========================

Mutant 28 is caught by gate_codes at both tops. The channels' survivors
are unchanged. These function checks were not part of a whole sign-off
run at commit 1615444, whose layouts are those of run 13.

``make mutant-proofs`` was run as a whole at commit ff5a147 (four tones,
two threads a checker job, four jobs at a time). The checker showed the
four mutants of the group differ to differ, control_risk_code included
(495 s), and left the four fit mutants undecided after about 530 s. The
open-tool proof timed out on three of them after about 1,330 s and
stopped on fit_result_mask_reset before its models were built, because
that mutant's result_mask starts free. The proof script was fixed
(a915d17), and the proof of that mutant then ran to its time-out as
well (1,328 s). The target fails, as the README lists.

``.ci/run`` passed from an empty clone with an empty HOME at commit
1d5c7c6 in 35 minutes 4 seconds, and again at 56d369f, after the fix of
the proof script, in 31 minutes 39 seconds.

