// ============================================================================
// erodium_request_order.sv : order of a sweeping channel's DAC requests
// ============================================================================

module erodium_request_order
  import erodium_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 sweep_running,
  input logic                 fit_running,
  input logic                 gate_valid,
  input logic                 gate_ready,
  input logic [TONE_BITS-1:0] gate_tone,
  input logic                 gate_pending
);

  // Judge nothing before a reset, as in the other checkers, and nothing
  // from a scan shift to the next reset
  logic reset_seen = 1'b0;
  logic armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  assign armed = reset_seen & rst_n;

  // --------------------------------------------------------------------------
  // Words of the channel loaded
  // --------------------------------------------------------------------------

  // gate_pending may rise as late as the cycle after an acceptance, so a
  // cycle with it low shows every earlier word loaded only when the cycle
  // before it accepted nothing
  logic                 accepted;
  logic                 accepted_before;
  logic                 clear;
  logic                 drained;
  logic [TONE_BITS-1:0] tone_before;

  assign accepted = gate_valid & gate_ready;
  assign clear    = ~gate_pending & ~accepted_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_before <= 1'b0;
      drained         <= 1'b1;
      tone_before     <= '0;
    end else begin
      accepted_before <= accepted;
      if (accepted) begin
        drained     <= 1'b0;
        tone_before <= gate_tone;
      end else if (clear) begin
        drained <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // New point or code word in a sweep
  // --------------------------------------------------------------------------

  // A point's walk requests its step words in rising tone order. In a sweep
  // outside the fit round, a request whose tone is not above the one before
  // therefore starts the next point's walk or sends a code word, and either
  // may leave only once every earlier word of the channel is loaded
  // (interface reference, sections 5.3 and 6.1).
  logic judged;

  assign judged = armed & sweep_running & ~fit_running & accepted & (gate_tone <= tone_before);

  request_after_loads : assert property (@(posedge clk) !judged | drained | clear)
    else $fatal(1, "tone %0d requested in a sweep before the earlier words of the channel were loaded (tone %0d before)",
                gate_tone, tone_before);

endmodule

// ============================================================================
// Binds
// ============================================================================

`ifdef ERODIUM_DERIVATIVE
bind erodium6_channel erodium_request_order u_request_order (
`else
bind erodium_channel erodium_request_order u_request_order (
`endif
  .clk           (clk_smp),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .sweep_running (sweep_running),
  .fit_running   (fit_running),
  .gate_valid    (gate_valid),
  .gate_ready    (gate_ready),
  .gate_tone     (gate_tone),
  .gate_pending  (gate_pending)
);
