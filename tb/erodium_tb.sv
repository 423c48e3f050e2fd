// ============================================================================
// erodium_tb.sv : self-checking top-level testbench of Erodium-RDO
// ============================================================================

`timescale 1ns/1ps

// The product's top: release 1.x by default, the six-tone derivative's name
// where its design description defines it
`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_TOP erodium6_top
`else
`define ERODIUM_TOP erodium_top
`endif

module erodium_tb;
  import erodium_pkg::*;

  // ==========================================================================
  // Script operations and expectation flags
  // ==========================================================================

  localparam int OP_END          = 'h00;
  localparam int OP_WRITE        = 'h01;
  localparam int OP_READ         = 'h02;
  localparam int OP_WAIT_SMP     = 'h03;
  localparam int OP_PHASE        = 'h04;
  localparam int OP_WAIT_PHASE   = 'h05;
  localparam int OP_DRAIN        = 'h06;
  localparam int OP_WAIT_DAC     = 'h07;
  localparam int OP_DRAIN_ON     = 'h08;
  localparam int OP_DRAIN_OFF    = 'h09;
  localparam int OP_IDLE         = 'h0A;
  localparam int OP_WAIT_REL     = 'h0B;
  localparam int OP_RESET_SMP    = 'h0C;
  localparam int OP_RESET_AHB    = 'h0D;
  localparam int OP_READ_ASYNC   = 'h0E;
  localparam int OP_WRITE_ASYNC  = 'h0F;
  localparam int OP_PULSES       = 'h10;
  localparam int OP_FIRST_ACCESS = 'h11;
  localparam int OP_FIGURES      = 'h13;
  localparam int OP_DESELECTED   = 'h14;
  localparam int OP_WAIT_ASYNC   = 'h15;
  localparam int OP_SCAN_READ    = 'h16;
  localparam int OP_DROPPED      = 'h17;
  localparam int OP_END_CHECK    = 'h18;
  localparam int OP_SCAN_SHIFT   = 'h19;
  localparam int OP_GAP_RULE     = 'h1A;
  localparam int OP_WRITE_BURST  = 'h1B;
  localparam int OP_BURST_DATA   = 'h1C;

  localparam int RESP_OKAY       = 0;
  localparam int RESP_ERROR      = 1;
  localparam int RESP_EITHER     = 2;
  localparam int FLAG_CUT_OFF    = 4;
  localparam int FLAG_TWO        = 8;

  // DAC word kinds, register words being 0
  localparam int WORD_POINT      = 1;
  localparam int WORD_FIT        = 2;
  localparam int WORD_EARLY      = 3;
  localparam int WORD_CODE       = 4;
  localparam int WORD_OPTIONAL   = 5;

  localparam logic [31:0] DAC_WRITE     = 'h000C;
  localparam logic [31:0] DAC_STATUS    = 'h0010;
  localparam logic [31:0] RESULT_SELECT = 'h0020;
  localparam logic [31:0] RESULT_LEVEL  = 'h0024;
  localparam logic [31:0] RESULT_LO     = 'h0028;
  localparam logic [31:0] RESULT_HI     = 'h002C;

  localparam int OUTCOME_LATENCY = 7;
  localparam int TABLE_LENGTH    = 1024;
  localparam int MAX_MESSAGES    = 300;

  // Slowest stated read-out of one result entry, RESULT_DATA_LO and
  // RESULT_DATA_HI together, in hclk cycles
  localparam int ENTRY_HCLK_MAX  = 17;

  // Longest stated write transfers in hclk cycles, address phase to the end
  // of the data phase
  localparam int CHANNEL_WRITE_HCLK_MAX  = 16;
  localparam int DAC_WRITE_HCLK_MAX      = 16;

  // Fit round budget a sensor, and the cycles after rst_smp_n falls from
  // which dac_load stays low
  localparam int FIT_BUDGET      = 64;
  localparam int DAC_STOP_CYCLES = 11;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real smp_period  = 8.0;
  real hclk_period = 20.004;
  real hclk_offset = 3.7;

  logic clk_smp   = 1'b0;
  logic hclk      = 1'b0;
  logic rst_smp_n = 1'b1;
  logic hresetn   = 1'b1;

  // Power-up reset asserted by an edge, because a register behind a gated
  // clock sees an asynchronous reset that is low from time 0 only at a clock
  // edge that never comes
  initial begin
    #0.1;
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
  end

  logic [ADC_BITS-1:0] adc_data [CHANNELS];
  logic [CHANNELS-1:0] seq_shot_start = '0;
  logic [CHANNELS-1:0] seq_shot_end   = '0;
  logic [SENSORS-1:0]  seq_outcome;
  logic [SENSORS-1:0]  seq_outcome_valid;

  logic        dac_clk;
  logic [15:0] dac_data;
  logic [4:0]  dac_addr;
  logic        dac_load;

  logic        hsel   = 1'b0;
  logic [31:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        scan_clk;
  bit          scan_follow = 1'b0;
  bit          shift_run   = 1'b0;
  logic        shift_clk   = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  assign hready   = hreadyout;
  assign scan_clk = scan_follow ? hclk : shift_clk;

  always #20.0 shift_clk = shift_run & ~shift_clk;

  `ERODIUM_TOP dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .adc0_data         (adc_data[0]),
    .adc1_data         (adc_data[1]),
    .adc2_data         (adc_data[2]),
    .adc3_data         (adc_data[3]),
    .seq_shot_start    (seq_shot_start),
    .seq_shot_end      (seq_shot_end),
    .seq_outcome       (seq_outcome),
    .seq_outcome_valid (seq_outcome_valid),
    .dac_clk           (dac_clk),
    .dac_data          (dac_data),
    .dac_addr          (dac_addr),
    .dac_load          (dac_load),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    #(smp_period / 2.0);
    forever begin
      clk_smp = ~clk_smp;
      #(smp_period / 2.0);
    end
  end

  // hclk is 4 ps longer than 20 ns, so its phase against clk_smp slides
  // through a whole clk_smp period in about 2,000 hclk cycles
  initial begin
    #(hclk_offset);
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  end

  function automatic longint smp_edge();
    return longint'($rtoi(($realtime - smp_period / 2.0) / smp_period + 0.5));
  endfunction

  real last_hclk_rise = -1.0;
  always @(posedge hclk) last_hclk_rise = $realtime;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    errors = 0;
  int    command_index = 0;
  string test_name = "smoke";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("MISMATCH %0.1f ns (command %0d, cycle %0d): %s",
               $realtime, command_index, smp_edge(), message);
    else if (errors == MAX_MESSAGES + 1)
      $display("MISMATCH further messages suppressed");
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  script_mem  [0:4*4096];
  logic [87:0]  strobe_mem  [0:16383];
  logic [67:0]  level_mem   [0:16383];
  logic [63:0]  outcome_mem [0:16383];
  logic [87:0]  entry_mem   [0:32767];
  logic [59:0]  dac_mem     [0:16383];
  logic [11:0]  table_mem   [0:CHANNELS*TABLE_LENGTH-1];

  int script_count, strobe_count, level_count, outcome_count, entry_count, dac_count;
  bit cases_loaded = 1'b1;

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      cases_loaded = 1'b0;
      fail($sformatf("case file %s is missing", name));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string folder;
    int    handle;
    folder = $sformatf("tests/cases/tones%0d/%s/", TONES, test_name);
    handle = $fopen({folder, "script.hex"}, "r");
    if (handle == 0)
      folder = {"tests/cases/", test_name, "/"};
    else
      $fclose(handle);
    $display("test %s, TONES %0d, cases in %s", test_name, TONES, folder);
    if (file_present({folder, "script.hex"}))   $readmemh({folder, "script.hex"}, script_mem);
    if (file_present({folder, "strobes.hex"}))  $readmemh({folder, "strobes.hex"}, strobe_mem);
    if (file_present({folder, "levels.hex"}))   $readmemh({folder, "levels.hex"}, level_mem);
    if (file_present({folder, "outcomes.hex"})) $readmemh({folder, "outcomes.hex"}, outcome_mem);
    if (file_present({folder, "entries.hex"}))  $readmemh({folder, "entries.hex"}, entry_mem);
    if (file_present({folder, "dac.hex"}))      $readmemh({folder, "dac.hex"}, dac_mem);
    if (file_present("tests/cases/adc_table.hex"))
      $readmemh("tests/cases/adc_table.hex", table_mem);
    script_count  = int'(script_mem[0][23:0]);
    if (int'(script_mem[0][31:24]) != TONES) begin
      cases_loaded = 1'b0;
      fail($sformatf("cases in %s were written for TONES %0d, the design has %0d",
                     folder, script_mem[0][31:24], TONES));
    end
    if (script_count > 4096) begin
      cases_loaded = 1'b0;
      fail($sformatf("script of %0d operations is longer than the bench holds", script_count));
    end
    strobe_count  = int'(strobe_mem[0][23:0]);
    level_count   = int'(level_mem[0][23:0]);
    outcome_count = int'(outcome_mem[0][23:0]);
    entry_count   = int'(entry_mem[0][23:0]);
    dac_count     = int'(dac_mem[0][23:0]);
  endtask

  // ==========================================================================
  // Expectations
  // ==========================================================================

  typedef struct {
    int          feedline;
    longint      end_edge;
    logic [7:0]  outcomes;
  } outcome_t;

  typedef struct {
    int          channel;
    logic [63:0] value;
  } entry_t;

  typedef struct {
    int          queue;
    int          group;
    int          kind;
    bit          last;
    int          point;
    logic [4:0]  address;
    logic [15:0] code;
  } dac_word_t;

  // One flat queue for each kind: arrays of queues misbehave in Verilator 5.046
  outcome_t    outcome_list [$];
  entry_t      entry_list   [$];
  dac_word_t   dac_list     [$];

  function automatic int outcomes_left(int feedline);
    int count;
    count = 0;
    foreach (outcome_list[i])
      if (outcome_list[i].feedline == feedline)
        count++;
    return count;
  endfunction

  function automatic int first_outcome(int feedline);
    foreach (outcome_list[i])
      if (outcome_list[i].feedline == feedline)
        return i;
    return -1;
  endfunction

  function automatic int entries_left(int channel);
    int count;
    count = 0;
    foreach (entry_list[i])
      if (entry_list[i].channel == channel)
        count++;
    return count;
  endfunction

  function automatic logic [63:0] next_entry(int channel);
    logic [63:0] value;
    foreach (entry_list[i])
      if (entry_list[i].channel == channel) begin
        value = entry_list[i].value;
        entry_list.delete(i);
        return value;
      end
    return 64'd0;
  endfunction

  function automatic void drop_entries();
    entry_list.delete();
  endfunction

  function automatic int dac_left(int queue);
    int count;
    count = 0;
    foreach (dac_list[i])
      if (dac_list[i].queue == queue)
        count++;
    return count;
  endfunction

  function automatic bit is_code_word(int kind);
    return kind == WORD_CODE || kind == WORD_OPTIONAL;
  endfunction

  function automatic int dac_head(int queue);
    foreach (dac_list[i])
      if (dac_list[i].queue == queue && !is_code_word(dac_list[i].kind))
        return i;
    return -1;
  endfunction

  function automatic int dac_code_head(int queue);
    foreach (dac_list[i])
      if (dac_list[i].queue == queue && is_code_word(dac_list[i].kind))
        return i;
    return -1;
  endfunction

  function automatic int dac_required();
    int count;
    count = 0;
    foreach (dac_list[i])
      if (dac_list[i].kind != WORD_OPTIONAL)
        count++;
    return count;
  endfunction

  int     outcome_ptr = 1;
  int     entry_ptr   = 1;
  int     dac_ptr     = 1;
  int     strobe_ptr  = 1;
  int     level_ptr   = 1;

  int     sweep_tag      [CHANNELS] = '{default: -1};
  int     point_expected [CHANNELS][SWEEP_POINTS];
  int     point_loaded   [CHANNELS][SWEEP_POINTS];
  int     point_dropped  [CHANNELS][SWEEP_POINTS];
  longint point_edge     [CHANNELS][SWEEP_POINTS];
  longint fit_reference  [CHANNELS];
  longint step_last_edge [CHANNELS];
  int     queue_wait_max = -1;
  int     fit_cycles_max = -1;
  int     fit_rounds     = 0;
  int     latency_max    = -1;
  longint settle_margin_min = 1 << 30;

  // Sweep gaps: end strobe of a point to the cycle at which the next one is
  // loaded and settled, against the stated gap where the script gives it
  longint point_end_edge [CHANNELS] = '{default: -1};
  bit     after_early    [CHANNELS] = '{default: 1'b0};
  int     gap_rule       = 0;
  int     gap_stated     = 0;
  longint gap_needed_max = -1;
  longint gap_rule_max   = -1;
  int     gap_points     = 0;
  int     gap_rule_points = 0;

  // Expectations caused by one script command, loaded before it runs
  task automatic load_expectations(int tag, longint base);
    dac_word_t word;
    outcome_t  outcome;
    entry_t    entry;
    while (outcome_ptr <= outcome_count && int'(outcome_mem[outcome_ptr][63:48]) == tag) begin
      outcome.feedline = int'(outcome_mem[outcome_ptr][9:8]);
      outcome.end_edge = base + longint'(outcome_mem[outcome_ptr][47:16]);
      outcome.outcomes = outcome_mem[outcome_ptr][7:0];
      outcome_list.push_back(outcome);
      outcome_ptr++;
    end
    while (entry_ptr <= entry_count && int'(entry_mem[entry_ptr][87:72]) == tag) begin
      if (entry_mem[entry_ptr][64]) begin
        entry.channel = int'(entry_mem[entry_ptr][69:68]);
        entry.value   = entry_mem[entry_ptr][63:0];
        entry_list.push_back(entry);
      end
      entry_ptr++;
    end
    while (dac_ptr <= dac_count && int'(dac_mem[dac_ptr][59:44]) == tag) begin
      word.queue   = int'(dac_mem[dac_ptr][43:40]);
      word.kind    = int'(dac_mem[dac_ptr][39:36]);
      word.last    = dac_mem[dac_ptr][32];
      word.point   = int'(dac_mem[dac_ptr][29:24]);
      word.address = dac_mem[dac_ptr][20:16];
      word.code    = dac_mem[dac_ptr][15:0];

      // The words of one sweep point may load in any order. Every other word
      // is a group of its own.
      if (word.kind == WORD_POINT || word.kind == WORD_EARLY)
        word.group = tag * 64 + word.point;
      else
        word.group = -dac_ptr;

      // Point 0 of a channel starts a new sweep
      if ((word.kind == WORD_POINT || word.kind == WORD_EARLY) && word.queue < CHANNELS) begin
        if (word.point == 0 && sweep_tag[word.queue] != tag) begin
          sweep_tag[word.queue] = tag;
          for (int p = 0; p < SWEEP_POINTS; p++) begin
            point_expected[word.queue][p] = 0;
            point_loaded[word.queue][p]   = 0;
            point_dropped[word.queue][p]  = 0;
          end
        end
        point_expected[word.queue][word.point]++;
      end
      dac_list.push_back(word);
      dac_ptr++;
    end
  endtask

  // ==========================================================================
  // Stimulus players: strobes and ADC samples
  // ==========================================================================

  int      phase_tag  = -1;
  longint  phase_base = 0;
  longint  phase_last = 0;
  logic [11:0] level [CHANNELS] = '{default: '0};
  bit          noise [CHANNELS] = '{default: 1'b0};

  always @(posedge clk_smp) begin
    longint next_edge;
    longint relative;
    logic [CHANNELS-1:0] start;
    logic [CHANNELS-1:0] stop;
    int feedline;

    #1;
    next_edge = smp_edge() + 1;
    relative  = next_edge - phase_base;
    start = '0;
    stop  = '0;

    // Strobes for the next edge
    while (phase_tag >= 0 && strobe_ptr <= strobe_count
           && int'(strobe_mem[strobe_ptr][87:72]) == phase_tag
           && longint'(strobe_mem[strobe_ptr][71:40]) <= relative) begin
      if (longint'(strobe_mem[strobe_ptr][71:40]) == relative) begin
        feedline = int'(strobe_mem[strobe_ptr][33:32]);
        start[feedline] |= strobe_mem[strobe_ptr][31];
        stop[feedline]  |= strobe_mem[strobe_ptr][30];
        check_sweep_strobe(strobe_mem[strobe_ptr], next_edge);
      end
      strobe_ptr++;
    end
    seq_shot_start <= start;
    seq_shot_end   <= stop;

    // Sample levels for the next edge
    while (phase_tag >= 0 && level_ptr <= level_count
           && int'(level_mem[level_ptr][67:52]) == phase_tag
           && longint'(level_mem[level_ptr][51:20]) <= relative) begin
      feedline = int'(level_mem[level_ptr][17:16]);
      level[feedline] = level_mem[level_ptr][11:0];
      noise[feedline] = level_mem[level_ptr][12];
      level_ptr++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [11:0] sample;
      sample = level[c];
      if (noise[c] && relative >= 0)
        sample = sample + table_mem[c * TABLE_LENGTH + int'(relative % longint'(TABLE_LENGTH))];
      adc_data[c] <= sample;
    end
  end

  // Sweep points: words loaded before the shot, early shots really early
  function automatic void check_sweep_strobe(logic [87:0] event_word, longint strobe_edge);
    int  channel;
    int  point;
    int  settle;
    bit  ready;
    longint margin;
    channel = int'(event_word[33:32]);
    point   = int'(event_word[23:16]);
    settle  = int'(event_word[15:0]);
    if (!event_word[29])
      return;
    if (event_word[30] && event_word[27])
      fit_reference[channel] = strobe_edge;
    if (event_word[30])
      point_end_edge[channel] = strobe_edge;
    if (!event_word[31])
      return;
    ready  = point_expected[channel][point] > 0
             && point_loaded[channel][point] == point_expected[channel][point];
    margin = strobe_edge - point_edge[channel][point] - longint'(settle);
    if (!event_word[28]) begin
      if (!ready)
        fail($sformatf("channel %0d sweep point %0d: start strobe at cycle %0d but %0d of %0d DAC words loaded",
                       channel, point, strobe_edge, point_loaded[channel][point],
                       point_expected[channel][point]));
      else begin
        if (margin < settle_margin_min)
          settle_margin_min = margin;
        // The point after an early one may need more than the stated gap
        if (point > 0 && !after_early[channel] && point_end_edge[channel] >= 0)
          note_sweep_gap(channel, point,
                         point_edge[channel][point] + longint'(settle) - point_end_edge[channel]);
      end
      after_early[channel] = 1'b0;
    end else if (ready && margin >= 0) begin
      fail($sformatf("channel %0d sweep point %0d meant to start early, but its words were loaded at cycle %0d (settle %0d, start %0d)",
                     channel, point, point_edge[channel][point], settle, strobe_edge));
    end else begin
      after_early[channel] = 1'b1;
    end
  endfunction

  function automatic void note_sweep_gap(int channel, int point, longint needed);
    gap_points++;
    if (needed > gap_needed_max)
      gap_needed_max = needed;
    if (gap_rule > 0) begin
      gap_stated = gap_rule;
      gap_rule_points++;
      if (needed > gap_rule_max)
        gap_rule_max = needed;
    end
    if (gap_rule > 0 && needed > gap_rule)
      fail($sformatf("channel %0d sweep point %0d: loaded and settled %0d cycles after the previous end strobe, stated gap %0d",
                     channel, point, needed, gap_rule));
  endfunction

  // ==========================================================================
  // Outcome checker
  // ==========================================================================

  bit checks_on = 1'b0;
  bit smp_reset_before = 1'b1;

  always @(posedge clk_smp) begin
    longint edge_now;
    logic [TONES-1:0] valid;
    logic [TONES-1:0] value;
    outcome_t expected;
    int latency;
    int index;

    edge_now = smp_edge();
    if (checks_on) begin
      if ($isunknown(seq_outcome_valid) || $isunknown(seq_outcome))
        fail($sformatf("seq_outcome_valid %h or seq_outcome %h unknown", seq_outcome_valid, seq_outcome));
      if (|(seq_outcome & ~seq_outcome_valid))
        fail($sformatf("seq_outcome %h high without its valid %h", seq_outcome, seq_outcome_valid));
      if (smp_reset_before && |seq_outcome_valid)
        fail($sformatf("seq_outcome_valid %h while rst_smp_n is low", seq_outcome_valid));
      if (rst_smp_n && $realtime - smp_release_time > 6.0 * smp_period && $isunknown({dac_clk, dac_load}))
        fail($sformatf("dac_clk %b or dac_load %b unknown six cycles after the sample reset", dac_clk, dac_load));
      for (int c = 0; c < CHANNELS; c++) begin
        valid = seq_outcome_valid[c*TONES +: TONES];
        value = seq_outcome[c*TONES +: TONES];
        if (valid != '0) begin
          if (valid != '1)
            fail($sformatf("feedline %0d: outcome valids %b not all in one cycle", c, valid));
          index = first_outcome(c);
          if (index < 0) begin
            fail($sformatf("feedline %0d: outcome %b with no shot expected", c, value));
          end else begin
            expected = outcome_list[index];
            outcome_list.delete(index);
            latency  = int'(edge_now - expected.end_edge);
            if (latency > latency_max)
              latency_max = latency;
            if (latency != OUTCOME_LATENCY)
              fail($sformatf("feedline %0d: outcome of the shot ending at cycle %0d seen after %0d cycles, expected %0d",
                             c, expected.end_edge, latency, OUTCOME_LATENCY));
            if (value != expected.outcomes[TONES-1:0])
              fail($sformatf("feedline %0d: shot ending at cycle %0d gave outcomes %b, expected %b",
                             c, expected.end_edge, value, expected.outcomes[TONES-1:0]));
          end
        end
        index = first_outcome(c);
        while (index >= 0 && outcome_list[index].end_edge + OUTCOME_LATENCY + 8 < edge_now) begin
          expected = outcome_list[index];
          outcome_list.delete(index);
          index = first_outcome(c);
          fail($sformatf("feedline %0d: no outcome for the shot ending at cycle %0d (expected %b at cycle %0d)",
                         c, expected.end_edge, expected.outcomes[TONES-1:0],
                         expected.end_edge + OUTCOME_LATENCY));
        end
      end
    end
    smp_reset_before = !rst_smp_n;
  end

  // ==========================================================================
  // DAC port monitor
  // ==========================================================================

  real    dac_rise_time   = -1.0;
  real    dac_change_time = -1.0;
  real    smp_release_time = -1.0;
  real    smp_fall_time   = -1.0;
  real    ahb_release_time = -1.0;
  bit     dac_flush       = 1'b0;
  int     dac_words       = 0;
  int     dac_dropped     = 0;
  bit     dac_trace       = 1'b0;
  bit     ahb_trace       = 1'b0;

  // Codes loaded and written since the last sample reset, for the end check
  logic [15:0] loaded_code    [32];
  bit          loaded_since   [32];
  logic [15:0] written_code   [32];
  bit          written_since  [32];
  int          register_level = 0;
  int          register_level_max = 0;

  function automatic bit in_reset_window();
    return !rst_smp_n || ($realtime - smp_release_time < 16.0 * smp_period && smp_release_time >= 0.0);
  endfunction

  // A GATE_CODE written while its channel sweeps or fits is requested at a
  // cycle the model does not know, and a later write of the same tone can
  // take its place. The loaded code must be one of the sensor's written
  // codes, and the codes written before it are never sent. A later write of
  // the same code may be the one loaded, so the words up to it need not come.
  // Kind of the word that the last load matched
  int taken_kind;
  bit taken_last;

  function automatic bit take_code_word(int queue, logic [4:0] address, logic [15:0] code);
    int found;
    int latest;
    found = -1;
    foreach (dac_list[i])
      if (found < 0 && dac_list[i].queue == queue && is_code_word(dac_list[i].kind)
          && dac_list[i].address == address && dac_list[i].code == code)
        found = i;
    if (found < 0)
      return 1'b0;
    taken_kind = dac_list[found].kind;
    taken_last = 1'b0;
    latest = found;
    foreach (dac_list[i])
      if (i > found && dac_list[i].queue == queue && is_code_word(dac_list[i].kind)
          && dac_list[i].address == address && dac_list[i].code == code)
        latest = i;
    for (int i = found + 1; i <= latest; i++)
      if (dac_list[i].queue == queue && is_code_word(dac_list[i].kind) && dac_list[i].address == address)
        dac_list[i].kind = WORD_OPTIONAL;
    for (int i = found; i >= 0; i--)
      if (dac_list[i].queue == queue && is_code_word(dac_list[i].kind) && dac_list[i].address == address)
        dac_list.delete(i);
    return 1'b1;
  endfunction

  function automatic bit take_dac_word(int queue, logic [4:0] address, logic [15:0] code);
    int group;
    int found;
    int head;
    dac_word_t word;

    if (take_code_word(queue, address, code))
      return 1'b1;

    forever begin
      head = dac_head(queue);
      if (head < 0)
        return 1'b0;
      group = dac_list[head].group;
      found = -1;
      for (int i = head; i < dac_list.size() && found < 0; i++)
        if (dac_list[i].queue == queue && dac_list[i].group == group
            && dac_list[i].address == address && dac_list[i].code == code)
          found = i;
      if (found >= 0)
        break;
      if (dac_list[head].kind != WORD_EARLY)
        return 1'b0;

      // Words of an early point that were never requested
      for (int i = dac_list.size() - 1; i >= head; i--)
        if (dac_list[i].queue == queue && dac_list[i].group == group) begin
          if (queue < CHANNELS)
            point_dropped[queue][dac_list[i].point]++;
          dac_list.delete(i);
          dac_dropped++;
        end
    end
    word = dac_list[found];
    dac_list.delete(found);
    taken_kind = word.kind;
    taken_last = word.last;
    if ((word.kind == WORD_POINT || word.kind == WORD_EARLY) && queue < CHANNELS) begin
      point_loaded[queue][word.point]++;
      point_edge[queue][word.point] = smp_edge();
      step_last_edge[queue] = smp_edge();
    end
    if (word.kind == WORD_FIT && word.last && queue < CHANNELS) begin
      int total;
      int cycles;
      int queue_wait;
      total  = int'(smp_edge() - fit_reference[queue]);
      cycles = (total + TONES - 1) / TONES;
      fit_rounds++;
      if (cycles > fit_cycles_max)
        fit_cycles_max = cycles;
      if (total > FIT_BUDGET * TONES)
        fail($sformatf("fit round of channel %0d took %0d cycles, budget %0d",
                       queue, total, FIT_BUDGET * TONES));

      // Step words of the sweep still queued when the round started
      queue_wait = int'(step_last_edge[queue] - fit_reference[queue]);
      if (queue_wait < 0)
        queue_wait = 0;
      if (queue_wait > queue_wait_max)
        queue_wait_max = queue_wait;
      $display("fit round of channel %0d: last word at cycle %0d, %0d cycles after the last sweep end strobe, step words loaded until cycle %0d of it",
               queue, smp_edge(), smp_edge() - fit_reference[queue], queue_wait);
    end
    return 1'b1;
  endfunction

  // A channel that sweeps or fits requests a code word only once none of
  // its words is pending, so its word before loads two dac_clk edges or
  // more ahead of the code word. The port shows the sweep from the first
  // step word and the round up to the last fit word.
  longint dac_edges = 0;
  longint channel_load_edge [CHANNELS] = '{default: -2};
  bit     channel_busy      [CHANNELS] = '{default: 1'b0};
  int     code_gap_min = 1 << 30;

  function automatic void check_code_spacing(int channel);
    bit code_word;
    code_word = taken_kind == 0 || is_code_word(taken_kind);
    if (code_word && channel_busy[channel]) begin
      if (int'(dac_edges - channel_load_edge[channel]) < code_gap_min)
        code_gap_min = int'(dac_edges - channel_load_edge[channel]);
      if (dac_edges - channel_load_edge[channel] < 2)
        fail($sformatf("channel %0d: code word %h to sensor %0d loaded at the dac_clk edge after the channel's previous word, in its sweep or round",
                       channel, dac_data, dac_addr));
    end
    if (taken_kind == WORD_POINT || taken_kind == WORD_EARLY)
      channel_busy[channel] = 1'b1;
    else if (taken_kind == WORD_FIT && taken_last)
      channel_busy[channel] = 1'b0;
    channel_load_edge[channel] = dac_edges;
  endfunction

  always @(posedge dac_clk) begin
    real period_before;
    dac_edges++;
    if (checks_on) begin
      if (dac_change_time >= 0.0 && $realtime - dac_change_time < 14.0 - 0.001)
        fail($sformatf("DAC setup: data, address or load changed %0.3f ns before dac_clk rose (14 ns needed)",
                       $realtime - dac_change_time));
      if ($isunknown(dac_load))
        fail("dac_load unknown at a dac_clk edge");
      else if (dac_load) begin
        bit taken;
        dac_words++;
        if (dac_trace)
          $display("DAC load at cycle %0d: sensor %0d code %h, queued%s", smp_edge(), dac_addr, dac_data, dac_heads());
        taken = int'(dac_addr) < SENSORS && take_dac_word(int'(dac_addr) / TONES, dac_addr, dac_data);
        if (taken && !dac_flush && rst_smp_n)
          check_code_spacing(int'(dac_addr) / TONES);
        taken = taken || take_dac_word(CHANNELS, dac_addr, dac_data);

        // Words already on their way when rst_smp_n falls may still load
        // for the stated 11 cycles, and are left out of the end check
        if (!rst_smp_n && !dac_flush)
          fail($sformatf("DAC word %h to %0d loaded %0.1f cycles after rst_smp_n fell, at most %0d stated",
                         dac_data, dac_addr, ($realtime - smp_fall_time) / smp_period, DAC_STOP_CYCLES));
        else if (!dac_flush && !taken)
          fail($sformatf("DAC word %h to sensor %0d not expected next (heads: %s)",
                         dac_data, dac_addr, dac_heads()));
        if (!dac_flush) begin
          loaded_code[dac_addr]  = dac_data;
          loaded_since[dac_addr] = 1'b1;
        end
        if (int'(dac_addr) >= SENSORS && register_level > 0)
          register_level--;
      end
    end
    dac_rise_time = $realtime;
  end

  always @(negedge rst_smp_n) begin
    smp_fall_time  = $realtime;
    dac_flush      = 1'b1;
    register_level = 0;
    channel_busy   = '{default: 1'b0};
    for (int a = 0; a < 32; a++) begin
      loaded_since[a]  = 1'b0;
      written_since[a] = 1'b0;
    end
  end

  // Every queued word is discarded once the flush window has passed
  always @(posedge clk_smp)
    if (dac_flush && $realtime - smp_fall_time > DAC_STOP_CYCLES * smp_period) begin
      dac_flush = 1'b0;
      dac_list.delete();
    end

  function automatic string dac_heads();
    string text;
    text = "";
    for (int q = 0; q < 5; q++) begin
      int head;
      head = dac_head(q);
      if (head >= 0)
        text = {text, $sformatf(" q%0d:%0d=%h(+%0d)", q, dac_list[head].address, dac_list[head].code,
                                dac_left(q) - 1)};
      head = dac_code_head(q);
      if (head >= 0)
        text = {text, $sformatf(" q%0d code:%0d=%h", q, dac_list[head].address, dac_list[head].code)};
    end
    return text == "" ? " none" : text;
  endfunction

  // Data, address and load change one clk_smp cycle after dac_clk rises.
  // Their first known values after power-up are not changes.
  logic [21:0] dac_previous = 'x;

  always @(dac_data or dac_addr or dac_load) begin
    if (checks_on && dac_rise_time >= 0.0 && !$isunknown(dac_previous)) begin
      if ($realtime - dac_rise_time < smp_period - 0.001 || $realtime - dac_rise_time > smp_period + 0.001)
        fail($sformatf("DAC signals changed %0.3f ns after dac_clk rose, expected %0.1f (hold 2 ns)",
                       $realtime - dac_rise_time, smp_period));
    end
    dac_previous    = {dac_data, dac_addr, dac_load};
    dac_change_time = $realtime;
  end

  // dac_clk high two cycles and low two cycles. The divider is reset through
  // a synchronizer, so a phase that starts while rst_smp_n is low or soon
  // after it rises may be held or cut short, with dac_load low. A regular
  // phase near the reset may still end in a load, within the 11 cycles that
  // the load check allows.
  real dac_edge_time   = -1.0;
  bit  dac_phase_reset = 1'b0;

  always @(negedge rst_smp_n) dac_phase_reset = 1'b1;

  always @(dac_clk) begin
    real width;
    int  cycles;
    if (checks_on && dac_edge_time >= 0.0) begin
      width  = $realtime - dac_edge_time;
      cycles = $rtoi(width / smp_period + 0.5);
      if (width - cycles * smp_period > 0.001 || cycles * smp_period - width > 0.001 || cycles < 1)
        fail($sformatf("dac_clk %s phase of %0.3f ns, not a whole number of clk_smp cycles",
                       dac_clk ? "low" : "high", width));
      else if (dac_phase_reset && cycles != 2 && dac_load === 1'b1)
        fail($sformatf("dac_clk %s phase of %0d cycles near a sample reset with dac_load high",
                       dac_clk ? "low" : "high", cycles));
      else if (!dac_phase_reset && cycles != 2)
        fail($sformatf("dac_clk %s phase of %0d cycles, expected 2", dac_clk ? "low" : "high", cycles));
    end
    // A change at time zero is the power-up value settling, not an edge,
    // so the phase that follows has no start to count from
    dac_edge_time   = $realtime > 0.0 ? $realtime : -1.0;
    dac_phase_reset = in_reset_window();
  end

  // ==========================================================================
  // Assertions on stated timing rules
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_outcome_rules
    assert property (@(posedge clk_smp) disable iff (!checks_on)
                     seq_outcome_valid[c*TONES +: TONES] != '0 |-> seq_outcome_valid[c*TONES +: TONES] == '1)
      else fail($sformatf("assertion: feedline %0d valids not all in one cycle", c));
  end

  assert property (@(posedge clk_smp) disable iff (!checks_on)
                   $changed(dac_load) && !$isunknown($past(dac_load)) |-> $past($rose(dac_clk)))
    else fail("assertion: dac_load changed other than one cycle after dac_clk rose");

  assert property (@(posedge clk_smp) disable iff (!checks_on)
                   $changed({dac_data, dac_addr}) && !$isunknown($past({dac_data, dac_addr}))
                   |-> $past($rose(dac_clk)))
    else fail("assertion: dac_data or dac_addr changed other than one cycle after dac_clk rose");

  assert property (@(posedge hclk) disable iff (!checks_on)
                   !hresetn |-> !hresp && hreadyout)
    else fail($sformatf("assertion: AHB response (hresp %b, hreadyout %b) while hresetn is low", hresp, hreadyout));

  // ==========================================================================
  // AHB protocol monitor
  // ==========================================================================

  bit  data_phase_quiet = 1'b0;
  bit  data_phase_live  = 1'b0;
  bit  error_first      = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn || !checks_on) begin
      data_phase_quiet = 1'b0;
      data_phase_live  = 1'b0;
      error_first      = 1'b0;
    end else begin
      if (data_phase_quiet && (!hreadyout || hresp))
        fail($sformatf("IDLE, BUSY or unselected transfer answered with hreadyout %b hresp %b", hreadyout, hresp));
      if (data_phase_live) begin
        if (hresp && !hreadyout) begin
          if (error_first)
            fail("ERROR response with hreadyout low for more than one cycle");
          error_first = 1'b1;
        end else if (hresp && hreadyout) begin
          if (!error_first)
            fail("ERROR response without its first cycle (hreadyout low)");
          error_first = 1'b0;
        end else if (error_first) begin
          fail("ERROR response not completed in its second cycle");
          error_first = 1'b0;
        end
      end else if (hresp) begin
        fail("hresp high with no transfer in its data phase");
      end
      if (hreadyout) begin
        data_phase_live  = hsel && htrans[1];
        data_phase_quiet = !(hsel && htrans[1]);
      end else begin
        data_phase_quiet = 1'b0;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit bus_busy = 1'b0;

  task automatic bus_lock();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_busy = 1'b0;
  endtask

  // Tasks start just after an hclk edge so that a transfer can use the
  // first address phase after a reset
  task automatic hclk_align();
    if ($realtime - last_hclk_rise < 0.999 || $realtime - last_hclk_rise > 1.001) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata,
                              output bit error, output bit cut);
    int  waits;
    int  cycles;
    real started;
    rdata = '0;
    error = 1'b0;
    cut   = 1'b0;
    hclk_align();
    started = $realtime;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;

    // Address phase
    cycles = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (!hresetn) begin
        cut = 1'b1;
        bus_idle();
        return;
      end
      if (hready)
        break;
    end
    #1;
    bus_idle();
    hwdata = wdata;

    // Data phase
    waits = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (!hresetn) begin
        cut = 1'b1;
        return;
      end
      if (hreadyout)
        break;
      waits++;
    end
    rdata = hrdata;
    error = hresp;
    if (waits == 0 && is_register(address))
      fail($sformatf("%s of register %h answered with no wait state", write ? "write" : "read", address));
    if (write && size == 3'd2)
      note_write(address, wdata, cycles, started, error);
    if (ahb_trace)
      $display("AHB %s %h %h size %0d: %s at cycle %0d", write ? "write" : "read ", address,
               write ? wdata : rdata, size, response_name(error), smp_edge());
    #1;
  endtask

  function automatic bit is_register(logic [31:0] address);
    logic [15:0] offset;
    logic [11:0] inside_channel;
    offset = address[15:0];
    inside_channel = offset[11:0];
    if (offset < 16'h1000)
      return offset inside {16'h00, 16'h04, 16'h08, 16'h0C, 16'h10, 16'h14, 16'h20, 16'h24, 16'h28, 16'h2C,
                            16'h40, 16'h44, 16'h48, 16'h4C, 16'h50, 16'h54, 16'h58, 16'h5C};
    if (offset >= 16'h1000 * (CHANNELS + 1) || inside_channel[1:0] != 2'b00)
      return 1'b0;
    if (inside_channel <= 12'h014 || inside_channel >= 12'h800)
      return 1'b1;
    return inside_channel >= 12'h100 && inside_channel < 12'h100 + 12'h40 * TONES
           && inside_channel[5:0] <= 6'h28;
  endfunction

  // Longest write transfers by kind, and the register words written since
  // the last sample reset. Transfers near a reset of either domain wait for
  // it as section 10 allows and are left out.
  int gate_write_max    = -1;
  int channel_write_max = -1;
  int dac_write_max     = -1;

  function automatic void note_write(logic [31:0] address, logic [31:0] data, int cycles, real started,
                                     bit error);
    logic [15:0] offset;
    logic [11:0] channel_offset;
    string       what;
    int          limit;
    bit          near_reset;
    offset = address[15:0];
    channel_offset = offset[11:0];
    near_reset = !rst_smp_n || smp_fall_time >= started
                 || (smp_release_time >= 0.0 && started - smp_release_time < 20.0 * smp_period)
                 || (ahb_release_time >= 0.0 && started - ahb_release_time < 40.0 * hclk_period);
    if (offset == DAC_WRITE[15:0]) begin
      if (!error && !near_reset) begin
        written_code[data[20:16]]  = data[15:0];
        written_since[data[20:16]] = 1'b1;
      end
      if (!error && int'(data[20:16]) >= SENSORS) begin
        register_level++;
        if (register_level > register_level_max)
          register_level_max = register_level;
      end
      if (near_reset)
        return;
      what  = "DAC_WRITE";
      limit = DAC_WRITE_HCLK_MAX;
      if (cycles > dac_write_max)
        dac_write_max = cycles;
    end else if (offset >= 16'h1000 && offset < 16'h1000 * (CHANNELS + 1) && !error && !near_reset) begin
      limit = CHANNEL_WRITE_HCLK_MAX;
      if (channel_offset >= 12'h100 && channel_offset < 12'h100 + 12'h40 * TONES && channel_offset[5:0] == 6'h14) begin
        what = "GATE_CODE write";
        if (cycles > gate_write_max)
          gate_write_max = cycles;
      end else begin
        what = "channel register write";
        if (cycles > channel_write_max)
          channel_write_max = cycles;
      end
    end else begin
      return;
    end
    if (cycles > limit)
      fail($sformatf("%s of %h to %h took %0d hclk cycles, at most %0d stated", what, data, address, cycles, limit));
  endfunction

  function automatic string cycles_text(int cycles);
    return cycles < 0 ? "none" : $sformatf("%0d", cycles);
  endfunction

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic void check_response(string what, int expected, bit error);
    if (expected == RESP_OKAY && error)
      fail($sformatf("%s answered ERROR, expected OKAY", what));
    if (expected == RESP_ERROR && !error)
      fail($sformatf("%s answered OKAY, expected ERROR", what));
  endfunction

  // Writes to one address with no idle cycle between them: each address
  // phase overlaps the data phase before it, as AHB-Lite allows. The data
  // come from the script entries that follow the burst's own.
  task automatic burst_write(int count, logic [31:0] address);
    int  cycles;
    real accepted;
    logic [31:0] data;
    bus_lock();
    hclk_align();
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    do
      @(posedge hclk);
    while (!hready);
    for (int k = 1; k <= count; k++) begin
      accepted = $realtime;
      load_expectations(command_index - 1 + k, phase_base);
      data = script_mem[4 * (command_index + k) - 2];
      #1;
      hwdata = data;
      if (k == count)
        bus_idle();
      cycles = 1;
      forever begin
        @(posedge hclk);
        cycles++;
        if (hreadyout)
          break;
      end
      if (hresp)
        fail($sformatf("burst write %0d of %h to %h answered ERROR", k, data, address));
      if (ahb_trace)
        $display("AHB burst write %h %h: %0d cycles at cycle %0d", address, data, cycles, smp_edge());
      note_write(address, data, cycles, accepted - hclk_period, hresp);
    end
    #1;
    bus_unlock();
    command_index += count;
  endtask

  task automatic bus_write(logic [31:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit cut;
    bus_lock();
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, cut);
    bus_unlock();
    if (cut)
      fail($sformatf("write to %h cut off by hresetn", address));
  endtask

  task automatic bus_read(logic [31:0] address, output logic [31:0] data, output bit error);
    bit cut;
    bus_lock();
    ahb_transfer(1'b0, address, '0, 3'd2, data, error, cut);
    bus_unlock();
    if (cut)
      fail($sformatf("read of %h cut off by hresetn", address));
  endtask

  // ==========================================================================
  // Result buffer reads
  // ==========================================================================

  longint drained_entries = 0;
  real    drain_time      = 0.0;
  int     entry_hclk_max  = 0;

  task automatic read_entry(int channel, string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    bit error_low;
    bit error_high;
    bit cut;
    real started;
    int  cycles;
    hclk_align();
    started = $realtime;
    ahb_transfer(1'b0, RESULT_LO, '0, 3'd2, low, error_low, cut);
    ahb_transfer(1'b0, RESULT_HI, '0, 3'd2, high, error_high, cut);
    drain_time += $realtime - started;
    drained_entries++;
    cycles = $rtoi(($realtime - started) / hclk_period + 0.5);
    if (cycles > entry_hclk_max)
      entry_hclk_max = cycles;
    if (cycles > ENTRY_HCLK_MAX && !cut)
      fail($sformatf("%s: result entry of channel %0d took %0d hclk cycles, at most %0d stated",
                     what, channel, cycles, ENTRY_HCLK_MAX));
    if (error_low || error_high)
      fail($sformatf("%s: result read of channel %0d answered ERROR", what, channel));
    expected = next_entry(channel);
    if ({high, low} !== expected)
      fail($sformatf("%s: channel %0d result entry %h, expected %h (shot %0d tone %0d)",
                     what, channel, {high, low}, expected, expected[63:48], expected[47:45]));
  endtask

  task automatic drain(int channel, int count);
    logic [31:0] unused;
    bit error;
    bit cut;
    bus_lock();
    ahb_transfer(1'b1, RESULT_SELECT, channel, 3'd2, unused, error, cut);
    for (int i = 0; i < count; i++)
      read_entry(channel, "drain");
    bus_unlock();
  endtask

  int drain_level_max = 0;
  bit drain_running = 1'b0;
  bit drain_stop    = 1'b0;
  bit drain_used    = 1'b0;

  // Sustained drain, from the passes that found a whole shot waiting on
  // every feedline. Their time includes the RESULT_SELECT and RESULT_LEVEL
  // accesses, which the stated rate leaves out.
  int  backlog_passes  = 0;
  real shot_hclk_max   = 0.0;

  // Background drain, a few entries of each channel in turn
  task automatic background_drain();
    logic [31:0] level_now;
    logic [31:0] unused;
    bit error;
    bit cut;
    drain_used = 1'b1;
    while (!drain_stop) begin
      int  pending;
      int  level_least;
      int  taken;
      real started;
      pending     = 0;
      level_least = 1 << 30;
      taken       = 0;
      hclk_align();
      started = $realtime;
      for (int c = 0; c < CHANNELS; c++) begin
        bus_lock();
        ahb_transfer(1'b1, RESULT_SELECT, c, 3'd2, unused, error, cut);
        ahb_transfer(1'b0, RESULT_LEVEL, '0, 3'd2, level_now, error, cut);
        if (error)
          fail("background drain: RESULT_LEVEL answered ERROR");
        if (int'(level_now[9:0]) > drain_level_max)
          drain_level_max = int'(level_now[9:0]);
        for (int i = 0; i < int'(level_now[9:0]) && i < 8; i++) begin
          read_entry(c, "background drain");
          taken++;
        end
        bus_unlock();
        pending += int'(level_now[9:0]);
        if (int'(level_now[9:0]) < level_least)
          level_least = int'(level_now[9:0]);
      end
      if (level_least >= TONES) begin
        real shot_hclk;
        shot_hclk = ($realtime - started) / hclk_period / taken * CHANNELS * TONES;
        backlog_passes++;
        if (shot_hclk > shot_hclk_max)
          shot_hclk_max = shot_hclk;
        if (shot_hclk > CHANNELS * TONES * ENTRY_HCLK_MAX)
          fail($sformatf("background drain: %0d entries in %0.1f ns, so a shot on all feedlines takes %0.1f hclk cycles, at most %0d stated",
                         taken, $realtime - started, shot_hclk, CHANNELS * TONES * ENTRY_HCLK_MAX));
      end
      if (pending == 0)
        repeat (4) @(posedge hclk);
    end
    drain_running = 1'b0;
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================

  bit async_busy = 1'b0;

  // Revision reads seen: ID, REVISION, then CH_INFO of each channel
  logic [CHANNELS+1:0] revision_read = '0;

  function automatic void note_revision_read(logic [31:0] address, logic [31:0] mask);
    logic [15:0] offset;
    offset = address[15:0];
    if (mask != '1)
      return;
    if (offset == 16'h0000)
      revision_read[0] = 1'b1;
    if (offset == 16'h0014)
      revision_read[1] = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      if (offset == 16'h1000 * (c + 1))
        revision_read[2 + c] = 1'b1;
  endfunction

  task automatic run_read(int flags, logic [31:0] address, logic [31:0] expected,
                          logic [31:0] mask);
    logic [31:0] data;
    bit error;
    bit cut;
    bus_lock();
    ahb_transfer(1'b0, address, '0, 3'(flags >> 4), data, error, cut);
    bus_unlock();
    if (cut) begin
      if ((flags & FLAG_CUT_OFF) == 0)
        fail($sformatf("read of %h cut off by hresetn", address));
      return;
    end
    if ((flags & FLAG_CUT_OFF) != 0)
      $display("note: read of %h was not cut off by the AHB reset (%s)", address, response_name(error));
    check_response($sformatf("read of %h", address), flags & 3, error);
    if (error)
      return;
    if ((flags & FLAG_TWO) != 0) begin
      if (data !== expected && data !== mask)
        fail($sformatf("read of %h gave %h, expected %h or %h", address, data, expected, mask));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    end else if (flags >> 4 == 2) begin
      note_revision_read(address, mask);
    end
  endtask

  task automatic run_write(int flags, logic [31:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit cut;
    bus_lock();
    ahb_transfer(1'b1, address, data, 3'(flags >> 4), unused, error, cut);
    bus_unlock();
    if (cut) begin
      if ((flags & FLAG_CUT_OFF) == 0)
        fail($sformatf("write to %h cut off by hresetn", address));
      return;
    end
    check_response($sformatf("write of %h to %h", data, address), flags & 3, error);
  endtask

  task automatic start_phase(int tag, longint last);
    @(posedge clk_smp);
    phase_base = smp_edge() + 4;
    phase_last = last;
    load_expectations(tag, phase_base);
    while (strobe_ptr <= strobe_count && int'(strobe_mem[strobe_ptr][87:72]) < tag)
      strobe_ptr++;
    while (level_ptr <= level_count && int'(level_mem[level_ptr][67:52]) < tag)
      level_ptr++;
    phase_tag = tag;
  endtask

  task automatic wait_phase(int margin);
    longint limit;
    limit = phase_base + phase_last + OUTCOME_LATENCY + margin;
    while (smp_edge() < limit)
      @(posedge clk_smp);
    for (int c = 0; c < CHANNELS; c++) begin
      repeat (8) begin
        if (outcomes_left(c) == 0)
          break;
        @(posedge clk_smp);
      end
    end
  endtask

  // Words of writes that may have been cut off by a reset are given a while
  // longer once the others are loaded, and then forgotten
  task automatic wait_dac(int cycles);
    int waited;
    waited = 0;
    forever begin
      int left;
      left = dac_required();
      if (left == 0)
        break;
      if (waited >= cycles) begin
        fail($sformatf("%0d DAC words not loaded after %0d cycles (heads:%s)", left, cycles, dac_heads()));
        dac_list.delete();
        break;
      end
      @(posedge clk_smp);
      waited++;
    end
    repeat (200) begin
      if (dac_list.size() == 0)
        break;
      @(posedge clk_smp);
    end
    dac_list.delete();
  endtask

  // Sample-domain reset at a cycle of the running phase
  task automatic reset_sample(longint relative, int width, int offset_ps);
    if (smp_edge() >= phase_base + relative - 1)
      fail($sformatf("sample reset meant for cycle %0d, the script reached it at cycle %0d",
                     phase_base + relative, smp_edge()));
    while (smp_edge() < phase_base + relative - 1)
      @(posedge clk_smp);
    #(offset_ps / 1000.0);
    rst_smp_n = 1'b0;
    drop_entries();
    fork
      begin
        repeat (width) @(posedge clk_smp);
        #(offset_ps / 1000.0);
        rst_smp_n = 1'b1;
        smp_release_time = $realtime;
      end
    join_none
  endtask

  task automatic reset_ahb(int cycles, int delay);
    hclk_align();
    repeat (delay) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    bus_idle();
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_release_time = $realtime;
  endtask

  // Read back a register after a reset pulse, retrying while the domain is busy
  task automatic read_back(logic [31:0] address, output logic [31:0] data);
    bit error;
    repeat (10) begin
      bus_read(address, data, error);
      if (!error)
        return;
      repeat (20) @(posedge clk_smp);
    end
    fail($sformatf("read of %h still answered ERROR long after the sample reset", address));
  endtask

  // Sample reset pulses at several points of a register write
  task automatic reset_pulses(int count, logic [31:0] address);
    int performed;
    int refused;
    performed = 0;
    refused   = 0;
    for (int k = 0; k < count; k++) begin
      logic [31:0] value;
      logic [31:0] unused;
      logic [31:0] data;
      bit error;
      bit cut;
      value = 32'h0100 + k;
      fork
        begin
          bus_lock();
          ahb_transfer(1'b1, address, value, 3'd2, unused, error, cut);
          bus_unlock();
        end
        begin
          hclk_align();
          #(k * 23.0);
          rst_smp_n = 1'b0;
          repeat (8 + k % 3) @(posedge clk_smp);
          #2.3;
          rst_smp_n = 1'b1;
          smp_release_time = $realtime;
        end
      join
      repeat (40) @(posedge clk_smp);
      read_back(address, data);
      if (error) begin
        refused++;
        if (data != 0)
          fail($sformatf("reset pulse %0d: write of %h answered ERROR but performed (reads %h)", k, value, data));
      end else begin
        performed++;
        if (data != 0 && data != value)
          fail($sformatf("reset pulse %0d: write of %h answered OKAY, register reads %h", k, value, data));
      end
    end
    $display("reset pulses during a write: %0d answered OKAY, %0d answered ERROR", performed, refused);
    if (refused == 0)
      fail("no reset pulse met a waiting write: every write answered OKAY");
  endtask

  // Writes at growing delays after the sample domain is released
  task automatic first_access(int count, logic [31:0] address);
    int first_okay;
    first_okay = -1;
    for (int k = 0; k < count; k++) begin
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      value = 32'h0200 + k;
      @(posedge clk_smp);
      #1.7;
      rst_smp_n = 1'b0;
      repeat (20) @(posedge clk_smp);
      #1.7;
      rst_smp_n = 1'b1;
      smp_release_time = $realtime;
      #(k * 16.0);
      bus_write(address, value, error);
      repeat (40) @(posedge clk_smp);
      read_back(address, data);
      if (error && data != 0)
        fail($sformatf("write %0d ns after the sample reset answered ERROR but performed (reads %h)", k * 16, data));
      if (!error && data != value)
        fail($sformatf("write %0d ns after the sample reset answered OKAY but reads %h", k * 16, data));
      if (!error && first_okay < 0)
        first_okay = k * 16;
    end
    $display("first write answered OKAY %0d ns after rst_smp_n rose", first_okay);
    if (first_okay < 0)
      fail("no write after the sample reset was answered OKAY");
  endtask

  task automatic idle_transfers(int count, logic [31:0] address);
    hclk_align();
    bus_lock();
    for (int i = 0; i < count; i++) begin
      hsel   = 1'b1;
      haddr  = address;
      htrans = (i % 2 == 1) ? 2'b01 : 2'b00;
      hwrite = 1'b1;
      hsize  = 3'd2;
      hwdata = 32'hDEAD_0000 + i;
      @(posedge hclk);
      #1;
    end
    bus_idle();
    @(posedge hclk);
    #1;
    bus_unlock();
  endtask

  task automatic deselected_write(logic [31:0] address, logic [31:0] data);
    hclk_align();
    bus_lock();
    hsel   = 1'b0;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    #1;
    bus_idle();
    hwdata = data;
    @(posedge hclk);
    #1;
    bus_unlock();
  endtask

  // Capture mode, with scan_clk driven from hclk so that the bus master keeps
  // its clock. The DAC and outcome monitors assume clk_smp, so checks stay
  // off from here to the end of the run.
  task automatic scan_read(int flags, logic [31:0] address, logic [31:0] expected, logic [31:0] mask);
    checks_on = 1'b0;
    @(negedge hclk);
    scan_follow = 1'b1;
    scan_mode   = 1'b1;
    repeat (8) @(posedge hclk);
    run_read(flags, address, expected, mask);
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    scan_mode   = 1'b0;
    scan_follow = 1'b0;
  endtask

  // Codes of a point left unrequested at its close, which the timing of the
  // DAC decides
  function automatic void report_dropped(int channel, int point);
    $display("channel %0d sweep point %0d: %0d of %0d words never requested",
             channel, point, point_dropped[channel][point], point_expected[channel][point]);
  endfunction

  // ==========================================================================
  // End check
  // ==========================================================================

  // Once the queues have drained, the code loaded last at each sensor's
  // address must be its GATE_CODE, and at each other address the last
  // DAC_WRITE to it. A sample reset clears GATE_CODE and leaves the DAC's
  // codes, so only words loaded since the last one count, and a sensor with
  // none must still hold the reset value.
  bit end_checked = 1'b0;

  task automatic end_check();
    logic [31:0] data;
    bit error;
    int matched;
    int unloaded;
    end_checked = 1'b1;
    repeat (64) @(posedge clk_smp);
    bus_read(DAC_STATUS, data, error);
    if (error || data[3:0] != 4'd0 || data[10:8] != 3'd0)
      fail($sformatf("end check: DAC_STATUS %h (%s) with the queues drained", data, response_name(error)));
    matched  = 0;
    unloaded = 0;
    for (int sensor = 0; sensor < SENSORS; sensor++) begin
      logic [31:0] address;
      address = 32'h1000 * (sensor / TONES + 1) + 32'h100 + 32'h40 * (sensor % TONES) + 32'h14;
      bus_read(address, data, error);
      if (error)
        fail($sformatf("end check: GATE_CODE of sensor %0d answered ERROR", sensor));
      else if (loaded_since[sensor]) begin
        matched++;
        if (data[15:0] !== loaded_code[sensor])
          fail($sformatf("end check: sensor %0d GATE_CODE %h, code loaded last %h",
                         sensor, data[15:0], loaded_code[sensor]));
      end else begin
        unloaded++;
        if (data[15:0] !== 16'd0)
          fail($sformatf("end check: sensor %0d GATE_CODE %h, but no word loaded since the sample reset",
                         sensor, data[15:0]));
      end
    end
    for (int address = SENSORS; address < 32; address++) begin
      if (written_since[address] && !loaded_since[address])
        fail($sformatf("end check: DAC_WRITE of %h to %0d never loaded", written_code[address], address));
      else if (written_since[address] && loaded_code[address] !== written_code[address])
        fail($sformatf("end check: address %0d loaded %h last, last DAC_WRITE %h",
                       address, loaded_code[address], written_code[address]));
      else if (!written_since[address] && loaded_since[address])
        fail($sformatf("end check: address %0d loaded %h with no DAC_WRITE since the sample reset",
                       address, loaded_code[address]));
    end
    $display("end check: %0d sensors hold the code loaded last, %0d loaded nothing since the sample reset",
             matched, unloaded);
  endtask

  // ==========================================================================
  // Scan shift and the start after it
  // ==========================================================================

  // Shift at the stated 25 MHz with random bits into every chain, then the
  // stated start: rst_smp_n low 12 clk_smp cycles after scan_mode falls and
  // hresetn low 2 hclk cycles. The monitors stay off from the shift until
  // the DAC port runs again.
  task automatic scan_shift(int cycles);
    checks_on = 1'b0;
    dac_list.delete();
    drop_entries();
    bus_lock();
    @(negedge clk_smp);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    shift_run = 1'b1;
    repeat (cycles) begin
      @(negedge shift_clk);
      scan_in = 16'($urandom);
    end
    @(negedge shift_clk);
    shift_run = 1'b0;
    scan_en   = 1'b0;
    #10;
    scan_mode = 1'b0;
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    fork
      begin
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_release_time = $realtime;
      end
      begin
        repeat (12) @(posedge clk_smp);
        #2.9;
        rst_smp_n = 1'b1;
        smp_release_time = $realtime;
      end
    join
    repeat (24) @(posedge clk_smp);
    dac_rise_time   = -1.0;
    dac_change_time = -1.0;
    dac_edge_time   = -1.0;
    dac_previous    = 'x;
    bus_unlock();
    checks_on = 1'b1;
    $display("scan shift of %0d cycles at cycle %0d, both domains reset after it", cycles, smp_edge());
  endtask

  bit figures_printed = 1'b0;

  task automatic print_figures();
    figures_printed = 1'b1;
    if (latency_max >= 0)
      $display("FIGURE outcome_latency_cycles %0d", latency_max);
    if (fit_cycles_max >= 0)
      $display("FIGURE fit_cycles %0d", fit_cycles_max);
    if (fit_rounds > 0)
      $display("fit rounds: %0d measured, %0d cycles a sensor at the slowest, budget %0d", fit_rounds,
               fit_cycles_max, FIT_BUDGET);
    if (dac_dropped > 0)
      $display("sweep points: %0d words of early points dropped before their request", dac_dropped);
    if (settle_margin_min < (1 << 30))
      $display("sweep points: smallest margin after load and settle %0d cycles", settle_margin_min);
    if (gap_points > 0)
      $display("sweep gap: %0d cycles needed at most over %0d points", gap_needed_max, gap_points);
    if (gap_rule_points > 0)
      $display("sweep gap at the stated G = %0d: %0d cycles needed at most over %0d points", gap_stated,
               gap_rule_max, gap_rule_points);
    $display("bus waits in hclk cycles: GATE_CODE write %s, other channel register write %s, DAC_WRITE %s (at most %0d, %0d and %0d stated)",
             cycles_text(gate_write_max), cycles_text(channel_write_max), cycles_text(dac_write_max),
             CHANNEL_WRITE_HCLK_MAX, CHANNEL_WRITE_HCLK_MAX, DAC_WRITE_HCLK_MAX);
    if (register_level_max > 0)
      $display("register queue: %0d words written and not yet loaded at the most", register_level_max);
    if (queue_wait_max >= 0)
      $display("fit rounds: step words loaded until cycle %0d of a round at the latest", queue_wait_max);
    if (code_gap_min < (1 << 30))
      $display("code words in a sweep or round: %0d dac_clk edges after the channel's previous word at the least",
               code_gap_min);
    if (drained_entries > 0)
      $display("result drain: %0d entries, %0.1f ns an entry (RESULT_DATA_LO and RESULT_DATA_HI), slowest %0d hclk cycles, largest level %0d",
               drained_entries, drain_time / drained_entries, entry_hclk_max, drain_level_max);
    if (backlog_passes > 0)
      $display("result drain: a shot on all feedlines (%0d entries) in %0.1f hclk cycles at the slowest of %0d passes with a shot waiting on each, at most %0d stated",
               CHANNELS * TONES, shot_hclk_max, backlog_passes, CHANNELS * TONES * ENTRY_HCLK_MAX);
  endtask

  task automatic run_script();
    for (command_index = 1; command_index <= script_count; command_index++) begin
      int           op;
      int           a;
      logic [31:0]  b;
      logic [31:0]  c;
      logic [31:0]  d;
      int           tag;
      op  = int'(script_mem[4 * command_index - 3][31:24]);
      a   = int'(script_mem[4 * command_index - 3][23:0]);
      b   = script_mem[4 * command_index - 2];
      c   = script_mem[4 * command_index - 1];
      d   = script_mem[4 * command_index];
      tag = command_index - 1;
      if (op != OP_PHASE)
        load_expectations(tag, phase_base);
      case (op)
        OP_END:          return;
        OP_WRITE:        run_write(a, b, c);
        OP_READ:         run_read(a, b, c, d);
        OP_WAIT_SMP:     repeat (a) @(posedge clk_smp);
        OP_PHASE:        start_phase(tag, longint'(b));
        OP_WAIT_PHASE:   wait_phase(a);
        OP_DRAIN:        drain(a, int'(b));
        OP_WAIT_DAC:     wait_dac(a);
        OP_DRAIN_ON: begin
          drain_stop    = 1'b0;
          drain_running = 1'b1;
          fork
            background_drain();
          join_none
        end
        OP_DRAIN_OFF: begin
          int waited;
          waited = 0;
          while (waited < 400000) begin
            int left;
            left = entry_list.size();
            if (left == 0)
              break;
            @(posedge clk_smp);
            waited++;
          end
          drain_stop = 1'b1;
          wait (!drain_running);
          for (int ch = 0; ch < CHANNELS; ch++)
            if (entries_left(ch) > 0)
              fail($sformatf("channel %0d: %0d result entries never read", ch, entries_left(ch)));
          drop_entries();
        end
        OP_IDLE:         idle_transfers(a, b);
        OP_WAIT_REL: begin
          while (smp_edge() < phase_base + a)
            @(posedge clk_smp);
        end
        OP_RESET_SMP:    reset_sample(longint'(a), int'(b), int'(c));
        OP_RESET_AHB:    reset_ahb(a, int'(b));
        OP_READ_ASYNC: begin
          async_busy = 1'b1;
          fork
            begin
              run_read(a, b, c, d);
              async_busy = 1'b0;
            end
          join_none
          @(posedge hclk);
        end
        OP_WRITE_ASYNC: begin
          async_busy = 1'b1;
          fork
            begin
              run_write(a, b, c);
              async_busy = 1'b0;
            end
          join_none
          @(posedge hclk);
        end
        OP_WAIT_ASYNC:   wait (!async_busy);
        OP_PULSES:       reset_pulses(a, b);
        OP_FIRST_ACCESS: first_access(a, b);
        OP_FIGURES:      print_figures();
        OP_DESELECTED:   deselected_write(b, c);
        OP_SCAN_READ:    scan_read(a, b, c, d);
        OP_DROPPED:      report_dropped(a, int'(b));
        OP_END_CHECK:    end_check();
        OP_SCAN_SHIFT:   scan_shift(a);
        OP_GAP_RULE:     gap_rule = a;
        OP_WRITE_BURST:  burst_write(a, b);
        default:         fail($sformatf("unknown script operation %h", op));
      endcase
    end
    fail("script ended without its END operation");
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  longint watchdog_cycles = 3_000_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    dac_trace = $test$plusargs("dac_trace");
    ahb_trace = $test$plusargs("ahb_trace");
    load_cases();
    for (int c = 0; c < CHANNELS; c++) begin
      fit_reference[c]  = 0;
      step_last_edge[c] = 0;
    end

    // Both domains in reset, released apart
    repeat (12) @(posedge clk_smp);
    #2.9;
    rst_smp_n = 1'b1;
    smp_release_time = $realtime;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk_smp);
    checks_on = 1'b1;
    repeat (20) @(posedge clk_smp);

    if (cases_loaded)
      run_script();
    repeat (40) @(posedge clk_smp);
    finish_run();
  end

  task automatic finish_run();
    if (!figures_printed)
      print_figures();
    if (drain_used && backlog_passes == 0)
      fail("background drain never found a shot waiting on every feedline, so its sustained rate is unmeasured");
    for (int c = 0; c < CHANNELS; c++)
      if (outcomes_left(c) > 0)
        fail($sformatf("feedline %0d: %0d expected outcomes never seen", c, outcomes_left(c)));
    if (dac_list.size() > 0)
      fail($sformatf("%0d expected DAC words never loaded (heads:%s)", dac_list.size(), dac_heads()));
    if (cases_loaded && !end_checked)
      fail("run ended without its end check");
    if (cases_loaded && revision_read != '1)
      fail($sformatf("run ended without matching reads of ID, REVISION and every CH_INFO (seen %b)",
                     revision_read));
    $display("test %s: %0d DAC words, %0d result entries read, %0d mismatches",
             test_name, dac_words, drained_entries, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(watchdog_cycles * smp_period);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
