// ============================================================================
// erodium_ahb_slave.sv : 32-bit AHB-Lite slave
// ============================================================================

module erodium_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite. hsel already decodes the upper address bits, and SEQ and
  // NONSEQ transfers are served alike.
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Transfer in its data phase
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic accept;
  logic size_ok;
  logic error_first;
  logic clk_rdata;

  assign accept  = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'd2;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
    end else if (hreadyout && accept) begin
      access_addr  <= haddr[15:0];
      access_write <= hwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // States by (hreadyout, hresp, access_valid, error_first): ready 1000,
  // waiting 0010, first error cycle 0101, second error cycle 1100
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      access_valid <= 1'b0;
      error_first  <= 1'b0;
    end else if (error_first) begin
      hreadyout    <= 1'b1;
      error_first  <= 1'b0;
    end else if (access_valid) begin
      hreadyout    <= access_done;
      hresp        <= access_error;
      access_valid <= ~(access_done | access_error);
      error_first  <= access_error;
    end else if (hreadyout) begin
      hreadyout    <= ~accept;
      hresp        <= accept & ~size_ok;
      access_valid <= accept & size_ok;
      error_first  <= accept & ~size_ok;
    end
  end

  assign access_wdata = hwdata;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  erodium_clock_gate u_gate_rdata (
    .clk       (clk),
    .enable    (access_done),
    .scan_en   (scan_en),
    .gated_clk (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= access_rdata;
    end
  end

endmodule
