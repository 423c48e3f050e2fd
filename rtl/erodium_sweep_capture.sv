// ============================================================================
// erodium_sweep_capture.sv : sweep point packing into the filling trace bank
// ============================================================================

module erodium_sweep_capture
  import erodium_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      capture_valid,
  input  logic [TONE_BITS-1:0]      capture_tone,
  input  logic [5:0]                capture_point,
  input  logic [2*TRACE_BITS-1:0]   capture_value,

  output logic                      fill_enable,
  output logic [7:0]                fill_address,
  output logic [31:0]               fill_data,
  output logic [31:0]               fill_mask
);

  // --------------------------------------------------------------------------
  // Word of the point
  // --------------------------------------------------------------------------

  // Point m of a group of four takes bits 24m + 23 to 24m of three words.
  // Points 1 and 2 straddle two words, and the part that belongs to the next
  // word is carried until the next point of the same tone, so every point
  // costs exactly one write.
  logic [1:0]  member;
  logic [3:0]  group;
  logic [7:0]  word;
  logic [7:0]  tone_base;

  assign member    = capture_point[1:0];
  assign group     = capture_point[5:2];
  assign word      = {3'd0, group, 1'b0} + {4'd0, group} + ((member == 2'd0) ? 8'd0 : {6'd0, member - 2'd1});
  assign tone_base = 8'(WORDS_PER_SENSOR_TRACE) * {5'd0, capture_tone};

  // --------------------------------------------------------------------------
  // Carried parts
  // --------------------------------------------------------------------------

  logic [TONES-1:0][15:0] carry;
  logic [15:0]            carry_next;
  logic [15:0]            selected_carry;

  assign carry_next     = {capture_value[23:16], (member == 2'd1) ? capture_value[15:8] : capture_value[23:16]};
  assign selected_carry = carry[capture_tone];

  for (genvar tone = 0; tone < TONES; tone++) begin : g_carry
    erodium_gated_register #(
      .WIDTH (16)
    ) u_carry (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (capture_valid && capture_tone == TONE_BITS'(tone) && (member[0] ^ member[1])),
      .load_data (carry_next),
      .value     (carry[tone])
    );
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_enable  <= 1'b0;
      fill_address <= '0;
      fill_data    <= '0;
      fill_mask    <= '0;
    end else begin
      fill_enable  <= capture_valid;
      fill_address <= tone_base + word;
      case (member)
        2'd0 : begin
          fill_data <= {capture_value[7:0], capture_value};
          fill_mask <= 32'h00FF_FFFF;
        end
        2'd1 : begin
          fill_data <= {capture_value[7:0], capture_value};
          fill_mask <= 32'hFF00_0000;
        end
        2'd2 : begin
          fill_data <= {capture_value[15:0], selected_carry};
          fill_mask <= 32'hFFFF_FFFF;
        end
        default : begin
          fill_data <= {capture_value, selected_carry[7:0]};
          fill_mask <= 32'hFFFF_FFFF;
        end
      endcase
    end
  end

endmodule
