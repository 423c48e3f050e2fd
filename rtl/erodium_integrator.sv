// ============================================================================
// erodium_integrator.sv : shot and sub-window sums of one tone
// ============================================================================

module erodium_integrator
  import erodium_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic signed [2*ADC_BITS-1:0] product_i,
  input  logic signed [2*ADC_BITS-1:0] product_q,
  input  logic                         shot_first,
  input  logic                         window_first,

  output logic        [SUM_BITS-1:0]   shot_i,
  output logic        [SUM_BITS-1:0]   shot_q,
  output logic        [SUM_BITS-1:0]   window_i
);

  // The sums run on every cycle and are restarted by the first product of a
  // shot or sub-window. Readers take them in the cycle after the last product.
  logic [SUM_BITS-1:0] term_i;
  logic [SUM_BITS-1:0] term_q;

  assign term_i = SUM_BITS'(product_i);
  assign term_q = SUM_BITS'(product_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_i   <= '0;
      shot_q   <= '0;
      window_i <= '0;
    end else begin
      shot_i   <= shot_first   ? term_i : shot_i + term_i;
      shot_q   <= shot_first   ? term_q : shot_q + term_q;
      window_i <= window_first ? term_i : window_i + term_i;
    end
  end

endmodule
