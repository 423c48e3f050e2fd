==============================================================
Runs 11 and 12: releases 1.2 and 2.1, commits b6cc93f, f986471
==============================================================

1. Change
=========

Releases 1.2 (four tones) and 2.1 (six tones) carry one functional
change of the DAC path, and no other change of the RTL. The RTL of
releases 1.1 and 2.0 missed the fit budget of 64 cycles a sensor where
words waited in a channel's DAC queue, and could load a bus code after a
newer fitted code of the same sensor (design review, E1 to E5). On the
testbench of this change that RTL gave:

==============  =========  =========  =========  =========  =========
Run             TONES = 3  TONES = 4  TONES = 5  TONES = 6  TONES = 7
==============  =========  =========  =========  =========  =========
queues          50         **72**     **64**     58         55
sweep_end       **69**     56         47         43         39
gate_codes      **84**     **70**     59         52         47
==============  =========  =========  =========  =========  =========

Figures are the largest fit round in cycles a sensor, and bold figures
miss or reach the budget's edge. The sweep_end figure at TONES = 3 was
65 on release 1.1's testbench, which had no DAC_WRITE burst in that run.
With the change every run at every size stays at 54 or less (section 4).

Channel control now keeps a send flag, a hold flag and a fit-due flag
for each tone in place of its fit and register slots, and chooses each
word from registers before the late gate_ready and gate_pending inputs
enable it (specification, section 3.7). The top's register block refuses
a DAC_WRITE to a sensor's address with ERROR, and ID reads version 2.
The units whose netlists changed are channel control and the channel
register block in each channel, and the register block and bus bridge
at the top. The registers of synthesis changed as below; every other
unit kept its registers.

===================  =====================  ========================
Level                Channel control        Channel register block
===================  =====================  ========================
Release 1.x channel  238 to 211             1,021 to 1,022
Six-tone channel     244 to 223             1,485 to 1,486
===================  =====================  ========================

The tops keep 5,071 and 6,503 registers. Their register block and
bridge changed in logic only.

2. Trial builds
===============

Three findings of the trial builds changed the flow before any run of
record.

Pins. The first trial of the changed RTL placed the channels' pins anew,
and the frozen check failed with 177 of the six-tone channel's 183 pins
moved, because the pin placer assigns pins from the netlist. The
floorplan now puts every pin of the release back at its place from the
frozen check's start, which holds run 10's floorplan.

Late request inputs. With the released pins the six-tone channel missed
setup at sign-off by 0.057 ns, from gate_ready through the new request
choice into the CODE_REPLACED flag::

  Startpoint: gate_ready (input port clocked by clk_smp)
  Endpoint: u_regs.replaced_flag$_DFF_PP0_
                                        -0.0573   slack (VIOLATED)

The choice of each word was rewritten so that the registers decide it
and gate_ready and gate_pending only enable it. Sign-off's setup slack
went to +0.109 ns at the six-tone channel and +0.410 ns at release
1.2's, with the same logic at the ports.

Antennas. The trial top of release 1.2 failed sign-off's antenna check
on one net, Metal3 at channel 0's reg_wdata[14] with a ratio of 420
against 200, while the router's own check passed it. The channel's
abstract gives each input's gate area on Metal4, and the router counted
the gate only from there. The top's flow now reads a copy of the
channel's LEF with the gate areas on every layer, and its detailed
routing then found and repaired 142 violations at release 1.2's top and 93 at
release 2.1's.

3. Runs
=======

Run 11 built commit b6cc93f with ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, in 69 minutes. All four levels ended SIGNOFF PASS, with
the frozen check judged at each::

  SIGNOFF PASS erodium_channel: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS erodium6_channel: 29 passed; not applicable: rebuilt, levels, goals, faults, record
  SIGNOFF PASS erodium_top: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS erodium6_top: 31 passed; not applicable: rebuilt, faults, record

Two of the project's own checks failed in the same run::

  FAIL shift fast: hold slack -0.005 ns          (release 1.2, flat timing)
  FAIL shift fast: hold slack -0.025 ns          (release 2.1, flat timing)
  FAIL channel: 1 hold buffers not named by cause (release 2.1)

Flat timing takes the budget of the top's inputs in shift mode from the
mean clock arrival over the registers of both levels, which lies later
than the top's own reference. The failing paths ran from haddr[11] and
seq_shot_end[0] into top registers, where the top's own timing gave
+0.04 to +0.08 ns. Each top's flow now holds its inputs, the ADC inputs
apart, 0.15 ns earlier in shift mode, so that the ECO's hold repair
leaves that margin. The unnamed buffer (hold9087) had been added by the
ECO's setup repair, which repairs hold on its own, and no renaming ran
after it. The ECO now names every hold buffer by cause after each
repair.

Run 12 built commit f986471 the same way, from an empty build folder, in
65 minutes. All four levels ended SIGNOFF PASS, with the frozen check
judged at each (outline, pins, pin order and macro places, no change),
and every project check of both products passed, flat timing and the
hold report by cause included. The verdicts, the main figures and the
clock table are in ``12_signoff.txt``, the hold reports of both
products in ``12_hold_buffers.txt``, the power by group in
``12_power.txt`` and the channels' port windows in
``12_port_budgets.txt``. The layout pictures in the README come from
this run. In the same build folder, ``make handoff``, ``make
bench-gates`` and ``make bench6-gates`` on the final top netlists were
run afterwards, and ``.ci/run`` from an empty clone (section 5).

::

  SIGNOFF PASS erodium_channel: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS erodium6_channel: 29 passed; not applicable: rebuilt, levels, goals, faults, record
  SIGNOFF PASS erodium_top: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS erodium6_top: 31 passed; not applicable: rebuilt, faults, record
  PASS flat timing: setup met at slow, hold met at every corner, in both modes
  PASS top: 145 hold buffers, 1832.5 um2 of 525926 um2 standard cells, 0.348% against 2.0%
  PASS top: 116 hold buffers, 1496.9 um2 of 672398 um2 standard cells, 0.223% against 2.0%

4. Figures
==========

The main figures of releases 1.2 and 2.1 (run 12) are set against those
of releases 1.1 and 2.0 (run 10) below. Slack figures are sign-off's,
setup at the slow corner and hold the worst over the three corners, in
both modes.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.1     Release 1.2     Release 2.0     Release 2.1
=========================================  ==============  ==============  ==============  ==============
Channel setup slack (ns)                   +0.311          +0.410          +0.095          +0.109
Channel hold slack (ns)                    +0.041          +0.053          +0.045          +0.027
Top setup slack (ns)                       +0.559          +0.645          +0.155          +0.272
Top hold slack (ns)                        +0.028          +0.029          +0.026          +0.037
Flat timing, setup and hold (ns)           +0.310, +0.037  +0.407, +0.022  +0.113, +0.017  +0.232, +0.042
clk_smp skew, slow corner (ns)             0.246           0.278           0.398           0.439
clk_smp insertion, top registers (ns)      2.15 to 2.32    2.03 to 2.24    2.59 to 2.83    2.50 to 2.80
Channel hold buffers, share of area        156, 0.372%     163, 0.347%     95, 0.174%      125, 0.247%
Top hold buffers, share of area            184, 0.383%     145, 0.348%     118, 0.233%     116, 0.223%
Channel port windows within budgets        60 of 60        60 of 60        72 of 72        72 of 72
Channel static IR drop                     0.079%          0.055%          0.072%          0.066%
Top static IR drop                         0.157%          0.178%          0.056%          0.048%
Block power, sign-off (mW)                 92.19           91.52           126.42          126.0
Channel cells, sign-off's count            28,972          29,000          38,273          38,430
Top cells of its own                       17,618          17,568          20,769          20,809
Cells in all                               133,506         133,568         173,861         174,529
Fit cycles a sensor, largest of the runs   53              46              41              41
Mutants, channel (all, control)            29/30, 16/20    29/30, 16/20    29/30, 16/20    29/30, 16/20
Mutants, top (all, control)                30/30, 19/20    29/30, 19/20    30/30, 19/20    29/30, 19/20
=========================================  ==============  ==============  ==============  ==============

Release 1.1's figures of run 10 equal its run-09 figures, since its
layouts were byte-identical. The fit figure of release 1.1 is that of
its own testbench, which left bus-loaded rounds out; on the present
testbench its RTL reaches 72 (section 1). The die, the outlines, the
channel pitch and the pins are those of run 10 at every level.

The top's hold buffers at release 1.2 include those that the shift-mode
input margin asks for: the ECO added 100 for scan, 29 for the SRAMs and
5 others, where run 11's top had 92 in all. Both products stay under a
fifth of the 2% limit.

The top of each product now has one more surviving mutant than in run
10: want_code held at 0 in the term that judges a requested code word
for CODE_REPLACED (channel control, risk_code). The term is covered by
the next one (risk_other), which takes the same tone whenever want_code
is low, so CODE_REPLACED does not change; this was read from the RTL and
not proved. The five channel survivors and the top's fit survivor are
those of run 10.

5. Not run or unchecked
=======================

- ``.ci/run`` was run once from an empty clone of commit e938080, with
  an empty HOME, beside the hand-off of run 12, and passed in 24 minutes
  48 seconds. The commit of this record adds documents and records only.

- ``make mutant-proofs`` ran on commit b6cc93f's RTL and failed: the
  checker left all four fit survivors undecided after 600 s (one after
  3,000 s) at four and at six tones, so none of them is settled. The two
  others differ at SRAM pins: sweep_fill_mask writes a byte that a
  sample reset can leave in the trace bank, which the interface and
  register reference leaves undefined, and regs_window_issued gives
  reg_ready for three cycles on a trace-window read, which only the
  register-port assertions see, and sign-off's mutant runs read the RTL
  without them. The risk_code survivor was not tried.
- The same-cycle GATE_CODE write and accepted fit is not tested, because
  the bus cannot place a write on a given clk_smp cycle.
- Case d of gate_codes misses the budget on the released RTL only at
  three and four tones (270 cycles against 256 at four), and the E1 case
  depends on the fit's and the bus's timing as read from the RTL.
- In RTL the scan shift of round_resets loads no flip-flop; the top
  netlists of ``make bench-gates`` and ``bench6-gates`` hold the chains.
- The trial builds used 4 and 6 threads and the runs of record 8; their
  DEFs were byte-identical.
