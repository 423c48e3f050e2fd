// ============================================================================
// erodium_bus_bridge.sv : AHB to sample domain request and acknowledge
// ============================================================================

module erodium_bus_bridge (
  input  logic        scan_en,

  // AHB side
  input  logic        clk_bus,
  input  logic        rst_bus_n,
  input  logic        sample_active,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Sample side
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        bus_active,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [63:0] bus_rdata
);

  localparam logic [15:0] RESULT_DATA_LO = 16'h0028;
  localparam logic [15:0] RESULT_DATA_HI = 16'h002C;

  // Handshake
  logic        request;
  logic        request_sample;
  logic        linked_sample;
  logic        acknowledge;
  logic        acknowledge_bus;
  logic        ready;
  logic        ready_bus;

  // AHB side
  logic        attached;
  logic        sample_down;
  logic        linked;
  logic        ready_low_seen;
  logic        local_access;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        abandon;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] result_hold;
  logic        clk_request;
  logic        clk_hold;

  // Sample side
  logic        fresh;
  logic        idle;
  logic        stale;
  logic        response_error;
  logic [63:0] response_data;
  logic        clk_capture;
  logic        clk_response;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // None of these is reset, so each shows the far side's level as soon as its
  // own domain leaves reset
  erodium_sync u_sync_request (
    .clk      (clk_sample),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sample)
  );

  erodium_sync u_sync_linked (
    .clk      (clk_sample),
    .rst_n    (1'b1),
    .data_in  (linked),
    .data_out (linked_sample)
  );

  erodium_sync u_sync_acknowledge (
    .clk      (clk_bus),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_bus)
  );

  erodium_sync u_sync_ready (
    .clk      (clk_bus),
    .rst_n    (1'b1),
    .data_in  (ready),
    .data_out (ready_bus)
  );

  // --------------------------------------------------------------------------
  // AHB side: link after reset
  // --------------------------------------------------------------------------

  // After hresetn, and after any drop of ready, the sample side may still be
  // finishing an older access. It shows that it is idle again by raising
  // ready, and only a low followed by a high proves that
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      ready_low_seen <= 1'b0;
      linked         <= 1'b0;
    end else begin
      ready_low_seen <= ready_low_seen | ~ready_bus;
      linked         <= ready_bus & ready_low_seen;
    end
  end

  // --------------------------------------------------------------------------
  // AHB side: access
  // --------------------------------------------------------------------------

  assign local_access = access_addr[15:2] == RESULT_DATA_HI[15:2];

  assign start   = access_valid & ~attached & ~local_access & sample_active &
                   linked & ~request & ~acknowledge_bus;
  assign refuse  = access_valid & ~attached & ~local_access & ~sample_active;
  assign answer  = attached & acknowledge_bus;
  assign abandon = attached & ~acknowledge_bus & ~sample_active & sample_down;

  // An acknowledge raised just before a sample reset can reach this side one
  // cycle after the reset status, so an access is abandoned only when the
  // reset has been seen twice
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      sample_down <= 1'b0;
    end else begin
      sample_down <= ~sample_active;
    end
  end

  assign access_done  = (access_valid & local_access) | (answer & ~response_error);
  assign access_error = refuse | abandon | (answer & response_error);
  assign access_rdata = local_access ? result_hold : response_data[31:0];

  // The request stays up after an abandoned access until the sample side
  // acknowledges it, so the next request can never meet an old acknowledge
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      request  <= 1'b0;
      attached <= 1'b0;
    end else begin
      request  <= start | (request & ~acknowledge_bus);
      attached <= start | (attached & ~answer & ~abandon);
    end
  end

  erodium_clock_gate u_gate_request (
    .clk       (clk_bus),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (clk_request)
  );

  // The sample side can still take the request's data for a few clk_smp
  // edges after hresetn falls, so the reset must leave them as they are
  if (erodium_pkg::PORT_FIX) begin : g_request_held
    always_ff @(posedge clk_request) begin
      request_write <= access_write;
      request_addr  <= access_addr;
      request_wdata <= access_wdata;
    end
  end else begin : g_request_reset
    always_ff @(posedge clk_request or negedge rst_bus_n) begin
      if (!rst_bus_n) begin
        request_write <= 1'b0;
        request_addr  <= '0;
        request_wdata <= '0;
      end else begin
        request_write <= access_write;
        request_addr  <= access_addr;
        request_wdata <= access_wdata;
      end
    end
  end

  // Upper half of a result entry, so that RESULT_DATA_HI needs no crossing
  erodium_clock_gate u_gate_hold (
    .clk       (clk_bus),
    .enable    (answer & ~response_error & ~request_write &
                (request_addr[15:2] == RESULT_DATA_LO[15:2])),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      result_hold <= '0;
    end else begin
      result_hold <= response_data[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Sample side
  // --------------------------------------------------------------------------

  // A request seen before the side is fresh is left over from before a reset
  // of either domain. It is acknowledged with an error and not performed.
  // The side becomes fresh only once the AHB side has dropped its link, so a
  // request raised there before it saw the reset always arrives first.
  assign idle  = ~acknowledge & ~bus_valid;
  assign stale = request_sample & idle & ~fresh;

  // ready tells the AHB side that no older access is left
  assign ready = fresh;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      fresh     <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      fresh     <= bus_active & (fresh | (idle & ~request_sample & ~linked_sample));
      bus_valid <= (request_sample & idle & fresh) | (bus_valid & ~bus_done);
    end
  end

  // The acknowledge and its response are not reset. An access that was done
  // before a sample reset keeps its OKAY, and one cut by the reset is
  // answered stale afterwards.
  always_ff @(posedge clk_sample) begin
    acknowledge <= stale | (bus_valid & bus_done) | (acknowledge & request_sample);
    if (stale || (bus_valid && bus_done)) begin
      response_error <= stale | bus_error;
    end
  end

  erodium_clock_gate u_gate_capture (
    .clk       (clk_sample),
    .enable    (request_sample & idle),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else begin
      bus_write <= request_write;
      bus_addr  <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  erodium_clock_gate u_gate_response (
    .clk       (clk_sample),
    .enable    (bus_valid & bus_done),
    .scan_en   (scan_en),
    .gated_clk (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_data <= bus_rdata;
  end

endmodule
