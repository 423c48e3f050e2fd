// ============================================================================
// erodium_discriminator.sv : threshold compares and outcome of one tone
// ============================================================================

module erodium_discriminator
  import erodium_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SUM_BITS-1:0] shot_i,
  input  logic [SUM_BITS-1:0] window_i,
  input  logic [31:0]         threshold,
  input  logic [31:0]         sub_threshold,
  input  logic                tunneling,

  input  logic                shot_first,
  input  logic                window_done,
  input  logic                shot_done,

  output logic                decision,
  output logic                outcome,
  output logic                outcome_valid
);

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------

  logic shot_above;
  logic window_above;
  logic window_hit;

  assign window_above = $signed(window_i) > $signed({sub_threshold, 8'd0});

  // window_done marks the cycle in which window_i holds a finished sub-window.
  // The first product of the next shot clears the hits, which is always after
  // the previous shot's outcome has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_above <= 1'b0;
      window_hit <= 1'b0;
    end else begin
      shot_above <= $signed(shot_i) > $signed({threshold, 8'd0});
      window_hit <= shot_first ? 1'b0 : window_hit | (window_done & window_above);
    end
  end

  // --------------------------------------------------------------------------
  // Outcome register
  // --------------------------------------------------------------------------

  assign decision = tunneling ? window_hit : shot_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome       <= 1'b0;
      outcome_valid <= 1'b0;
    end else begin
      outcome       <= shot_done & decision;
      outcome_valid <= shot_done;
    end
  end

endmodule
