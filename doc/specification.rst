=========================
Erodium-RDO specification
=========================

1. Design
=========

Erodium-RDO is the frequency-multiplexed charge-sensor readout of a
spin-qubit control chip. It reads the charge sensors of four RF
feedlines, each digitized by a 12-bit ADC at 125 MS/s. The sensors of a
feedline answer at different tones, so one channel demodulates them all
from a single ADC stream. For each shot the block returns one
outcome bit per sensor to the pulse sequencer. Between shots it fits the
Coulomb-peak flank of each sensor from a sweep and moves the sensor's
gate to the target level through the bias DACs. The design is written in
SystemVerilog and implemented on IHP SG13G2 at 125 MHz.

Behaviour at the ports and registers is stated in the interface and
register reference and is not repeated here.

1.1 Levels
----------

The design is built as two levels, in two products: release 1.x at
four tones, described here, and the six-tone derivative of section 11,
which reads the 24 sensors of the chip under the level names
erodium6_channel and erodium6_top. Release 3.0, the four-tone product at
150 MHz, is built under the level names erodium150_channel and
erodium150_top (section 14).

===============  ========================  =========================================
Level            Instances                 Content
===============  ========================  =========================================
erodium_channel  u_channel_0..u_channel_3  Hardened partition for one feedline.
                                           Demodulation, outcome, sweep capture and
                                           fit, three 256x32 SRAMs
erodium_top      top level                 Shot sequencer, bias-DAC interface, shot
                                           statistics, result buffer in four 512x64
                                           SRAMs, AHB-Lite slave and bridge, clocks
                                           and resets
===============  ========================  =========================================

The channels are instantiated without parameter overrides, so the same
hardened block is placed four times.

1.2 Sizing parameter
--------------------

The size is set by TONES, the number of sensors per channel, in the
package ``erodium_pkg``. It is 4 in release 1.x and 6 in the derivative,
which ``ERODIUM_DERIVATIVE`` selects, and the ports, memory maps and
cycle budgets hold from 3 to 7. A build can define ``ERODIUM_TONES`` to
make the size runs at 3 and 7 tones. The quantities
that follow TONES are listed below.

==========================  ===========  ==========  ==========  ==========
Quantity                    Rule         TONES = 3   TONES = 6   TONES = 7
==========================  ===========  ==========  ==========  ==========
Sensors of the block        4 x TONES    12          24          28
Trace-bank words used       30 x TONES   90          180         210
State-bank words used       36 x TONES   108         216         252
==========================  ===========  ==========  ==========  ==========

Each bank has 256 words, and the 5-bit ``dac_addr`` and the 3-bit tone
fields cover 28 sensors and 7 tones.

1.3 Wrappers
------------

The RTL contains one module per file. SRAMs, clock gates, clock muxes,
synchronizers and reset synchronizers are used only through the wrappers
below.

=======================  ==============================================
Wrapper                  Contains
=======================  ==============================================
erodium_sram_256x32      RM_IHPSG13_1P_256x32_c2_bm_bist
erodium_sram_512x64      RM_IHPSG13_1P_512x64_c2_bm_bist
erodium_clock_gate       Integrated clock gate, scan_en as test enable
erodium_clock_mux        Static two-input clock select
erodium_sync             Two-flop level synchronizer
erodium_reset_sync       Asynchronous assertion, synchronous release
=======================  ==============================================

Each SRAM wrapper ties A_DLY high and the BIST inputs inactive.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks are listed below under their SDC names. The sign-off limits
use these names, so they must be kept.

=========  =============================  ===========  ======  ===============================
Clock      Source                         Period (ns)  Mode    Use
=========  =============================  ===========  ======  ===============================
clk_smp    Port clk_smp                   8.000        func    Sample clock of both levels
clk_dac    Generated, clk_smp / 4         32.000       func    DAC interface registers
dac_clk    Generated on port dac_clk      32.000       func    Clock forwarded to the DACs
hclk       Port hclk                      20.000       func    AHB slave, hclk side of the
                                                               bridge
scan_clk   Port scan_clk at the top,      40.000       shift   Scan shift
           port clk_smp of the channel
=========  =============================  ===========  ======  ===============================

clk_smp comes from the converter clock block, which also clocks the
ADCs. hclk is asynchronous to clk_smp and crosses only through
synchronizers. clk_smp and clk_dac are related, and all paths between
them are timed.

2.2 Modes
---------

Two modes are timed at both levels.

======  =========  =======  ==========================================
Mode    scan_mode  scan_en  Clock on the clk_smp, clk_dac and hclk trees
======  =========  =======  ==========================================
func    0          0        clk_smp, clk_dac and hclk
shift   1          1        scan_clk on all three
======  =========  =======  ==========================================

The clock muxes are placed at the top only, in ``erodium_clocks``. A
channel therefore receives scan_clk on its clk_smp pin in shift mode,
and its shift-mode SDC declares scan_clk on that pin. In shift mode
scan_mode holds both resets inactive.

2.3 Divider and forwarded clock
-------------------------------

The divider is a two-flop Johnson counter clocked from the root of the
clk_smp tree. clk_dac is taken from one counter flop and dac_clk from
the other, which rises one clk_smp period earlier. clk_dac is declared
on the clock mux that follows its counter flop, because the tree builder
stops at a clock declared on a flop's own output. dac_clk is declared on
its output port.

The DAC data, address and load registers are clocked by clk_dac, so a
word changes one clk_smp period after the dac_clk edge at which the DAC
samples. The window at the DAC is derived below.

=============================================  ============
Quantity                                       Value (ns)
=============================================  ============
Word change after the DAC's sampling edge      8
Word stable before the next sampling edge      32 - 8 = 24
DAC setup                                      14
Setup margin                                   24 - 14 = 10
DAC hold                                       2
Hold margin                                    8 - 2 = 6
=============================================  ============

dac_clk and the data leave through similar clock-to-Q and port paths.
The margins must cover the difference between these paths and any skew
between the chip's routes to the DACs.

The divider's clock-to-Q adds to the latency of clk_dac, so paths from
clk_smp into clk_dac lose that delay from their hold slack. Their hold
buffers are counted under a separate cause (section 8.5).

Reset assertion is synchronized for the DAC interface. dac_load clears,
and dac_data and dac_addr hold, only on a clk_dac edge. The divider
restarts only after dac_load is low, so a shortened dac_clk phase lasts
at least one clk_smp period and always has dac_load low.

2.4 Resets
----------

There is one reset for each clock domain.

===========  ===============  ===================  ==========================================
Reset        Domain           Assertion            Release
===========  ===============  ===================  ==========================================
rst_smp_n    clk_smp,         Asynchronous,        Through erodium_reset_sync at the top, and
             clk_dac          synchronized for     again in each channel on its rst_n pin
                              the DAC interface
hresetn      hclk             As AMBA specifies    Synchronous to hclk from the AHB system.
                                                   Resets the AHB slave directly, with
                                                   recovery and removal timed against hclk
===========  ===============  ===================  ==========================================

Each side of the bus bridge receives a synchronized copy of the other
side's reset status. A reset of one domain leaves the other running.

A reset of the sample domain alone returns shots, sweeps, fits,
statistics, the result buffer and the DAC queues to their reset values.
Strobes are ignored, outcome valids are low, and the DAC port stops
loading at a regular dac_clk edge. An AHB access to the sample domain
ends with ERROR and is not performed. A request still pending when the
sample side leaves reset is stale, and is acknowledged with an error
without being performed.

A reset of the AHB domain alone leaves shots, outcomes, statistics, the
result buffer and the DAC running. An access under way in the sample
domain is finished or dropped there as a whole. After hresetn rises the
slave accepts the first transfer, but holds hreadyout low and raises no
request until the sample side has confirmed by handshake that it saw
the reset and has finished or dropped the old access. This keeps the
acknowledge of an old access from ending a new one.

In both cases every access is either performed and answered OKAY, or
not performed and answered ERROR. The port-level rules are stated in the
interface and register reference, section 10.

3. Channel partition
====================

3.1 Units
---------

The units of the channel are listed below in data-flow order.

=========================  =====================================================
Module                     Function
=========================  =====================================================
erodium_nco                32-bit phase accumulator, phase offset per sensor,
                           quarter-wave sine and cosine table. One per tone
erodium_mixer              Sample times cosine and sine in two pipeline stages.
                           One per tone
erodium_integrator         I and Q sums for the shot and for each sub-window
erodium_discriminator      Threshold compare, blockade or tunneling outcome
erodium_sweep_capture      Writes each sweep point's I and Q into the filling
                           trace bank, and swaps the banks after the last point
erodium_fit                Line fit over one sensor's flank, gate code at the
                           target level
erodium_channel_control    Shot and sub-window timing from the shot controls,
                           sweep state, sweep-step DAC requests
erodium_channel_regs       Configuration and status registers on the register
                           bus
=========================  =====================================================

3.2 Memories
------------

The three 256x32 SRAMs of a channel are used as listed below.

================  ==========================================  ==========  ==============
Bank              Content                                     Words a     Words used at
                                                              sensor      TONES = 7
================  ==========================================  ==========  ==============
Trace A, trace B  One sweep each, used as a ping-pong pair    30          210
State             Operating code, fit count, last fit         36          252
                  result, ring of 32 fit results
================  ==========================================  ==========  ==============

A sweep point is stored as a 12-bit I and a 12-bit Q, scaled from the
point's sums by TRACE_SHIFT, and four points are packed in three words.
The word layouts are given in the interface and register reference,
section 7.

3.3 Sweep steps
---------------

After each sweep point's shot closes, channel control requests the next
point's code for each sensor of SWEEP_MASK through the gate request
pins. The DAC interface queues the requests of each channel and serves
the queues round robin, one word per dac_clk period. The shortest gap
between sweep shots, stated in the interface and register reference,
section 6.1, is made of the terms below.

==============  ===============================================================
Term (cycles)   Cause
==============  ===============================================================
16 x TONES      4 x TONES step words of the four channels, 4 cycles each
4 x R           R register words queued at the DAC, 4 cycles each
20              End strobe to the request of each channel, arbitration and
                alignment to clk_dac
SETTLE_CYCLES   Settling of the gates after the last step word is loaded
==============  ===============================================================

The channel counts SETTLE_CYCLES itself from the load of its last step
word. A sweep shot that starts earlier still counts as its point, but
the point is marked invalid for the fit and STATUS.EARLY is set. A new
sweep waits until the previous fit round has finished and its words are
loaded, because fitted codes of one sweep could otherwise overwrite the
step voltages of the next during its first shot.

3.4 Fit and its cycle budget
----------------------------

The fit reads the 30 words of one sensor from the complete trace bank
at one word a cycle. The flank is one run of consecutive in-window
points, the first run for a rising fit and the last for a falling fit.
The fit accumulates the sums of the least-squares line in index space
and solves for the fractional point index at the target level with a
radix-4 divider. The gate code is the sweep start plus that index times
the sweep step. The acceptance rules and the arithmetic are given in the
interface and register reference, sections 6.2 and 6.3.

The division and scaling of one sensor overlap the reads of the next, so
a sensor costs about 34 cycles in steady state. Each fitted sensor
sends one DAC word. An accepted fit sends its new code. A rejected fit
sends the operating code from before the sweep, so that the gate
returns to an operating point, and that word is counted in the budget
too.

A fit round is counted from the edge that samples the last sweep
point's seq_shot_end to the dac_clk edge that loads the last word of the
channel, with all four channels fitting at once. Its budget of 64 cycles a
sensor is compared below with the steady-state cost. The remainder pays
for the work done once a round: the strobe path, the bank swap, the last
sensor's division and scaling, the DAC arbitration among four channels
and the alignment to clk_dac.

=========  ===================  =========================  ===========
TONES      Budget, 64 x TONES   Steady state, 34 x TONES   Remainder
=========  ===================  =========================  ===========
3          192                  102                        90
6          384                  204                        180
7          448                  238                        210
=========  ===================  =========================  ===========

The DAC port keeps up with four channels fitting at once. Each channel
sends one word about once in 34 cycles, and the four words need 16
of those cycles at a port that loads one word in 4 cycles.

The budget holds with any bus traffic and with any words that the sweep
left in the queues. Releases 1.1 and 2.0 met it only with the queues
empty at the round's start and with no GATE_CODE write during the round.
Step words of early last points took the testbench run sweep_end to 65
cycles a sensor at TONES = 3, and GATE_CODE writes that kept channel 0's
queue full took the run queues to 72 at TONES = 4 and 58 at TONES = 6.

Three rules of the channel's DAC words (section 3.7) bound what can wait
ahead of a fit word. When the round starts, a channel's queue holds at
most the step words of one point and one code word, because the next
point's words are requested only after the earlier ones are loaded.
During the round a code word is requested only while none of the
channel's words is pending, so at most one comes between two fit words.
GATE_CODE writes to the swept tones send nothing until their fit words.
A queue is served at least once in 20 cycles, so TONES + 1 words drain
in at most 20 x (TONES + 1) cycles. At TONES = 3 that is 80 cycles,
which is over before the second fit word is requested, and at TONES = 7
160, before the fifth. After that each fit word waits behind at most one
code word, 40 cycles against the 34 that separate the fit words.

The testbench figures at every TONES are given in section 3.7.

3.5 Outcome latency
-------------------

The last sample of a shot is the one at the ``adc`` ports in the cycle in
which seq_shot_end is asserted. Edge 0 is the clk_smp edge that captures
that sample in the ADC input register of the channel and the strobe in
the east input register of the top. The two paths to the outcome port are
listed below by edge.

======  ===================================  =================================
Edge    Sample path                          Strobe path
======  ===================================  =================================
0       ADC input register in the channel    East input register at the top
1       Mixer partial products               Shot sequencer
2       Mixer product                        Channel control
3       Shot and sub-window sums final,      End flag used by the integrator
        using the end flag
4       Threshold compares
5       Channel outcome register at the
        north edge of the channel
6       Top outcome register at the east
        edge, driving seq_outcome and
        seq_outcome_valid
7       Outcome sampled by the pulse
        sequencer
8       Spare
======  ===================================  =================================

The routes between channel 0 and the east edge carry no pipeline
register, because buffered they take about 3.4 ns of the 8 ns cycle.

3.6 Round invariants
--------------------

The fit and the channel control have no stall signals. They rely on four
rules of the fit round, which hold by the timing of section 3.4. The
rules are listed below with the testbench assertion that checks each on
clk_smp.

===================  ===========================================  ====================================
Assertion            Rule                                         Ground
===================  ===========================================  ====================================
fit_start_idle       fit_start is asserted only while the fit is  A round starts only after the last
                     not busy                                     one is done, with the fit idle
fit_grant_request    trace_grant is asserted only with            The fit's reads take the trace
                     trace_request                                bank ahead of the register window
fit_solve_free       The last point of a sensor is summed only    A sensor's sums arrive at least 30
                     while the solve sequence is idle             cycles apart and the solve takes 25
control_result_free  A fit result arrives only while the state    Results come at least 30 cycles
                     writer is idle                               apart and the writer is busy for 7
===================  ===========================================  ====================================

Two further assertions check the channel's register port against the
access rules of the interface and register reference (section 9).

====================  ==========================================  ==========================
Assertion             Rule                                        Unit
====================  ==========================================  ==========================
register_ready_pulse  reg_ready is never high in two cycles in a  erodium_channel_regs
                      row
register_ready_valid  reg_ready is high only while reg_valid is   erodium_channel_regs
                      high
====================  ==========================================  ==========================

Each rule stands twice, under the same label. It is a concurrent
assertion in the RTL of its module, and it is repeated in a checker
module that the testbench file erodium_invariants.sv binds to the same
module. The assertions in the RTL are placed as listed below.

=======================  =================================================
Module                   Assertions in the RTL
=======================  =================================================
erodium_fit              fit_start_idle, fit_grant_request, fit_solve_free
erodium_channel_control  control_result_free
erodium_channel_regs     register_ready_pulse, register_ready_valid
=======================  =================================================

A module or a checker judges its rules only once its own rst_n has been
seen low, at the falling edge or at a clock edge, and only while rst_n
is high. This is needed in the top-level gate simulation, where the
channels run as RTL from a random start. There the channel's local
reset can be high at the first clock edge with random registers behind
it. The rules in their first form, judged whenever rst_n is high,
failed there at that edge (4 ns, seed 3). In the RTL the seen-reset
flag (reset_seen) is declared with an initial value of 0, so that it
starts at 0 in four-state simulation and from a random start. It drives
no logic and is dropped by synthesis. The synthesized netlists of both
levels are byte-identical to those of the closure run. The RTL takes
the previous value of reg_ready as $past(reg_ready), where the checker
holds it in a register that rst_n clears. A failed rule ends the run
with $fatal in both places.

The two register-port rules also pause from a scan shift. A clock edge
with scan_en high clears the seen-reset flag of erodium_channel_regs and
of its checker, and the rules are judged again once rst_n has next been
seen low. From the shift to the start that the interface and register
reference requires after it (section 10.4), the top's scan chains drive
the channel's register bus at random, so no access rule can hold there.

The rules run in the make targets and sign-off checks below. Each make
target runs every test of its design's bench list in the simulator in
four states, with the kit's SRAM and cell models, and adds the checker
after the testbench. A make run fails when the simulator exits nonzero,
which a failed assertion causes, or when its log has no BENCH PASS line.
Sign-off's bench builds the design's own bench in Verilator, without
the checker.

============================  ==========================================  ==================  ======
Run                           Design under the testbench                  Rules judged by     Result
============================  ==========================================  ==================  ======
``make bench``                Top RTL                                     RTL and checker     Pass
``make bench-channel``        Channel RTL, with the rest of the top RTL   RTL and checker     Pass
                              as its bench
``make bench-gates``          Final top netlist of the closure run with   RTL and checker     Pass
                              the channels as RTL beneath it, cells at
                              zero delay
``make bench-tones``          Top RTL at TONES = 3, 5 and 7               RTL and checker     Pass
``make bench-channel-port``   Channel RTL alone under the channel-port    RTL and checker     Pass
                              bench
``make bench6-channel-port``  Six-tone channel RTL alone under the        RTL and checker     Pass
                              channel-port bench
Sign-off bench                Channel RTL, and top RTL                    RTL                 Pass
Sign-off coverage,            Channel RTL alone under the channel-port    RTL                 Pass
extra bench                   bench, at TONES = 4 and 6
Sign-off gate-level           Top's synthesized and final netlists with   RTL                 Pass
runs of the top               the channels as RTL, three random starts
                              and all ones
============================  ==========================================  ==================  ======

Every run passed all ten tests, the sign-off gate-level runs from every
start on both netlists, which are those of the closure run (run 07).
Before the rules were placed in the RTL, the checker had passed the
same make targets and Verilator runs on RTL and on the top's netlists.
The gate-level target reads the netlist as it stands and never starts
the layout flow.

The bench now holds twelve runs (section 3.7), and ``make bench-tones``
runs them at the sizes that no product builds. With the channel's DAC
words of section 3.7, control_result_free reads as in the table above,
in the RTL and in the checker alike, because the fit slot no longer
exists. The fit-slot change in the table below was made on the RTL of
release 1.1.

Sign-off reads the RTL for its mutants with assertions ignored and
simulates each mutated channel as one flattened module, so no rule is
judged in the mutant runs. The register-window mutant of sign-off's
draw (the issue flag's ~finish inverted, in erodium_channel_regs) is the
same change as the fifth row below, on which register_ready_pulse fails
in sign-off's bench, but the top-level bench lets it survive the mutant
runs. The rules
cannot be reached at gate level in the channel either, because the fit
and the control are flattened into the channel's netlist. At that level
the channel's netlist is judged only by the outputs that the testbench
compares, in sign-off's gate-level runs.

The register-window mutant adds two reg_ready pulses after the one that
ends a window read. The top never meets them, because its register block
has dropped reg_valid by then and starts no access that early, but the
channel pins allow a new access two cycles after reg_ready (interface
and register reference, section 9). The channel-port bench
(erodium_channel_tb.sv) drives the channel alone at that rate. It reads
CH_INFO, CH_STATUS and unmapped words, writes and reads back every
writable register but GATE_CODE with random data, and follows each kind
of access (trace-window read, state-window read, register read, register
write, window write) at once by each kind. A register read must return
the register's value with reserved bits 0. Only the answer to a window
access is judged, because the SRAM contents after reset are not defined.
A monitor on the pins requires exactly one reg_ready pulse for each
access, always with reg_valid high. ``make bench-channel-port`` and
``make bench6-channel-port`` run it once, and sign-off runs it as an
extra bench in its coverage and mutant checks. On the mutant the bench
fails at the first window read that is followed by another access
(4,716 ns at TONES = 4, 6,444 ns at TONES = 6), in the simulator and in
Verilator built with assertions off.

No test at the ports of sign-off's top-level bench catches the capture
mutant of the same draw (the case match of fill_mask stuck, in
erodium_sweep_capture), so it stays a survivor. It writes bits 31:24 of
a point's first trace word with the point's own I, and the next point of
the same group overwrites them in every complete sweep. Only a sweep cut
by a sample reset leaves that byte in a bank, and the interface and
register reference declares the SRAM contents after that reset not
meaningful (section 10.1), so no rule covers it. Scratch cases with
trace-window reads after a sweep cut after point 8, and with window
reads alternating with register writes and reads of the same channel,
passed on both mutants at TONES = 4 and 6 without the checker. With the
checker, the register-window mutant failed both cases at TONES = 4, at
register_ready_pulse.

Each rule was shown to fail on a changed copy of the RTL, with the
assertions in the RTL alone. The copy was swapped into ``make
bench-channel`` with the checker left out (``BENCH_REPLACE=FILE=COPY
BENCH_CHECKER=``), and into sign-off's bench on a scratch copy of the
repository. Both simulators stopped the same tests at the same times.
The register-window change failed in six of the ten runs, the
reg_ready change in all ten, and each of the other four in seven, with
smoke, shots and bus passing. The changes and the first failures in the
fit run are listed below.

=============================================  ====================  =============
Change                                         Assertion             Fails at (ns)
=============================================  ====================  =============
fit_start also asserted while fit_busy         fit_start_idle        82,580
trace_grant also asserted with fit_start       fit_grant_request     82,564
Solve lengthened to 31 steps                   fit_solve_free        83,068
Fit slot never emptied                         control_result_free   83,276
Window issue flag kept only on finish, the     register_ready_pulse  83,684
surviving mutant of sign-off's run
reg_ready also set while reg_valid and the     register_ready_valid  140
access are low
=============================================  ====================  =============

The same changes had failed the checker at the same times, the first
four also in the top-level gate simulation. The fit-slot change was
also swapped into each of the three make targets with the checker. All
three failed in the fit test at the time given above, every test with a
fit round failed, and smoke, shots and bus passed. A changed outcome in
the discriminator, which no rule covers, made every test of ``make
bench-gates`` end with BENCH FAIL and exit 0, and the target failed on
the missing BENCH PASS.

The checker stays off the bench file lists of the design descriptions,
because sign-off's design check refuses a bench that binds into the
design (item bench/inside). Sign-off judges the rules through the
assertions in the RTL.

3.7 DAC words of a channel
--------------------------

Channel control requests every DAC word of its sensors through the gate
request pins, one word a cycle at most. The rules that users see are
stated in the interface and register reference, section 5.3. This
section gives the implementation.

A send flag for each tone replaces the fit and register slots of
release 1.1. The flag is set by a GATE_CODE write and by a fit result of
the tone, and the word that serves it takes GATE_CODE as it is in the
cycle of the request. A code is therefore sent at most once, always the
newest, and the words of one sensor cannot overtake each other, since
they pass one queue in order. This removes the fault of release 1.1 in
which a register word waiting in its slot left after a newer fitted
code of the same tone (design review, E1).

A hold flag for each tone is set when the first step word of a sweep is
requested for it and cleared by its fit result. While it is set, the
tone's send flag is not served. A fit-due flag marks the tones whose fit
result has come and whose word has not yet been requested, and these go
first.

=====================  ==========================================================
Condition              Word requested
=====================  ==========================================================
Fit due                GATE_CODE of the lowest such tone
Step walk active       Next step code of the current point
Send flag, not held    GATE_CODE of the lowest such tone, during a sweep or a round
                       only while no word of the channel is pending
=====================  ==========================================================

A GATE_CODE write no longer waits for the request register. It is
answered like any other register write, so the bus is never held by a
busy DAC path. The worst waits are stated in the interface and register
reference, section 5.4.

The walk of a new point starts at a close once no word of the channel is
pending, where release 1.1 started it at the close. A point that was
ready at its shot has every word loaded by its close, so the gap of
section 3.3 is unchanged. After an early point the new point's words
wait for the old ones, which bounds the step words in a queue to one
point.

The DAC interface refuses nothing from a channel. A DAC_WRITE to a
sensor's address is refused by the top's register block, which answers
ERROR and queues nothing, so each sensor address is written only by its
own channel (design review, E3).

The testbench checks these rules at the DAC port in every run. Where a
GATE_CODE write meets its channel's sweep or round at a cycle that the
reference model cannot place, the model marks the word as one that a
later write of the same tone may replace. The testbench then accepts any
of the sensor's written codes that keeps their order, and requires the
last. A write of the code that GATE_CODE already holds still counts as a
change, so when two equal codes are written the later one may be the
word that is loaded, and the words between them need not come. A write
to a swept tone sends no word of its own, and the fit word must carry
the newest code. Every run ends with an end check. Once the queues have
drained and DAC_STATUS reads 0, the code loaded last at each sensor's
address must equal the sensor's GATE_CODE, read over the bus, and the
code loaded last at each other address the last DAC_WRITE to it. The rule holds from the last reset of the sample domain, that after
a scan shift included. That reset clears GATE_CODE and leaves the DAC's
codes as they were, so the check counts only the words loaded since it,
and a sensor that has loaded none must read 0.

Every run also checks the rules below, with the sections of the
interface and register reference that state them.

================================  ==============================================  =======
Check                             Rule                                            Section
================================  ==============================================  =======
Fit round                         At most 64 x TONES cycles, every round          6.4
Write transfer, address phase to  Channel register 16 hclk cycles, DAC_WRITE 16   5.4
end of data phase
Loads after rst_smp_n falls       None later than 11 cycles                       10.1
Sweep gap                         Where the run gives G, every point loaded and   6.1
                                  settled within G of the previous end strobe
CODE_REPLACED                     Read wherever the model knows its value         8.2
Code word in a sweep or round     Never loaded at the dac_clk edge that follows   5.3
                                  the load of the channel's word before it
Revision reads                    ID, REVISION and the CH_INFO of every channel   8.3
                                  read as whole words at the end of the run, as
                                  the model gives them (version 3, METAL_REV 0)
================================  ==============================================  =======

The last row follows from the rule that a channel which sweeps or fits
requests a code word only while none of its words is pending. Its word
before the code word was then loaded before the request, and a word is
placed on the port one cycle after the dac_clk edge before its own, so
at least one dac_clk edge without a word of the channel lies between
them. The port shows the sweep from the channel's first step word, and
the round up to its last fit word, which is requested within the round.
A change of the RTL that lets a channel request code words during its
round with fit words pending (round_active stuck at 0 in code_allowed)
failed gate_codes with this check at every size, and every other run of
``make bench`` and ``make bench-channel`` passed. The other words at the
DAC usually hide such a code word, because a channel is served only once
in a turn of the round robin, so the check needs a round of one channel
alone.

Two runs test the DAC words of a channel directly.

==============  ================================================================
Run             Cases
==============  ================================================================
gate_codes      GATE_CODE writes to swept tones between the points of a sweep of
                all four channels at the stated gap G, with DAC_WRITEs to a swept
                sensor's address before and after its fit word. E1: a GATE_CODE
                write of 0x1000 reaches tone 2 of channel 0 four or five cycles
                before that tone's accepted fit to 0x2345, while the bus writes
                the channel's unswept tone through the round. A round of all
                four channels that sweep every sensor, with the last ten points
                early and the queues full of step words: DAC_WRITEs from before
                the last close to past the budget, GATE_CODE writes to each
                channel's last tone before its fit, which are held, and to
                tone 0 after its fit word. A held write of the code that the
                tone's accepted fit then gives, which sets CODE_REPLACED. Ten
                rounds of channel 1 alone, every point after the first early,
                with GATE_CODE writes to its unswept tone back to back, each
                code twice, starting at every second cycle of a bus write
round_resets    An AHB reset in a round of all four channels, which cuts off a
                GATE_CODE write. A sample reset in a round with step words,
                register words and held codes waiting, then a new round. A scan
                shift of 300 scan_clk cycles with random scan_in in a round,
                the stated start after it, then a new round
==============  ================================================================

The scan chains are stitched in the layout, so the RTL has none. In RTL
the shift of round_resets only moves the clocks to scan_clk and opens
the clock gates, and no flip-flop is loaded from scan_in. The top's
netlist in ``make bench-gates`` holds the chains, and the shift
scrambles its flip-flops. There the channels' register ports then see
random accesses from the top until the reset after the shift, which is
why the register-port rules pause from the shift to that reset (section
3.6). A checker that judged them whenever rst_n is high stopped
round_resets in the shift on a top netlist with the DAC words of this
section, with register_ready_valid failing in channel 0 at 331,920 ns.
Run with assertions left out, the top netlist of release 1.1, over the
channel RTL of this section, meets the budget and the end check of the
round after the shift and differs only in its ID version.

The fit_cycles figure counts every round, those under bus traffic
included. Its largest value in each run is given below, in cycles a
sensor, for the RTL with the DAC words of this section.

==============  =========  =========  =========  =========  =========
Run             TONES = 3  TONES = 4  TONES = 5  TONES = 6  TONES = 7
==============  =========  =========  =========  =========  =========
workload        49         45         43         41         39
fit             47         43         41         39         38
sweep           48         45         42         40         39
reset_smp       37         35         35         34         34
reset_ahb       47         43         40         39         38
queues          50         46         43         41         40
sweep_end       50         46         43         41         39
gate_codes      54         44         42         40         41
round_resets    48         43         41         40         39
==============  =========  =========  =========  =========  =========

On the RTL of releases 1.1 and 2.0 the same testbench gives the figures
below for the runs that differ. The sweep_end run now also writes 40
DAC_WRITEs back to back through its first sweep, which takes it past
the 65 cycles of section 3.4 at TONES = 3.

==============  =========  =========  =========  =========  =========
Run             TONES = 3  TONES = 4  TONES = 5  TONES = 6  TONES = 7
==============  =========  =========  =========  =========  =========
queues          50         72         64         58         55
sweep_end       69         56         47         43         39
gate_codes      84         70         59         52         47
round_resets    48         50         47         42         39
==============  =========  =========  =========  =========  =========

In gate_codes the round with every sensor swept and the queues full of
step words took channel 0 of release 2.0 270 cycles at TONES = 4, over
the budget of 256, and all four channels 223 to 252 cycles at TONES = 3,
over 192. The release meets the budget in that round at TONES = 5 and
above. The bus alone cannot fill a queue during a round of all four
channels, because it brings in one word in 20 cycles at most and the
DAC loads one in 4. The words that the release's queues hold when the
round starts therefore make up most of the excess, and the bus adds to
them.

At the stated gap, gate_codes needed at most 16 x TONES + 4 cycles from
a point's end strobe to the next point's words being loaded and settled
(52 to 116 cycles at TONES = 3 to 7), 26 cycles inside G with
SETTLE_CYCLES = 10. The longest write took 10 hclk cycles, a GATE_CODE
write of gate_codes, and 9 in every other run at every size, whether to
GATE_CODE, to another channel register or to DAC_WRITE. At most two register words were written and not yet loaded
at any time. The bus brings in one DAC_WRITE at most every 8 hclk cycles
(20 clk_smp cycles) even with no idle cycle between transfers.

4. Top level
============

4.1 Units
---------

The units of the top level are listed below.

========================  ======================================================
Module                    Function
========================  ======================================================
erodium_ahb_slave         32-bit AHB-Lite slave in the hclk domain
erodium_bus_bridge        Four-phase request and acknowledge handshake from hclk
                          to clk_smp, each side's reset status synchronized into
                          the other
erodium_regs              Top registers and the register bus to the channels
erodium_shot_sequencer    Shot controls for each channel from the sequencer's
                          strobes, sweep stepping
erodium_statistics        Shot count, outcome count, sum of I and sum of I
                          squared for each sensor
erodium_result_buffer     2,048 entries in four 512x64 SRAMs, one bank for each
                          channel
erodium_dac_interface     Five DAC request queues served round robin, each
                          entry clocked through its own clock gate, crossing
                          to clk_dac, DAC port
erodium_clocks            Divider, clock muxes, reset synchronizers
========================  ======================================================

4.2 Bus bridge
--------------

The bridge carries one access at a time. The hclk side raises no new
request until the acknowledge of the last one has fallen, after an ERROR
too. A read of RESULT_DATA_LO carries the whole 64-bit entry into a
holding register on the hclk side, so RESULT_DATA_HI is answered without
a crossing.

4.3 Result read-out rate
------------------------

Each closed shot writes TONES entries for its channel, so a shot on all
four feedlines gives 4 x TONES entries. Draining one entry costs the
hclk cycles below (20 ns each).

===========================================  =============  ==========
Access                                       hclk cycles    ns
===========================================  =============  ==========
RESULT_DATA_LO, across the bridge            12 to 15       240 to 300
RESULT_DATA_HI, from the holding register    2              40
One entry                                    14 to 17       280 to 340
===========================================  =============  ==========

At the slower figure a shot on all four feedlines takes
4 x TONES x 340 ns, which is 170 x TONES clk_smp cycles. At six tones the
bus drains a shot on all four feedlines in 8.16 us (1,020 cycles), or
about 122,000 shots a second on each feedline, when it carries no other
traffic. This leaves out the RESULT_SELECT write that starts each batch
from a channel. Shots can come faster in bursts until the 512 entries
of a channel are full, which takes 85 shots at six tones.

The workload run checks the rate. It fails if an entry takes more than
17 hclk cycles, or if a pass that found a whole shot waiting on every
feedline drains at a rate that needs more than 4 x TONES x 17 hclk
cycles a shot, selects and level reads included. At six tones the
slowest entry took 13 hclk cycles, 11 on average, and a shot on all four
feedlines 330 of its 408 hclk cycles. At four tones the figures were 14
cycles and 241 of 272.

5. Ports
========

The top-level ports are grouped by die edge below. Each interface sits
on the edge that faces its partner. The sign-off limits match ports by
the prefixes ``adc``, ``seq``, ``dac`` and ``h``, so no other port may
start with them.

================  ==========================================  ============================
Edge              Ports                                       Timing
================  ==========================================  ============================
South             adc0_data..adc3_data, each under its        Valid 0.6 to 3.0 ns after
                  channel                                     clk_smp at the clk_smp pin
South, centre     clk_smp, rst_smp_n
East              seq_shot_start, seq_shot_end                3.6 ns input delay
East              seq_outcome, seq_outcome_valid              3.6 ns output delay
East              dac_clk                                     Forwarded clock
East              dac_data, dac_addr, dac_load                14 ns setup and 2 ns hold
                                                              at dac_clk
North             hclk, hresetn, hsel, haddr, htrans,         10 ns input delay
                  hwrite, hsize, hwdata, hready
North             hreadyout, hresp, hrdata                    10 ns output delay
North, west end   scan_clk, scan_mode, scan_en, scan_in       10 ns input delay in shift
North, west end   scan_out                                    10 ns output delay in shift
================  ==========================================  ============================

The channel pins sit on two edges, as listed below. The scan pins are
declared in the RTL with their outputs tied low, so that the RTL and the
LEF of the channel agree before the chains are stitched.

======  =====================================================================
Edge    Pins
======  =====================================================================
South   clk_smp, rst_n, and adc_data straight above its adcN_data ports
North   shot_start, shot_end, reg_*, outcome, outcome_valid,
        result_*, gate_*, scan_mode, scan_en, scan_in[3:0], scan_out[3:0]
======  =====================================================================

6. Floorplan and area
=====================

6.1 Area
--------

The plan's first estimate assumed 28,000 cells for a channel and 20,000
for the top, with 20% scan flip-flops at 64 um2 and the rest at 10 um2.
The first full synthesis gave about 4,800 cells a tone, so TONES was set
to 4, nearest those estimates. The figures below come from run 09 of
commit c64d1b1 (release 1.1), after synthesis and then the scan swap.
Sign-off counts the synthesized cells of both levels, buffers and ties
aside, as 4 x 28,972 + 17,618 = 133,506, against the estimate of
4 x 28,000 + 20,000 = 132,000. With buffers and ties the count is
4 x 30,050 + 18,491 = 138,691. Release 1.0 (run 07) counted 18,836 and
20,004 cells at the top, before the DAC queue entries lost their hold
multiplexers to clock gates.

==================================  ===================  ====================
Item                                Channel              Top level alone
==================================  ===================  ====================
Cells after synthesis               30,050               18,491
Cells, buffers and ties aside       28,972               17,618
Registers                           3,669                5,069
Clock gates                         54                   62
Standard-cell area after scan swap  481,602 um2          452,820 um2
SRAM area                           3 x 49,489 um2       4 x 150,103 um2
                                    = 148,467 um2        = 600,412 um2
==================================  ===================  ====================

The SRAM areas are those of the macros' LEF views, 416.64 x 118.78 um
for the 256x32 and 784.48 x 191.34 um for the 512x64. Both have their
pins on one long edge.

6.2 Die outline
---------------

The channel is 870 um wide, so that four channels and three gaps of
30 um fill the die's width with a channel pitch of 900 um. Its height
was set at RTL freeze from a starting utilization of 66% over cells and
SRAMs, (480,090 + 148,467) / 0.66 / 867.84 um rounded up to whole rows
of 3.78 um, and is fixed since then in the channel's settings, so that
the top's floorplan does not move with synthesis. The outline is
870 x 1,107.54 um (291 rows, 963,560 um2, against the goal of at most
964,000 um2). The die is twice as wide as tall, 3,610.32 x 1,806.84 um
(6.52 mm2), against a limit of 7 mm2.

The starting utilization counts the netlist after the scan swap, before
any placement repair: its standard cells and the three SRAMs over the
core of 954,607 um2. The flow's repairs, clock trees and hold buffers
then add area, as listed below for run 07 (release 1.0) and run 09
(release 1.1), which share the netlist and the placement. From global
to detailed placement the timing repair takes out about 1,000 of the
buffers that the slew repair had put in, and the area falls by
7,000 um2. An earlier table of runs compared the synthesis area with
the SRAMs (575,195 um2) against the placed area without them
(501,685 um2), which read as a drop of 73,500 um2 that did not happen.

=============================================  ===============  ===============
Stage                                          Run 07           Run 09
=============================================  ===============  ===============
Synthesis                                      428,213 (60.4%)  428,213 (60.4%)
Scan swap (the starting utilization)           481,602 (66.0%)  481,602 (66.0%)
Global placement, with slew repair             507,760 (68.7%)  507,760 (68.7%)
Detailed placement, port buffers and repair    500,789 (68.0%)  500,789 (68.0%)
Clock trees                                    515,602 (69.6%)  513,279 (69.3%)
Global route                                   520,116 (70.0%)  516,594 (69.7%)
Final, after the ECO                           521,076 (70.1%)  518,458 (69.9%)
=============================================  ===============  ===============

The figures are standard-cell areas in um2 with the utilization over
cells and SRAMs. Up to run 07 the clock-tree and global-route stages
also repaired hold.

The die is cut into the bands below, from south to north.

=================================================  ===========
Band                                               Height (um)
=================================================  ===========
Core margin and five rows for ADC port buffers     22.68
Channels                                           1,107.54
Top band with the SRAMs and the top's logic        676.62
=================================================  ===========

The five rows under the channels are laid whole across the core after
the macro halos have cut them. Each ADC port buffer is fixed in them
straight above its port and below its channel's pin, so that an ADC bit
crosses the top through one buffer. The strips west and east of the
channel row hold no cells, and the 30 um gaps between channels are
limited to 20% density, so that only clock, reset and repair buffers
stand there.

6.3 Top placement
-----------------

Samples enter at the south edge, results leave at the east edge, and
the bus is on the north edge. The adc_data pins of each channel sit on
its south edge, straight above its adcN_data ports. Each result-buffer SRAM
sits in the top band above its channel, against the north edge, with its
pins facing south. With 40 um kept clear at the pin edge, a logic strip
about 440 um tall remains along the south side of the band, directly
above the channels' north-edge pins. The AHB slave and the bridge sit
between SRAMs 1 and 2, under the north-edge AHB pins. The shot
sequencer, the outcome registers and the DAC interface sit at the east
end of the band, beside the east-edge ports.

6.4 Channel placement
---------------------

The ADC capture, NCOs, mixers and integrators fill the south half of the
channel. The three SRAMs stand in a column in the north half against the
east side, with their pins facing south. Below each SRAM 40 um are kept
clear at the pin edge, and a band of 60 um of rows holds its read
registers, so that no read path has to go round the SRAM below. The
column takes about 660 um of the 1,108 um height. The fit and the sweep
capture lie west of it.
Macros use the orientations R0, MX, MY and R180 only.

7. Power grid and power
=======================

7.1 Grid
--------

Signals route on Metal1 to Metal5. The grid uses the layers below.

==========  ==================================================================
Layer       Use
==========  ==================================================================
Metal1      Standard-cell rails
Metal5      Straps crossing the SRAMs' Metal4 supply pins, and straps in the
            top band
TopMetal1   North-south straps over the whole channel outline, which are the
            supply pins of the channel, and over the whole die at the top
==========  ==================================================================

The top uses the same TopMetal1 pitch and offset as the channel, so its
straps lie on the strap pins of the channels, and the channels are placed on that pitch.
The strap pitch must divide the channel pitch of 900 um. Each 30 um gap
between channels carries a VDD and a VSS strap or has its rows blocked.

The drops of the two levels add, so the static IR-drop limit of 3% per
rail is shared as below.

=========  =====================  ===========================
Level      Share of each rail     At the typical 1.20 V (mV)
=========  =====================  ===========================
Channel    1.5%                   18
Top        1.5%                   18
Block      3%                     36
=========  =====================  ===========================

7.2 Power at the workload
-------------------------

Power is reported at the typical corner with the pin activity of
sign-off's power check, which simulates the testbench's workload run on
the final netlist. ``make report-power`` sorts it by group of cells. The
top's figure below counts its own cells, and each of the four channels
adds the channel's total. The figures come from the layouts of run 07
and run 09.

=====================  ==============  ==============  ==============  ==============
Group                  Channel run 07  Channel run 09  Top run 07      Top run 09
=====================  ==============  ==============  ==============  ==============
Clock tree             4.451 mW        4.393 mW        4.830 mW        3.229 mW
Registers              11.631 mW       11.615 mW       7.699 mW        4.262 mW
Clock gates            0.101 mW        0.101 mW        0.049 mW        0.117 mW
Combinational logic    4.728 mW        4.636 mW        0.116 mW        0.116 mW
SRAMs                  0.142 mW        0.142 mW        0.568 mW        0.568 mW
Hold buffers           0.074 mW        0.056 mW        0.027 mW        0.021 mW
Total                  21.128 mW       20.943 mW       13.288 mW       8.312 mW
=====================  ==============  ==============  ==============  ==============

Registers take most of the power, and most of theirs is the internal
power of the clock pin. In run 07 the 692 storage flip-flops of the DAC
queues (the tone and code of 32 channel entries, 21 bits of 4 register
entries) took 3.43 mW, about a quarter of the top's own power, although
the workload writes them a few times a sweep. Each entry now has its own
clock gate, opened only in the cycle that writes it and always in scan
shift. The top's own power fell by 4.98 mW (37%), 3.44 mW of it in the
registers and 1.60 mW in the clock tree, which lost those sinks. Over
the block (four channels and the top) the power fell from 97.8 mW to
92.1 mW. The channel's tone datapath (NCO, mixer, integrator) makes up
about 8.3 mW of its register power. Its registers toggle in the workload
at 1 to 6 x 10^7 transitions per second each, so it is working, and it
was not gated.

8. Clock trees and timing budgets
=================================

8.1 Insertion delay and skew
----------------------------

The clk_smp trees of both levels are balanced at the slow corner, so
that paths between the levels need few hold buffers. The plan split the
insertion delay as below.

=================================================  ===================  ==========
Segment                                            Plan, slow corner    Limit
=================================================  ===================  ==========
clk_smp port to the channel clock pins             1.1 ns
Channel clock pin to channel sinks                 1.7 ns
clk_smp port to channel sinks                      2.8 ns               5.1 ns
clk_smp port to top sinks                          about 2.8 ns         3.0 ns
Skew over the registers of both levels                                  0.6 ns
=================================================  ===================  ==========

The channel clock pins lie on the channels' south edge, so the top's
tree reaches them along the rows under the channels. The clock mux
stands beside the clk_smp port, one feed buffer for each gap beside it
drives a repeater at the foot of each gap, and each channel's delay
buffers stand in front of that repeater. The top's tree takes the
channel's insertion delay from the channel's timing views. The built
trees of run 09 gave the figures below at the slow corner, from flat
timing of both levels and from the sessions that measure the port
budgets, with run 07 beside them.

=============================================  ================  ================
Segment                                        Run 07            Run 09
=============================================  ================  ================
clk_smp port to the channel clock pins         0.79 to 0.87 ns   0.87 to 0.89 ns
Channel clock pin to channel registers         1.21 ns mean      1.33 ns mean
clk_smp port to channel registers              2.04 to 2.23 ns   2.08 to 2.22 ns
clk_smp port to top registers                  2.04 to 2.22 ns   2.15 to 2.32 ns
Skew over the registers of both levels         0.195 ns          0.246 ns
=============================================  ================  ================

In run 09 the skew is 0.171 ns at the typical corner and 0.107 ns at
the fast corner. Skew is measured over registers. The SRAM clock pins
are reported apart (section 8.3), and the divider's two flip-flops,
which are clocked from the root of the tree, are left out. The channel
clock pins are reached 0.21 to 0.23 ns earlier than the plan's 1.1 ns.
The channel's port budgets are therefore measured on the built top
(section 8.2) and not derived from the plan.

8.2 Channel port budgets
------------------------

The channel's input and output budgets are the windows in which the
built top delivers data to each channel pin and takes it from it. The
top's final layout is timed one corner a session, in each mode, with the
channel's Liberty view in place of the channel. The pins fall into the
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
clock pin plus the mean latency of the channel's registers behind it,
measured on the channel's final layout at the same corner. An input
window runs from the earliest to the latest arrival at the pin. An
output window runs from the earliest hold requirement to the latest
setup requirement of the top's capturing paths, expressed as output
delays. In shift mode the ADC pins are not timed and the other groups
are counted from scan_clk.

The budgets cover the windows of two builds of the top, the trial top
of run 06 and the first closure build. The early side lies about
0.1 ns below the lower of the two, and the late side 0.2 to 0.3 ns above
the higher. The ADC window opens a further 0.2 ns early, because the
top's tree reached the channel clock pins up to 0.2 ns later from one
build to the next, which moves the ADC data earlier against the
channel's clock. The budgets are listed below, in ns after the clock.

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

The channel's SDC files hold these budgets by corner and apply the set
named by the environment variable SIGNOFF_ROLE, which sign-off sets for
each corner's session and the layout flow sets for each scene. Without
it they apply the envelope of the three corners. The sign-off limits of
the channel hold the window that every corner covers (for example 0.05
to 2.65 ns on the ADC pins).

The windows of the closure run over the four channels are listed below.
Every window lies within its budget. The smallest margin is 0.105 ns, on
the late side of the inputs at the slow corner in func mode.

=====  =======  ===============  ===============  ================
Mode   Corner   ADC              Inputs           Outputs
=====  =======  ===============  ===============  ================
func   slow     -0.261 to 2.328  0.327 to 5.345   -0.146 to 5.776
func   typical  0.062 to 2.579   0.196 to 3.134   -0.088 to 4.981
func   fast     0.243 to 2.722   0.116 to 1.867   -0.053 to 4.725
shift  slow     n/a              0.249 to 5.423   -0.068 to 12.339
shift  typical  n/a              0.147 to 3.183   -0.040 to 11.891
shift  fast     n/a              0.083 to 1.900   -0.020 to 11.652
=====  =======  ===============  ===============  ================

``make check-budgets`` measures these windows on the final layouts and
fails if any lies outside its budget. Flat timing of both levels, which
times the paths across the channel pins without the budgets, stays as
the cross-check.

8.3 SRAM clock pins
-------------------

Each SRAM clock pin is fed about 0.8 ns ahead of the registers around
it. The SRAMs' input hold is long (0.99 ns on A_DIN of the 512x64 at the
slow corner), and with balanced clocks the 256 SRAM data pins of the top
alone would take about 80% of its hold-buffer limit. The SRAMs' negative
input setup absorbs the early clock. The read path gains the 0.8 ns,
which it needs with a clock-to-output of 6.45 ns at the slow corner.
SRAM outputs go straight into a register.

Each SRAM has a branch of its own. It taps the tree net whose branch
would arrive last before the advance, counting 0.25 ns for each buffer
on the branch, among the nets within reach of the SRAM (500 um at the
top, 1,000 um in the channel). The branch has a repeater every 600 um
at the top and every 1,200 um in the channel and a last buffer at the
pin, and delay buffers at the tap make up the rest of the advance. A
single buffer at the tap, 1.8 mm from a top SRAM, gave 0.26 to 0.50 ns
of clock slew at the pin, which raised the SRAM's hold time at the fast
corner from about 0.34 ns to 1.19 ns (run 06). In the closure run the SRAM clock pins
were reached at the slow corner as below.

=========  ===================  ===================
Level      SRAM clock pins      Registers
=========  ===================  ===================
Top        1.255 to 1.476 ns    2.044 to 2.217 ns
Channel    1.206 to 1.361 ns    2.038 to 2.233 ns
=========  ===================  ===================

8.4 ADC input hold
------------------

The ADC data launches 0.6 ns after clk_smp at the top's pin and passes
one port buffer, fixed in the top's rows under the channel, on its way
to the channel pin. At the slow corner it reaches that pin as early as
0.26 ns before the clock, which is captured about 1.2 ns behind the pin
(section 8.2). Each ADC bit therefore needs delay cells in the channel.
In the closure run the channel holds 67 such buffers (965 um2) on its
12 ADC inputs, sized at the slow corner, where the clock is latest
against the launch, and checked at all three corners. They are counted
against the hold-buffer limit of the channel.

8.5 Hold buffers
----------------

Hold buffers must stay under 2% of the standard-cell area of each level,
about 10,400 um2 in a channel and 10,600 um2 at the top. They are named
by cause when they are inserted, so that the hold report can sort their
area into the causes below.

=======================  =======================================================
Cause                    Paths
=======================  =======================================================
ADC inputs               adc_data into the ADC input register of the channel
Level crossings          Between top registers and channel registers, or
                         between the channel's pins and its registers
clk_smp to clk_dac       Into clk_dac registers, late by the divider's
                         clock-to-Q
SRAM pins                Hold left on SRAM inputs after the early clock
Scan shift               Chains that cross clock trees and channel pins
Other                    Any other path
=======================  =======================================================

Both levels repair hold only in the ECO, on the routed layout, with each
corner's parasitics and each corner's own port windows, and repair only
the ends that miss the margin. Up to run 08 the channel also repaired
hold on the estimates of the clock-tree and global-route stages with a
margin of 0.05 ns, and the router's repair padded ends that met the
margin narrowly. Of the channel's 399 buffers in run 07, 175 on its port
paths were needed by no scene. Routing the repaired nets again can take
a few tens of picoseconds of hold away, so the ECO repeats its round
until every scene keeps the floor of section 8.6.

``make check-hold`` times both final layouts flat in every mode and
corner and attributes each buffer to the scenes whose hold check fails
with every hold buffer's delay set to zero. A buffer that no scene
needs is counted as margin. Run 09 gave the figures below, against
run 07.

=========  =======  =======  =================  ===========  ========  ======
Level      Run      Buffers  Needed by a scene  Margin only  um2       Share
=========  =======  =======  =================  ===========  ========  ======
Channel    07       399      67                 332          4,467.1   0.86%
Channel    09       156      48                 108          1,930.5   0.37%
Top        07       330      119                211          3,538.1   0.67%
Top        09       184      110                74           1,999.5   0.38%
=========  =======  =======  =================  ===========  ========  ======

Flat timing sees the channel inside the top, where the channel's port
windows are those of the built top. The channel itself is closed
against its budgets (section 8.2), which are wider, so the final stage
also writes each level's buffers against its own constraints
(``reports/final_hold_need.txt``). For the channel of run 09 it gives
the split below.

=========  =======  ============================  ==============  =======
Cause      Buffers  Needed by the level's scenes  By the margin   Neither
=========  =======  ============================  ==============  =======
ADC        48       48                            0               0
Level      65       43                            20              2
Scan       40       13                            17              10
SRAM       3        0                             0               3
=========  =======  ============================  ==============  =======

The 43 level buffers are needed by the early edges of the channel's
budgets, which lie 0.18 to 0.33 ns before the earliest windows of the
built top in run 09. The budgets were set over two earlier builds of
the top and widened by about 0.1 ns on the early side (section 8.2). At the top,
scan shift takes 142 buffers and the SRAM pins 41, and shift mode at the
fast corner needs the most of any scene (109). The reports of both runs
are kept with their records.

8.6 Corners and margins
-----------------------

Setup and hold are closed at the corners below, in both modes.

====================  ==========================
Corner                Closed for
====================  ==========================
slow_1p08V_125C       Setup and hold
typ_1p20V_25C         Hold
fast_1p32V_m40C       Hold
====================  ==========================

The clock uncertainty is 3% of the period for setup and 50 ps for hold.
Both are timed with 5% on-chip variation derates. The kit's extraction
rules hold one nominal model, so the slow and fast parasitics are the
nominal extraction scaled by 1.12 and 0.88, in the flow as in sign-off.
The flow times routed layouts on OpenROAD's extraction of the layout's
DEF with the kit's rules, as sign-off does. On the layouts of run 09's
commit, single hold ends read up to 0.011 ns (channel) and 0.020 ns
(top) less at sign-off than in the flow at the fast corner, with 90% of
them within 0.004 ns. The flow repairs with the margins below. The ECO's
hold floor lies 0.01 ns above the larger of those differences, and its
repair aims 0.01 ns above the floor.

==========================================  =========  =========
Repair                                      Channel    Top
==========================================  =========  =========
Setup, placement to global route            0          0
Setup, ECO on the routed layout             0.20 ns    0.20 ns
Hold, clock trees and global route          not run    not run
Hold, ECO on the routed layout, aim         0.04 ns    0.04 ns
Hold, ECO on the routed layout, floor       0.03 ns    0.03 ns
Forwarded clock dac_clk, shift-mode hold    n/a        0.40 ns
==========================================  =========  =========

9. Scan
=======

All flip-flops are scan flip-flops, and the clock gates take scan_en
as their test enable. The top has 16 chains. Chain k runs through a segment
of top flip-flops and then through chain (k mod 4) of channel (k / 4),
as listed below.

==========  ========  ================
Top chains  Channel   Channel chains
==========  ========  ================
0 to 3      0         0 to 3
4 to 7      1         0 to 3
8 to 11     2         0 to 3
12 to 15    3         0 to 3
==========  ========  ================

A lockup latch is placed wherever a chain passes from one clock tree to
another, including each entry into a channel. No chain ends on the
first stage of a synchronizer, so that the first stage drives only its
second stage.

10. Sign-off
============

Each level of both products is signed off by ``signoff run`` with its
configuration in the signoff folder, which includes the locked limits of
that level (``erodium6_channel.limits.toml`` and
``erodium6_top.limits.toml`` for the derivative). The derivative's
limits carry cell ceilings of twice its own estimates and no outline
goal, and its die is held to 7 mm2 like release 1.x's. The top-level
testbench prints two figures as ``FIGURE`` lines, and the
limits hold their largest values over the runs as goals.

=========================  ===================================================  =========
FIGURE line                Meaning                                              Goal
=========================  ===================================================  =========
outcome_latency_cycles     Largest count of clk_smp cycles from the edge that   at most 8
                           captures the last sample of a shot at the ``adc``
                           ports to the edge at which seq_outcome_valid is
                           sampled high
fit_cycles                 Cycles per sensor of the slowest fit round of the    at most 64
                           run over the four channels, bus traffic included,
                           counted as in section 3.4 and divided by TONES
=========================  ===================================================  =========

The limits of the top also hold the die area to at most 7 mm2.

Scripts of the project cover what the command does not measure. They
are listed below.

====================================  ==================================================
Check                                 Target
====================================  ==================================================
Utilization and partition gap         66% starting utilization, at most 30 um
                                      between partitions
Insertion delay and skew              Section 8.1, over both levels
Flat timing across the hierarchy      No violation at any corner or mode
Hold-buffer area by cause             Under 2% per level, with the buffers that
                                      each mode and corner needs
Channel port budgets                  Every window of the built top within the
                                      channel's budget (section 8.2)
Scan shift simulation                 Each chain shifts a pattern through
Four-state reset simulation           No control output unknown after reset
Floorplan and scan settings           Utilization, keep-outs, pin sides, macro
                                      orientation, chains, routing layers
Power by group                        None, a report at the workload activity
                                      (section 7.2)
====================================  ==================================================

A miss stands in the pending list with its figure until it is closed.

From releases 1.2 and 2.1 every level is rebuilt from changed RTL under
sign-off's frozen check, against a start cut from run 10's floorplan of
that level (``signoff/frozen``, written by ``make frozen-starts``). The
start holds the die, the rows, the pins and the macros, and no standard
cell, so the check keeps the outline, every pin's shape and its order on
its edge, and the places of the SRAMs and channels. The floorplan puts
every released pin back at its place, because the pin placer assigns
pins from the netlist.

The flat timing check takes the budget of the top's inputs in shift mode
from the mean clock arrival over the registers of both levels, which
lies later than the top's own reference. Each top's layout flow
therefore holds those inputs, the ADC inputs apart, 0.15 ns earlier in
shift mode (``flow/erodium_top.flow.sdc``), so that its hold repair
leaves the margin that the flat check needs. Sign-off reads no such
constraint.

``make mutant-proofs`` checks the mutants that survive sign-off's runs
against the unmutated RTL from reset (tests/cases/mutants). An
undecided proof fails the target.

11. Six-tone derivative
=======================

11.1 Levels and names
---------------------

The derivative is the chip that the requirements describe, with six
sensors a feedline and 24 in all. It is the same RTL built at
TONES = 6, with the same clocks, modes, port prefixes and SRAMs, under
its own level, module, LEF macro, GDS cell and view names, so that no
view of one product can be linked into the other. The define
``ERODIUM_DERIVATIVE``, which the derivative's design descriptions set,
selects TONES = 6 and the literal module names ``erodium6_channel`` and
``erodium6_top``. Without it the RTL builds release 1.x. The top
instantiates the hardened channel without parameter overrides and with
no added level of hierarchy, so the constraints and sign-off name the
same objects in both products.

=================  ========================  ==========================================
Level              Instances                 Content
=================  ========================  ==========================================
erodium6_channel   u_channel_0..u_channel_3  Channel partition at six tones
erodium6_top       top level                 Top level at six tones, 24 sensors
=================  ========================  ==========================================

Release 1.x's synthesized netlists are byte-identical with and without
the derivative's changes to the RTL.

11.2 Size
---------

The first synthesis at six tones is counted below, after synthesis and
after the scan swap. The planned size of the derivative is corrected to
it, since the requirements' estimates of 28,000 and 20,000 cells at six
tones were made before any synthesis.

==================================  ===================  ====================
Item                                Channel              Top level alone
==================================  ===================  ====================
Cells after synthesis               39,541               21,937
Registers                           4,939                6,501
Clock gates                         78                   70
Standard-cell area after scan swap  640,837 um2          566,091 um2
SRAM area                           148,467 um2          600,412 um2
==================================  ===================  ====================

A tone costs about 4,700 cells in the channel and about 1,700 at the
top, mostly in the statistics. Four channels and the top make about
180,000 cells after synthesis, against the estimate of 132,000, which
release 1.x at four tones stays nearest. Sign-off counts the netlists of
run 10 (release 2.0), buffers and ties aside, as
4 x 38,273 + 20,769 = 173,861 cells, 31.7% over the estimate, against
133,506 (1.1% over) for release 1.1. The final channel has 39,463 cells
after synthesis and the top 21,882, because the port budgets of the
built top changed the synthesis constraints. The channel's standard
cells grow from 639,636 um2 after the scan swap to 688,862 um2 in the
final layout (70.1% over cells and SRAMs), and the top's from
568,706 um2 to 681,191 um2.

11.3 Floorplan
--------------

The channel is 900 um wide and 1,338.12 um tall (352 rows), from a
starting utilization of 66% over the scan-swapped cells and the three
SRAMs. Its pitch at the top is 928.8 um, which is 1,935 placement sites
of 0.48 um and ten TopMetal1 strap pitches of 92.88 um, so every
channel lands on the top's cell grid and its pins on the top's tracks.
The gaps between channels are 28.8 um wide, and each carries a VDD and a
VSS strap of the top's grid. A pitch of 930 um would put channels 1 and
3 half a site off the grid. The die is twice as wide as tall,
3,726.72 x 1,863.54 um (6.945 mm2), against the limit of 7 mm2.

The die is cut into the bands below, from south to north.

=================================================  ===========
Band                                               Height (um)
=================================================  ===========
Core margin and five rows for ADC port buffers     22.68
Channels                                           1,338.12
Top band with the SRAMs and the top's logic        498.96
=================================================  ===========

The top band is 174 um lower than release 1.x's and holds 1.25 times
the logic. Its first layout, placed as release 1.x's, overflowed global
routing by 23,825 tracks and put the clk_smp registers up to 3.35 ns
after the port, against a limit of 3.0 ns. Two causes were read from
the placement and the congestion map. The global placer had filled the
rows under the channels with statistics registers, so their nets
climbed to the band through the 28.8 um gaps and each sensor's clock
gate drove registers spread over the die's height. The snapshot and
bus logic between SRAMs 1 and 2 converged on a logic strip only 265 um
tall. The band was redesigned in the steps below, each judged at
global route on a copy of the top's layout.

=====================================================  ================  ==================
Step                                                   Overflow          clk_smp registers,
                                                       (tracks)          slow, global route
=====================================================  ================  ==================
Release 1.x's band                                     23,825            3.35 ns at the tree
Routability-driven placement                           9,818             3.37 ns at the tree
Rows under the channels at 5% density while placing    12,185            3.08 ns
Less Metal3 held back at global route (0.30)           444
SRAMs drawn in pairs to the die's ends                 577               2.88 ns
=====================================================  ================  ==================

Routability-driven placement spread each sensor's registers over the
whole width and left 466 nets to cross into the channel row through
443 tracks, so it was dropped. The rows under the channels are kept to
5% density during global placement only, so that repairs and
legalization can still use them for the ADC port buffers and the clock
root. SRAMs 0 and 1 now stand at the west end and SRAMs 2 and 3 at the
east end of the north edge, which leaves a window of 452 um at the
band's full height between them for the AHB slave, the bridge and the
statistics' snapshot. SRAM 0 keeps a lane of 62 um at the west edge for
the scan pins, and the sequencer and DAC pins on the east edge lie
beside the logic strip, below SRAM 3. The routed layout has no router
violation.

11.4 Port budgets
-----------------

The channel's port budgets are measured on the derivative's built top,
as in section 8.2, over the four channels and the builds of the top.
Each corner's window is widened by 0.10 ns on the early side and
0.20 ns on the late side and rounded outwards to 0.05 ns. The early
side is kept narrow, because release 1.1 carries 43 channel hold
buffers that only budget edges 0.18 to 0.33 ns before the built top's
windows need. The ADC windows cover four builds of the top, because its
tree reached the channel clock pins up to 0.3 ns later from one build
to the next. The scan outputs form a group of their own in functional
mode. The chains of channel 3 end 3.5 mm from the scan_out ports, which
the port rule also times in functional mode, and inside the outputs
group that path set the late edge of every output.

=====  =======  ==============  ==============  ===============  ================
Mode   Corner   ADC             Inputs          Outputs          Scan outputs
=====  =======  ==============  ==============  ===============  ================
func   slow     -0.65 to 2.55   0.20 to 6.10    -0.25 to 6.15    -0.20 to 6.60
func   typical  -0.20 to 2.80   0.05 to 3.65    -0.25 to 3.95    -0.15 to 5.75
func   fast     0.00 to 2.95    0.00 to 2.30    -0.20 to 2.75    -0.20 to 5.35
shift  slow     n/a             0.15 to 6.05    -0.15 to 13.50   in outputs
shift  typical  n/a             0.05 to 3.60    -0.20 to 12.75   in outputs
shift  fast     n/a             -0.05 to 2.20   -0.20 to 12.25   in outputs
=====  =======  ==============  ==============  ===============  ================

The channel's timing views left the top's register bus, DAC handshake
and DAC queue entries up to 0.5 ns of slack on their 3.5 mm routes to
and from channel 0, and the repairs then left them on chains of the
smallest buffers. The late edges of the windows moved by up to 0.7 ns
from one build of the top to the next, and a channel built to the wider
output windows missed setup at its own output pins. The top's layout
flow therefore adds constraints of its own, which sign-off does not
read. Every path from a top register to a channel input pin must take
at most 5.60 ns at the slow corner, 3.20 ns at the typical and 1.85 ns
at the fast corner. Every path from the channel's clock pin through an
output pin to a top register, the channel's clock-to-output included,
must take at most 7.80, 4.80 and 2.90 ns.

11.5 Scan chains
----------------

The derivative's chains are stitched as in section 9, and each slice
walks the flip-flops of one clock gate together, so that neighbours in
a chain share a branch of the tree and shift-mode hold needs fewer
buffers. At the top every chain starts and ends on clk_smp's tree. A
chain that began on an hclk flip-flop of the bus bridge put its
scan_in port, which is timed against clk_smp in functional mode, under
the bridge's one-period bound from clk_smp to hclk across 1.9 mm of
wire. One that ended on hclk entered its channel through an hclk
lockup latch, which sign-off's crossing check reads as an unlisted
crossing.

11.6 Sign-off
-------------

Run 10 signed off both products from one build at commit 62451ce. The
derivative's main figures are listed below, and the README sets them
beside release 1.1's.

=========================================  ==================  ==================
Figure                                     erodium6_channel    erodium6_top
=========================================  ==================  ==================
Setup slack, slow corner                   +0.095 ns           +0.155 ns
Hold slack, worst corner                   +0.045 ns           +0.026 ns
Static IR drop                             0.072%              0.056%
Standard-cell area                         688,862 um2         681,191 um2
Hold buffers, share of cell area           0.17%               0.23%
Power at the workload, typical corner      29.3 mW             126.4 mW (block)
Mutants caught, all and control            29/30, 16/20        30/30, 19/20
=========================================  ==================  ==================

Flat timing of both levels met setup with +0.113 ns and hold with
+0.017 ns over every mode and corner. The clk_smp registers are reached
2.59 to 2.83 ns after the port at the top and 2.43 to 2.57 ns in the
channels, at the slow corner, with a skew of 0.398 ns.


12. Spare cells and metal revision
==================================

Releases 1.3 and 2.2 add spare cells and a metal revision field to every
level, so that a change of a few gates can be made in the metal layers
alone. Apart from the revision fields (interface and register reference,
section 8.3) their function is that of releases 1.2 and 2.1.

12.1 Spare set
--------------

Spares come in sets of the cells below. The flip-flop is the scan
flip-flop with asynchronous reset that the design's registers become.

==================  =====  ================  ==========
Kind                Count  Cell              Area (um2)
==================  =====  ================  ==========
NAND2               2      sg13g2_nand2_1    14.52
NOR2                2      sg13g2_nor2_1     14.52
Inverter            2      sg13g2_inv_1      10.89
Buffer, drive 2     1      sg13g2_buf_2      9.07
MUX2                1      sg13g2_mux2_1     18.14
A21OI               1      sg13g2_a21oi_1    9.07
O21AI               1      sg13g2_o21ai_1    9.07
XOR2                1      sg13g2_xor2_1     14.52
Flip-flop           1      sg13g2_sdfrbpq_1  63.50
Tie low             1      sg13g2_tielo      7.26
Tie high            1      sg13g2_tiehi      7.26
Set                 14                       177.81
==================  =====  ================  ==========

A set stands in four rows, 16.8 um wide: the flip-flop, then the MUX2,
the XOR2 and both ties, then the NAND2, NOR2 and inverter pairs, then
the buffer, A21OI and O21AI. The set fits in the 30 um gaps between a
top's channels.

Every gate input of a set is tied to the set's tie-low cell, and every
gate output is open, so the spares never switch. The flip-flop's D, SCD
and SCE pins are tied low as well. Its clock pin is an ordinary sink of
the level's clk_smp tree and its reset pin is on the level's sample
reset, so timing sees a clocked register with a constant input, and a
metal-only change needs no new clock buffer. The flip-flop is on no scan
chain. The tie-high cell drives nothing until a change needs a 1.

12.2 Amount and grid
--------------------

Each level holds at least 1% of its standard-cell area in whole sets:
the area of the level in its last release (run 12) over the set's area,
rounded up. The sets stand on a regular square grid, and the flow takes
the largest pitch at which the grid places at least that many sets. A
grid point whose set does not fit moves to the nearest place within half
a pitch, and logic left out of reach of the grid (a pitch less 16 um
from a set's centre) gets a set of its own at the nearest free place.
The last column below counts both, from run 13.

=================  ======================  ======  ==========  ===========
Level              Area at run 12 (um2)    Sets    Pitch (um)  Sets placed
=================  ======================  ======  ==========  ===========
erodium_channel    513,700                 29      154.98      35
erodium6_channel   689,100                 39      162.54      40
erodium_top        525,900                 30      298.62      37
erodium6_top       672,400                 38      204.12      41
=================  ======================  ======  ==========  ===========

A grid point takes a set only where all four rows of the set lie on
free rows, and the grid is centred in the core with a pitch of a whole
number of rows. Sets keep 20 um from the core's edges, where the port
buffers and their hold buffers stand. In a channel they keep 15 um from
the SRAMs. At a top they keep 6 um from the sides of the channels and
SRAMs and 30 um from their north and south edges, where their pins are,
and the grid covers the band and the SRAM ends. The rows in the gaps
between a top's channels are 8.6 um wide, narrower than the spare
flip-flop, so no set stands there, and the repeaters in the gaps can be
more than a pitch from the nearest set. The rows under the channels
hold only the ADC port buffers and are left out too.

12.3 Stage of insertion
-----------------------

The spares are inserted in the detailed placement stage, after the scan
chains are stitched and before any repair or legalization, and are
fixed there. Repair then buffers the reset nets that the spare
flip-flops join, and legalization moves the logic around the spares.
The scan stitcher never sees a spare. Every spare gate and tie and
every revision tie is marked dont_touch. The spare flip-flops are not,
since a dont_touch flip-flop stops the clock tree builder.

After insertion the flow writes a census of the spares and revision
ties: names, cells, places, orientations and the nets on their pins.
Every later stage (clock tree, global route, detailed route, the ECO
round with its fill and the final layout) compares its own census with
it at the end and stops on any difference.

12.4 Names
----------

A spare is named spare_sNN_KIND, where NN is the set's number and KIND
one of dff, mux2, xor2, tielo, tiehi, nand2_0, nand2_1, nor2_0, nor2_1,
inv_0, inv_1, buf, a21oi and o21ai. The set's tie-low net is
spare_sNN_low. The revision ties keep the names that synthesis gives
them in the module erodium_metal_rev (u_regs.u_metal_rev.g_bit[B].u_tiehi
and u_tielo in each level).

12.5 Metal revision ties
------------------------

The four bits of each level's METAL_REV come from four pairs of tie
cells inside the register block. Synthesis keeps both cells of a pair,
and the floorplan marks them dont_touch, since repair removes a tie
cell that drives nothing. At insertion each pair is placed side by
side in the row of the gate that reads its bit, at the first free place
from that gate outwards, and fixed. The base layers join every bit to
its tie-low cell.

12.6 Views
----------

The spares are not in the synthesized netlist, so sign-off's cell count
and its comparison of that netlist with the RTL are unchanged. They are
in the final netlist, the layout, the GDS, LVS and the hand-off views.
The revision ties are in every netlist. The channel's starting
utilization stays that of release 1.1 (66%, the synthesized cell area
over the core at the floorplan), and the floorplan check gives the
utilization with spares beside it.

12.7 Checks
-----------

The spare report of each level (``make report-spares``) gives the sets,
cells and area by kind, their share of the level's standard-cell area
(at least 1%), the grid's pitch, the largest distance from a logic cell
to the nearest spare of each kind, and each revision pair with its
value and its distance from the gate that reads it. At a top it names
the spare flip-flop and the six spare gates nearest the register block,
which must lie within one grid pitch of it. The scan check fails if a
spare flip-flop is on a chain.


13. Metal-only change of releases 1.4 and 2.3
=============================================

Releases 1.4 (four tones) and 2.3 (six tones) add a sticky status bit
for a refused DAC_WRITE at the top and set the metal revision of both
levels to 1. Before them, software that masks bus errors could not tell
that a DAC_WRITE to a sensor's address had been refused. The change is
made in the metal and via layers alone, on the final layouts of
releases 1.3 and 2.2, with the spare cells and revision ties of
section 12. Every cell, the pins, the outline and the macro places stay
those of the base release, so only metal masks are made again.

13.1 Function
-------------

The top's register block gains one register, write_refused, which is
read as STATUS bit 4 (DAC_WRITE_REFUSED). Its next state is

    write_refused <= dac_refused | (write_refused & ~(status_write & bus_wdata[4]))

where dac_refused is the net that drives the register block's bus error
for a DAC_WRITE to a sensor's address, and status_write is the strobe
of a STATUS write (start_write at the STATUS word), which already clears
the overflow bits. The sample reset clears the register. A refusal and
a STATUS write never fall in one cycle, since the bridge carries one
access at a time, and if they did the refusal would win, as a new
overflow does. Bits 3:0 keep their meaning, and one write can clear
both kinds. The rules at the bus are given in the interface and
register reference, section 8.4.

The revision module of both levels takes VALUE 1, so REVISION and
CH_INFO bits 11:8 of every channel read 1. The channel is one master,
so its four copies change together. ID keeps version 3, because it
counts the base layers' register map (interface and register reference,
section 8.3). Software therefore tells release 1.4 from 1.3, and 2.3
from 2.2, by REVISION or CH_INFO bits 11:8, and the two products apart
by the TONES field of ID.

The flag's flip-flop is a spare cell and stays on no scan chain, with
its scan enable and scan data tied low. It cannot be loaded or observed
through the chains, so the flip-flop and the gates of its next state
(section 13.4) are not covered by scan test. Every other register
keeps its place on the chains of the base release.

13.2 Base and patch
-------------------

The RTL, testbench, constraints and flow scripts of releases 1.3 and
2.2 are kept as they are, so that make still rebuilds their final
layouts, and these layouts are the change's start. A committed manifest
of each level's base layers ties the rebuilt start to the release. It
is taken from a build of commit 211ac96, the commit of releases 1.3 and
2.2, and holds every cell's name, master, place and orientation and a
digest of the GDS's front-end layers (every layer but the metal and via
layers). The change stops if the rebuilt start differs from the
manifest, because new metal masks must fit the base layers that the
wafers carry.

The RTL and testbench change is a patch in ``eco/rev1``, which make
applies to a copy in the build folder. The patched RTL is synthesized
as usual for both products. Its netlist is the reference for sign-off's
equivalence of the changed layouts and the guide for the wiring of
section 13.4.

13.3 Change stage
-----------------

The change is a scripted stage that works on each level's final routed
database. It takes the spare inputs that it needs, and the gate input of
the revision bit, off their tie nets, connects the chosen cells, removes
the wiring of every net whose pins changed and routes those nets again.
No cell is added, removed, moved or resized, and the filler cells stay.
Antenna rules are met by routing alone, because a diode would be a new
cell.

Only the nets that the stage names are routed. Every other net, the
clock nets above all, keeps its wiring, and the stage stops if the
wiring of any other net changed. An incremental route otherwise rips up
neighbours and clock trunks, and a clk_smp leaf moved by 30 ps can turn
an existing hold path negative where no hold buffer may be added. The
stage also stops if its census of the unused spares and revision ties
differs from the base's in anything but the cells that it used.

The stage writes the changed level's final database, DEF, netlist,
parasitics by corner and GDS, and a report of the spares used, the nets
changed, the wire added and each used spare's distance from its loads.
It also writes the list of the spares used, which the scan check and
the spare report read. Both checks treat the listed cells as logic and
hold every other spare to the tie rules of section 12.7.

13.4 Cells and nets
-------------------

The base RTL of releases 1.3 and 2.2 packs CH_INFO as 20 zeros, the
four METAL_REV bits and TONES, which is 28 bits wide, so the base layers
put the channel's METAL_REV in bits 7:4 and not in bits 11:8, where the
interface and register reference has it. The base value 0 hides the
difference. The patched RTL reads the field in bits 11:8, and the
channels' change moves it there: METAL_REV bit 0 is taken high to bit 8
of the read-data register through a spare MUX2 under the CH_INFO
select, and the gate that read the bit into bit 4 is tied low from a
spare set, so bit 4 reads 0 again. Bits 11:9 read 0, as METAL_REV bits
3:1 do.

Each level's change is listed below. The nets were found by simulating
the base level's final netlist (scripts/find_eco_nets.py), and the
change of each level is written in ``eco/rev1/LEVEL.tcl``.

================  =====================================  =============================  ============
Level             Change                                 Spares used                    Nets changed
================  =====================================  =============================  ============
erodium_channel   METAL_REV to bits 11:8, bit 0 high     spare_s19 NAND2, MUX2 and      8
                  through its own TIEHI                  TIELO
erodium6_channel  As erodium_channel, bit 0 high         spare_s26 NOR2, MUX2, TIEHI    8
                  through the TIEHI of set s26           and TIELO
erodium_top       REVISION bit 0 to its TIEHI, and       spare_s05 flip-flop,           16
                  DAC_WRITE_REFUSED                      spare_s17 NAND2 (2), A21OI,
                                                         inverter and MUX2
erodium6_top      As erodium_top                         spare_s13 flip-flop, NAND2,    20
                                                         inverters (2) and O21AI,
                                                         spare_s14 NAND2, spare_s39
                                                         A21OI and MUX2
================  =====================================  =============================  ============

Three pins that the nearest choice would have used are shut in by the
wiring of other nets, which the change must keep: the Q pin of the
flip-flop of set s17 at the four-tone top, the output of the MUX2 of set
s20 in the four-tone channel, and the pin of bit 0's own TIEHI in the
six-tone channel (and those of sets s25, s20 and s21). The next spare of
the kind is taken instead, and the six-tone channel's revision bit 0 is
joined to a spare TIEHI, which the change lists for the spare report.

At the four-tone top the flag is built as the sketch below. The read
select is the net under which overflow bit 0 reaches the bridge's
read-data register (response_data) in the patched RTL, with the same
priority below the waits for results and snapshots and the channel
windows. A select decoded from the STATUS address alone would fail
sign-off's equivalence, which compares each register's next state from
any matching state. The base netlist has no single net for it, so it is
the NAND2 of the STATUS word decode and the net of the top window with
no wait pending. Under that select bit 4 of the base read data is 0.

==========  ==============================================================
Spare       Inputs and output
==========  ==============================================================
NAND2       status_write and bus_wdata[4] in, the clear term out (low on
            a clear)
A21OI       The flag (A1), the clear term (A2) and dac_refused (B1) in,
            the inverted next state out
Inverter    The inverted next state in, the next state out
Flip-flop   The next state at D, clock and reset as placed (a clk_smp leaf
            and the sample reset), SCD and SCE still tied low, the flag at Q
NAND2       The STATUS word decode and the top window with no wait
            pending in, the inverted read select out
MUX2        The inverted read select (S), the flag (A0) and bit 4 of the
            base read data (A1) in, bit 4 of the read-data register's
            input out
==========  ==============================================================

At 24 sensors the six-tone top has no net for the refusal alone, and
its sensor-address test arrives late, so the next state is built in two
levels from it as O21AI(not flag, clear, NAND2(DAC access, sensor
address)), with the NAND2 of set s14 beside that test's driver. Its
read-data register stands 1.1 mm from the register block, so the read
select (an A21OI with B1 left on its tie) and the MUX2 come from set
s39 beside that register, where the MUX2 drives a short wire.

13.5 Timing without new cells
-----------------------------

The new paths all run from clk_smp to clk_smp inside the register
block: the refusal and the STATUS strobe into the flag, and the flag
into the read-data register. They must meet setup at the slow corner
and hold at every corner in both modes. In shift mode the flag is
clocked by scan_clk through the clock muxes and its D cone is driven by
shifting flip-flops, so its hold is checked there too. No hold buffer
can be added, so a hold miss on a new path is met by routing through
the set's spare buffer or a spare gate wired as a buffer. Each level
keeps the hold-buffer count of its base release.

13.6 Masks
----------

Only the metal and via layers may change (Metal1 to Metal5, TopMetal1
and TopMetal2, Via1 to Via4, TopVia1 and TopVia2). An XOR by layer of
each changed level's GDS against the base release's, which the
manifest ties to commit 211ac96, lists the layers that differ. That list is the chip team's
report for the mask order, and the integration notes give it (section
16.3). Sign-off's frozen check stays the judge of the base layers.

13.7 Sign-off
-------------

Each changed level has a sign-off configuration named for its locked
limits (erodium_channel_rev1, erodium_top_rev1, erodium6_channel_rev1
and erodium6_top_rev1), which hold the limits of its base level. It has
an output folder and rows in the run table apart from the base level's,
reads the patched RTL and testbench, and holds a frozen table with
keep = ["base_layers", "pins", "outline"] against the base release's
final layout as make builds it. The changed top reads the changed
channel's views and sign-off run. The change's targets stand in the
project's configuration and checks, not in the locked limits:

* no cell added, removed, moved or resized,
* the hold-buffer count of the base release,
* the nets changed equal to the stage's list.

The project's checks of releases 1.3 and 2.2 run on the changed layouts
as well. Both products are changed and released from one make target
at one commit, from which the base releases still build. CI runs the
change of both products on its own routed layouts, then the frozen
check and the equivalence of the changed netlists.


14. Speed grade: 150 MHz (release 3.0)
======================================

Release 3.0 is the four-tone product (TONES = 4, 16 sensors) built again
for clk_smp at 150 MHz, for converters at 150 MS/s. It has the function
of release 1.3: the same register map and values (ID version 3,
REVISION and every METAL_REV 0), ports, SRAMs, modes, resets, scan
chains, spare cells and revision ties. At the sequencer, ADC and DAC
ports it runs cycle for cycle as release 1.3, apart from the DAC clock's
stop at a sample reset (section 14.7), and the outcome still comes 7
cycles after the last sample. The metal-only change of release 1.4 is
not in it.

14.1 Levels and names
---------------------

The grade is built as two levels of its own, erodium150_channel and
erodium150_top. These names are used for the design descriptions,
sign-off configurations, locked limits, build, report and hand-off
folders and the rows of the run table. The modules, LEF macros and GDS
cells keep release 1.x's names, because the testbench instantiates
erodium_top and the pins are those of release 1.x. The names are
compared below.

===============================  ===========================  ===========================
Item                             Release 1.3                  Release 3.0
===============================  ===========================  ===========================
Levels                           erodium_channel,             erodium150_channel,
                                 erodium_top                  erodium150_top
Modules, LEF macros, GDS cells   erodium_channel,             erodium_channel,
                                 erodium_top                  erodium_top
Liberty libraries                erodium_channel_CORNER,      erodium150_channel_CORNER,
                                 erodium_top_CORNER           erodium150_top_CORNER
===============================  ===========================  ===========================

CORNER is slow, typ or fast. The GDS library name and the first line of
every LEF, Liberty, netlist and SPEF view name the product and its
clock, as in "Erodium-RDO release 3.0 erodium150_channel, clk_smp
150 MHz (6.666 ns)", so a view of the grade cannot be taken for
release 1.x's although its cell names are the same. The hand-off views
are described in the integration notes, section 17.

14.2 Clocks
-----------

The grade's clocks are listed below. The setup uncertainty is 3% of
each period, as in release 1.x, and the derates are unchanged. A period
of 6.666 ns is 150.02 MHz.

=========  ===========  ======================  =====================
Clock      Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)
=========  ===========  ======================  =====================
clk_smp    6.666        0.20                    0.05
clk_dac    26.664       0.80                    0.05
dac_clk    26.664       0.80                    0.05
hclk       20.000       0.60                    0.05
scan_clk   40.000       1.20                    0.05
=========  ===========  ======================  =====================

hclk stays at 50 MHz, so an hclk cycle is 3 clk_smp cycles, where it is
2.5 at 125 MHz. In steady running the divider and the forwarded clock
work as in section 2.3, and the window at the DAC becomes the one below.

=============================================  ======================
Quantity                                       Value (ns)
=============================================  ======================
Word change after the DAC's sampling edge      6.666
Word stable before the next sampling edge      26.664 - 6.666 = 19.998
DAC setup                                      14
Setup margin                                   19.998 - 14 = 5.998
DAC hold                                       2
Hold margin                                    6.666 - 2 = 4.666
=============================================  ======================

14.3 Grade define
-----------------

The grade's differences in the RTL are chosen by the define
ERODIUM_GRADE150, which both grade design descriptions set. It sets the
constant GRADE150 of ``erodium_pkg`` to 1, and every difference is
written under that constant. Without the define GRADE150 is 0, and the
RTL synthesizes to the netlists of releases 1.3 and 2.2 (run 14) byte
for byte.

14.4 Added registers
--------------------

A register was added only where a path at 6.666 ns called for one,
judged from placed timing at the slow corner. The added registers are
listed below with that path.

================================  ====  ==============================================
Register                          Bits  Path that called for it
================================  ====  ==============================================
result_arrival_valid, _tone,      176   Channel result outputs into the statistics,
_outcome, _sweep, _point, _i            which met 6.666 ns by only 0.03 to 0.13 ns
and _q, one set a channel               when placed with ideal clocks
rdata_arrival                     128   Channel read data into the register block,
                                        registered with the result stream
u_regs.rdata_wait                 1     Holds a channel read for one cycle while
                                        rdata_arrival loads
u_dac_interface.gate_ready_q      4     gate_ready to each channel, which came from
                                        logic on the queue counts
u_dac_interface.dac_run_ahead     1     Copy of the first stage of the dac_run
                                        synchronizer, which gate_ready_q is loaded from
u_result_buffer.settling          4     512x64 SRAM output into each bank's data
                                        register (section 14.5)
================================  ====  ==============================================

Apart from settling, these registers add 310 flip-flops to the top.
The result stream and the read data are registered where they reach
the band, ahead of the result-buffer SRAMs, the statistics and the
sequencer's shot count. After they were added, every crossing between the channels
and the top met 6.666 ns by at least 1.3 ns at placement. The outcome
path to the sequencer stays direct, so the latency of section 3.5 is
kept.

gate_ready_q is loaded from the next queue count and from dac_run_ahead,
so it equals release 1.3's dac_run & ~count[3] in every cycle, and a
word is still accepted in the cycle in which gate_valid and gate_ready
are high. The RTL assertion gate_ready_exact compares the two in every
RTL bench run of the grade. A formal proof of the equality was run on a
scratch copy only and is not among the project's checks. gate_pending
already came from a register.

The channel has no added register. With release 1.3's RTL it placed at
+0.289 ns and routed at +0.243 ns of setup slack at 6.666 ns, and its
worst path runs from the 256x32 SRAM to trace_output_data. The NCO
restart therefore stays combinational from the shot-start strobe, and
the look-ahead that a register in the NCO would have needed (design
review, G3) is not built.

14.5 Result-buffer read
-----------------------

The 512x64 SRAM's clock-to-output is 6.42 to 6.73 ns at the slow
corner, about 7.07 ns with the 5% late derate, against a period of
6.666 ns. Placed with ideal clocks, the 256 ends at the banks' data
registers missed by up to 1.19 ns. An earlier SRAM clock (section 8.3)
cannot close them, because the clock branches of banks 0 and 3 run
about 2.9 mm and gave only 0.2 to 0.8 ns of advance at 125 MHz.

At the grade a bank's read therefore takes two cycles. The register
settling delays fetched by one cycle, so the bank's data register loads
two edges after the macro's read edge. The register block starts the
next read only after read_done, so no read of that bank is made in the
cycle between. A result write may take the bank in that cycle, because
the macro changes A_DOUT only on a read. The steps of a read in cycle t
are compared below, where E1 is the edge that ends cycle t.

===================  ===========  ===========
Step                 Release 1.3  Release 3.0
===================  ===========  ===========
Read of the bank     Cycle t      Cycle t
A_DOUT changes       After E1     After E1
Data register loads  E2           E3
read_done high       Cycle t + 2  Cycle t + 3
===================  ===========  ===========

The RTL assertion dout_multicycle_path holds both conditions in every
RTL bench run of the grade: no read of a bank in the cycle after its read,
and no load of its data register one edge after the read edge. The
top's functional SDC sets a multicycle path of setup 2 and hold 1 from
each bank's A_DOUT to its data register and cites the assertion.
``make bench150-read-bad`` runs the grade's top with a copy of the
buffer that reads the bank again in the second cycle, and passes only
when the assertion stops the run. The channel's 256x32 SRAMs keep
single-cycle reads, since the fit reads one word a cycle.

14.6 Channel register writes
----------------------------

At 6.666 ns a channel write of 8 hclk cycles takes 24 clk_smp cycles.
Part E1 of the gate_codes run writes GATE_CODE 23 cycles apart, so its
writes fell behind, and the last landed 14 cycles after the fit of
tone 2 instead of 5 cycles before it. Every channel write lands at the
end of its one active cycle. At the grade the channel therefore raises
reg_ready as a write starts, and the top ends a write with reg_ready,
without the cycle in which read data arrives. The write lands in the
same clk_smp cycle as before, and a channel write takes 7 hclk cycles
(21 clk_smp cycles).

14.7 DAC clock stop at a sample reset
-------------------------------------

Release 1.3 forces the divider to dac_clk high two clk_smp cycles after
the clk_dac edge that clears dac_load. That is 16 ns at 125 MHz but
13.3 ns at 150 MHz, under the DAC's setup of 14 ns, and timing cannot
see it because dac_clk is declared with fixed edges (design review,
G2). The grade's stop in ``erodium_clocks`` follows the rules below.

The clk_smp edges are counted from edge 0, the last edge at which the
DAC interface sees dac_run high, which is the second edge after
rst_smp_n falls. A divider state is written as dac_clk then clk_dac, so
the count runs 00, 10, 11, 01. dac_load, dac_data and dac_addr change
only on a clk_dac rise, as the divider enters 11, and dac_clk rises only
from 00 to 10.

* From edge 7, while dac_run stays low, the divider is held. State 10
  stays, 11 goes to 10, 00 goes to 10 (its own next step), and 01 goes
  to 00 and rises one edge later.
* At edge 9 the divider is forced to 11, from 10 at every phase. That
  clk_dac rise loads the empty holding register, so dac_load stays low.

Every dac_clk rise therefore comes at least 3 clk_smp cycles (20.0 ns)
after the last change of a DAC signal, at every phase. dac_clk is high
from edge 8 at the latest, where release 1.3 has it high from edge 7,
and dac_load is low from 11 cycles after rst_smp_n falls. The four
phases are compared below by the divider state after edge 0, with the
edges counted as above.

=====  ===============  ========================  =======================
State  Last DAC change  Next dac_clk rise,        Next dac_clk rise,
                        release 1.3               release 3.0
=====  ===============  ========================  =======================
00     6                None                      None
10     5                7 (2 cycles, 13.33 ns)    8 (3 cycles, 20.0 ns)
11     4                7                         7
01     3                6                         6
=====  ===============  ========================  =======================

The dac_stop case, which the reference model's generator writes, resets
the sample domain at each of the four phases with a word loading. At
6.666 ns it passes on the grade's RTL and fails on release 1.3's
divider with one mismatch, "DAC setup: data, address or load changed
13.332 ns before dac_clk rose (14 ns needed)". ``make
bench150-dac-stop-released`` repeats that run.

14.8 Latency and cycles that move
---------------------------------

The last-sample path of section 3.5 keeps its edges 0 to 6, with the
outcome sampled at edge 7, and no edge is added (design review, G1).
Every RTL bench run of the grade prints FIGURE outcome_latency_cycles 7.

The cycles below move inside the block.

* Result entries, statistics, the result queue level and overflow are
  updated one cycle later, behind the arrival registers.
* Channel register reads take one clk_smp cycle more.
* Channel register writes end one clk_smp cycle earlier at the top
  (section 14.6).
* Result-buffer reads (RESULT_DATA_LO) take one clk_smp cycle more.

The bus bounds of the interface and register reference are stated in
hclk cycles and are checked in every bench run. The workload run gives
fit_cycles 45 at the grade, within the goal of 64 a sensor.

14.9 Channel port budgets
-------------------------

The channel's functional budgets were measured on a built grade top over
the four channels and the three corners, and widened by 0.2 to 0.25 ns
on the late side. A first guess from the registered crossings (3.30 ns
for inputs and 3.60 ns for outputs at the slow corner) was too tight on
the top's side, because gate_valid and reg_ready still reach the top's
queue and bus logic, reg_wdata runs 3.5 mm to the far channels, and the
scan outputs carry the top's shift-mode hold buffers. At the slow corner
the channel keeps about 2.6 ns from an input pin to its register and
2.2 ns from its clock to an output pin, release 1.x's figures at 8 ns.
The scan outputs have a window of their own, as in the derivative. The
ADC window is release 1.x's, because it counts from the clock at the
channel's pin, and the shift-mode budgets are those of section 8.2. The
functional budgets are listed below, in ns after the clock.

=======  ==============  ==============  ===============  ===============
Corner   ADC             Inputs          Outputs          Scan outputs
=======  ==============  ==============  ===============  ===============
slow     -0.50 to 2.65   0.10 to 4.10    -0.45 to 4.50    -0.45 to 4.95
typical  -0.15 to 2.90   0.00 to 2.60    -0.30 to 3.20    -0.30 to 4.50
fast     0.05 to 3.05    -0.05 to 1.80   -0.25 to 3.00    -0.25 to 4.20
=======  ==============  ==============  ===============  ===============

The top's layout flow holds the data paths from its registers to the
channels' input pins within 3.65, 2.15 and 1.35 ns at the slow, typical
and fast corners, about 0.45 ns inside the late edges of the input
budgets, because the channels' timing views leave those nets slack that
repair would not spend. The first rebuilt top delivered reg_wdata to
channel 0 at 4.18 ns. Sign-off does not read these limits. ``make
check-budgets150`` checks the budgets against the built grade top.

14.10 Floorplan and area
------------------------

The channel's height follows from the grade's synthesis, 483,069 um2 of
cells after the scan swap and 148,465 um2 of SRAM. On 292 rows the
core is 867.84 x 1,103.76 um (957,887 um2), which these fill to 65.9%,
the nearest to the starting utilization of 66%. The outline is
870 x 1,111.32 um, one row taller than release 1.3's. The width keeps
the channel pitch of 900 um, which is 1,875 placement sites and ten
TopMetal1 strap pitches of 90 um, with 30 um gaps that each carry a VDD
and a VSS strap.

Each level needs at least 30 spare sets, 1% of the 528,743 um2 of
routed cells in the grade's trial channel over the set's 177.8 um2,
rounded up. On their grids the flow placed 36 sets in the channel and 37
at the top, 1.23% and 1.20% of each level's logic area. The die is
3,610.32 x 1,806.84 um (6.523 mm2), as release 1.3's, within 7 mm2 at
2:1, and the top keeps release 1.3's data-flow placement (section 6.3).

14.11 Scan ports
----------------

In functional mode the grade top's scan ports are timed with 3.333 ns
each way, half the period and the least that the port rule takes. With
4.0 ns, as in release 1.x, the chain ends of channel 3 missed by
0.64 ns at placement. As in section 10, the top's layout flow holds its
shift-mode inputs 0.15 ns earlier than its SDC.

15. Port mends (releases 1.5, 2.4 and 3.1)
==========================================

Releases 1.4, 2.3 and 3.0 break five rules of the interface and
register reference at their ports (interface and register reference,
section 12). The modules that hold the faults are shared by every
product. Releases 1.5, 2.4 and 3.1 mend them and change nothing else:
the register map and values, the pins, the outlines and the cycles of
every other rule stay as in the releases they replace.

15.1 Define and levels
----------------------

Every mend is written under the constant PORT_FIX of ``erodium_pkg``,
which the define ERODIUM_PORT_FIX sets to 1. Without the define the RTL
synthesizes to the netlists of releases 1.3 and 2.2 byte for byte, so
the base levels still build as released and equal their manifests
(section 13.2). The levels are listed below.

===================================  ===========================  ==========================
Levels                               Release                      Defines
===================================  ===========================  ==========================
erodium_channel, erodium_top         1.3                          none
erodium6_channel, erodium6_top       2.2                          ERODIUM_DERIVATIVE
erodium_channel_rev1,                1.5                          ERODIUM_PORT_FIX, and the
erodium_top_rev1                                                  patch of metal revision 1
erodium6_channel_rev1,               2.4                          ERODIUM_DERIVATIVE,
erodium6_top_rev1                                                 ERODIUM_PORT_FIX, and the
                                                                  patch of metal revision 1
erodium150_channel, erodium150_top   3.1                          ERODIUM_GRADE150,
                                                                  ERODIUM_PORT_FIX
===================================  ===========================  ==========================

The levels of metal revision 1 are no longer a metal change of the base
layouts (section 13). Each is laid out whole from its patched RTL with
its base level's settings, floorplan, frozen pins, constraints and view
names, in a build folder of its own, and its top reads the changed
channel's views.

15.2 Settling time
------------------

A point is loaded when its walk has ended and the DAC path of the
channel is idle, and SETTLE_CYCLES are counted from then (section 3.3).
During a sweep a code word of an unswept tone may be requested once the
path is idle. In the earlier releases that word lowered dac_idle, the
point read as not loaded, and the count started again at the word's
load. A register, step_busy, now marks the words of a walk from the
walk's start until the path is idle again, and the point stays loaded
while the path carries a code word alone. A sweep without that code
word keeps every cycle of the earlier releases.

15.3 Start of the next point's walk
-----------------------------------

A new walk starts only with the DAC path idle. With the path idle a step
word is taken in the cycle the walk wants it, and dac_idle sees it only
one cycle later. In the earlier releases a point that closed in that
cycle therefore started the next point's walk at once. The walk's own
request now holds the start off as well, so the next walk waits, as
walk_due, until the word is loaded.

15.4 Scaling of a closed shot
-----------------------------

The result stream holds a closed shot's sums from sums_final, one cycle
after the close, and writes the entries one tone a cycle from the next
cycle on. RESULT_SHIFT and TRACE_SHIFT are now held with the sums, in a
gated register loaded at sums_final. A register write whose address
phase starts after the edge that samples the end strobe lands later
than sums_final, since its data phase, one hclk cycle, and the two-stage
request synchronizer alone take longer, so it never reaches the shot's
results.

15.5 DAC port at power-up
-------------------------

The DAC stop of section 2.3 assumes that the stop delay and the divider
start from a running state. At power-up they start at random, and from
a state already stopped, with stop_delay[7] set, clk_dac high and
dac_load high, no clk_dac rise came to load the holding register that
the hold had emptied. The stop now gives way to the hold while both
clk_dac (phase_dac) and dac_load are high: clk_dac falls for one cycle
and rises again while dac_clk stays high, and that rise clears
dac_load. A stop reached through the hold finds clk_dac low at its first
edge and dac_load low after it, so it keeps every cycle of the earlier
releases. dac_load is a clk_dac register and the phase registers are
clocked by clk_smp, whose edges also make clk_dac, so the new path is
timed as an ordinary path between the two clocks.

15.6 Bridge request under an AHB reset
--------------------------------------

The bridge's request registers (request_write, request_addr and
request_wdata) are loaded by the AHB side before the request rises and
read by the sample side for a few clk_smp edges after it, until the
acknowledge. They no longer have a reset, so hresetn cannot change them
while the sample side may capture them, and a write cut by the reset is
performed whole or not at all, as the crossing's exception and the
sign-off waiver state. They are written only through a clock gate
enabled by a new access, so they hold their value until the next one.
The other crossings hold their data already: the response registers and
the acknowledge have no reset, and the sample side's captured request
is reset only by the sample domain's own reset.

15.7 Verification
-----------------

Each mend has a test that fails on the RTL without the define and
passes with it, at four and six tones at 8 ns and at 150 MHz. The tests
are listed below.

=====  ==========================================  ===============================================
Mend   Test                                        Run by
=====  ==========================================  ===============================================
15.2   settle_codes, a model case: GATE_CODE       Sign-off's extra bench of the six mended
       writes to an unswept tone while every       levels, ``make bench-port-fix``, and without
       channel's point settles                     the define ``make bench-port-fix-released``
15.3   walk_close, a model case of back-to-back    As above, with the request order checker
       8-sample points, and the request order      (tb/erodium_request_order.sv) bound into each
       checker at each channel's DAC request pins  channel
15.4   late_shift, a model case of CH_CONTROL      As above
       writes around shot ends at every hclk
       phase
15.5   dac_power_up_tb: a targeted stuck start     ``make bench-port-resets`` and
       and 6,000 random two-state starts a run,    ``make bench-port-resets-released``
       four runs a size
15.6   bridge_reset_tb: hresetn falls at 0.5 ns    As above
       steps through the address phase of
       GATE_CODE and DAC_WRITE writes
=====  ==========================================  ===============================================

The model cases are written by the reference model for every size, and
for metal revision 1 into the cases of its patched testbench.
