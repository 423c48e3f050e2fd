// ============================================================================
// erodium_result_stream.sv : per-shot results, one tone a cycle
// ============================================================================

module erodium_result_stream
  import erodium_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Closed shot: the sums are final in the cycle of sums_final, and the
  // decisions one cycle later with shot_ready
  input  logic                              sums_final,
  input  logic [TONES-1:0][SUM_BITS-1:0]    shot_i,
  input  logic [TONES-1:0][SUM_BITS-1:0]    shot_q,
  input  logic                              shot_sweep,
  input  logic [5:0]                        shot_point,
  input  logic                              shot_ready,
  input  logic [TONES-1:0]                  decision,

  // Scaling
  input  logic [4:0]                        result_shift,
  input  logic [4:0]                        trace_shift,

  // Result stream
  output logic                              result_valid,
  output logic [TONE_BITS-1:0]              result_tone,
  output logic                              result_outcome,
  output logic                              result_sweep,
  output logic [5:0]                        result_point,
  output logic [RESULT_BITS-1:0]            result_i,
  output logic [RESULT_BITS-1:0]            result_q,

  // Sweep points for the trace bank
  output logic                              capture_valid,
  output logic [TONE_BITS-1:0]              capture_tone,
  output logic [5:0]                        capture_point,
  output logic [2*TRACE_BITS-1:0]           capture_value,

  output logic                              busy
);

  localparam int                 SNAPSHOT_BITS = 2 * TONES * SUM_BITS + 7;
  localparam logic [TONE_BITS-1:0] LAST_TONE   = TONE_BITS'(TONES - 1);
  localparam int                   INDEX_BITS  = $clog2(TONES);

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  // The sums keep running after the last product, so they are held here
  // for the walk over the tones.
  logic [TONES-1:0][SUM_BITS-1:0] held_i;
  logic [TONES-1:0][SUM_BITS-1:0] held_q;
  logic [TONES-1:0]               held_decision;
  logic                           held_sweep;
  logic [5:0]                     held_point;

  erodium_gated_register #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (sums_final),
    .load_data ({shot_i, shot_q, shot_sweep, shot_point}),
    .value     ({held_i, held_q, held_sweep, held_point})
  );

  erodium_gated_register #(
    .WIDTH (TONES)
  ) u_decisions (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (shot_ready),
    .load_data (decision),
    .value     (held_decision)
  );

  // A register write that lands during the walk must leave the closed
  // shot's scaling as it was, so the shifts are held with its sums
  logic [4:0] shot_result_shift;
  logic [4:0] shot_trace_shift;

  if (PORT_FIX) begin : g_shot_shifts
    erodium_gated_register #(
      .WIDTH (10)
    ) u_shifts (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (sums_final),
      .load_data ({result_shift, trace_shift}),
      .value     ({shot_result_shift, shot_trace_shift})
    );
  end else begin : g_live_shifts
    assign shot_result_shift = result_shift;
    assign shot_trace_shift  = trace_shift;
  end

  // --------------------------------------------------------------------------
  // Walk over the tones
  // --------------------------------------------------------------------------

  logic                 walk_active;
  logic [TONE_BITS-1:0] walk_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_tone   <= '0;
    end else if (shot_ready) begin
      walk_active <= 1'b1;
      walk_tone   <= '0;
    end else if (walk_active) begin
      if (walk_tone == LAST_TONE) begin
        walk_active <= 1'b0;
      end else begin
        walk_tone <= walk_tone + 1'b1;
      end
    end
  end

  assign busy = walk_active;

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0]    selected_i;
  logic [SUM_BITS-1:0]    selected_q;
  logic [RESULT_BITS-1:0] scaled_i;
  logic [RESULT_BITS-1:0] scaled_q;
  logic [TRACE_BITS-1:0]  trace_i;
  logic [TRACE_BITS-1:0]  trace_q;

  assign selected_i = held_i[walk_tone];
  assign selected_q = held_q[walk_tone];

  erodium_shift_saturate #(.OUT_BITS (RESULT_BITS)) u_result_i (
    .value  (selected_i),
    .shift  (shot_result_shift),
    .result (scaled_i)
  );

  erodium_shift_saturate #(.OUT_BITS (RESULT_BITS)) u_result_q (
    .value  (selected_q),
    .shift  (shot_result_shift),
    .result (scaled_q)
  );

  erodium_shift_saturate #(.OUT_BITS (TRACE_BITS)) u_trace_i (
    .value  (selected_i),
    .shift  (shot_trace_shift),
    .result (trace_i)
  );

  erodium_shift_saturate #(.OUT_BITS (TRACE_BITS)) u_trace_q (
    .value  (selected_q),
    .shift  (shot_trace_shift),
    .result (trace_q)
  );

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_tone    <= '0;
      result_outcome <= 1'b0;
      result_sweep   <= 1'b0;
      result_point   <= '0;
      result_i       <= '0;
      result_q       <= '0;
    end else begin
      result_valid   <= walk_active;
      result_tone    <= walk_tone;
      result_outcome <= held_decision[walk_tone[INDEX_BITS-1:0]];
      result_sweep   <= held_sweep;
      result_point   <= held_point;
      result_i       <= scaled_i;
      result_q       <= scaled_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep points
  // --------------------------------------------------------------------------

  assign capture_valid = walk_active & held_sweep;
  assign capture_tone  = walk_tone;
  assign capture_point = held_point;
  assign capture_value = {trace_q, trace_i};

endmodule
