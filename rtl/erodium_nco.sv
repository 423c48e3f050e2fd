// ============================================================================
// erodium_nco.sv : phase accumulator and quarter-wave sine and cosine
// ============================================================================

module erodium_nco
  import erodium_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       restart,
  input  logic [31:0]                frequency_word,
  input  logic [15:0]                phase_offset,

  output logic signed [ADC_BITS-1:0] cosine,
  output logic signed [ADC_BITS-1:0] sine
);

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  // Only the upper half of FTW x j reaches the table, so it is kept with the
  // offset already added, and the lower half supplies its carry.
  logic [15:0] fraction;
  logic [15:0] phase;
  logic [15:0] lookup_phase;
  logic [16:0] fraction_sum;

  assign lookup_phase = restart ? phase_offset : phase;
  assign fraction_sum = {1'b0, restart ? 16'd0 : fraction} + {1'b0, frequency_word[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      phase    <= '0;
    end else begin
      fraction <= fraction_sum[15:0];
      phase    <= lookup_phase + frequency_word[31:16] + {15'd0, fraction_sum[16]};
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant        = lookup_phase[15:14];
  assign index           = lookup_phase[13:6];
  assign sine_index      = quadrant[0] ? ~index : index;
  assign cosine_index    = quadrant[0] ? index : ~index;
  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  erodium_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_magnitude)
  );

  erodium_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= '0;
      cosine <= '0;
    end else begin
      sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end
  end

endmodule
