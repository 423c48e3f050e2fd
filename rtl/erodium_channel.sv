// ============================================================================
// erodium_channel.sv : one feedline's demodulation and fit partition
// ============================================================================

`ifdef ERODIUM_DERIVATIVE
module erodium6_channel
`else
module erodium_channel
`endif
  import erodium_pkg::*;
(
  input  logic                     clk_smp,
  input  logic                     rst_n,

  // ADC, south edge
  input  logic [ADC_BITS-1:0]      adc_data,

  // Shot controls from the shot sequencer
  input  logic                     shot_start,
  input  logic                     shot_end,

  // Register bus
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ready,
  output logic [31:0]              reg_rdata,

  // Outcomes
  output logic [TONES-1:0]         outcome,
  output logic [TONES-1:0]         outcome_valid,

  // Result stream
  output logic                     result_valid,
  output logic [TONE_BITS-1:0]     result_tone,
  output logic                     result_outcome,
  output logic                     result_sweep,
  output logic [5:0]               result_point,
  output logic [RESULT_BITS-1:0]   result_i,
  output logic [RESULT_BITS-1:0]   result_q,

  // Gate-code requests to the DAC interface
  output logic                     gate_valid,
  output logic [TONE_BITS-1:0]     gate_tone,
  output logic [CODE_BITS-1:0]     gate_code,
  input  logic                     gate_ready,
  input  logic                     gate_pending,

  // Scan
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic rst_local_n;

  // Local reset release, so the pin drives two flops and not the whole partition
  erodium_reset_sync u_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_local_n)
  );


  // ==========================================================================
  // Settings and control
  // ==========================================================================

  logic [15:0]                   subwin_len;
  logic [4:0]                    trace_shift;
  logic [4:0]                    result_shift;
  logic [15:0]                   settle_cycles;
  logic [TONES-1:0][31:0]        frequency_word;
  logic [TONES-1:0][15:0]        phase_offset;
  logic [TONES-1:0][31:0]        threshold;
  logic [TONES-1:0][31:0]        sub_threshold;
  logic [TONES-1:0]              tunneling;
  logic [TONES-1:0]              side;
  logic [TONES-1:0][15:0]        gate_code_setting;
  logic [TONES-1:0][15:0]        sweep_start;
  logic [TONES-1:0][15:0]        sweep_step;
  logic [TONES-1:0][11:0]        fit_target;
  logic [TONES-1:0][11:0]        fit_low;
  logic [TONES-1:0][11:0]        fit_high;
  logic [TONES-1:0][31:0]        fit_result;

  logic                          sweep_request;
  logic [TONES-1:0]              sweep_request_mask;
  logic                          gate_write;
  logic [TONE_BITS-1:0]          gate_write_tone;
  logic                          code_replaced;
  logic [TONES-1:0]              gate_code_loaded;
  logic                          sweep_running;
  logic                          fit_running;
  logic                          early_event;
  logic [5:0]                    sweep_point;
  logic                          fit_update;
  logic [TONE_BITS-1:0]          fit_tone;
  logic                          fit_accepted;
  logic [CODE_BITS-1:0]          fit_code;
  logic [31:0]                   fit_word;

  logic                          window_request;
  logic                          window_state;
  logic [7:0]                    window_address;
  logic                          window_grant;
  logic [31:0]                   trace_read_data;
  logic [31:0]                   state_read_data;

  logic                          nco_restart;
  logic                          shot_first;
  logic                          window_first;
  logic                          window_done;
  logic                          sums_final;
  logic                          shot_done;
  logic                          closed_sweep;
  logic [5:0]                    closed_point;
  logic                          capture_busy;

  logic                          fit_start;
  logic [TONES-1:0]              fit_mask;
  logic [SWEEP_POINTS-1:0]       point_valid;
  logic                          fit_busy;
  logic                          fit_result_valid;
  logic [TONE_BITS-1:0]          fit_result_tone;
  logic [1:0]                    fit_result_status;
  logic [13:0]                   fit_result_index;
  logic [CODE_BITS-1:0]          fit_result_code;

  logic                          complete_bank;
  logic                          state_enable;
  logic                          state_write;
  logic [7:0]                    state_address;
  logic [31:0]                   state_data;

  erodium_channel_regs u_regs (
    .clk                (clk_smp),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr[REG_ADDR_BITS-1:2]),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rdata          (reg_rdata),
    .subwin_len         (subwin_len),
    .trace_shift        (trace_shift),
    .result_shift       (result_shift),
    .settle_cycles      (settle_cycles),
    .frequency_word     (frequency_word),
    .phase_offset       (phase_offset),
    .threshold          (threshold),
    .sub_threshold      (sub_threshold),
    .tunneling          (tunneling),
    .side               (side),
    .gate_code          (gate_code_setting),
    .sweep_start        (sweep_start),
    .sweep_step         (sweep_step),
    .fit_target         (fit_target),
    .fit_low            (fit_low),
    .fit_high           (fit_high),
    .fit_result         (fit_result),
    .sweep_request      (sweep_request),
    .sweep_request_mask (sweep_request_mask),
    .gate_write         (gate_write),
    .gate_write_tone    (gate_write_tone),
    .code_replaced      (code_replaced),
    .gate_code_loaded   (gate_code_loaded),
    .sweep_running      (sweep_running),
    .fit_running        (fit_running),
    .early_event        (early_event),
    .sweep_point        (sweep_point),
    .fit_update         (fit_update),
    .fit_tone           (fit_tone),
    .fit_accepted       (fit_accepted),
    .fit_code           (fit_code),
    .fit_word           (fit_word),
    .window_request     (window_request),
    .window_state       (window_state),
    .window_address     (window_address),
    .window_grant       (window_grant),
    .trace_window_data  (trace_read_data),
    .state_window_data  (state_read_data)
  );

  erodium_channel_control u_control (
    .clk                (clk_smp),
    .rst_n              (rst_local_n),
    .shot_start         (shot_start),
    .shot_end           (shot_end),
    .nco_restart        (nco_restart),
    .shot_first         (shot_first),
    .window_first       (window_first),
    .window_done        (window_done),
    .sums_final         (sums_final),
    .shot_done          (shot_done),
    .closed_sweep       (closed_sweep),
    .closed_point       (closed_point),
    .capture_busy       (capture_busy),
    .subwin_len         (subwin_len),
    .settle_cycles      (settle_cycles),
    .sweep_start        (sweep_start),
    .sweep_step         (sweep_step),
    .gate_code          (gate_code_setting),
    .fit_result         (fit_result),
    .sweep_request      (sweep_request),
    .sweep_request_mask (sweep_request_mask),
    .gate_write         (gate_write),
    .gate_write_tone    (gate_write_tone),
    .code_replaced      (code_replaced),
    .gate_code_loaded   (gate_code_loaded),
    .sweep_running      (sweep_running),
    .fit_running        (fit_running),
    .early_event        (early_event),
    .sweep_point        (sweep_point),
    .fit_update         (fit_update),
    .fit_tone           (fit_tone),
    .fit_accepted       (fit_accepted),
    .fit_code           (fit_code),
    .fit_word           (fit_word),
    .gate_valid         (gate_valid),
    .gate_tone          (gate_tone),
    .gate_code_out      (gate_code),
    .gate_ready         (gate_ready),
    .gate_pending       (gate_pending),
    .fit_start          (fit_start),
    .fit_mask           (fit_mask),
    .point_valid        (point_valid),
    .fit_busy           (fit_busy),
    .fit_result_valid   (fit_result_valid),
    .fit_result_tone    (fit_result_tone),
    .fit_result_status  (fit_result_status),
    .fit_result_index   (fit_result_index),
    .fit_result_code    (fit_result_code),
    .complete_bank      (complete_bank),
    .state_enable       (state_enable),
    .state_write        (state_write),
    .state_address      (state_address),
    .state_data         (state_data),
    .state_read_count   (state_read_data[15:0])
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // ADC input register
  // --------------------------------------------------------------------------

  logic signed [ADC_BITS-1:0] sample;

  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      sample <= '0;
    end else begin
      sample <= adc_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tones
  // --------------------------------------------------------------------------

  logic [TONES-1:0][SUM_BITS-1:0] shot_i;
  logic [TONES-1:0][SUM_BITS-1:0] shot_q;
  logic [TONES-1:0]               decision;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    logic signed [ADC_BITS-1:0]   cosine;
    logic signed [ADC_BITS-1:0]   sine;
    logic signed [2*ADC_BITS-1:0] product_i;
    logic signed [2*ADC_BITS-1:0] product_q;
    logic        [SUM_BITS-1:0]   window_i;

    erodium_nco u_nco (
      .clk            (clk_smp),
      .rst_n          (rst_local_n),
      .restart        (nco_restart),
      .frequency_word (frequency_word[tone]),
      .phase_offset   (phase_offset[tone]),
      .cosine         (cosine),
      .sine           (sine)
    );

    erodium_mixer u_mixer (
      .clk       (clk_smp),
      .rst_n     (rst_local_n),
      .sample    (sample),
      .cosine    (cosine),
      .sine      (sine),
      .product_i (product_i),
      .product_q (product_q)
    );

    erodium_integrator u_integrator (
      .clk          (clk_smp),
      .rst_n        (rst_local_n),
      .product_i    (product_i),
      .product_q    (product_q),
      .shot_first   (shot_first),
      .window_first (window_first),
      .shot_i       (shot_i[tone]),
      .shot_q       (shot_q[tone]),
      .window_i     (window_i)
    );

    erodium_discriminator u_discriminator (
      .clk           (clk_smp),
      .rst_n         (rst_local_n),
      .shot_i        (shot_i[tone]),
      .window_i      (window_i),
      .threshold     (threshold[tone]),
      .sub_threshold (sub_threshold[tone]),
      .tunneling     (tunneling[tone]),
      .shot_first    (shot_first),
      .window_done   (window_done),
      .shot_done     (shot_done),
      .decision      (decision[tone]),
      .outcome       (outcome[tone]),
      .outcome_valid (outcome_valid[tone])
    );
  end

  // ==========================================================================
  // Results and sweep capture
  // ==========================================================================

  logic                          stream_busy;
  logic                          capture_valid;
  logic [TONE_BITS-1:0]          capture_tone;
  logic [5:0]                    capture_point;
  logic [2*TRACE_BITS-1:0]       capture_value;
  logic                          fill_enable;
  logic [7:0]                    fill_address;
  logic [31:0]                   fill_data;
  logic [31:0]                   fill_mask;

  erodium_result_stream u_result_stream (
    .clk            (clk_smp),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .sums_final     (sums_final),
    .shot_i         (shot_i),
    .shot_q         (shot_q),
    .shot_sweep     (closed_sweep),
    .shot_point     (closed_point),
    .shot_ready     (shot_done),
    .decision       (decision),
    .result_shift   (result_shift),
    .trace_shift    (trace_shift),
    .result_valid   (result_valid),
    .result_tone    (result_tone),
    .result_outcome (result_outcome),
    .result_sweep   (result_sweep),
    .result_point   (result_point),
    .result_i       (result_i),
    .result_q       (result_q),
    .capture_valid  (capture_valid),
    .capture_tone   (capture_tone),
    .capture_point  (capture_point),
    .capture_value  (capture_value),
    .busy           (stream_busy)
  );

  erodium_sweep_capture u_sweep_capture (
    .clk           (clk_smp),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_tone  (capture_tone),
    .capture_point (capture_point),
    .capture_value (capture_value),
    .fill_enable   (fill_enable),
    .fill_address  (fill_address),
    .fill_data     (fill_data),
    .fill_mask     (fill_mask)
  );

  assign capture_busy = stream_busy | fill_enable;

  // ==========================================================================
  // Fit
  // ==========================================================================

  logic                          trace_request;
  logic [7:0]                    trace_address;
  logic                          trace_grant;
  logic                          trace_data_valid;
  logic                          trace_grant_delay;

  erodium_fit u_fit (
    .clk              (clk_smp),
    .rst_n            (rst_local_n),
    .scan_en          (scan_en),
    .start            (fit_start),
    .mask             (fit_mask),
    .point_valid      (point_valid),
    .busy             (fit_busy),
    .side             (side),
    .fit_low          (fit_low),
    .fit_high         (fit_high),
    .fit_target       (fit_target),
    .sweep_start      (sweep_start),
    .sweep_step       (sweep_step),
    .trace_request    (trace_request),
    .trace_address    (trace_address),
    .trace_grant      (trace_grant),
    .trace_data_valid (trace_data_valid),
    .trace_data       (trace_read_data),
    .result_valid     (fit_result_valid),
    .result_tone      (fit_result_tone),
    .result_status    (fit_result_status),
    .result_index     (fit_result_index),
    .result_code      (fit_result_code)
  );

  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      trace_grant_delay <= 1'b0;
      trace_data_valid  <= 1'b0;
    end else begin
      trace_grant_delay <= trace_grant;
      trace_data_valid  <= trace_grant_delay;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Trace banks
  // --------------------------------------------------------------------------

  // The filling bank takes only sweep capture. The complete bank is read by
  // the fit first and then by the register window.
  logic                          read_enable;
  logic [7:0]                    read_address;
  logic                          trace_window_grant;
  logic [1:0]                    read_bank_delay;
  logic [1:0][31:0]              trace_output;
  logic [1:0][31:0]              trace_output_data;

  assign trace_grant        = trace_request;
  assign trace_window_grant = window_request & ~window_state & ~trace_request;
  assign read_enable        = trace_request | trace_window_grant;
  assign read_address       = trace_request ? trace_address : window_address;

  erodium_sram_256x32 u_trace_bank_0 (
    .clk        (clk_smp),
    .enable     (complete_bank ? fill_enable : read_enable),
    .write      (complete_bank & fill_enable),
    .address    (complete_bank ? fill_address : read_address),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (trace_output[0])
  );

  erodium_sram_256x32 u_trace_bank_1 (
    .clk        (clk_smp),
    .enable     (complete_bank ? read_enable : fill_enable),
    .write      (~complete_bank & fill_enable),
    .address    (complete_bank ? read_address : fill_address),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (trace_output[1])
  );

  // SRAM outputs go straight into registers, and the bank that was read two
  // cycles earlier picks one of them.
  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      trace_output_data <= '0;
      read_bank_delay   <= '0;
    end else begin
      trace_output_data <= trace_output;
      read_bank_delay   <= {read_bank_delay[0], complete_bank};
    end
  end

  assign trace_read_data = trace_output_data[read_bank_delay[1]];

  // --------------------------------------------------------------------------
  // State bank
  // --------------------------------------------------------------------------

  logic                          state_window_grant;
  logic [31:0]                   state_output;

  assign state_window_grant = window_request & window_state & ~state_enable;
  assign window_grant       = trace_window_grant | state_window_grant;

  erodium_sram_256x32 u_state_bank (
    .clk        (clk_smp),
    .enable     (state_enable | state_window_grant),
    .write      (state_enable & state_write),
    .address    (state_enable ? state_address : window_address),
    .write_data (state_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (state_output)
  );

  always_ff @(posedge clk_smp or negedge rst_local_n) begin
    if (!rst_local_n) begin
      state_read_data <= '0;
    end else begin
      state_read_data <= state_output;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow, so the scan inputs and scan_mode have
  // no load in RTL apart from scan_en at the clock gates. Every register
  // access is a whole word, so the byte offset is not decoded either.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = scan_mode | (|scan_in) | (|reg_addr[1:0]);

endmodule
