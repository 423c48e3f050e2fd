=============================================
Erodium-RDO interface and register reference
=============================================

Erodium-RDO demodulates 4 x TONES charge sensors on four feedlines and
reports one outcome bit for each sensor and shot. This document states
what is seen at the ports and registers of both levels, and is the
reference from which the testbench and the reference model are written.
TONES is the sizing parameter of the package ``erodium_pkg`` (4 in this
release, 3 to 7 accepted), and every rule below holds over that range.
Releases 3.0 and 3.1 are the four-tone part rated at clk_smp 150 MHz
(6.666 ns), with hclk still at 50 MHz. They follow the rules below, and
sections 3, 4, 5.1, 5.4 and 10.1 state where they differ. Releases 1.5,
2.4 and 3.1 meet every rule of this document. The earlier releases
break five of them, as section 12 gives.

Sensor *s* is tone *t* of channel *c*, with s = c x TONES + t. Numbers in
the form 0x1F are hexadecimal. "Cycle" means a clk_smp cycle unless
another clock is named.

1. Top-level ports
==================

The top-level ports are listed below by interface. Widths use
SENSORS = 4 x TONES.

=====================  ====  =========  ======================================
Port                   Dir   Width      Function
=====================  ====  =========  ======================================
clk_smp                in    1          Sample clock, 125 MHz (150 MHz in
                                           releases 3.0 and 3.1)
rst_smp_n              in    1          Sample-domain reset, active low
adc0_data..adc3_data   in    12 each    ADC samples, two's complement
seq_shot_start         in    4          Shot start strobe, one bit a feedline
seq_shot_end           in    4          Shot end strobe, one bit a feedline
seq_outcome            out   SENSORS    Outcome bit of each sensor
seq_outcome_valid      out   SENSORS    Outcome valid of each sensor
dac_clk                out   1          Forwarded DAC clock, clk_smp / 4
dac_data               out   16         DAC code
dac_addr               out   5          DAC channel (sensor number)
dac_load               out   1          Load strobe
hclk                   in    1          AHB clock, 50 MHz, asynchronous
hresetn                in    1          AHB reset, active low
hsel .. hready         in    AMBA       AHB-Lite slave inputs
hreadyout, hresp       out   1          AHB-Lite slave response
hrdata                 out   32         AHB-Lite read data
scan_clk               in    1          Scan shift clock, 25 MHz
scan_mode, scan_en     in    1          Scan mode and shift enable
scan_in                in    16         Scan chain inputs
scan_out               out   16         Scan chain outputs
=====================  ====  =========  ======================================

In functional operation scan_mode and scan_en are held low. Strobes are
sampled on the rising edge of clk_smp. Every output changes only after a
rising edge of its clock (clk_smp, or for the DAC port the internal
clk_dac).

2. Shots and outcomes
=====================

2.1 Shot window
---------------

A shot on feedline *c* is opened by a cycle in which seq_shot_start[c] is
high and closed by a later cycle in which seq_shot_end[c] is high.

* The first integrated sample is the one on adc*c*_data in the third
  cycle after the start strobe (start strobe in cycle *n*, first sample
  in cycle *n* + 3). This offset lets the NCOs restart their phase for
  the shot.
* The last integrated sample is the one in the cycle of the end strobe.
* An end strobe closes the shot only if the shot then holds at least
  8 samples. An end strobe with no open shot, or one that would give a
  shorter shot, is ignored.
* A start strobe while a shot is open abandons that shot, which then
  gives no outcome and no result, and opens a new one. When start and
  end are high in the same cycle, the end closes the open shot and the
  start opens the next one, so shots can follow back to back.
* A shot may be at most 65,536 samples long. The sums wrap modulo 2^40
  beyond that.
* Strobes are ignored while the channel is disabled (CONTROL register)
  or the sample domain is in reset. Disabling a channel masks its
  strobes only. An open shot stays open, sums every sample and is
  closed by the first end strobe after the channel is enabled again.

2.2 Demodulation
----------------

Each channel has TONES numerically controlled oscillators (NCOs). For
the sample with index *j* in its shot (j = 0 for the first), tone *t*
uses the 16-bit phase

    phase(j) = ( ((FTW_t x j) mod 2^32) >> 16  +  PHASE_OFFSET_t ) mod 2^16

where FTW_t and PHASE_OFFSET_t are the tone's registers. The sine of a
phase *p* is taken from a quarter-wave table of 256 entries:

    T[i] = round(2047 x sin(pi/2 x (i + 0.5) / 256)),   i = 0 .. 255

with quadrant q = p[15:14] and index i = p[13:6]:

======  ============
q       sin(p)
======  ============
0       T[i]
1       T[255 - i]
2       -T[i]
3       -T[255 - i]
======  ============

and cos(p) = sin((p + 0x4000) mod 2^16). The products of sample x (12-bit
signed) are pI = x x cos(phase(j)) and pQ = x x sin(phase(j)), exact
24-bit signed values.

2.3 Sums, sub-windows and outcome
---------------------------------

For each tone the shot sums SI and SQ are the sums of pI and pQ over
every sample of the shot, as 40-bit two's complement values.

The shot is also cut into sub-windows of SUBWIN_LEN samples (channel
CONTROL register): sub-window *k* holds samples k x SUBWIN_LEN to
(k + 1) x SUBWIN_LEN - 1, and the last sub-window ends with the shot.
SUBWIN_LEN = 0 makes the whole shot one sub-window. WI_k is the sum of
pI over sub-window *k*.

The outcome bit of a tone is set by its MODE register:

===========  ==========================================================
Mode         Outcome = 1 when
===========  ==========================================================
Blockade     SI > THRESHOLD x 256 (signed compare)
Tunneling    WI_k > SUB_THRESHOLD x 256 for at least one sub-window *k*
===========  ==========================================================

2.4 Outcome port and latency
----------------------------

When a shot closes, seq_outcome_valid is high for exactly one cycle for
each of the channel's TONES sensors, all in the same cycle, with
seq_outcome holding the outcome bits in that cycle. Outside that cycle
a sensor's seq_outcome_valid is low and its seq_outcome is 0.

The edge that captures the last sample of a shot is edge 0. The outcome
is driven after edge 6 and sampled by the pulse sequencer at edge 7, so
the outcome latency is 7 clk_smp cycles at every size (requirement: at
most 8).

2.5 Results
-----------

For each closed shot the channel passes one result for each tone to the
top, which updates the statistics and writes the result buffer. The
result values are

    I = sat16(SI >>> RESULT_SHIFT),   Q = sat16(SQ >>> RESULT_SHIFT)

where >>> is an arithmetic shift (rounding toward minus infinity) and
sat16 clips to -32768 .. 32767.

3. Result buffer
================

The result buffer holds 512 entries for each channel in a circular
queue. Every closed shot of an enabled channel writes TONES entries,
tone 0 first, when RESULT_ENABLE is set. The entry of tone *t* is
written at the edge 7 + t cycles after the edge that samples the shot's
end strobe (8 + t in releases 3.0 and 3.1), and RESULT_ENABLE is read
for it at that edge. An entry that finds its channel's queue full is dropped and
sets that channel's overflow bit in STATUS. The 64-bit entry has the
following fields.

=========  ======  ====================================================
Bits       Width   Field
=========  ======  ====================================================
63:48      16      Shot number of the channel, modulo 2^16
47:45      3       Tone
44         1       Outcome
43         1       Sweep shot
42:37      6       Sweep point (0 when not a sweep shot)
36:33      4       0
32         1       1 (entry present)
31:16      16      I
15:0       16      Q
=========  ======  ====================================================

The shot number counts the closed shots of the channel since the sample
domain left reset, starting at 0, whether or not their entries fit.

A read of RESULT_DATA_LO takes the oldest entry of the channel chosen by
RESULT_SELECT out of the queue, returns bits 31:0, and keeps the whole
entry in a holding register in the AHB clock domain. RESULT_DATA_HI then
returns bits 63:32 of the held entry without crossing clock domains. A
read of RESULT_DATA_LO from an empty queue returns 0 and holds an entry
of all zeros, so bit 32 tells an empty read apart. When a result write
and a read meet on one queue in the same cycle, the write is done first
and the read waits, so no entry is lost or read twice.

4. Statistics
=============

The top keeps for each sensor, while STATS_ENABLE is set:

=============  ======  =================================================
Statistic      Width   Update for each closed shot
=============  ======  =================================================
SHOTS          32      + 1
OUTCOMES       32      + outcome
SUM_I          48      + I (signed)
SUM_I2         64      + I x I
=============  ======  =================================================

For tone *t* of a closed shot, STATS_ENABLE is read at the edge 7 + t
cycles after the edge that samples the shot's end strobe, and the
sensor's statistics change at the edge 9 + t cycles after it (8 + t and
10 + t in releases 3.0 and 3.1).

All counters wrap. A write of 1 to STAT_CLEAR clears every sensor's
statistics, and drops the updates of results that reached the top up to
two cycles before it. A STAT_SELECT of SENSORS or more reads zeros. A read of STAT_SHOTS copies all four statistics of the sensor
chosen by STAT_SELECT into a snapshot, which the other statistic
registers then return, so one sensor's figures are read consistently.

5. Bias DACs
============

5.1 DAC port
------------

dac_clk is clk_smp divided by four, high for two clk_smp cycles and low
for two. The DAC samples dac_data, dac_addr and dac_load on the rising
edge of dac_clk. A word is loaded when dac_load is high at that edge.
Data, address and load change once a dac_clk period, one clk_smp cycle
after dac_clk rises, so each value is stable from 8 ns after one rising
edge of dac_clk to 8 ns after the next (DAC needs 14 ns setup and 2 ns
hold). One word is loaded at most every dac_clk period (4 cycles).
Between loads dac_load is low and dac_data and dac_addr keep their last
values. In releases 3.0 and 3.1 at 150 MHz each value is stable from
6.666 ns
after one rising edge of dac_clk to 6.666 ns after the next.

5.2 Requests and arbitration
----------------------------

Words come from five queues: one for each channel (sweep steps and gate
codes of its sensors, 8 entries each, addressed to sensor c x TONES + t)
and one for DAC_WRITE register writes (4 entries, addressed as written).
The DAC interface serves them round robin in the order channel 0, 1, 2,
3, register queue, so a queue that has words waits for at most four
others and is served at least once in 20 cycles. Words from one queue
are loaded in the order they were requested.

A DAC_WRITE to a sensor's address (below 4 x TONES) is refused. It ends
with an ERROR response and queues nothing, so each sensor's address is
written only through its own channel's queue. From releases 1.4 and 2.3
the refusal also sets STATUS bit 4 (section 8.4). A DAC_WRITE to another
address that finds its queue full waits (the AHB transfer is stretched)
until it can be queued.

A channel's words are pending from its request until the dac_clk edge
that loads them. The channel sees this as gate_pending (section 9).

5.3 Words of a channel
----------------------

A channel sends three kinds of word to the DAC, each addressed to one of
its sensors:

* step words, the codes of a sweep point (section 6.1),
* fit words, one for each sensor of the mask at the end of a sweep,
  carrying GATE_CODE after the fit result (the new code if the fit is
  accepted, the code from before otherwise),
* code words, carrying GATE_CODE after a register write to it.

The channel keeps a send flag for each tone. A register write to
GATE_CODE and a fit result of the tone set the flag. The channel serves
the flag by requesting the value that GATE_CODE holds in that cycle,
and clears it unless a new write or fit result sets it in the same
cycle. At most one code or fit word of a tone therefore waits in the
channel, and it carries the newest code. If GATE_CODE changes while the
flag of its tone is set (a register write or an accepted fit, or both
in one cycle), the code it held is never sent, and CH_STATUS.CODE_REPLACED
is set. A register write or an accepted fit counts as a change even when
it gives the code that GATE_CODE already holds.

A swept tone is held from the request of its first step word to its fit
result. A write to its GATE_CODE then updates the register and sets the
flag, but no code word is requested. The tone's fit word leaves after
the fit result and carries the newest code, so step words are never
replaced. A write that meets an accepted fit this way is replaced by the
fitted code and sets CODE_REPLACED.

The channel requests its words in this order:

1. fit words, lowest tone first,
2. step words of the current point, in tone order,
3. code words, lowest tone first.

While a sweep or a fit round of the channel runs, a code word is
requested only when no word of the channel is pending at the DAC, so at
most one code word waits in the channel's queue. The next point's step
words are requested only once every earlier word of the channel is
loaded (section 6.1). When the fit round starts, the channel's queue
therefore holds at most the step words of one point and one code word.

The resulting rules at the DAC port are given below. They count the
words loaded since the last reset of the sample domain, which returns
GATE_CODE to 0 but leaves the DACs at their codes.

=============================================  =================================================
Rule                                           Reason
=============================================  =================================================
Once the queues have drained, the code loaded  Every word of the sensor passes one queue in the
last at a sensor's address is that sensor's    order of its request and carries GATE_CODE as it
GATE_CODE                                      was then
The code loaded last at another address is     Only the register queue writes those addresses
the last DAC_WRITE to it
Every step word that a channel requests is     Code words of a swept tone are held, and no word
loaded, and none is replaced                   is ever removed from a queue
A fit round takes at most 64 x TONES cycles    At most TONES + 1 older words wait ahead of the
(section 6.4), whatever the bus writes and     round's fit words, and at most one code word
whatever a sweep left queued                   comes between two of them
=============================================  =================================================

5.4 Bus waits
-------------

No bus write waits for the DAC path. The longest transfers, from the
address phase to the end of the data phase, are given below.

===============================================  ===========
Transfer                                         hclk cycles
===============================================  ===========
Write to GATE_CODE or another channel register   16
DAC_WRITE                                        16
===============================================  ===========

A DAC_WRITE never finds the register queue full. The bridge carries one
access at a time, and a write takes at least 8 hclk cycles (20 cycles),
which is no shorter than the longest wait of the register queue for its
turn of the round robin. The queue therefore holds at most two words.

The bound of 8 hclk cycles is a known fault of the text for releases
1.x and 2.x. At 125 MHz they end some DAC_WRITEs and top-register
writes in 7 hclk cycles (17.5 cycles), and 8 of the 22 DAC_WRITEs in the
gate_codes and bus runs took 7 hclk cycles. The argument above
therefore does not cover those releases, and their figures are left as
released.

In releases 3.0 and 3.1 at 150 MHz a channel register write takes at
least 7 hclk cycles, which are 21 cycles and still no shorter than the wait
of 20 cycles that the argument needs. Reads of channel registers and
of RESULT_DATA_LO take one cycle more than in release 1.3. The limits
in the table above hold for releases 3.0 and 3.1 as well.

6. Sweep and fit
================

6.1 Sweep
---------

A sweep measures each sensor of SWEEP_MASK at 40 gate codes and then
fits a new operating code. It is started by writing CH_SWEEP with
START = 1. A sweep keeps the mask written with its START.

1. If the channel's previous fit round is still running, its words
   are still pending, or a code word of a tone in the mask still waits,
   the sweep waits for them. Then the channel requests the code of
   point 0, SWEEP_START_t, for every sensor in the mask.
2. The next 40 shots of the channel that open after the channel has
   taken the START write, and close, are sweep points 0 to 39. The
   channel takes the write a few cycles before the AHB transfer ends. When point *p*
   closes (p < 39), the channel requests the code of
   point p + 1, (SWEEP_START_t + (p + 1) x SWEEP_STEP_t) mod 2^16, for
   every sensor in the mask.
3. A sweep shot counts as early when its start strobe comes before
   edge L + SETTLE_CYCLES - 2, where L is the dac_clk edge that loads
   the last step word of its point. An early shot still counts as its
   point, but the point is marked invalid for the fit and STATUS.EARLY
   is set.
   When a point closes, the channel requests the next point's codes
   once every word that it requested earlier has been loaded. If a
   point closes before every code of its own point has been requested,
   the codes not yet requested are never requested, and the channel
   goes on with the newest point's codes. Such a point is always early,
   and the gate moves straight to the newest point. A word that has been
   requested is always loaded.
4. Each point's I and Q, sat12(SI >>> TRACE_SHIFT) and
   sat12(SQ >>> TRACE_SHIFT), are stored in the filling trace bank for
   every tone, swept or not.
   After point 39 the banks swap, and the fit round starts.
5. The fit round fits every sensor of the mask in tone order. For each
   it requests one word: the new code if the fit is accepted, or the
   operating code from before the sweep if it is rejected, so the gate
   always returns to an operating point.

Shots that are not points of a sweep are ordinary shots. A sweep runs,
with CH_STATUS bit 0 set, until its fit round starts, 7 + TONES cycles
after the edge that samples point 39's end strobe (11 at four tones, 13
at six). At seven tones a shot of 8 samples whose start strobe comes
with that end strobe delays the start to 23 cycles. A write of START
while a sweep is running is ignored and sets STATUS.START_BUSY. A START
with SWEEP_MASK 0 sends no word, and whether its points count as early
is not specified.

The shortest gap from a sweep point's end strobe to the next point's
start strobe that avoids an early shot, with all four channels sweeping
TONES sensors each and R register words queued at the DAC, is

    G = 16 x TONES + 4 x R + 20 + SETTLE_CYCLES   cycles

which is 84 + SETTLE_CYCLES at TONES = 4 with no register words. R
counts the DAC_WRITE words queued (at most 4) and one code word for
each channel that has a GATE_CODE write of an unswept tone waiting (at
most 4). Writes to the GATE_CODE of a swept tone add nothing, because
their words are held until the fit (section 5.3). The gap holds in
steady state. After an early point the previous point's words can still
be pending, and the next point then needs up to 16 x TONES more cycles.

6.2 Flank selection
-------------------

The fit uses the I values y_k of points k = 0 .. 39 of one sensor. A
point is in the window when it is valid and FIT_LOW <= y_k <= FIT_HIGH.
A run is a maximal group of consecutive in-window points. The flank is
the first run (lowest indices) for a rising fit (MODE.SIDE = 0) and the
last run for a falling fit (MODE.SIDE = 1). FIT_HIGH must lie below the
peak so that a run ends at the peak.

6.3 Line fit and code
---------------------

Over the *n* points of the flank, with k the point index:

    Sk = sum k,  Skk = sum k^2,  Sy = sum y,  Sky = sum k y
    N  = n Sky - Sk Sy              (slope numerator)
    D  = n Skk - Sk^2               (slope denominator)
    X  = (Sk N + (T n - Sy) D) x 256
    Z  = n N

where T is FIT_TARGET. The fit is accepted when n >= 2, N > 0 for a
rising fit or N < 0 for a falling fit, and the fractional index
Q = floor(X / Z) lies in 0 .. 9984 (39 x 256). The division is exact
integer division of abs(X) by abs(Z) with the sign rules of the real
quotient; a negative quotient is out of range. The new code is then

    code = ((SWEEP_START x 256 + Q x SWEEP_STEP + 128) >>> 8) mod 2^16

The fit status takes the values below. When several apply, the lowest
is reported.

======  ========================================
Status  Meaning
======  ========================================
0       Accepted
1       Fewer than two flank points
2       Slope zero or of the wrong sign
3       Index outside 0 .. 39
======  ========================================

An accepted code becomes the sensor's operating code (GATE_CODE). A
rejected fit leaves GATE_CODE unchanged and sets the sensor's bit in
STATUS.FIT_REJECTED. FIT_RESULT and the state bank then hold the status,
a Q of 0 and the operating code that was kept.

6.4 Fit timing
--------------

From the edge that samples the last sweep point's seq_shot_end to the
dac_clk edge that loads the channel's last word of the round, a round
takes at most 64 x TONES cycles, with all four channels fitting at once,
with any register traffic on the bus, and with any words left in the
queues by the sweep.

7. Memories
===========

7.1 Trace banks
---------------

The two trace banks of a channel are 256 x 32 SRAMs used as a ping-pong
pair: one fills during a sweep while the other holds the last complete
sweep. Every tone is recorded, swept or not, and sensor *t* takes words
30t to 30t + 29. Points are packed four in three words: point *p* lies
in group g = p / 4, words 30t + 3g to 30t + 3g + 2, read as one 96-bit
value with the lowest word in bits 31:0. Point p mod 4 = m takes bits
24m + 23 to 24m, with I in the lower 12 bits and Q in the upper 12.

7.2 State bank
--------------

The state bank of a channel is a 256 x 32 SRAM. Sensor *t* takes words
36t to 36t + 35.

======  ==================================================================
Word    Content
======  ==================================================================
0       Operating code in bits 15:0, written whenever it changes
1       Number of fits of the sensor since reset in bits 15:0
2       Last fit result, in FIT_RESULT format
3       0
4..35   Fit history: fit number f, counted from 0 after reset, is
        written to word 4 + (f mod 32)
======  ==================================================================

Words that have not been written since power-up hold unknown data.

8. Registers
============

The AHB-Lite slave decodes haddr[15:0]. Only 32-bit transfers
(hsize = 2) are supported. Addresses that map to no register read as 0
and ignore writes. Reserved bits read as 0.

8.1 Top registers
-----------------

The top registers are listed below with their offsets.

=======  ===============  ======  ==============================================
Offset   Name             Access  Fields
=======  ===============  ======  ==============================================
0x0000   ID               RO      31:16 0x4552, 15:8 TONES, 7:0 version 3
0x0004   CONTROL          RW      3:0 channel enable, 8 RESULT_ENABLE,
                                  9 STATS_ENABLE; reset 0
0x0008   STATUS           W1C     3:0 result overflow of each channel,
                                  4 DAC_WRITE_REFUSED from releases 1.4
                                  and 2.3 (section 8.4)
0x000C   DAC_WRITE        WO      15:0 code, 20:16 address; an address
                                  below 4 x TONES is refused with ERROR
0x0010   DAC_STATUS       RO      3:0 channel words pending, 10:8 register
                                  queue level
0x0014   REVISION         RO      3:0 METAL_REV of the top (section 8.3)
0x0020   RESULT_SELECT    RW      1:0 channel
0x0024   RESULT_LEVEL     RO      9:0 entries in the selected queue
0x0028   RESULT_DATA_LO   RO      Takes the oldest entry; bits 31:0
0x002C   RESULT_DATA_HI   RO      Bits 63:32 of the held entry (AHB domain)
0x0040   STAT_SELECT      RW      4:0 sensor
0x0044   STAT_SHOTS       RO      Takes the snapshot; SHOTS
0x0048   STAT_OUTCOMES    RO      OUTCOMES of the snapshot
0x004C   STAT_SUM_I_LO    RO      SUM_I bits 31:0
0x0050   STAT_SUM_I_HI    RO      SUM_I bits 47:32, sign-extended
0x0054   STAT_SUM_I2_LO   RO      SUM_I2 bits 31:0
0x0058   STAT_SUM_I2_HI   RO      SUM_I2 bits 63:32
0x005C   STAT_CLEAR       WO      0 clears all statistics
=======  ===============  ======  ==============================================

DAC_WRITE and STAT_CLEAR read 0, and a STAT_CLEAR write with bit 0 = 0
clears nothing.

Channel *c* occupies offsets 0x1000 x (c + 1) to 0x1000 x (c + 1) + 0xFFF,
and its registers are reached through the register bus.

8.2 Channel registers
---------------------

Each channel has the registers below, at offsets inside its window.

=======  ===============  ======  ==============================================
Offset   Name             Access  Fields
=======  ===============  ======  ==============================================
0x000    CH_INFO          RO      3:0 TONES, 11:8 METAL_REV of the channel
                                  (section 8.3)
0x004    CH_CONTROL       RW      15:0 SUBWIN_LEN, 20:16 TRACE_SHIFT,
                                  28:24 RESULT_SHIFT
0x008    CH_SWEEP         RW      SWEEP_MASK, bits TONES - 1 to 0; the
                                  bits above read 0 and are ignored;
                                  31 START (reads 0)
0x00C    CH_SETTLE        RW      15:0 SETTLE_CYCLES
0x010    CH_STATUS        W1C     0 sweep running (RO), 1 fit running (RO),
                                  8 EARLY, 9 START_BUSY, 10 CODE_REPLACED,
                                  22:16 FIT_REJECTED, one bit a tone
0x014    CH_POINT         RO      5:0 next sweep point, 40 after a sweep
                                  until the next START
=======  ===============  ======  ==============================================

Tone *t* has the registers below at 0x100 + 0x40 x t.

=======  ===============  ======  ==============================================
Offset   Name             Access  Fields
=======  ===============  ======  ==============================================
0x00     FTW              RW      31:0 frequency tuning word
0x04     PHASE_OFFSET     RW      15:0
0x08     THRESHOLD        RW      31:0 signed
0x0C     SUB_THRESHOLD    RW      31:0 signed
0x10     MODE             RW      0 tunneling (0 blockade), 1 SIDE (0 rising)
0x14     GATE_CODE        RW      15:0 operating code; a write also sends
                                  the code to the DAC (section 5.3)
0x18     SWEEP_START      RW      15:0
0x1C     SWEEP_STEP       RW      15:0 signed
0x20     FIT_TARGET       RW      11:0 signed
0x24     FIT_WINDOW       RW      11:0 FIT_LOW, 27:16 FIT_HIGH, signed
0x28     FIT_RESULT       RO      31:30 status, 29:16 Q, 15:0 code
=======  ===============  ======  ==============================================

Every writable register resets to 0. Offsets 0x800 to 0xBFC read word
(offset - 0x800) / 4 of the trace bank that holds the last complete
sweep, and 0xC00 to 0xFFC read the state bank. Both windows ignore
writes. A register access that meets sweep capture or the fit on one
SRAM waits for them, so the datapath is never delayed.

A register write takes effect for the next shot whose start strobe
arrives after the write has been answered. A write that lands while a
shot is open may change that shot's sums, outcome and results. A write
to a tone's registers while a sweep or fit round of that channel is
running is allowed, and the round uses the value it reads when it needs
it. A sweep keeps the mask written with its START.

8.3 Metal revision
------------------

Each level, the top and the channel, holds a 4-bit METAL_REV that only
the metal layers set: each bit is joined to one of a pair of tie cells,
one high and one low, that stand side by side in the layout. The top's
is read in REVISION bits 3:0 and each channel's in its CH_INFO bits
11:8; the four channels of a top are copies of one layout and read the
same value. The base layers of releases 1.3 and 2.2 give 0 at every
level, and every later metal-only change of a level adds 1 to that
level's value. The ID register's version field (7:0) counts the base
layers' register map; it is 3 from releases 1.3 and 2.2 on, and a
metal-only change leaves it as it is.

Before releases 1.3 and 2.2, offset 0x0014 mapped no register and
CH_INFO bits 11:8 were reserved, so both read 0, as they do at the base
layers: software written for releases 1.2 and 2.1 reads the same words.

A metal revision is read as follows: ID gives the register map (version
3 or later means that REVISION and the channel field exist), REVISION
bits 3:0 the top's metal revision, and CH_INFO bits 11:8 of any channel
the channel's. A part whose version is 3 and whose fields read 0 is the
base release.

The fields read as below in each release. ID bits 15:8 give TONES (4 or
6), which tells the two products apart.

==============  ==========  =============  ============  ==============
Releases        ID version  REVISION 3:0   CH_INFO 11:8  STATUS bit 4
==============  ==========  =============  ============  ==============
1.2 and 2.1     2           0 (unmapped)   0 (reserved)  0 (reserved)
1.3 and 2.2     3           0              0             0 (reserved)
1.4 and 2.3     3           1              1             DAC_WRITE_REFUSED
1.5 and 2.4     3           1              1             DAC_WRITE_REFUSED
3.0 and 3.1     3           0              0             0 (reserved)
==============  ==========  =============  ============  ==============

Releases 1.4 and 2.3 are a metal-only change of releases 1.3 and 2.2 and
keep their ID version, so software tells release 1.4 from 1.3, and 2.3
from 2.2, by REVISION or CH_INFO bits 11:8 reading 1. Software that must
know whether STATUS bit 4 exists reads REVISION, since bit 4 reads 0 in
the base releases whether or not a DAC_WRITE was refused.

Releases 1.5 and 2.4 are laid out again from the register map and metal
revision of releases 1.4 and 2.3, and release 3.1 from that of release
3.0, so no register tells them apart. Section 12 gives what differs.

8.4 Refused DAC_WRITE
---------------------

From releases 1.4 and 2.3, STATUS bit 4 (DAC_WRITE_REFUSED) records that
a DAC_WRITE was refused, so that software which masks bus errors can
still see it. The bit is sticky and changes as below.

=================================================  =================
Event                                              Bit 4 afterwards
=================================================  =================
DAC_WRITE to an address below 4 x TONES, answered  1
ERROR (section 5.2)
STATUS write with bit 4 = 1                        0
STATUS write with bit 4 = 0                        Unchanged
ERROR for another cause (sample domain in reset,   Unchanged
stale request, hsize other than 2)
Sample-domain reset                                0
AHB reset                                          Unchanged
=================================================  =================

A STATUS read that starts after the ERROR response of the refused
DAC_WRITE returns bit 4 set, until a clear or a sample-domain reset.
Bits 3:0 keep their meaning, and one STATUS write can clear bit 4 and
any overflow bits together. A DAC_WRITE to an address at or above
4 x TONES leaves the bit unchanged, whether it is queued at once or
waits.
The order against a clear in the same cycle is given in section 11.

9. Channel pins
===============

The channel partition has these pins. Shot controls and register-bus
signals are driven by top registers, and every output of the channel is
driven by a channel register.

================  ====  ======  ============================================
Pin               Dir   Width   Function
================  ====  ======  ============================================
clk_smp           in    1       Sample clock (scan_clk in shift mode)
rst_n             in    1       Reset, released synchronously by the top
adc_data          in    12      Samples, south edge
shot_start        in    1       Start strobe, one cycle after the top's
                                east input register
shot_end          in    1       End strobe, same timing
reg_valid         in    1       Register access request
reg_write         in    1       1 for a write
reg_addr          in    12      Byte offset inside the channel window
reg_wdata         in    32      Write data
reg_ready         out   1       One-cycle pulse that ends the access
reg_rdata         out   32      Read data, valid with reg_ready
outcome           out   TONES   Outcome bits
outcome_valid     out   TONES   One cycle for each closed shot
result_valid      out   1       Result stream, TONES results a shot
result_tone       out   3       Tone of the result
result_outcome    out   1
result_sweep      out   1       Shot was a sweep point
result_point      out   6       Sweep point
result_i          out   16      I
result_q          out   16      Q
gate_valid        out   1       DAC request
gate_tone         out   3
gate_code         out   16
gate_ready        in    1       Request accepted in a cycle with
                                gate_valid and gate_ready high
gate_pending      in    1       Some word of this channel is not yet
                                loaded at the DAC
scan_mode         in    1
scan_en           in    1
scan_in           in    4       Four chains
scan_out          out   4
================  ====  ======  ============================================

A register access holds reg_valid, reg_write, reg_addr and reg_wdata
steady until reg_ready, and drops reg_valid for at least one cycle
after it. A write to GATE_CODE is answered like any other write, and its
DAC word follows the rules of section 5.3. outcome is 0 outside a cycle with outcome_valid, and
result_point is 0 when result_sweep is 0. The result stream sends the TONES results of a shot in tone
order on consecutive cycles, and needs no flow control. gate_pending
rises at latest in the cycle after an accepted request.

10. Resets
==========

Each clock domain has its own reset, and a reset of one leaves the other
running.

10.1 Sample-domain reset
------------------------

rst_smp_n must be held low for at least 12 clk_smp cycles with clk_smp
running, so that the synchronized copy reaches the DAC interface. While
rst_smp_n is low:

* seq_shot_start and seq_shot_end are ignored, every seq_outcome_valid
  and seq_outcome is low, and open shots are abandoned.
* dac_load goes low at the next dac_clk period and stays low, dac_data
  and dac_addr keep their values, and queued words are discarded. The
  reset is synchronized before it reaches the DAC port, so no DAC
  signal changes except on its regular schedule. Within 9 cycles after
  rst_smp_n falls the divider stops with dac_clk high, and it gives no
  dac_clk rising edge within 16 ns of a change of dac_load. In release
  3.0 the divider stops within 10 cycles, and there is no dac_clk
  rising edge within 3 clk_smp cycles (20 ns) of a change of dac_load.
  dac_load is low from 11 cycles after rst_smp_n falls, also at
  power-up. When the sample domain leaves reset, dac_clk falls and
  rises again 2 cycles later. dac_data and dac_addr are unknown from
  power-up until the first word is loaded.
* Every AHB access to a register outside the AHB domain ends with an
  ERROR response and has no effect. RESULT_DATA_HI still answers OKAY.
* Registers, queues, sweeps and statistics return to their reset
  values. SRAM contents are kept but are not meaningful.

After rst_smp_n rises, the sample domain leaves reset within 6 cycles.
An AHB access that was waiting for the sample domain when its reset
arrived ends with ERROR and is not performed. One that the sample
domain had already performed is answered OKAY, and the reset then
clears its effect like any other register state.

10.2 AHB reset
--------------

While hresetn is low the AHB slave holds hreadyout high and answers no
transfer, and shots, outcomes,
statistics, the result buffer and the DAC continue. An access that was
under way in the sample domain when hresetn fell is completed or
abandoned there as a whole, and its answer is discarded. The slave
accepts a transfer in the first address phase after hresetn rises, but
may hold hreadyout low until the sample domain has finished any access
from before the reset.

An AHB reset leaves the DAC path running. Words already requested are
loaded, a fit round under way ends within its budget, and the queues
then drain to empty. A GATE_CODE write cut off by the reset either took
effect as a whole, with its send flag, or had no effect.

A reset of the sample domain in the middle of a round empties every DAC
queue, the holding register, the channels' send flags and request
registers, and stops the sweep and the round (section 10.1).

10.3 Access outcome
-------------------

Every AHB access is either performed and answered OKAY, or not
performed and answered ERROR. Every transfer to a register takes at
least one wait state. Only RESULT_DATA_HI is answered in the AHB
domain. Its holding register is cleared by hresetn, is left unchanged
by a RESULT_DATA_LO read that ends with ERROR, and ignores writes. An ERROR takes two cycles with hresp high,
the first with hreadyout low, as AMBA requires. Transfers with hsize
other than 2 are answered ERROR and not performed. IDLE and BUSY
transfers are answered OKAY at once.

10.4 Start after scan shift
---------------------------

Scan shift loads every flip-flop, and the resets are held inactive in
shift mode, so the state after shift is undefined. Queue counts can then
lie outside their range. Functional operation starts with rst_smp_n held
low for at least 12 clk_smp cycles after scan_mode falls, and hresetn
low for at least 2 hclk cycles, as after power-up. After that reset
every queue is empty and the first fit round meets its budget.

11. Order of requests on shared resources
=========================================

Where requests meet on one resource, the outcome is as below.

==========================  ==================================================
Resource                    Outcome
==========================  ==================================================
Trace and state SRAMs       Sweep capture first, then the fit, then a
                            register read
Result buffer queue         Write first, then the read
DAC arbiter                 Round robin, channel 0 to 3 then register queue
Words of one channel        Fit words, then step words, then code words
                            (section 5.3)
Bridge                      One access at a time, in AHB order
Statistics                  Clear wins over an update in the same cycle
STATUS overflow bits        A new overflow wins over a W1C write in the
                            same cycle
STATUS DAC_WRITE_REFUSED    A refused DAC_WRITE wins over a W1C write in
                            the same cycle. The bridge carries one access
                            at a time, so the two never meet
GATE_CODE                   An accepted fit and a register write in one
                            cycle: the register write wins, one word with
                            its code is sent, and CODE_REPLACED is set
DAC address of a sensor     Only its channel writes it. A DAC_WRITE to it
                            is refused with ERROR
==========================  ==================================================

12. Releases before 1.5, 2.4 and 3.1
====================================

Releases 1.5, 2.4 and 3.1 are releases 1.4, 2.3 and 3.0 laid out again
with five faults mended, and keep their pins, outlines and register
maps. The earlier releases 1.3, 1.4, 2.2, 2.3 and 3.0 break the rules
below as the table gives.

==========================  ==================================================
Rule                        Releases 1.3, 1.4, 2.2, 2.3 and 3.0
==========================  ==================================================
Early shot (6.1 (3))        A code word of an unswept tone that is loaded
                            while a point settles restarts the count at its
                            own load, so a shot that starts after the stated
                            edge can count as early
Next point's step words     A point that closes in the cycle in which its
(5.3, 6.1 (3))              walk requests its first step word starts the
                            next point's walk at once, so that point's words
                            can be requested before the earlier word is
                            loaded
Register write after a      RESULT_SHIFT and TRACE_SHIFT are read while the
close (8.2)                 shot's entries are written, up to TONES + 6
                            cycles after the end strobe, so a CH_CONTROL
                            write that starts after the close can scale the
                            later tones' entries, statistics and trace point
dac_load at power-up        From some power-up states dac_load stays high
(10.1)                      through the reset with a power-up word, which
                            the DAC loads at the first dac_clk rise after
                            the release
Write cut by hresetn        A register write whose request has reached the
(10.2)                      sample domain when hresetn falls can be performed
                            with part of its address and data cleared
==========================  ==================================================
