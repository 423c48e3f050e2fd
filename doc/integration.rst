=============================
Erodium-RDO integration notes
=============================

1. Block
========

Erodium-RDO is handed to the chip as the hard block ``erodium_top``. It
contains four placements of the hardened channel partition
``erodium_channel`` in a row along the south edge, the result-buffer
SRAMs along the north edge, and the top's own logic in the band between
them. Signals are routed on Metal1 to Metal5, the supply enters on
TopMetal1, and TopMetal2 is left free for the chip. The ADC ports and
the sample clock are on the south edge, the pulse sequencer and the bias
DACs on the east edge, and the AHB-Lite bus and scan on the north edge.
The behaviour at the ports is stated in the interface and register
reference.

The outline is 3,610.32 x 1,806.84 um for the top and 870 x 1,107.54 um
(291 rows) for the channel. The channel outline is fixed, so the top's
floorplan does not move when the channel is synthesized again.

The figures in this document come from run 09 of the runs table, which
built commit c64d1b1 (release 1.1) from an empty build folder, signed
off each level as a whole and then ran the project's checks on the
signed-off layouts. The hand-off views of section 2 were written from
the same layouts. Sign-off gave the results below.

=========  =======  ================  ===============  ============
Level      Verdict  Setup slack (ns)  Hold slack (ns)  Hold buffers
=========  =======  ================  ===============  ============
Channel    PASS     +0.311            +0.041           0.37%
Top        PASS     +0.559            +0.028           0.38%
=========  =======  ================  ===============  ============

Setup slack is the worst at the slow corner and hold slack the worst
over the three corners, both over the func and shift modes. Hold buffers
are given as a share of the level's standard-cell area, against a limit
of 2%.

2. Hand-off views
=================

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` from that level's final layout. Each folder
also holds ``files.txt``, which gives the commit and whether the work
tree was clean, the corner or mode of each file, how it was made and
its SHA-256.

=============================  ==============================================================
File                           View
=============================  ==============================================================
``<level>.gds``                GDS, merged with the kit's cells and SRAMs. The top's GDS also
                               contains the channel's GDS
``<level>.v``                  Final netlist without physical cells (fill, decap and antenna
                               diodes), for simulation and timing
``<level>.physical.v``         Final netlist of every placed cell with its supply pins, for
                               LVS and power checks
``<level>.func.sdc``,          Constraints by mode, the files that sign-off read
``<level>.shift.sdc``
``<level>_slow.spef``,         Parasitics at the slow, typical and fast corners
``_typ.spef``, ``_fast.spef``
``<level>.lef``                LEF abstract with pins, obstructions and the TopMetal1
                               supply straps as VDD and VSS pins
``<level>_slow.lib``,          Liberty timing models at the slow, typical and fast
``_typ.lib``, ``_fast.lib``    corners, each written in a session of its own
``<level>.chains.txt``         Scan chains, in shift order
=============================  ==============================================================

The channel's LEF and Liberty files are the same files that the top's
layout flow and sign-off read. The top's LEF also carries, as VDD and
VSS pins, the channels' TopMetal1 straps over the channel row, so that
the chip grid can connect along their whole length.

The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``. The
port budgets refer through it to the mean clock arrival at the level's
registers, which each timer resolves on its extraction. A timer that
cannot source the helper must set those budgets against the mean
arrivals of section 4.

The channel's SDC files hold one set of port budgets for each corner
(section 7.2). They apply the set named by the environment variable
SIGNOFF_ROLE (slow, typical or fast), which sign-off sets for the
session of each corner and the layout flow sets for each scene. A timer
that reads these files must set SIGNOFF_ROLE to the corner it times.
Without it the files apply the widest window of the three corners,
which is the most demanding for the channel.

The kit's extraction rules hold one nominal model, so the slow and fast
SPEF files are the nominal extraction scaled by 1.12 and 0.88, as
sign-off scales it. From release 1.1 the nominal file is OpenROAD's
extraction of the level's DEF with the kit's rules, which is the
extraction that sign-off runs. The layout flow reads the same files, one
for each corner, in its ECO and final stages. The SPEF files include the pins of
the antenna diodes (848 at the top and one in the channel, run 09), which a
timer reading the netlist without physical cells reports as not found.
Only their pin capacitance of about 1 fF each is then left out.

3. Pins
=======

3.1 Top
-------

Every signal pin is a 0.2 x 0.72 um shape at the die edge, on Metal2 on
the north and south edges and on Metal3 on the east edge. The west edge
has no pins. The pins lie as below in the top's LEF, with the centres
measured along the edge from the south-west corner.

=====  ======  ====================================  ==================
Edge   Layer   Ports                                 Span (um)
=====  ======  ====================================  ==================
South  Metal2  adc0_data                             375.84 to 411.36
South  Metal2  adc1_data                             1,275.36 to 1,310.88
South  Metal2  rst_smp_n, clk_smp                    1,780.32 to 1,813.92
South  Metal2  adc2_data                             2,175.84 to 2,211.36
South  Metal2  adc3_data                             3,075.36 to 3,110.88
East   Metal3  dac_addr, dac_clk, dac_data,          1,440.18 to 1,458.66
               dac_load
East   Metal3  seq_outcome, seq_outcome_valid,       1,459.50 to 1,492.26
               seq_shot_end, seq_shot_start
North  Metal2  scan_out, scan_in, scan_mode,         23.52 to 60.00
               scan_en, scan_clk
North  Metal2  hclk, hresetn, hsel, haddr, htrans,   1,720.80 to 1,889.76
               hwrite, hsize, hwdata, hready,
               hreadyout, hresp, hrdata
=====  ======  ====================================  ==================

Each adcN_data group lies straight below the adc_data pins of channel
N. Every ADC bit passes through one port buffer, which is fixed in the
top row under the channel straight above its port, and runs from there
to the channel pin. The DAC pins are next to each other, so that
dac_clk and the data can be routed to the DACs as one bus.

3.2 Drivers and loads
---------------------

The port budgets were closed with the drivers and loads below. A chip
that drives a pin more weakly or loads it more heavily must allow for
the difference.

======================================  ==============  =========
Ports                                   Driver          Load
======================================  ==============  =========
All inputs                              sg13g2_buf_2
dac_clk, dac_data, dac_addr, dac_load                   50 fF
Other outputs                                           20 fF
======================================  ==============  =========

4. Clocks
=========

The clocks are declared as below in the SDC files. The setup uncertainty
is 3% of each period, the hold uncertainty 50 ps, and both modes are
timed with derates of 0.95 (early) and 1.05 (late).

=========  ===============================  ===========  ======  =============================
Clock      Source                           Period (ns)  Mode    Relation
=========  ===============================  ===========  ======  =============================
clk_smp    Port clk_smp                     8            func    Reference of the sample
                                                                 domain
clk_dac    Clock mux after the divider      32           func    clk_smp / 4 (SDC edges 3, 7,
           (u_clocks.u_mux_dac.u_mux/X)                          11), rising 8 ns after dac_clk
dac_clk    Port dac_clk (output)            32           func    clk_smp / 4 (SDC edges 1, 5,
                                                                 9)
hclk       Port hclk                        20           func    Asynchronous to clk_smp
scan_clk   Port scan_clk                    40           shift   Alone on all trees
=========  ===============================  ===========  ======  =============================

clk_dac and dac_clk come from the two flops of a Johnson counter on the
clk_smp tree, so all paths between clk_smp, clk_dac and dac_clk are
timed. dac_clk rises one clk_smp period ahead of clk_dac, which makes
each DAC word change 8 ns after the DAC samples (section 8). hclk meets
clk_smp only in the bus bridge, whose crossings are bounded by the
exceptions of section 6. In shift mode the clock muxes put scan_clk on
the clk_smp, clk_dac and hclk trees, and the channel sees scan_clk on
its clk_smp pin.

The budgets of the east, north and scan ports refer to the mean clock
arrival at the block's registers. Sign-off reported the mean arrivals
below, each counted from the clock's port. The channel's figure counts
from the channel's clk_smp pin.

=========================  ======  ==========  =========  ==========
Clock, level               Mode    Slow (ns)   Typ (ns)   Fast (ns)
=========================  ======  ==========  =========  ==========
clk_smp, top               func    2.228       1.422      0.955
clk_dac, top               func    2.101       1.340      0.902
hclk, top                  func    1.007       0.640      0.428
scan_clk, top              shift   3.739       2.389      1.617
clk_smp or scan_clk,       both    1.335       0.858      0.586
channel
=========================  ======  ==========  =========  ==========

The ADC window is referred to the clk_smp pin itself and does not
depend on these arrivals. The clock pins of the result-buffer SRAMs are
not counted in the means. Each is fed about 0.8 ns ahead of the
registers around it by a branch of its own, with a repeater every
600 um and a last buffer at the pin.

5. Modes and resets
===================

5.1 Modes
---------

Two modes are timed at both levels, set by case analysis on the scan
ports. A capture cycle (scan_mode high, scan_en low) is not timed.

======  =========  =======  ===================================
Mode    scan_mode  scan_en  Clocks
======  =========  =======  ===================================
func    0          0        clk_smp, clk_dac, dac_clk, hclk
shift   1          1        scan_clk
======  =========  =======  ===================================

5.2 Resets
----------

Each clock domain has a reset of its own, and a reset of one domain
leaves the other running. In shift mode scan_mode holds both resets
inactive. The effect of each reset is given below.

===========  ============  ============================  ==============================================
Reset        Domain        Assertion and release         A reset of this domain alone
===========  ============  ============================  ==============================================
rst_smp_n    clk_smp,      Asserted at any time. It is   Shots, sweeps, fits, statistics, the result
             clk_dac       released through a reset      buffer and the DAC queues return to their
                           synchronizer at the top and   reset values. Strobes are ignored and the
                           again in each channel, and    outcome valids are low. The DAC port stops
                           synchronized for the DAC      loading at a regular dac_clk edge. An AHB
                           interface                     access to the sample domain ends with ERROR
                                                         and is not performed
hresetn      hclk          Released synchronously to     The AHB slave holds hreadyout high and answers
                           hclk, as AMBA requires. It    no transfer. Shots, outcomes, statistics, the
                           resets the AHB slave          result buffer and the DAC keep running. An
                           directly and is also caught   access under way in the sample domain is
                           by a reset synchronizer on    finished or dropped there as a whole
                           clk_smp
===========  ============  ============================  ==============================================

rst_smp_n must be asserted at power-up and held low for at least 12
clk_smp cycles with clk_smp running, so that the synchronized copy
reaches the DAC interface. dac_load is low from 11 cycles after the
reset arrives, also from the power-up state, and dac_clk gives no rising
edge from 9 cycles after the reset arrives until its release. The sample
domain leaves reset within 6 cycles after rst_smp_n rises. After hresetn
rises the slave accepts a transfer in the first address phase, but may
hold hreadyout low until the sample domain has finished any access from
before the reset. The rules at the ports are given in the interface and
register reference, section 10.

Scan shift leaves every flip-flop undefined, queue counts included, and
the resets are held inactive while scan_mode is high. Before functional
operation after a shift, rst_smp_n must be held low for at least 12
clk_smp cycles after scan_mode falls, and hresetn for at least 2 hclk
cycles, as at power-up.

6. Timing exceptions
====================

The exceptions below are all in the top's functional SDC. The channel's
SDC files and the top's shift SDC have none. Sign-off counted 274
endpoints of the top under these exceptions.

====================================================  ==================================================
Exception                                             Reason
====================================================  ==================================================
set_max_delay 8 -ignore_clock_latency from            rst_smp_n is asserted at any time and released
rst_smp_n, and no hold check from it                  through the reset synchronizers, so one clk_smp
                                                      period bounds it
set_max_delay 8 -ignore_clock_latency from hclk       The bridge hands requests and acknowledges through
to clk_smp, and no hold check                         two-flop synchronizers and holds its data still
                                                      while they cross
set_max_delay 8 -ignore_clock_latency from clk_smp    The result read data and acknowledge cross back
to hclk, and no hold check                            the same way
set_max_delay 18 -ignore_clock_latency from           hresetn is also caught by a reset synchronizer on
hresetn to clk_smp                                    clk_smp. Its budget lets it arrive 10 ns after
                                                      hclk, so its bound is that arrival plus one
                                                      clk_smp period
====================================================  ==================================================

7. Port budgets
===============

7.1 Top
-------

The top's budgets are those of the block's requirements, as below. The
ADC and DAC budgets are referred to the clock at the pin. The other
budgets are referred to the mean clock arrival at the block's registers
(section 4), so the chip's sequencer, bus and scan registers must see
their clock with that latency, or the chip must shift its budget by the
difference.

=====================================  =====  ==============================  ===================
Ports                                  Mode   Budget                          Against
=====================================  =====  ==============================  ===================
adc0_data to adc3_data                 func   Valid 0.6 to 3.0 ns after       clk_smp at its pin
                                              the clock
seq_shot_start, seq_shot_end           func   Input delay 0 to 3.6 ns         clk_smp registers
seq_outcome, seq_outcome_valid         func   Output delay 0 to 3.6 ns        clk_smp registers
dac_data, dac_addr, dac_load           func   14 ns setup and 2 ns hold       dac_clk at its pin
hclk side inputs (hresetn, hsel,       func   Input delay 0 to 10 ns          hclk registers
haddr, htrans, hwrite, hsize,
hwdata, hready)
hreadyout, hresp, hrdata               func   Output delay 0 to 10 ns         hclk registers
scan_in, scan_out                      func   0 to 4 ns each way, held idle   clk_smp registers
All inputs and outputs                 shift  0 to 10 ns each way             scan_clk registers
=====================================  =====  ==============================  ===================

7.2 Channel
-----------

The channel's budgets are measured on the built top. For each channel
pin the top's final layout is timed at each corner and in each mode,
one corner a session, with the channel's Liberty view. The window in
which the top delivers the data to an input pin, or takes it from an
output pin, is taken over the four channels. The pins fall into the
groups below.

=======  =================================================  ============================
Group    Pins                                               Counted from
=======  =================================================  ============================
ADC      adc_data                                           clk_smp at the channel's
                                                            clock pin
Inputs   rst_n, shot_start, shot_end, reg_valid,            Mean clock at the channel's
         reg_write, reg_addr, reg_wdata, gate_ready,        registers
         gate_pending, scan_in
Outputs  reg_ready, reg_rdata, outcome, outcome_valid,      Mean clock at the channel's
         result_*, gate_valid, gate_tone, gate_code,        registers
         scan_out
=======  =================================================  ============================

The mean clock at the channel's registers is the clock at the channel's
clock pin plus the mean latency of the channel's registers behind that
pin, measured on the channel's layout at the same corner. An input
window runs from the earliest to the latest arrival at the pin. An
output window runs from the earliest hold requirement to the latest
setup requirement of the top's capturing paths, as output delays. In
shift mode the ADC pins are not timed and the other two groups are
counted from scan_clk.

The budgets cover the windows of two builds of the top. Their early
side lies about 0.1 ns below the lower window and their late side 0.2
to 0.3 ns above the higher. The ADC budget opens a further 0.2 ns
early, because the top's tree reached the channel clock pins up to
0.2 ns later from one build to the next. The budgets by mode and corner
are listed below, in ns after the clock. They are set as input and
output delays.

=====  =======  ==============  ==============  ===============
Mode   Corner   ADC             Inputs          Outputs
=====  =======  ==============  ==============  ===============
func   slow     -0.50 to 2.65   0.10 to 5.45    -0.45 to 5.90
func   typical  -0.15 to 2.90   0.00 to 3.40    -0.30 to 5.25
func   fast     0.05 to 3.05    -0.05 to 2.25   -0.25 to 5.00
shift  slow     n/a             0.00 to 5.55    -0.40 to 12.75
shift  typical  n/a             -0.05 to 3.35   -0.25 to 12.25
shift  fast     n/a             -0.10 to 2.10   -0.20 to 12.00
=====  =======  ==============  ==============  ===============

The ADC window opens before the clock at the slow and typical corners,
because the top's tree reaches the channel clock pins 0.87 to 0.89 ns
after the clk_smp port at the slow corner (0.36 to 0.37 ns at the fast
corner, run 09), while the data passes only
one port buffer. The channel meets hold on those pins with delay cells
on its ADC inputs.

``make check-budgets`` measures the windows on the final layouts of
both levels and fails if the top gives any window outside its budget.
In run 09 it passed, and the windows over the four channels were as
below, in ns.

=====  =======  ===============  ===============  ================
Mode   Corner   ADC              Inputs           Outputs
=====  =======  ===============  ===============  ================
func   slow     -0.183 to 2.334  0.410 to 4.481   -0.155 to 5.611
func   typical  0.106 to 2.581   0.235 to 2.615   -0.097 to 4.987
func   fast     0.272 to 2.721   0.135 to 1.539   -0.055 to 4.734
shift  slow     n/a              0.333 to 4.558   -0.078 to 12.343
shift  typical  n/a              0.186 to 2.664   -0.049 to 11.907
shift  fast     n/a              0.102 to 1.572   -0.023 to 11.679
=====  =======  ===============  ===============  ================

Flat timing of both levels together, which times the paths across the
channel pins without these budgets, met setup (+0.310 ns at the slow
corner) and hold (+0.037 ns at the fast corner) in both modes in
run 09.

8. DAC port timing
==================

The DAC samples dac_data, dac_addr and dac_load on the rising edge of
dac_clk. The data registers are clocked by clk_dac, one clk_smp period
after dac_clk, so the nominal window at the block pins is as below.

=============================================  ============
Quantity                                       Value (ns)
=============================================  ============
Word change after the DAC's sampling edge      8
Word stable before the next sampling edge      32 - 8 = 24
Setup margin against the DAC's 14 ns           10
Hold margin against the DAC's 2 ns             6
=============================================  ============

Sign-off timed the DAC outputs against dac_clk at the top's pins, with
the budgets of section 7.1, the loads of section 3.2 and the
uncertainty and derates of section 4. The worst slack of the 22 DAC
data, address and load outputs at each corner is given below.

=======  ================  ===============
Corner   Setup slack (ns)  Hold slack (ns)
=======  ================  ===============
Slow     9.264             4.761
Typ      9.203             5.201
Fast     9.185             5.450
=======  ================  ===============

At the block pins each word therefore changes at least
2 + 4.76 = 6.8 ns after a rising edge of dac_clk and is stable at least
14 + 9.18 = 23.2 ns before the next one, which samples it. The chip's
routes from these pins to the DACs must keep the skew between dac_clk and the data within those slacks.

9. Power grid
=============

VDD and VSS enter on TopMetal1 straps that run north to south over the
whole die. The straps are 5 um wide at a pitch of 90 um. Their centres
in the top's LEF are listed below, in top coordinates.

======  ===================  =====  ==============================================
Net     Centre x (um)        Count  Extent
======  ===================  =====  ==============================================
VDD     86.16 + 90n,         40     Full height in the three gaps (n = 9, 19, 29)
        n = 0 to 39                 and at n = 39. Elsewhere a channel strap pin
                                    from y = 22.68 to 1,130.22 um and a top strap
                                    from y = 1,133.5 um to the north edge
VSS     101.16 + 90n,        39     As VDD, with full height in the three gaps
        n = 0 to 38
======  ===================  =====  ==============================================

The top's straps over the channels are the channels' strap pins, which
a short TopMetal1 bridge joins to the top's strap above each one. The
LEF carries both as VDD and VSS pins, together with narrower TopMetal1
supply shapes (1.64 to 2.5 um wide) at the west and east ends of the
channel row and in each gap. The chip grid connects to the straps from
TopMetal2.

The static IR-drop limit of 3% of each rail is shared between the
levels. Sign-off fed each level at its TopMetal1 supply pins, so the
drop in the chip grid up to the straps is not part of the shares and
must be budgeted by the chip. The measured drops are at the workload
activity, and the block's figure is their sum.

=========  =====  =====================  =================
Level      Share  At 1.20 V (mV)         Measured
=========  =====  =====================  =================
Channel    1.5%   18                     0.079% (0.95 mV)
Top        1.5%   18                     0.157% (1.89 mV)
Block      3%     36                     0.236% (2.84 mV)
=========  =====  =====================  =================

10. Scan
========

The scan ports sit at the west end of the north edge (section 3.1) and
are listed below.

=============  ====  =====  ===========================================
Port           Dir   Width  Use
=============  ====  =====  ===========================================
scan_clk       in    1      Shift clock
scan_mode      in    1      High in shift, low in functional operation
scan_en        in    1      High in shift, low in functional operation
scan_in        in    16     Chain inputs
scan_out       out   16     Chain outputs
=============  ====  =====  ===========================================

All flip-flops are scan flip-flops, and the clock gates take scan_en as
their test enable. Chain k runs through top flip-flops and then through
chain (k mod 4) of channel (k / 4), with a lockup latch wherever a chain
passes from one clock tree to another and at each entry into a channel.
Each top chain holds 1,233 to 1,235 flip-flops, 917 or 918 of them in
its channel chain. The order of the chains is given in ``<level>.chains.txt``, one chain a
line with its scan_in port, its scan_out port, its flip-flop count and
its cells in shift order.

11. Channel in the top
======================

The channel is placed four times in a row, all in R0, on a pitch of
900 um (an 870 um outline and a 30 um gap). The origins lie on the cell
grid of 0.48 x 3.78 um as below.

=============  ===================
Instance       Origin (um)
=============  ===================
u_channel_0    20.16, 22.68
u_channel_1    920.16, 22.68
u_channel_2    1,820.16, 22.68
u_channel_3    2,720.16, 22.68
=============  ===================

Five top rows run under the channel row across the whole core and hold
the 48 ADC port buffers, each fixed straight above its port. The rows
are laid again after the channels are placed, because the channels'
halos cut them. Without them the legalizer moved the buffers about
1.1 mm north into the band, and each ADC bit crossed the die twice.

The channel's pins are all on Metal2. In the channel's LEF the south
edge holds adc_data (355.68 to 391.20 um from the channel's west edge),
rst_n (461.28 um) and clk_smp (468.96 um), and the north edge holds the
other pins between 20.64 and 429.60 um. Its supply pins are TopMetal1
straps over its whole height, VDD centred at 66 + 90n um and VSS at
81 + 90n um from its west edge (n = 0 to 8).

A design that re-uses the channel must keep the following:

* The channel in R0, with its origin at x = 20.16 + 90m um in the top's
  strap frame, so that the top's straps meet the channel's strap pins
  end to end. A mirrored channel moves its straps off the pitch.
* A VDD and a VSS strap in each gap between channels, or blocked rows
  there. With a 90 um pitch, the pair at 876 and 891 um from a channel's
  west edge falls in the gap east of it.
* clk_smp at the channel pin from the top's clk_smp tree in func mode
  and from scan_clk in shift mode. The channel has no clock mux, and its
  shift SDC declares scan_clk on its clk_smp pin.
* rst_n from a register of the top on the clk_smp tree. The channel
  releases it again through a reset synchronizer of its own.
* The windows of section 7.2 at every pin, mode and corner. They depend
  on where the top's tree reaches the channel clock pins, so a new top
  must be measured against them as in section 7.2, and the budgets
  widened and the channel signed off again where it falls outside.

The channel's Liberty models hold its clock tree as the clock-tree path
of the clk_smp pin, which the top's tree uses to balance the channel's
registers against the top's.

The channel control of these views drops the step words of sweep point
39 that were not yet requested when the point closed, as for the
earlier points (interface and register reference, section 6.1).
Channels built before commit 0da297f sent codes of a point past the
sweep to the DAC instead.

12. Requirements on the chip
============================

The chip must provide the following:

* clk_smp from the converter clock block that clocks the ADCs, so that
  the ADC data keeps its window at the clk_smp pin.
* hresetn as AMBA requires, released synchronously to hclk.
* rst_smp_n asserted at power-up and held as stated in section 5.2,
  and again with hresetn after every scan shift.
* scan_mode and scan_en held low in functional operation.
* Sequencer, bus and scan registers clocked at the latency of section 4,
  or budgets shifted by the difference.
* DAC routes within the slacks of section 8.
* The supply at the TopMetal1 straps of the top, with the drop in the
  chip grid budgeted outside the shares of section 9.

13. Six-tone derivative (24 sensors)
====================================

13.1 Block
----------

The derivative reads the chip's 24 sensors, six on each feedline. It is
handed to the chip as the hard block ``erodium6_top``, which contains
four placements of the hardened channel ``erodium6_channel``. Both names
differ from release 1.x's in every view (module, LEF macro, GDS cell,
Liberty cell and hand-off folder), because the two channels have
different pins and must never be linked into the other product's top.
Everything in sections 3 to 12 holds for the derivative unless this
section states otherwise. ``make handoff`` writes its views into
``build/handoff/erodium6_channel/`` and ``build/handoff/erodium6_top/``,
with the same files as release 1.x's and, in addition, each level's
hold report ``<level>.hold.txt``.

The outline is 3,726.72 x 1,863.54 um (6.945 mm2) for the top and
900 x 1,338.12 um (352 rows) for the channel.

13.2 Sensors, registers and DAC addresses
-----------------------------------------

Sensor *s* is tone *t* of channel *c*, with s = 6c + t, so that channel
0 holds sensors 0 to 5 and channel 3 sensors 18 to 23. The registers
and ports that follow TONES are listed below. The interface and
register reference states them for any TONES.

==============================  ==============================================
Item                            Six tones
==============================  ==============================================
seq_outcome, seq_outcome_valid  24 bits each, bit *s* for sensor *s*
CH_INFO                         Bits 3:0 read 6
Tone registers of a channel     0x100 + 0x40 x t for t = 0 to 5, so 0x100 to
                                0x27F of the channel's window
CH_SWEEP SWEEP_MASK             Bits 5:0, one a tone
CH_STATUS FIT_REJECTED          Bits 21:16, one a tone
STAT_SELECT                     0 to 23; 24 to 31 read zeros
DAC address (dac_addr)          The sensor number, 0 to 23; 24 to 31 are
                                never sent
Trace and state banks           180 and 216 of their 256 words
==============================  ==============================================

13.3 Pins
---------

The pins keep the edges, layers and shapes of section 3.1, at the
spans below in the top's LEF.

=====  ======  ====================================  ==================
Edge   Layer   Ports                                 Span (um)
=====  ======  ====================================  ==================
South  Metal2  adc0_data                             390.24 to 549.60
South  Metal2  adc1_data                             1,319.52 to 1,477.92
South  Metal2  rst_smp_n, clk_smp                    1,858.08 to 1,864.80
South  Metal2  adc2_data                             2,247.84 to 2,407.20
South  Metal2  adc3_data                             3,177.12 to 3,335.52
East   Metal3  seq_outcome, seq_outcome_valid,       1,380.54 to 1,426.74
               seq_shot_end, seq_shot_start
East   Metal3  dac_addr, dac_clk, dac_data,          1,441.86 to 1,490.58
               dac_load
North  Metal2  scan_out, scan_in, scan_mode,         21.60 to 60.00
               scan_en, scan_clk
North  Metal2  hclk, hresetn, hsel, haddr, htrans,   1,775.52 to 1,954.08
               hwrite, hsize, hwdata, hready,
               hreadyout, hresp, hrdata
=====  ======  ====================================  ==================

13.4 Channel in the top
-----------------------

The channel is placed four times in R0 on a pitch of 928.8 um, which is
1,935 placement sites and ten TopMetal1 strap pitches of 92.88 um, with
28.8 um gaps.

=============  ===================
Instance       Origin (um)
=============  ===================
u_channel_0    20.16, 22.68
u_channel_1    948.96, 22.68
u_channel_2    1,877.76, 22.68
u_channel_3    2,806.56, 22.68
=============  ===================

In the channel's LEF the south edge holds adc_data (370.08 to 529.44 um
from the channel's west edge), clk_smp (468.00 um) and rst_n
(489.12 um), and the north edge holds the other pins between 20.64 and
444.96 um. Its supply pins are TopMetal1 straps over its whole height,
VDD centred at 70 + 92.88n um and VSS at 85 + 92.88n um from its west
edge (n = 0 to 8). The pair at 905.92 and 920.92 um falls in the gap
east of the channel, where the top lays it. The rules of section 11
hold with these figures, and the channel's port budgets are those of
the specification, section 11.4.

13.5 Sign-off
-------------

The derivative's views come from run 10, which built commit 62451ce
from an empty build folder and signed off both products. Sign-off gave
the results below for the derivative.

=========  =======  ================  ===============  ============
Level      Verdict  Setup slack (ns)  Hold slack (ns)  Hold buffers
=========  =======  ================  ===============  ============
Channel    PASS     +0.095            +0.045           0.17%
Top        PASS     +0.155            +0.026           0.23%
=========  =======  ================  ===============  ============

The hand-off manifests of run 10 name commit 62451ce with one tracked
file changed, ``runs/signoff.csv``, which sign-off's record option
wrote during the run.

14. DAC words from releases 1.2 and 2.1
=======================================

Releases 1.2 and 2.1 change how the channels order their DAC words, so
that a fit round meets 64 cycles a sensor whatever the bus writes, and
the code loaded last at each sensor's DAC address is that sensor's
GATE_CODE. The rules are stated in the interface and register
reference, sections 5.2 to 5.4. The changes seen by software are listed
below.

==========================  ==========================================  ==========================================
Item                        Releases 1.1 and 2.0                        Releases 1.2 and 2.1
==========================  ==========================================  ==========================================
ID version                  1                                           2
DAC_WRITE to a sensor's     Queued and loaded                           Answered ERROR, nothing queued
address (below 4 x TONES)
GATE_CODE write             Answered once its DAC word was taken, up    Answered like any register write, at most
                            to a whole fit round later                  16 hclk cycles
GATE_CODE written twice     Both codes loaded                           Only the newest is loaded if the first
before its word leaves                                                  was not yet requested, and
                                                                        CH_STATUS.CODE_REPLACED is set
GATE_CODE of a swept tone   Loaded at once, between step words          Held, and sent as the tone's fit word
                                                                        (the fitted code if the fit is accepted)
A register write and an     Both loaded, the fit's first                One word with the register's code, and
accepted fit in one cycle                                               CODE_REPLACED is set
After scan shift            Not stated                                  rst_smp_n low 12 clk_smp cycles and
                                                                        hresetn low 2 hclk cycles
==========================  ==========================================  ==========================================

A DAC_WRITE to an address at or above 4 x TONES is answered within 16
hclk cycles, like any register write. The pins, their places and
order, the outlines and the macro places of all four levels are those
of releases 1.1 and 2.0, so a chip that integrated those releases takes
these views without a floorplan change.

The views of releases 1.2 and 2.1 come from run 12, which built commit
f986471 from an empty build folder and signed off all four levels. The
figures of sections 1 to 13 describe releases 1.1 and 2.0 and stay close
for these views; the results of run 12 are given below.

=======================  =======  ================  ===============  ============
Level                    Verdict  Setup slack (ns)  Hold slack (ns)  Hold buffers
=======================  =======  ================  ===============  ============
Release 1.2 channel      PASS     +0.410            +0.053           0.35%
Release 1.2 top          PASS     +0.645            +0.029           0.35%
Release 2.1 channel      PASS     +0.109            +0.027           0.25%
Release 2.1 top          PASS     +0.272            +0.037           0.22%
=======================  =======  ================  ===============  ============

The hand-off manifests of run 12 name commit f986471 with one tracked
file changed, ``runs/signoff.csv``, which sign-off's record option wrote
during the run. The channels' abstracts of these releases carry the same
pins, in the same places, as those of releases 1.1 and 2.0. Each top's
layout flow now reads a copy of the channel's LEF whose gate areas count
on every layer, and a chip that places the channels should do the same,
because sign-off's antenna check counts them so.


15. Spare cells and metal revision from releases 1.3 and 2.2
============================================================

Releases 1.3 and 2.2 hold spare cells and a metal revision field at
every level, so that a later fix of a few gates can be made in the metal
layers alone (specification, section 12). The function, the pins, their
places and order, the outlines and the macro places are those of
releases 1.2 and 2.1. The changes seen by the chip team are listed
below.

==========================  ==========================================  ==========================================
Item                        Releases 1.2 and 2.1                        Releases 1.3 and 2.2
==========================  ==========================================  ==========================================
ID version                  2                                           3
Offset 0x0014               Unmapped, reads 0                           REVISION, bits 3:0 the top's METAL_REV
CH_INFO bits 11:8           Reserved, read 0                            The channel's METAL_REV
Spare cells                 None                                        Sets of 14 cells on a grid at every level
Netlists                    Synthesized cells only                      Spares in the final and hand-off netlists,
                                                                        not in the synthesized ones
==========================  ==========================================  ==========================================

Both revision fields read 0 at the base layers, so software written for
releases 1.2 and 2.1 reads the same words (interface and register
reference, section 8.3). A metal-only change of a level sets that
level's field, and the four channels of a top always read the same
value.

The spares never switch: their inputs are tied low and their outputs
are open. Each spare flip-flop is clocked by the level's clk_smp tree
and reset by its sample reset, so it counts among the clock sinks and
adds a little clock power. A chip that links the hand-off netlists
sees the spares as ordinary cells with unconnected outputs, and its
equivalence with the RTL holds, since nothing observes them. The spares
stand on no scan chain, and the chains keep the lengths of releases 1.2
and 2.1.

A metal-only change is made on the routed database of a level by a
scripted stage that only reconnects spares and revision ties, and is
judged by sign-off's frozen check against the base release's final
layout (section 16). The channel is placed four times in a
top, so a change of the channel changes all four copies, and the top's
own views must then be written again from the changed channel.


16. Metal-only change of releases 1.4 and 2.3
=============================================

Releases 1.4 (four tones) and 2.3 (six tones) change releases 1.3 and
2.2 in the metal and via layers alone (specification, section 13). The
top gains STATUS bit 4, DAC_WRITE_REFUSED, and both levels read metal
revision 1. Every cell, the front-end layers, the pins with their places
and order, the outlines and the macro places are those of releases 1.3
and 2.2. A chip that integrated those releases therefore takes the new
views without a floorplan change, and only the masks of section 16.3
are made again.

The views come from run 14, which built and signed off both releases
at commit 84dbbb5, and their hand-off file lists name that commit. The
metal change, its hand-off and the XOR of section 16.3 are built by
``make rev1``, ``make handoff-rev1`` and ``make mask-xor-rev1`` up to
commit baf250d. Later commits build releases 1.5 and 2.4 under the same
level names and targets (section 18).

16.1 Software
-------------

The changes seen by software are listed below. Every other register,
port and timing rule is that of releases 1.3 and 2.2.

=====================  ======================  =========================================
Item                   Releases 1.3 and 2.2    Releases 1.4 and 2.3
=====================  ======================  =========================================
ID version             3                       3
REVISION bits 3:0      0                       1
CH_INFO bits 11:8      0 in every channel      1 in every channel
CH_INFO bits 7:4       0 (METAL_REV, see       0
                       below)
STATUS bit 4           Reads 0                 DAC_WRITE_REFUSED, set by a refused
                                               DAC_WRITE, cleared by writing 1, 0 after
                                               the sample reset
=====================  ======================  =========================================

In releases 1.3 and 2.2 the channel's METAL_REV is read in CH_INFO bits
7:4 and not in bits 11:8 as documented, a packing fault of their RTL.
Both fields read 0 there, so software sees no difference. Releases 1.4
and 2.3 read the field in bits 11:8 (specification, section 13.4).

Software tells release 1.4 from 1.3, and 2.3 from 2.2, by REVISION,
because the ID version is 3 in both (interface and register reference,
section 8.3). Software that masks bus errors can read STATUS after its
DAC_WRITEs to learn whether one was refused. A STATUS write clears
every bit written as 1, so a write that clears bit 4 must carry 0 in
bits 3:0 unless the overflow bits are to be cleared as well. The rules
of the bit are given in the interface and register reference, section
8.4.

16.2 Hand-off views
-------------------

``make handoff-rev1`` writes the views of the changed levels from their
changed final layouts, with the files of section 2. The netlists, the
parasitics, the Liberty models and the GDS are written again, and the
top's GDS contains the changed channel's. The final and physical
netlists hold the spares that the change used as ordinary logic, and
the other spares as before.

The pins of every LEF abstract keep their shapes, layers, places and
order, and the outlines stay those of releases 1.3 and 2.2, because
sign-off's frozen check holds the pins and the outline at each changed
level. The abstracts' obstructions follow the routed shapes, so they
can differ from the base's where the change added wire. The hand-off
stops if a changed level's LEF differs from its base level's in its size
or in any pin. In run 14 the sizes and all pins were equal at the four
levels (181, 258, 185 and 274 pins).

16.3 Mask order
---------------

Only metal and via layers may differ from the base release. An XOR by
layer of each changed level's GDS against the GDS of its base release,
built from commit 211ac96 and tied to it by the manifest of the base
layers, gave the layers below in run 14. Metal1, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are equal at every level.

=======  ================  ==============================================
Release  Level             Layers that differ
=======  ================  ==============================================
1.4      erodium_channel   Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
1.4      erodium_top       Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
2.3      erodium6_channel  Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
2.3      erodium6_top      Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
=======  ================  ==============================================

The new masks of a release are the layers listed for its channel or its
top, since the top's GDS contains the channel's. Every layer that is
not listed, front-end layers included, keeps the mask of release 1.3 or
2.2. The XOR report serves the mask order only, and sign-off's frozen
check is the judge of the base layers.


17. Release 3.0 at 150 MHz
==========================

Release 3.0 is the four-tone block built again for clk_smp at 150 MHz
(specification, section 14). It is handed to the chip as the hard block
``erodium_top`` with four placements of ``erodium_channel``, and has the
function, register map and ports of release 1.3. Everything in sections
3 to 12 holds for it unless this section states otherwise. The outline
is 3,610.32 x 1,806.84 um for the top, as in release 1.3, and
870 x 1,111.32 um (292 rows) for the channel, one row taller than
release 1.3's.

17.1 Names and views
--------------------

The views keep release 1.x's module, LEF macro and GDS cell names and
its pin names, directions and uses. ``make handoff150`` writes the views
into ``build/handoff/erodium150_channel/`` and
``build/handoff/erodium150_top/``, with the files of section 2 named by
level (for example ``erodium150_top_slow.lib``) and each level's hold
report ``<level>.hold.txt``. It then compares the macro name and every
pin's name, direction and use in each grade LEF with release 1.x's. It
does not compare the places of the pins, so the chip must take them
from the grade's own LEF.

Each view names the product and its clock, as in "Erodium-RDO release
3.1 erodium150_channel, clk_smp 150 MHz (6.666 ns)" and the same line
with erodium150_top (release 3.0 in the views of that release). The places of that line are listed below.

=============================  =================================================
View                           Product and clock
=============================  =================================================
LEF                            First line, a comment
Liberty                        First line, a comment. The libraries are named
                               erodium150_channel_slow, _typ and _fast and
                               erodium150_top_slow, _typ and _fast
Netlists, with and without     First line, a comment
physical cells
SPEF                           First line, a comment
GDS                            Library name
``files.txt``                  Product line after the commit and source
=============================  =================================================

The cell names are shared with release 1.x, so a view of one product
can be linked into the other without an error. A chip takes all views of one
product and never mixes them, and it must check the first line or the
library name of each view it reads.

17.2 Clocks and timing
----------------------

The clocks are those of section 4 at the periods below, with the setup
uncertainty at 3% of each period.

=========  ===========  ======================
Clock      Period (ns)  Setup uncertainty (ns)
=========  ===========  ======================
clk_smp    6.666        0.20
clk_dac    26.664       0.80
dac_clk    26.664       0.80
hclk       20.000       0.60
scan_clk   40.000       1.20
=========  ===========  ======================

The exceptions of section 6 take the new period: one clk_smp period
(6.666 ns) from rst_smp_n and between hclk and clk_smp, and 16.666 ns
from hresetn to clk_smp. The top's functional SDC adds a multicycle path
of setup 2 and hold 1 from each result-buffer SRAM's A_DOUT to its data
register. It rests on the RTL assertion dout_multicycle_path, which
holds the read of that bank for two cycles. In functional mode the scan
ports are timed with 3.333 ns each way, where section 7.1 gives 4 ns.
The other top budgets of section 7.1, those of shift mode included,
are unchanged in ns.

At the DAC each word changes 6.666 ns after the DAC's sampling edge and
is stable 19.998 ns before the next one, which leaves 5.998 ns of setup
margin and 4.666 ns of hold margin before the chip's routes. The slacks
of section 8 were measured on release 1.1 at 8 ns.

17.3 Requirements on the chip
-----------------------------

The requirements of section 12 hold, with the following changes:

* clk_smp at 150 MHz (6.666 ns) from the converter clock block, and
  hclk at 50 MHz.
* The DAC stop at a sample reset of the interface and register
  reference, section 10.1. No dac_clk rising edge comes within 3 clk_smp
  cycles (20 ns) of a change of dac_load, the divider stops within
  10 cycles after rst_smp_n falls with dac_clk high, and dac_load is
  low from 11 cycles after rst_smp_n falls.
* The views of one release only, checked by their first line or
  library name.

18. Releases 1.5, 2.4 and 3.1
=============================

Releases 1.5 (four tones), 2.4 (six tones) and 3.1 (four tones at
150 MHz) are releases 1.4, 2.3 and 3.0 with five faults at the ports
mended (interface and register reference, section 12; specification,
section 15). Each level is laid out again from its RTL on the floorplan
of its release, so the pins with their places and order, the outline
and the macro places stay, and sign-off's frozen check holds each level
to them. The module, LEF macro, GDS cell and pin names are those of the
release it replaces. A chip that integrated releases 1.4, 2.3 or 3.0
therefore takes the new views without a floorplan change.

18.1 Software
-------------

The register map, ID, REVISION and CH_INFO read as in releases 1.4, 2.3
and 3.0, so software cannot tell the new releases from the ones they
replace. Software written for the earlier releases runs unchanged. The
five rules that the earlier releases break are listed in the interface
and register reference, section 12.

18.2 Hand-off views
-------------------

``make handoff-rev1`` writes the views of releases 1.5 and 2.4 under the
level names of metal revision 1 (``erodium_channel_rev1`` and so on),
with the base level's file names, and stops unless each LEF keeps the
base level's size and every pin's shapes, direction and use. The
antenna figures of the pins follow each level's own wiring and are
taken from the new LEF. ``make handoff150`` writes those of release
3.1, as section 17.1 gives. Every layer of the layouts is new, so the
masks are made again as a full set. The views come from run 16, which
built the layouts at commit 458f528, and their hand-off file lists name
commit 41ed09e, at which the hand-off ran on them.

18.3 Requirements on the chip
-----------------------------

The requirements of sections 12, 16 and 17.3 hold, with this addition:

* In the first cycles of a power-up reset the DAC port starts from the
  flip-flops' power-up states, so dac_clk can rise with dac_load high
  before the divider stops. From 11 cycles after rst_smp_n falls
  dac_load is low, from any power-up state, and stays low until the
  first word requested after the release. A DAC that must ignore those
  first cycles is held in its own reset for at least 11 clk_smp cycles
  of the power-up reset.
