// ============================================================================
// erodium_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ============================================================================

module erodium_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;
  logic rst_gated_n;

  // Scan mode holds the reset inactive for shift
  assign rst_gated_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_out_n = stage_second | scan_mode;

endmodule
