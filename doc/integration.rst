=============================
Erodium-RDO integration notes
=============================

1. Block
========

Erodium-RDO is handed to the chip as the hard block ``erodium_top``,
which holds four placements of the hardened channel partition
``erodium_channel``. The ADC ports and the sample clock are on the south
edge, the pulse sequencer and the bias DACs on the east edge, and the
AHB-Lite bus and scan on the north edge. The outline and the port timing
are given in the specification, sections 5 and 6, and the behaviour at
the ports in the interface and register reference.

2. Hand-off views
=================

``make handoff`` writes the views below for each level into
``build/handoff/<level>/``, from a build that starts from the RTL.

=================================  ==================================================
View                               File
=================================  ==================================================
GDS, with the channels merged      ``<level>.gds``
into the top
LEF abstract                       ``<level>.lef``
Liberty timing views, one a        ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
corner, each written alone
Routed netlist                     ``<level>.v``
SPEF for each corner               ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
SDC for the func and shift modes   ``<level>.func.sdc``, ``<level>.shift.sdc``
Scan chains, in order              ``<level>.chains.txt``
=================================  ==================================================

The slow and fast SPEF files are the nominal extraction scaled by 1.12
and 0.88, because the kit's extraction rules hold one nominal model.
The hold report by level, corner and mode, with the hold-buffer area
sorted by cause, is written by ``make check-hold``. Which checks pass,
and the figures of the last runs, are in the README.

3. Channel placement
====================

The channel is placed four times in a row along the south edge, all in
R0, on a pitch of 900 um (an 870 um outline and a 30 um gap). In the
current floorplan the origins lie on the cell grid of 0.48 x 3.78 um as
listed below, which leaves five top-level rows under the channels for
the ADC port buffers.

=============  ===================
Instance       Origin (um)
=============  ===================
u_channel_0    20.16, 22.68
u_channel_1    920.16, 22.68
u_channel_2    1,820.16, 22.68
u_channel_3    2,720.16, 22.68
=============  ===================

The supply pins of the channel are its TopMetal1 straps, 5 um wide at a
pitch of 90 um, with VDD centred 66 um and VSS 81 um from its west edge.
The pitch divides the channel pitch, so the top straps, laid at the same
pitch from the origin of the first channel, land on the straps of all
four channels. The pair at 876 and 891 um falls in the 30 um east of each
channel. A mirrored channel would move its straps off that pitch, which
is why all four are placed in R0.

4. Clock and reset hookup
=========================

The clock and reset ports must be driven as listed below.

=============  ======================================================================
Port           Source and use
=============  ======================================================================
clk_smp        125 MHz from the converter clock block that also clocks the ADCs.
               The ADC data window is stated at this pin
hclk           50 MHz fabric clock, asynchronous to clk_smp
scan_clk       25 MHz, used in scan shift only
rst_smp_n      Sample-domain reset. Asserted asynchronously, released through
               synchronizers inside the block
hresetn        AHB reset. Released synchronously to hclk, as AMBA requires
dac_clk        Output. Forwarded clock for the bias DACs, routed with dac_data,
               dac_addr and dac_load
=============  ======================================================================

rst_smp_n reaches the DAC interface through a two-flop synchronizer.
dac_load is low from 11 clk_smp cycles after the reset arrives, also
from the power-up state, and dac_clk gives no rising edge in reset.
rst_smp_n must therefore be asserted at power-up and held low for at
least 12 clk_smp cycles with clk_smp running.

hresetn resets the AHB slave directly, without a synchronizer, so that
the slave answers in the first address phase after release. Its release
must meet the same input budget against hclk as the other AHB inputs.

5. Port timing
==============

The chip must meet the port timing of the specification, section 5. The
east and north budgets are referred to the clock at the registers of
the block, taken at the mean insertion delay of the clk_smp or hclk
tree. The sequencer's and the bus master's registers must therefore be
clocked with that latency, which for clk_smp is the insertion delay
planned in the specification, section 8.1. The ADC window is referred
to the clk_smp pin itself.

The budgets were set with the drivers and loads below.

======================================  ==============  =========
Ports                                   Driver          Load
======================================  ==============  =========
All inputs                              sg13g2_buf_2
dac_clk, dac_data, dac_addr, dac_load                   50 fF
Other outputs                                           20 fF
======================================  ==============  =========

The DAC word keeps the setup and hold margins derived in the
specification, section 2.3, at the block pins. The routes of the chip must
keep dac_clk and the data within those margins of each other at the
DACs, which is simplest when they are routed together as one bus.

6. Scan hookup
==============

The scan ports sit at the west end of the north edge.

=============  ====  =====  ===========================================
Port           Dir   Width  Use
=============  ====  =====  ===========================================
scan_clk       in    1      Shift clock
scan_mode      in    1      High in shift, low in functional operation
scan_en        in    1      High in shift, low in functional operation
scan_in        in    16     Chain inputs
scan_out       out   16     Chain outputs
=============  ====  =====  ===========================================

There are 16 chains. Chain k runs through top flip-flops and then
through chain (k mod 4) of channel (k / 4), with a lockup latch at each
change of clock tree (specification, section 9). The chain lengths and
the order of the flip-flops are written by the stitching step of the flow and
will be handed over with the routed netlist. Only shift is a timed scan
mode. A capture cycle (scan_mode high, scan_en low) is not timed at this
block. In shift mode scan_mode holds both resets inactive.

7. Power
========

VDD and VSS enter on the TopMetal1 straps of the top, which run north to
south over the whole die. In the current floorplan they are 5 um wide at
a pitch of 90 um, with VDD centred at x = 86.16 + 90n um and VSS at
x = 101.16 + 90n um. The chip grid connects to them from above. The
block routes signals on Metal1 to Metal5 and uses no layer above
TopMetal1.

The static IR-drop limit is shared between the two levels of the block
(specification, section 7). It counts from the supply straps of the top,
so the drop in the chip grid up to those straps is not part of it and
must be budgeted by the chip.

8. Requirements on the chip
===========================

The chip must provide the following:

* clk_smp from the converter clock block that clocks the ADCs, so that
  the ADC data keeps its window at the clk_smp pin.
* hresetn as AMBA requires, released synchronously to hclk.
* rst_smp_n asserted at power-up and held as stated in section 4.
* scan_mode and scan_en held low in functional operation.
* Sequencer and bus registers clocked at the latency stated in
  section 5.
* DAC routes kept within the margin stated in section 5.
* The supply at the TopMetal1 straps of the top, with the drop in the
  chip grid budgeted outside the share of the block.
