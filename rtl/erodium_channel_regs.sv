// ============================================================================
// erodium_channel_regs.sv : channel register bus slave and memory windows
// ============================================================================

module erodium_channel_regs
  import erodium_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Register bus
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [REG_ADDR_BITS-1:2]   reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ready,
  output logic [31:0]                reg_rdata,

  // Channel settings
  output logic [15:0]                subwin_len,
  output logic [4:0]                 trace_shift,
  output logic [4:0]                 result_shift,
  output logic [15:0]                settle_cycles,

  // Tone settings
  output logic [TONES-1:0][31:0]     frequency_word,
  output logic [TONES-1:0][15:0]     phase_offset,
  output logic [TONES-1:0][31:0]     threshold,
  output logic [TONES-1:0][31:0]     sub_threshold,
  output logic [TONES-1:0]           tunneling,
  output logic [TONES-1:0]           side,
  output logic [TONES-1:0][15:0]     gate_code,
  output logic [TONES-1:0][15:0]     sweep_start,
  output logic [TONES-1:0][15:0]     sweep_step,
  output logic [TONES-1:0][11:0]     fit_target,
  output logic [TONES-1:0][11:0]     fit_low,
  output logic [TONES-1:0][11:0]     fit_high,
  output logic [TONES-1:0][31:0]     fit_result,

  // Sweep and gate code events
  output logic                       sweep_request,
  output logic [TONES-1:0]           sweep_request_mask,
  output logic                       gate_write,
  output logic [TONE_BITS-1:0]       gate_write_tone,
  output logic [TONES-1:0]           gate_code_loaded,
  input  logic                       code_replaced,

  // Status
  input  logic                       sweep_running,
  input  logic                       fit_running,
  input  logic                       early_event,
  input  logic [5:0]                 sweep_point,

  // Fit results
  input  logic                       fit_update,
  input  logic [TONE_BITS-1:0]       fit_tone,
  input  logic                       fit_accepted,
  input  logic [CODE_BITS-1:0]       fit_code,
  input  logic [31:0]                fit_word,

  // Memory windows
  output logic                       window_request,
  output logic                       window_state,
  output logic [7:0]                 window_address,
  input  logic                       window_grant,
  input  logic [31:0]                trace_window_data,
  input  logic [31:0]                state_window_data
);

  // Channel register offsets, in words
  localparam logic [5:0] CH_INFO    = 6'h00;
  localparam logic [5:0] CH_CONTROL = 6'h01;
  localparam logic [5:0] CH_SWEEP   = 6'h02;
  localparam logic [5:0] CH_SETTLE  = 6'h03;
  localparam logic [5:0] CH_STATUS  = 6'h04;
  localparam logic [5:0] CH_POINT   = 6'h05;

  // Tone register offsets, in words
  localparam logic [3:0] FTW           = 4'h0;
  localparam logic [3:0] PHASE_OFFSET  = 4'h1;
  localparam logic [3:0] THRESHOLD     = 4'h2;
  localparam logic [3:0] SUB_THRESHOLD = 4'h3;
  localparam logic [3:0] MODE          = 4'h4;
  localparam logic [3:0] GATE_CODE     = 4'h5;
  localparam logic [3:0] SWEEP_START   = 4'h6;
  localparam logic [3:0] SWEEP_STEP    = 4'h7;
  localparam logic [3:0] FIT_TARGET    = 4'h8;
  localparam logic [3:0] FIT_WINDOW    = 4'h9;
  localparam logic [3:0] FIT_RESULT    = 4'hA;

  // Bits that select one of TONES single-bit flags
  localparam int         INDEX_BITS    = $clog2(TONES);

  // ==========================================================================
  // Access
  // ==========================================================================

  logic                     access_active;
  logic                     access_write;
  logic [REG_ADDR_BITS-1:2] access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
    end else if (reg_valid & ~access_active & ~reg_ready) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic                 in_window;
  logic                 in_channel;
  logic                 in_tone;
  logic [3:0]           tone_slot;
  logic [TONE_BITS-1:0] tone_index;
  logic [3:0]           tone_register;
  logic [5:0]           channel_register;

  assign in_window        = access_address[11];
  assign in_channel       = access_address[11:8] == 4'd0;
  assign tone_slot        = access_address[9:6] - 4'd4;
  assign in_tone          = (access_address[11:10] == 2'd0) & (access_address[9:8] != 2'd0)
                            & (tone_slot < 4'(TONES));
  assign tone_index       = tone_slot[TONE_BITS-1:0];
  assign tone_register    = access_address[5:2];
  assign channel_register = access_address[7:2];

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // Memory windows are read through the SRAM port after capture and the fit
  logic       window_read;
  logic       window_issued;
  logic [1:0] window_delay;
  logic       finish;
  logic       write_strobe;

  assign window_read     = in_window & ~access_write;
  assign window_request  = access_active & window_read & ~window_issued;
  assign window_state    = access_address[10];
  assign window_address  = access_address[9:2];

  always_comb begin
    if (window_read) begin
      finish = window_delay[1];
    end else begin
      finish = access_active;
    end
  end

  assign write_strobe    = finish & access_write;
  assign gate_write      = write_strobe & in_tone & (tone_register == GATE_CODE);
  assign gate_write_tone = tone_index;

  // At 150 MHz a write is answered as it starts, since every write lands at
  // the end of its one active cycle, and the top acknowledges it then. A
  // channel write then takes 7 hclk cycles, 21 clk_smp cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      window_issued <= 1'b0;
      window_delay  <= '0;
      reg_ready     <= 1'b0;
    end else begin
      access_active <= (reg_valid & ~access_active & ~reg_ready) | (access_active & ~finish);
      window_issued <= (window_issued | window_grant) & ~finish;
      window_delay  <= {window_delay[0], window_grant};
      reg_ready     <= GRADE150 ? (finish & ~access_write) | (reg_valid & ~access_active & ~reg_ready & reg_write)
                                : finish;
    end
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  logic channel_write;
  logic sweep_write;
  logic start_bit;
  logic status_clear;

  assign channel_write = write_strobe & in_channel;
  assign sweep_write   = channel_write & (channel_register == CH_SWEEP);
  assign start_bit     = reg_wdata[31];
  assign status_clear  = channel_write & (channel_register == CH_STATUS);

  erodium_gated_register #(.WIDTH (26)) u_ch_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (channel_write & (channel_register == CH_CONTROL)),
    .load_data ({reg_wdata[28:24], reg_wdata[20:16], reg_wdata[15:0]}),
    .value     ({result_shift, trace_shift, subwin_len})
  );

  // A START write during a sweep is ignored as a whole
  logic [TONES-1:0] sweep_mask;

  erodium_gated_register #(.WIDTH (TONES)) u_ch_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (sweep_write & ~(start_bit & sweep_running)),
    .load_data (reg_wdata[TONES-1:0]),
    .value     (sweep_mask)
  );

  assign sweep_request      = sweep_write & start_bit & ~sweep_running;
  assign sweep_request_mask = reg_wdata[TONES-1:0];

  erodium_gated_register #(.WIDTH (16)) u_ch_settle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (channel_write & (channel_register == CH_SETTLE)),
    .load_data (reg_wdata[15:0]),
    .value     (settle_cycles)
  );

  // --------------------------------------------------------------------------
  // Status, write 1 to clear
  // --------------------------------------------------------------------------

  logic             early;
  logic             start_busy;
  logic             replaced_flag;
  logic [TONES-1:0] fit_rejected;
  logic [TONES-1:0] rejected_event;

  always_comb begin
    rejected_event = '0;
    rejected_event[fit_tone[INDEX_BITS-1:0]] = fit_update & ~fit_accepted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early         <= 1'b0;
      start_busy    <= 1'b0;
      fit_rejected  <= '0;
      replaced_flag <= 1'b0;
    end else begin
      early         <= (early & ~(status_clear & reg_wdata[8])) | early_event;
      start_busy    <= (start_busy & ~(status_clear & reg_wdata[9]))
                       | (sweep_write & start_bit & sweep_running);
      fit_rejected  <= (fit_rejected & ~({TONES{status_clear}} & reg_wdata[16 +: TONES]))
                       | rejected_event;
      replaced_flag <= (replaced_flag & ~(status_clear & reg_wdata[10])) | code_replaced;
    end
  end

  // ==========================================================================
  // Tone registers
  // ==========================================================================

  logic [TONES-1:0][1:0]  mode;
  logic [TONES-1:0][23:0] fit_window;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    logic tone_write;
    logic code_by_register;
    logic code_by_fit;

    assign tone_write       = write_strobe & in_tone & (tone_index == TONE_BITS'(tone));
    assign code_by_register = tone_write & (tone_register == GATE_CODE);
    assign code_by_fit      = fit_update & fit_accepted & (fit_tone == TONE_BITS'(tone));

    assign gate_code_loaded[tone] = code_by_register | code_by_fit;
    assign tunneling[tone]        = mode[tone][0];
    assign side[tone]             = mode[tone][1];
    assign fit_low[tone]          = fit_window[tone][11:0];
    assign fit_high[tone]         = fit_window[tone][23:12];

    erodium_gated_register #(.WIDTH (32)) u_ftw (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == FTW)),
      .load_data (reg_wdata),
      .value     (frequency_word[tone])
    );

    erodium_gated_register #(.WIDTH (16)) u_phase_offset (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == PHASE_OFFSET)),
      .load_data (reg_wdata[15:0]),
      .value     (phase_offset[tone])
    );

    erodium_gated_register #(.WIDTH (32)) u_threshold (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == THRESHOLD)),
      .load_data (reg_wdata),
      .value     (threshold[tone])
    );

    erodium_gated_register #(.WIDTH (32)) u_sub_threshold (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == SUB_THRESHOLD)),
      .load_data (reg_wdata),
      .value     (sub_threshold[tone])
    );

    erodium_gated_register #(.WIDTH (2)) u_mode (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == MODE)),
      .load_data (reg_wdata[1:0]),
      .value     (mode[tone])
    );

    // A register write wins over an accepted fit in the same cycle
    erodium_gated_register #(.WIDTH (16)) u_gate_code (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (code_by_register | code_by_fit),
      .load_data (code_by_register ? reg_wdata[15:0] : fit_code),
      .value     (gate_code[tone])
    );

    erodium_gated_register #(.WIDTH (16)) u_sweep_start (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == SWEEP_START)),
      .load_data (reg_wdata[15:0]),
      .value     (sweep_start[tone])
    );

    erodium_gated_register #(.WIDTH (16)) u_sweep_step (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == SWEEP_STEP)),
      .load_data (reg_wdata[15:0]),
      .value     (sweep_step[tone])
    );

    erodium_gated_register #(.WIDTH (12)) u_fit_target (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == FIT_TARGET)),
      .load_data (reg_wdata[11:0]),
      .value     (fit_target[tone])
    );

    erodium_gated_register #(.WIDTH (24)) u_fit_window (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tone_write & (tone_register == FIT_WINDOW)),
      .load_data ({reg_wdata[27:16], reg_wdata[11:0]}),
      .value     (fit_window[tone])
    );

    erodium_gated_register #(.WIDTH (32)) u_fit_result (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (fit_update & (fit_tone == TONE_BITS'(tone))),
      .load_data (fit_word),
      .value     (fit_result[tone])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] channel_data;
  logic [31:0] tone_data;
  logic [31:0] read_data;

  // The channel's metal revision, set by the metal layers alone
  logic [3:0]  metal_rev;

  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd0)) u_metal_rev (
    .metal_rev (metal_rev)
  );

  always_comb begin
    case (channel_register)
      CH_INFO    : channel_data = {20'd0, metal_rev, 4'(TONES)};
      CH_CONTROL : channel_data = {3'd0, result_shift, 3'd0, trace_shift, subwin_len};
      CH_SWEEP   : channel_data = 32'(sweep_mask);
      CH_SETTLE  : channel_data = {16'd0, settle_cycles};
      CH_STATUS  : channel_data = {9'd0, 7'(fit_rejected), 5'd0, replaced_flag, start_busy, early,
                                   6'd0, fit_running, sweep_running};
      CH_POINT   : channel_data = {26'd0, sweep_point};
      default    : channel_data = '0;
    endcase
  end

  always_comb begin
    case (tone_register)
      FTW           : tone_data = frequency_word[tone_index];
      PHASE_OFFSET  : tone_data = {16'd0, phase_offset[tone_index]};
      THRESHOLD     : tone_data = threshold[tone_index];
      SUB_THRESHOLD : tone_data = sub_threshold[tone_index];
      MODE          : tone_data = {30'd0, mode[tone_index]};
      GATE_CODE     : tone_data = {16'd0, gate_code[tone_index]};
      SWEEP_START   : tone_data = {16'd0, sweep_start[tone_index]};
      SWEEP_STEP    : tone_data = {16'd0, sweep_step[tone_index]};
      FIT_TARGET    : tone_data = {20'd0, fit_target[tone_index]};
      FIT_WINDOW    : tone_data = {4'd0, fit_window[tone_index][23:12], 4'd0, fit_window[tone_index][11:0]};
      FIT_RESULT    : tone_data = fit_result[tone_index];
      default       : tone_data = '0;
    endcase
  end

  always_comb begin
    if (window_read) begin
      read_data = window_state ? state_window_data : trace_window_data;
    end else if (in_channel) begin
      read_data = channel_data;
    end else if (in_tone) begin
      read_data = tone_data;
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Judge only once rst_n has been seen low, at its falling edge or at a
  // clock edge, and while it is high. From a random start rst_n can be low
  // from time 0 with no falling edge, and registers hold random values until
  // a clock edge. The initial value is for simulation and the flag drives no
  // logic, so synthesis drops it. The else arm only holds the flag, because
  // sign-off reads the RTL with Yosys, which needs it to see a flip-flop.
  // A scan shift clears the flag, because the top's shifted registers drive
  // the register bus at random until the reset that follows every shift.
  logic reset_seen = 1'b0;
  logic judging;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assign judging = reset_seen & rst_n;

  // The cycle before is taken as $past, which needs no register in the design
  register_ready_pulse : assert property (@(posedge clk) !judging | !reg_ready | !$past(reg_ready))
    else $fatal(1, "reg_ready high for more than one cycle");

  register_ready_valid : assert property (@(posedge clk) !judging | !reg_ready | reg_valid)
    else $fatal(1, "reg_ready without reg_valid");

endmodule
