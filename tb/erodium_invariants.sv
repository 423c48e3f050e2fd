// ============================================================================
// erodium_invariants.sv : fit and channel control invariants
// ============================================================================

// ============================================================================
// Fit
// ============================================================================

module erodium_fit_invariants (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic busy,
  input logic trace_request,
  input logic trace_grant,
  input logic point_word_valid,
  input logic point_last,
  input logic solve_idle
);

  // Judge nothing until rst_n has been seen low, at its falling edge or at a
  // clock edge. From a random start rst_n can be low from time 0 with no
  // falling edge, and the registers hold random values until a clock edge.
  logic reset_seen = 1'b0;
  logic armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen & rst_n;

  // A failure stops the run, so that a bench which reads only its last line
  // still sees it
  fit_start_idle : assert property (@(posedge clk) !armed | !start | !busy)
    else $fatal(1, "fit started while busy");

  fit_grant_request : assert property (@(posedge clk) !armed | !trace_grant | trace_request)
    else $fatal(1, "trace grant without a request");

  fit_solve_free : assert property (@(posedge clk) !armed | !(point_word_valid & point_last) | solve_idle)
    else $fatal(1, "last point of a tone summed while the solve is running");

endmodule

// ============================================================================
// Channel control
// ============================================================================

module erodium_control_invariants (
  input logic clk,
  input logic rst_n,
  input logic fit_result_valid,
  input logic writer_idle,
  input logic fit_slot_valid
);

  logic reset_seen = 1'b0;
  logic armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen & rst_n;

  control_result_free : assert property (@(posedge clk) !armed | !fit_result_valid | (writer_idle & !fit_slot_valid))
    else $fatal(1, "fit result while the writer or the fit slot is busy");

endmodule

// ============================================================================
// Binds
// ============================================================================

bind erodium_fit erodium_fit_invariants u_invariants (
  .clk              (clk),
  .rst_n            (rst_n),
  .start            (start),
  .busy             (busy),
  .trace_request    (trace_request),
  .trace_grant      (trace_grant),
  .point_word_valid (point_word_valid),
  .point_last       (point_last),
  .solve_idle       (solve_step == STEP_IDLE)
);

bind erodium_channel_control erodium_control_invariants u_invariants (
  .clk              (clk),
  .rst_n            (rst_n),
  .fit_result_valid (fit_result_valid),
  .writer_idle      (writer_idle),
  .fit_slot_valid   (fit_slot_valid)
);
