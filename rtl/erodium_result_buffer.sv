// ============================================================================
// erodium_result_buffer.sv : result queue of each channel in SRAM
// ============================================================================

module erodium_result_buffer
  import erodium_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 result_enable,

  // Result streams
  input  logic [CHANNELS-1:0]                  result_valid,
  input  logic [CHANNELS-1:0][TONE_BITS-1:0]   result_tone,
  input  logic [CHANNELS-1:0]                  result_outcome,
  input  logic [CHANNELS-1:0]                  result_sweep,
  input  logic [CHANNELS-1:0][5:0]             result_point,
  input  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_i,
  input  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_q,
  input  logic [CHANNELS-1:0][15:0]            shot_number,

  // Queue state
  output logic [CHANNELS-1:0][9:0]             level,
  output logic [CHANNELS-1:0]                  overflow,

  // Read of the oldest entry
  input  logic                                 read_request,
  input  logic [1:0]                           read_channel,
  output logic                                 read_done,
  output logic [63:0]                          read_entry
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic [CHANNELS-1:0][8:0]  write_pointer;
  logic [CHANNELS-1:0][8:0]  read_pointer;
  logic [CHANNELS-1:0]       offered;
  logic [CHANNELS-1:0]       write;
  logic [CHANNELS-1:0]       read;
  logic [CHANNELS-1:0]       fetched;
  logic [CHANNELS-1:0]       settling;
  logic [CHANNELS-1:0][63:0] entry;
  logic [CHANNELS-1:0][63:0] sram_data;
  logic [CHANNELS-1:0][63:0] bank_data;
  logic [CHANNELS-1:0]       bank_enable;
  logic [CHANNELS-1:0][8:0]  bank_address;
  logic [CHANNELS-1:0]       clk_bank;
  logic                      read_pending;
  logic [1:0]                read_bank;
  logic                      read_issue;
  logic                      empty_done;
  logic                      bank_done;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      offered[c]  = result_valid[c] & result_enable;
      write[c]    = offered[c] & (level[c] != DEPTH);
      overflow[c] = offered[c] & (level[c] == DEPTH);
      entry[c]    = {shot_number[c], result_tone[c], result_outcome[c], result_sweep[c],
                     result_point[c] & {6{result_sweep[c]}}, 4'd0, 1'b1,
                     result_i[c], result_q[c]};
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // A read waits while its bank takes a result, so that the write is done
  // first and the read sees the queue after it
  assign read_issue = read_pending & ~offered[read_bank];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      read[c] = read_issue & (read_bank == 2'(c)) & (level[c] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank    <= '0;
      fetched      <= '0;
      empty_done   <= 1'b0;
      bank_done    <= 1'b0;
    end else begin
      read_pending <= read_request | (read_pending & ~read_issue);
      if (read_request) begin
        read_bank <= read_channel;
      end
      fetched    <= GRADE150 ? settling : read;
      empty_done <= read_issue & ~|read;
      bank_done  <= |fetched;
    end
  end

  assign read_done  = empty_done | bank_done;
  assign read_entry = bank_done ? bank_data[read_bank] : '0;

  // --------------------------------------------------------------------------
  // Two-cycle read at 150 MHz
  // --------------------------------------------------------------------------

  // At 150 MHz the SRAM output is loaded two edges after the read edge, not
  // one, and read_done follows a cycle later. The path from A_DOUT to
  // g_bank_data[*].data is then constrained as a two-cycle path. A read of
  // the same bank in the cycle between would relaunch A_DOUT. None is made,
  // because the register block starts the next read only after read_done.
  // A result write may take the bank in that cycle, since a write leaves
  // A_DOUT unchanged.
  if (GRADE150) begin : g_read_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settling <= '0;
      end else begin
        settling <= read;
      end
    end

    // Judged from the first sample reset on. The flag drives no logic, and
    // its else arm only holds it, so that it is read as a flip-flop.
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else begin
        reset_seen <= reset_seen;
      end
    end

    // The multicycle path from each bank's A_DOUT to its data register holds
    // only while the bank is not read in the cycle after its read edge and
    // its data register loads two edges after that edge, never one
    for (genvar c = 0; c < CHANNELS; c++) begin : g_check
      dout_multicycle_path : assert property (@(posedge clk)
                                              !reset_seen |
                                              (!(read[c] & $past(read[c])) &
                                               (!fetched[c] | (!$past(read[c]) & $past(read[c], 2)))))
        else $fatal(1, "bank %0d read or loaded in the cycle after its read edge, which breaks the multicycle path from A_DOUT to g_bank_data[%0d].data",
                    c, c);
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_pointer[c] <= write_pointer[c] + 9'(write[c]);
        read_pointer[c]  <= read_pointer[c] + 9'(read[c]);
        level[c]         <= level[c] + 10'(write[c]) - 10'(read[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Each bank's output goes straight into its own register beside the bank
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      bank_enable[c]  = write[c] | read[c];
      bank_address[c] = write[c] ? write_pointer[c] : read_pointer[c];
    end
  end

  erodium_sram_512x64 u_result_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write[0]),
    .address    (bank_address[0]),
    .write_data (entry[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_data[0])
  );

  erodium_sram_512x64 u_result_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write[1]),
    .address    (bank_address[1]),
    .write_data (entry[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_data[1])
  );

  erodium_sram_512x64 u_result_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (write[2]),
    .address    (bank_address[2]),
    .write_data (entry[2]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_data[2])
  );

  erodium_sram_512x64 u_result_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (write[3]),
    .address    (bank_address[3]),
    .write_data (entry[3]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_data[3])
  );

  erodium_clock_gate u_gate_bank_0 (
    .clk       (clk),
    .enable    (fetched[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[0])
  );

  erodium_clock_gate u_gate_bank_1 (
    .clk       (clk),
    .enable    (fetched[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[1])
  );

  erodium_clock_gate u_gate_bank_2 (
    .clk       (clk),
    .enable    (fetched[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[2])
  );

  erodium_clock_gate u_gate_bank_3 (
    .clk       (clk),
    .enable    (fetched[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[3])
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank_data
    logic [63:0] data;

    always_ff @(posedge clk_bank[c] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= sram_data[c];
      end
    end

    assign bank_data[c] = data;
  end

endmodule
