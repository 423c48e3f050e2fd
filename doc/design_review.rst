=========================
Erodium-RDO design review
=========================

1. Review
=========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it,
recomputed its budgets, and reported only faults that they could show
with a failing case. A second set of cases (C1 to C6) was found by
reading the plan and the requirements. The plan was changed as stated
below before the specification was written from it.

A finding is serious when the plan, followed as written, gives a wrong
result at the ports, corrupts state or misses a requirement. It is minor
when the fault lies in a stated figure and the fix is mainly a corrected
figure. A test is either a run of the top-level testbench, called by its
test plusarg, or a check on the layout.

2. Findings
===========

The findings of the first review are listed below.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
R1    With one word a point, a sweep of seven       Serious    A point is stored as a 12-bit I and a 12-bit  Size runs at TONES = 3 and
      sensors needed 7 x 40 = 280 words of a                   Q, four points in three words. A sensor       7, with synthesis at
      256-word trace bank, and the plan accepted               takes 30 words and seven sensors 210, so the  TONES = 7
      only three to six tones.                                 three 256x32 SRAMs are kept.
R2    With 60 serial cycles a sensor, the work      Serious    The division and scaling of one sensor        workload (fit_cycles with
      done once a round (strobe path, bank swap,               overlap the reads of the next, about 34       all four feedlines
      DAC arbitration among four channels,                     cycles a sensor. fit_cycles is measured at    sweeping), fit
      clk_dac alignment) gave 64.5 cycles a                    the ports over the whole round with nothing
      sensor at six tones and 66.7 at three.                   subtracted.
R3    The DAC interface served only fitted codes    Serious    Each channel requests its sweep-step codes    sweep
      and register writes, so all 40 points of a               through its DAC request pins, and the DAC
      sweep were measured at one gate voltage.                 interface serves the channel queues round
                                                               robin. The shortest gap between sweep shots
                                                               is stated, and an early sweep shot marks its
                                                               point invalid and sets a sticky error.
R4    The latency table left out the shot-end       Serious    The table carries both paths, and the routes  outcome_latency_cycles in
      strobe, which reaches channel control at                 between channel 0 and the east edge carry no  every run (shots,
      edge 2 and is needed by the integrator at                pipeline register (about 3.4 ns of the 8 ns   workload), placed timing
      edge 3. The spare register allowed on the                cycle).
      long route then put the outcome at edge 9.
R5    hresetn passed through a two-flop             Serious    hresetn resets the AHB slave directly, with   reset_ahb (a write and a
      synchronizer, so the slave was still in                  recovery and removal timed against hclk.      read in the first address
      reset in the first address phase after                   Only the reset status sent into clk_smp is    phase after release)
      release and ended that transfer OKAY                     synchronized.
      without performing it.
R6    A short rst_smp_n pulse after the sample      Serious    A request that is pending when the sample     reset_smp (pulses at
      side had acknowledged a write let it see the             side leaves reset is stale, and is            several phases of a
      request still high on release and perform                acknowledged with an error without being      register write)
      the write again, while the hclk side had                 performed. No new request rises until the
      already answered ERROR.                                  last acknowledge has fallen.
R7    A fit with no valid crossing extrapolated to  Serious    A fit is accepted only with at least two      fit (flat trace, single
      index 45.3 and code 65,789, which wrapped to             flank points, a non-zero divisor of the       flank point, target
      253 in 16 bits. A single flank point gave a              expected sign and an index within 0 to 39.    outside the sweep)
      zero divisor.                                            Otherwise the sensor's fit status is set.
R8    An A_DIN hold of 0.99 ns at the slow corner   Serious    Each SRAM clock pin is fed about 0.8 ns       Hold-buffer report by
      needed about 0.76 ns of delay on each of the             ahead of its registers, SRAM outputs go       cause, level, corner and
      top's 256 SRAM data pins, 6,700 to 8,900 um2             straight into a register, and the hold left   mode
      against a hold-buffer limit of about                     on SRAM pins is counted under its own cause.
      8,300 um2.
R9    Each 32-bit result read crossed the bridge    Minor      A read of RESULT_DATA_LO carries the whole    workload (drain at the
      in 150 to 210 ns, so short shots filled the              64-bit entry into a holding register on the   stated rate with no
      2,048 entries faster than the bus could                  hclk side. The specification states the shot  overflow)
      drain them.                                              rate that the bus can drain.
R10   The port buffer, the clock mux and 1,350 um   Minor      The budget is 1.1 ns to the channel pins and  Insertion and skew check
      of clock route take about 1.1 ns to the                  1.7 ns inside the channel, and the channel's
      channel clock pins at the slow corner, not               port and ADC budgets follow from it.
      the 0.8 ns of the plan.
====  ============================================  =========  ============================================  ==========================

The fix of R10 held until the top was built. In the closure run (run 07)
the top's tree reached the channel clock pins 0.79 to 0.87 ns after the
clk_smp port at the slow corner, and the channel's port budgets are now
measured on the built top for each corner (specification, section 8.2).

The review also set two conditions on the power grid. The TopMetal1
strap pitch must divide the channel pitch of 900 um, and each 30 um gap
between channels must carry a VDD and a VSS strap or have its rows
blocked. The specification keeps both (section 7), and the sign-off
power-grid check of the top covers them.

3. Second set of cases
======================

The cases found by reading the plan and the requirements are listed
below.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
C1    A rejected fit sent no DAC word, so after a   Serious    A rejected fit sends the operating code from  fit, workload (fit_cycles)
      sweep the gate stayed at the last sweep                  before the sweep. The word is counted in the
      voltage instead of an operating point.                   64-cycle budget.
C2    A sweep started as soon as the previous one   Serious    A new sweep waits until the previous fit      sweep (back-to-back
      ended. Fitted codes of the previous round,               round has finished and its words are loaded.  sweeps)
      still queued, could then overwrite the step
      voltages of the new sweep during its first
      shot.
C3    After an hclk reset, the acknowledge of an    Serious    After hresetn the slave accepts the first     reset_ahb (hresetn during
      access from before the reset could arrive                transfer but holds hreadyout low and raises   a pending access, then an
      and end a new access with the wrong data or              no request until the sample side confirms by  access in the first cycle
      response.                                                handshake that it saw the reset and finished  after release)
                                                               or dropped the old access.
C4    The flank points were not defined, so a       Serious    The flank is one run of consecutive           fit (points in the window
      level window took points from both sides of              in-window points, the first run for a rising  on both sides of the peak)
      the peak. A two-sided case gave index 10.5               fit and the last run for a falling fit.
      for a true crossing at 14.
C5    An asynchronous rst_smp_n could change the    Serious    Reset assertion is synchronized for the DAC   reset_smp (reset at each
      DAC outputs or cut a dac_clk phase inside                interface. dac_load clears, and data and      phase of dac_clk), the
      the DAC's setup and hold window, so a bias               address hold, only on a clk_dac edge. The     four-state reset
      DAC could load a corrupted code.                         divider then stops with dac_clk high, with    simulation
                                                               no dac_clk rising edge within 16 ns of a
                                                               dac_load change and none in reset, and one
                                                               more clk_dac edge keeps dac_load defined
                                                               from power-up.
C6    The stated gap of 96 cycles plus settling     Minor      The gap is stated as 16 x TONES + 4 x R +     sweep (a sweep shot
      left out the fixed 20 cycles and queued                  20 + SETTLE_CYCLES, and the channel enforces  started early and one on
      register writes, so a sequencer at that gap              SETTLE_CYCLES after its last step word. An    time)
      got less settling than asked and nothing                 early point is marked invalid and sets
      reported it. It is minor because the                     STATUS.EARLY.
      shortfall is bounded by 20 + 4 x R cycles
      and only arises at the stated minimum gap.
====  ============================================  =========  ============================================  ==========================

4. Six-tone derivative
======================

The findings of the review of the six-tone derivative (specification,
section 11) are listed below with the test or run that answers each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
D1    A 900 um channel with a 30 um gap gives a     Serious    The pitch is 928.8 um, 1,935 sites and ten    make check-floorplan and
      pitch of 930 um, 1,937.5 sites, so channels              TopMetal1 strap pitches of 92.88 um, with     check-gap (every origin,
      1 and 3 land half a site off the top's grid              28.8 um gaps that each carry a VDD and a VSS  pin and gap strap), their
      and their Metal2 pins between its tracks.                strap.                                        bad-input runs, and the
                                                                                                             top's routing with no
                                                                                                             router violation
D2    A wrapper around erodium_top would still      Serious    ERODIUM_DERIVATIVE sets TONES = 6 and the     Byte-identical release
      instantiate a master called erodium_channel              literal module names erodium6_channel and     netlists (run 10),
      with six-bit outcome pins, and its extra                 erodium6_top, and the top names its channel   sign-off's design, bench
      level would move every SDC and sign-off                  through it with no added hierarchy.           and mutant runs at all
      object path.                                                                                           four levels
D3    Six tones give 4 x 39,541 + 21,937 =          Decision   Release 1.x stays the build nearest the       Sign-off's size check and
      180,101 cells after synthesis, 36% over the              estimate. The derivative is the product that  cell counts of both
      estimate of 132,000, so the rule that set                reads the 24 sensors, with its planned size   products against the
      TONES = 4 would reject it.                               corrected from its first synthesis, cell      estimate (README, run 10)
                                                               ceilings of twice its own estimates and the
                                                               7 mm2 die limit. No unit is cut or padded.
====  ============================================  =========  ============================================  ==========================

D2's first form, module names written as macros, broke sign-off: the
release top's design check found no behavioural model of its channel,
and mutant runs kept the unmutated channel and top ahead of the mutated
netlist, so that no mutant took effect there. The literal names under
ERODIUM_DERIVATIVE replaced it before any sign-off of record.

5. Fit words at the DAC
=======================

The change of releases 1.2 and 2.1 (specification, section 3.7) was
reviewed against the requirements and the RTL of releases 1.1 and 2.0,
looking for failures at limits, errors and mode changes. The findings
are listed below with the test or run that answers each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
E1    A bus write of 0x1000 to GATE_CODE of tone 2  Serious    A send flag for each tone replaces the fit    gate_codes (E1 case), and
      waits in the channel's register slot, and an             and register slots. A word takes GATE_CODE    the end check of every run
      accepted fit then sets GATE_CODE to 0x2345.              as it is when the word is requested, and all  at TONES = 3 to 7
      The fit slot leaves first, so the DAC ends               words of a sensor pass one queue in order.
      at 0x1000, a code that no register shows.
E2    The request port has no room for a mark of    Serious    The channel alone orders its words and        Sign-off's frozen check at
      fit and step words (two spare tone codes at              bounds its code words during sweeps and       all four levels against
      six tones, one at seven), and the released               rounds, so the port and every pin stay as     run 10's floorplans
      pins are frozen.                                         released.
E3    A DAC_WRITE to a sensor's address, queued     Serious    A DAC_WRITE to an address below 4 x TONES is  gate_codes (DAC_WRITE
      before a fit word for the same address, can              refused with ERROR and queues nothing, so     before and after a fit
      load after it. An existing test wrote                    only the sensor's channel writes its          word), bus
      0x2222 to address 4 x TONES - 1.                         address.
E4    Newest-wins per sensor would let a bus        Serious    A swept tone holds its code words from its    gate_codes (writes to a
      write replace a queued step word, so a point             first step word to its fit word, and step     swept tone between
      is measured at the bus code and used by the              words are never replaced. The sweep gap is    points, every point's code
      fit.                                                     unchanged.                                    and the gap measured)
E5    A scan shift in a round can leave a queue     Serious    Functional operation after a shift starts     round_resets (shift in a
      count of 9 to 15 against a depth of 8, and               with rst_smp_n low for 12 clk_smp cycles and  round, then the reset and
      nothing clears dac_run's synchronizer.                   hresetn low for 2 hclk cycles.                a round within budget),
                                                                                                             also on the top netlist
====  ============================================  =========  ============================================  ==========================

In RTL the scan chains do not exist yet, so round_resets shifts through
the clock muxes and clock-gate enables only. On the top's netlist with
the channels as RTL (make bench-gates) the shift scrambles every top
flip-flop.


6. Spare cells and metal revision
=================================

The plan for releases 1.3 and 2.2 (specification, section 12) was read
against the requirements, the released flow and sign-off's notes,
looking for failures in operation, at limits and at mode changes, and
against the budgets. The findings are listed below with the test or run
that answers each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
S1    A spare flip-flop with its clock tied low is  Serious    The spare flip-flop's clock pin is an         Sign-off's constrained and
      an unclocked register, so the constrained                ordinary sink of the level's clk_smp tree,    clocks checks on the
      check fails at every level, and a change                 its reset is the sample reset, its data and   final layouts and the
      would have to join it to a clock leaf at its             scan inputs are tied low, and it is fixed,    early check on the placed
      fanout limit, which metal alone cannot                   not dont_touch, on no chain.                  ones; spare sinks in the
      buffer.                                                                                                clock report
S2    Spares inserted after global placement        Serious    Spares are inserted in detailed placement     Per-stage census in the
      reach the scan stitcher, which would chain               after stitching, the stitcher's clean-up      flow logs, from insertion
      the spare flip-flops and delete every                    skips the revision ties, synthesis and the    to the final layout; the
      buffer that drives nothing and every unused              floorplan keep the ties, and every stage      scan check's chain lengths
      revision tie.                                            stops on a changed census.
S3    Port budgets re-measured on a top whose tree  Serious    The channels' port budgets stay as released   make check-budgets and
      moved the channel clock pins by 0.2 to                   for releases 1.3 and 2.2.                     check-budgets6 on the
      0.3 ns would leave the ADC hold edge near                                                              rebuilt tops
      -0.30 ns without margin.
S4    The first counts of sets (27, 36, 30, 30)     Minor      Each level's count is 1% of its standard-     Spare report of each
      gave 0.79% to 1.01% of run 12's standard-                cell area at run 12 over the set's 177.81     level, share at least 1%
      cell areas.                                              um2, rounded up (29, 39, 30 and 38).
====  ============================================  =========  ============================================  ==========================

Two further points came up while the flow was built. The repair in
global placement removed the revision ties that drive nothing, although
synthesis had kept them, because the dont_touch mark of synthesis is
not in the netlist; the floorplan now marks them. The rows in the gaps
between a top's channels are 8.6 um wide, so no set stands there, and
the gap repeaters are farther than a pitch from a set.


7. Metal-only change
====================

The plan for releases 1.4 and 2.3 (specification, section 13) was read
against the requirements, the released RTL, flow and checks, and
sign-off's notes, looking for failures in operation, at limits and at
mode changes, and against the budgets. The findings are listed below
with the test or run that answers each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
M1    The top's change routes about eight nets      Serious    Only the named nets are routed. Every other   The stage's report of nets
      through the register block, where release                net, the clock nets above all, keeps its      changed equal to its list
      2.2's top stands at 88% utilization with                 wiring, and the stage stops if the wiring of  at all four levels, and
      +0.031 ns of hold slack. An incremental                  any other net changed.                        sign-off's hold at every
      route also rips up neighbours and clock                                                                corner and mode on the
      trunks, and a clk_smp leaf moved by 30 ps                                                              changed layouts
      turns an existing hold path negative where
      no hold buffer may be added.
M2    The flip-flop taken for DAC_WRITE_REFUSED     Serious    The stage writes the list of the spares that  Scan check and spare
      drives logic and its gates leave the set's               it used. Both checks read it, treat those     report on the changed
      tie-low net. The scan check, which wants                 cells as logic and hold every other spare to  tops, and each seen to
      every spare flip-flop tied and unloaded, and             its tie rules.                                fail on a changed top
      the spare report, which wants every spare                                                              whose list omits one used
      pin as inserted, then fail at both changed                                                             spare
      tops.
M3    Sign-off's lock check wants each              Serious    Locked limits erodium_channel_rev1,           Sign-off's lock check for
      configuration to include the locked limits               erodium_top_rev1, erodium6_channel_rev1 and   the four changed and the
      of its own name. A configuration named for               erodium6_top_rev1, each with its base         four base levels
      the change that includes its base level's                level's limits. Each changed level's
      limits fails it, and one that takes the base             configuration is named for its limits, with
      level's name shares its output folder and                an output folder and rows apart from its
      run-table rows with the base judged in the               base's. The change's targets stay in the
      same run.                                                project's configuration.
M4    The frozen start and the mask XOR both take   Serious    A committed manifest of each level's base     The change stopping on a
      the base as make rebuilds it at the change's             layers (cells, masters, places, orientations  start with one cell moved,
      commit. A changed tool or thread count that              and a digest of the GDS's front-end layers)   and running on the rebuilt
      places one hold buffer elsewhere passes                  from a build of commit 211ac96. The change    release
      both, and the new metal masks then fit base              stops if the rebuilt start differs from it.
      layers that the wafers do not carry.
M5    A read select decoded from the STATUS         Minor      The select is the net under which overflow    Sign-off's equivalence of
      address in the top window differs from the               bit 0 reaches the read-data register in the   each changed top's final
      RTL, where the top's read data ranks below               patched RTL, with the same priority.          netlist with the patched
      the waits for results and snapshots and the                                                            RTL and its netlist
      channel windows. With a result wait pending
      at the STATUS address the read-data
      register's next state differs, and
      equivalence compares from any matching
      state.
M6    If CI leaves the change out, the released     Minor      CI runs the change of both products on its    ``.ci/run`` from an empty
      netlists are never built or proved there. If             own routed layouts, then the frozen check     clone with an empty HOME,
      it runs the change, each incremental route               and the equivalence of the changed netlists,  its time in the run record
      repeats the router's first passes, 6 to 12               within its time limit.
      minutes at 40,000 cells.
====  ============================================  =========  ============================================  ==========================

The tests gave the results below.

====  ==========================================================================
ID    Result
====  ==========================================================================
M1    In run 14 the change report's nets rerouted equal its list at all four levels (8, 16, 8 and 20 nets) with no other net rerouted, and sign-off's frozen check counts the same. Sign-off's hold passes at every corner in both modes (worst +0.033, +0.046, +0.043 and +0.031 ns, as run 13). A trial that let the router reroute in the base database moved three other nets at the four-tone top.
M2    In run 14 the scan check and the spare report pass on both changed tops with their lists. ``make checks-rev1-bad`` makes them fail on a changed top whose list leaves out its spare flip-flop (2 spare pins wired otherwise).
M3    Sign-off's lock check passes in run 14 at the four changed and the four base levels, each changed level with its own folder and rows in the run table.
M4    ``make check-manifest-bad`` moves one spare gate by a site in a copy of the channel's DEF and the check stops on it. In run 14 the rebuilt bases match the manifests of the 211ac96 build at all four levels, and the change runs on them.
M5    In run 14 sign-off proves each changed top's final netlist equal to the patched RTL's synthesized netlist (every register's next state) and to the patched RTL.
M6    ``make ci`` runs the change of both products on CI's own layouts, then sign-off's lock, design, patched bench, frozen check and equivalence of each changed level. ``.ci/run`` passed from an empty clone of 84dbbb5 with an empty HOME in 3,219 s (run-14 record, section 6).
====  ==========================================================================

The spare flip-flop that holds DAC_WRITE_REFUSED stays on no scan chain,
so it and the gates of its next state are not covered by scan
test (specification, section 13.1). This loss stays with releases 1.4
and 2.3, because stitching the flip-flop in metal would lengthen a
chain of the base release.


8. Speed grade
==============

The plan for release 3.0 at 150 MHz (specification, section 14) was
read once against the requirements, the released project and the SRAM
timing views, looking for failures in operation, at limits and mode
changes, and against the budgets. No flow or simulation was run for
that reading. Five serious faults were found and the plan was changed.
The findings are listed below with the test or run that answers each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
G1    The plan let the grade spend the spare edge   Serious    The grade keeps edges 0 to 6, with the        The testbench at 6.666 ns
      8 of the last-sample path. The testbench                 outcome sampled at edge 7. Logic is retimed   on the RTL and on both
      fixes the outcome at 7 cycles after the last             between edges and no edge is added.           grade netlists, with
      sample and fails a shot whose outcome comes                                                            outcome_latency_cycles 7
      at 8, and the gate-level and mutant runs of
      both grade levels use the same bench.
G2    After dac_run falls, the divider forced       Serious    The stop holds the divider only where         dac_stop (a sample reset
      dac_clk high two clk_smp cycles after                    dac_clk is already high, or lets the count    at each divider phase
      clk_dac cleared dac_load, which is 13.3 ns               run on to its next rise, so no dac_clk rise   with a word loading) on
      at 150 MHz against the DAC's 14 ns setup.                comes within 3 clk_smp cycles (20 ns) of a    the grade RTL, and
      Timing cannot see it, because dac_clk is                 dac_load change. The specification states     bench150-dac-stop-released
      declared with fixed edges.                               the rule in cycles.                           on the released divider
G3    A register in the NCO makes sample j meet     Serious    A register in the NCO keeps phase(j) by       The testbench's result and
      phase(j - 1), so a shot's first sample                   look-ahead, and the sample is never delayed   outcome comparisons at
      takes the previous shot's phase. The NCO                 to match.                                     6.666 ns
      restart was the worst path at 8 ns (run 07),
      the first that the grade would cut.
G4    The plan's assertion held the SRAM's          Serious    The second cycle makes no read of that bank   dout_multicycle_path in
      address and read enable over both cycles.                (a result write may take it), the data        every bench run, and
      The wrapper then reads again at the second               register loads only then, and the RTL         bench150-read-bad, where
      edge and relaunches A_DOUT one period before             assertion dout_multicycle_path holds both.    it must fail
      the register loads, the very path that the               The multicycle path in the SDC cites it.
      multicycle exception hides.
G5    The channel's budgets from the built top at   Serious    The result stream and reg_rdata are           Flat timing over both
      8 ns left 0.57 ns from the clock to an                   registered where they reach the band,         grade levels, the budget
      output pin and 1.02 ns from an input pin to              gate_ready comes from a register beside each  check on the built grade
      a register at 6.666 ns, where release 1.3                channel, and the channel's budgets are set    top, and the testbench
      uses about 1.8 and 2.3 ns. The result stream             from those registers.
      ended on the 512x64 SRAM's inputs with no
      register at the top.
====  ============================================  =========  ============================================  ==========================

The tests gave the results below.

====  ==========================================================================
ID    Result
====  ==========================================================================
G1    All 13 RTL runs of the grade pass at both levels, and each prints
      outcome_latency_cycles 7.
G2    dac_stop passes on the grade's RTL. On the released divider at 6.666 ns
      it fails with one mismatch, a DAC word that changed 13.332 ns before
      dac_clk rose, which ``make bench150-dac-stop-released`` repeats.
G3    No register was needed in the NCO. The channel with release 1.3's RTL
      routed at +0.243 ns of setup slack at 6.666 ns, so the comparisons of
      G1's runs answer it with the released NCO, and the look-ahead is not
      built.
G4    dout_multicycle_path held in every RTL bench run of the grade.
      ``make bench150-read-bad`` stops on it with a buffer that reads the bank
      again in the second cycle.
G5    The arrival registers and the gate_ready register are in the grade's
      RTL (specification, section 14.4), and every crossing met 6.666 ns by
      at least 1.3 ns at placement. Flat timing and the budget check on the
      built grade top are given in the run record of release 3.0.
====  ==========================================================================


9. Port faults
==============

Five faults were reported at the ports of releases 1.4, 2.3 and 3.0
(interface and register reference, section 12). Each was traced to its
cause in the RTL and mended under ERODIUM_PORT_FIX (specification,
section 15). Each has a test that fails on the released RTL and passes
on the mended RTL at four and six tones and at 150 MHz. The tests were
written apart from the mends, from the interface reference and the
fault reports. The findings are listed below with the test that answers
each.

====  ============================================  =========  ============================================  ==========================
ID    Failing case                                  Severity   Fix                                           Covered by
====  ============================================  =========  ============================================  ==========================
P1    A code word of an unswept tone, requested     Serious    The settling count follows the point's step   settle_codes (model case),
      while a point settles, lowered dac_idle and              words alone: step_busy marks the words of a   in sign-off's extra bench
      restarted SETTLE_CYCLES at its load, so a                walk until the path is idle, and a code word  of the mended levels and
      shot started in time counted as early and                sent later leaves the point loaded.           in ``make bench-port-fix``
      the fit lost its point.
P2    A point that closed in the cycle in which     Serious    The walk's own request holds the next walk's  walk_close (model case)
      its walk took its first step word restarted              start off, so it waits for the word's load.   with the request order
      the walk at once, since dac_idle sees the                                                              checker bound into each
      word a cycle late, and the next point's                                                                channel
      words were requested before that word was
      loaded.
P3    The result stream scaled a closed shot's      Moderate   RESULT_SHIFT and TRACE_SHIFT are held with    late_shift (model case)
      sums with the live RESULT_SHIFT and                      the sums at sums_final.
      TRACE_SHIFT, so a CH_CONTROL write that
      started after the close scaled its later
      tones.
P4    From a power-up state already stopped, with   Serious    The stop gives way to the hold while clk_dac  dac_power_up_tb: a
      clk_dac and dac_load high, no clk_dac rise               and dac_load are high, so clk_dac falls once  targeted stuck start and
      cleared dac_load, and the DAC loaded a                   and rises again with dac_clk held high.       6,000 random two-state
      power-up word in and after the reset.                                                                  starts a run, in
                                                                                                             ``make bench-port-resets``
P5    The bridge's request data were cleared by     Serious    The request data have no reset, so a write    bridge_reset_tb: hresetn
      hresetn while the sample side could still                cut by hresetn is performed whole or not at   falls at 0.5 ns steps
      capture them, so a write cut by the reset                all.                                          through a write's address
      could be performed with part of its address                                                            phase, 402 cut writes
      and data cleared.
====  ============================================  =========  ============================================  ==========================
