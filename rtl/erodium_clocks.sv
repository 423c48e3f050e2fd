// ============================================================================
// erodium_clocks.sv : clock muxes, DAC clock divider, reset synchronizers
// ============================================================================

module erodium_clocks (
  input  logic       clk_smp,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_smp_n,
  input  logic       hresetn,

  // Clock trees
  output logic       clk_sample,
  output logic       clk_bus,
  output logic       clk_dac,
  output logic       dac_clk,

  // Sample domain reset and DAC reset request
  output logic       rst_sample_n,
  output logic       dac_run,
  output logic       divider_hold,
  output logic [1:0] divider_state,
  input  logic       dac_loading,

  // AHB domain reset
  output logic       rst_bus_n,

  // Reset status of each domain, synchronized into the other
  output logic       bus_active_sample,
  output logic       sample_active_bus
);

  logic       phase_fwd;
  logic       phase_dac;
  logic [7:0] stop_delay;
  logic       bus_capture_n;

  // --------------------------------------------------------------------------
  // Clock muxes
  // --------------------------------------------------------------------------

  erodium_clock_mux u_mux_smp (
    .clk_func    (clk_smp),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_sample)
  );

  erodium_clock_mux u_mux_hclk (
    .clk_func    (hclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_bus)
  );

  erodium_clock_mux u_mux_dac (
    .clk_func    (phase_dac),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_dac)
  );

  erodium_clock_mux u_mux_fwd (
    .clk_func    (phase_fwd),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (dac_clk)
  );

  // --------------------------------------------------------------------------
  // Sample domain reset
  // --------------------------------------------------------------------------

  erodium_reset_sync u_reset_sample (
    .clk       (clk_sample),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sample_n)
  );

  // The DAC path sees the reset only through this synchronizer, so its
  // registers never change between clk_smp edges
  erodium_sync u_sync_dac_run (
    .clk      (clk_sample),
    .rst_n    (1'b1),
    .data_in  (rst_sample_n),
    .data_out (dac_run)
  );

  // --------------------------------------------------------------------------
  // DAC clock divider
  // --------------------------------------------------------------------------

  // DAC reset sequence. After dac_run falls, the DAC interface empties its
  // holding register at the next load phase, and the clk_dac edge two clk_smp
  // periods later clears dac_load while dac_data and dac_addr hold. That edge
  // comes at most six clk_smp edges after dac_run falls. From the seventh the
  // divider is forced to dac_clk high and clk_dac low, which makes no dac_clk
  // rising edge within 16 ns of a dac_load change, and two edges later
  // clk_dac rises once more and stays high. That last edge loads the empty
  // holding register, so dac_load is defined during a power-up reset too.
  // Leaving reset, the count goes on from 11, and dac_clk next rises three
  // clk_smp periods after that.
  //
  // At the 150 MHz grade two clk_smp periods are 13.3 ns, under the DAC's
  // 14 ns setup. There the hold keeps dac_clk high only where it already is
  // (10 stays, 11 goes to 10), and elsewhere takes the count's own next step:
  // 00 rises to 10, and 01 goes to 00 and rises one edge later, so the stop
  // can come one edge later. dac_load changes only as the count enters 11,
  // and every dac_clk rise comes from 00, which the count reaches from 11
  // only through 01, so no dac_clk rise comes within three clk_smp periods
  // (20 ns) of a dac_load change, stopped or running. Any two held edges end
  // in 10, so the last clk_dac rise still starts from dac_clk high and loads
  // the empty holding register as before.
  always_ff @(posedge clk_sample) begin
    stop_delay[0] <= ~dac_run;
    for (int i = 1; i < 8; i++) begin
      stop_delay[i] <= stop_delay[i-1] & ~dac_run;
    end
  end

  assign divider_hold = stop_delay[5];

  // Johnson count 00, 10, 11, 01: the forwarded clock leads clk_dac by one
  // clk_smp period
  // The stop delay and the divider start at random at power-up. Where they
  // start already stopped, with clk_dac high, the holding register is
  // emptied by the hold below but no clk_dac rise would load it. The stop
  // therefore gives way to the hold while dac_load is still high, so that
  // clk_dac falls once and rises again with dac_clk held high. A stop
  // reached through the hold finds clk_dac low or dac_load low and is
  // unchanged.
  logic stop_now;

  assign stop_now = stop_delay[7] & ~(erodium_pkg::PORT_FIX & phase_dac & dac_loading);

  always_ff @(posedge clk_sample) begin
    if (stop_now) begin
      phase_fwd <= 1'b1;
      phase_dac <= 1'b1;
    end else if (divider_hold) begin
      phase_fwd <= erodium_pkg::GRADE150 ? phase_fwd | ~phase_dac : 1'b1;
      phase_dac <= 1'b0;
    end else begin
      phase_fwd <= ~phase_dac;
      phase_dac <= phase_fwd;
    end
  end

  assign divider_state = {phase_fwd, phase_dac};

  // --------------------------------------------------------------------------
  // AHB domain reset
  // --------------------------------------------------------------------------

  // hresetn is released synchronously by the AHB system, so recovery and
  // removal are timed against hclk
  assign rst_bus_n = hresetn | scan_mode;

  // --------------------------------------------------------------------------
  // Reset status crossings
  // --------------------------------------------------------------------------

  // hresetn is caught asynchronously first, so that a pulse shorter than a
  // clk_smp period still reaches the bridge, which waits for that confirmation
  erodium_reset_sync u_reset_bus_capture (
    .clk       (clk_sample),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (bus_capture_n)
  );

  erodium_sync u_sync_bus_active (
    .clk      (clk_sample),
    .rst_n    (1'b1),
    .data_in  (bus_capture_n),
    .data_out (bus_active_sample)
  );

  erodium_sync u_sync_sample_active (
    .clk      (clk_bus),
    .rst_n    (1'b1),
    .data_in  (rst_sample_n),
    .data_out (sample_active_bus)
  );

endmodule
