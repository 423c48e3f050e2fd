// ============================================================================
// erodium_mixer.sv : sample times cosine and sine, two stages
// ============================================================================

module erodium_mixer
  import erodium_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic signed [ADC_BITS-1:0]   sample,
  input  logic signed [ADC_BITS-1:0]   cosine,
  input  logic signed [ADC_BITS-1:0]   sine,

  output logic signed [2*ADC_BITS-1:0] product_i,
  output logic signed [2*ADC_BITS-1:0] product_q
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each factor is split into a signed upper and an unsigned lower six bits,
  // so a stage holds one 12 x 6 multiplier.
  logic signed [17:0] i_high;
  logic signed [17:0] i_low;
  logic signed [17:0] q_high;
  logic signed [17:0] q_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_high <= '0;
      i_low  <= '0;
      q_high <= '0;
      q_low  <= '0;
    end else begin
      i_high <= sample * $signed(cosine[11:6]);
      i_low  <= sample * $signed({1'b0, cosine[5:0]});
      q_high <= sample * $signed(sine[11:6]);
      q_low  <= sample * $signed({1'b0, sine[5:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= {i_high, 6'd0} + {{6{i_low[17]}}, i_low};
      product_q <= {q_high, 6'd0} + {{6{q_low[17]}}, q_low};
    end
  end

endmodule
