// ============================================================================
// erodium_shift_saturate.sv : arithmetic right shift and saturation
// ============================================================================

module erodium_shift_saturate
  import erodium_pkg::*;
#(
  parameter int OUT_BITS = 16
) (
  input  logic [SUM_BITS-1:0] value,
  input  logic [4:0]          shift,
  output logic [OUT_BITS-1:0] result
);

  logic signed [SUM_BITS-1:0] shifted;
  logic                       sign;
  logic                       in_range;

  assign shifted = $signed(value) >>> shift;
  assign sign    = shifted[SUM_BITS-1];

  // In range when every bit above the result equals its sign bit
  assign in_range = shifted[SUM_BITS-1:OUT_BITS-1] == {(SUM_BITS - OUT_BITS + 1){sign}};

  always_comb begin
    if (in_range) begin
      result = shifted[OUT_BITS-1:0];
    end else begin
      result = {sign, {(OUT_BITS - 1){~sign}}};
    end
  end

endmodule
