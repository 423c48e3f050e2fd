// ============================================================================
// erodium_shot_sequencer.sv : shot strobes in, outcomes out, shot numbers
// ============================================================================

module erodium_shot_sequencer
  import erodium_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [CHANNELS-1:0]                channel_enable,

  // East edge
  input  logic [CHANNELS-1:0]                seq_shot_start,
  input  logic [CHANNELS-1:0]                seq_shot_end,
  output logic [SENSORS-1:0]                 seq_outcome,
  output logic [SENSORS-1:0]                 seq_outcome_valid,

  // Channels
  output logic [CHANNELS-1:0]                shot_start,
  output logic [CHANNELS-1:0]                shot_end,
  input  logic [CHANNELS-1:0][TONES-1:0]     outcome,
  input  logic [CHANNELS-1:0][TONES-1:0]     outcome_valid,
  input  logic [CHANNELS-1:0]                result_valid,
  input  logic [CHANNELS-1:0][TONE_BITS-1:0] result_tone,
  output logic [CHANNELS-1:0][15:0]          shot_number
);

  logic [CHANNELS-1:0] start_in;
  logic [CHANNELS-1:0] end_in;

  // --------------------------------------------------------------------------
  // Strobes, edges 0 and 1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in   <= '0;
      end_in     <= '0;
      shot_start <= '0;
      shot_end   <= '0;
    end else begin
      start_in   <= seq_shot_start;
      end_in     <= seq_shot_end;
      shot_start <= start_in & channel_enable;
      shot_end   <= end_in & channel_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Outcomes, edge 6
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_outcome       <= '0;
      seq_outcome_valid <= '0;
    end else begin
      seq_outcome       <= outcome & outcome_valid;
      seq_outcome_valid <= outcome_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Shot numbers
  // --------------------------------------------------------------------------

  // A closed shot sends TONES results, the last one with the highest tone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_number <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (result_valid[c] && result_tone[c] == TONE_BITS'(TONES - 1)) begin
          shot_number[c] <= shot_number[c] + 16'd1;
        end
      end
    end
  end

endmodule
