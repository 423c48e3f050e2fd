// ============================================================================
// erodium_clock_mux.sv : static two-input clock select
// ============================================================================

module erodium_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // Select is static in each mode, so no glitch-free switch is needed
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
