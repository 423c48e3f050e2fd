// ============================================================================
// erodium_invariants.sv : fit, control and register-port invariants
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
  input logic writer_idle
);

  logic reset_seen = 1'b0;
  logic armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen & rst_n;

  control_result_free : assert property (@(posedge clk) !armed | !fit_result_valid | writer_idle)
    else $fatal(1, "fit result while the writer is busy");

endmodule

// ============================================================================
// Channel register port
// ============================================================================

module erodium_register_port_invariants (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic reg_valid,
  input logic reg_ready
);

  logic reset_seen = 1'b0;
  logic armed;
  logic ready_before;

  // A scan shift clears the flag until the next reset, because the top's
  // chains drive the register bus at random from the shift to that reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  assign armed = reset_seen & rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= reg_ready;
    end
  end

  register_ready_pulse : assert property (@(posedge clk) !armed | !reg_ready | !ready_before)
    else $fatal(1, "reg_ready high for more than one cycle");

  register_ready_valid : assert property (@(posedge clk) !armed | !reg_ready | reg_valid)
    else $fatal(1, "reg_ready without reg_valid");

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
  .writer_idle      (writer_idle)
);

bind erodium_channel_regs erodium_register_port_invariants u_invariants (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .reg_valid (reg_valid),
  .reg_ready (reg_ready)
);
