// ============================================================================
// dac_power_up_tb.sv : DAC port through power-up reset from random states
// ============================================================================

`timescale 1ns/1ps

`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_TOP erodium6_top
`else
`define ERODIUM_TOP erodium_top
`endif

module dac_power_up_tb;
  import erodium_pkg::*;

  localparam real         HCLK_PERIOD   = 20.0;
  localparam int          LOAD_LOW_EDGE = 11;
  localparam int          WORD_CYCLES   = 200;
  localparam int          MAX_MESSAGES  = 40;
  localparam logic [15:0] DAC_WRITE     = 16'h000C;

  real smp_period = 8.0;
  int  starts     = 1000;
  bit  targeted   = 1'b1;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clocks_on = 1'b0;
  logic clk_smp   = 1'b0;
  logic hclk      = 1'b0;
  logic rst_smp_n = 1'b1;
  logic hresetn   = 1'b1;

  logic                hsel   = 1'b0;
  logic [31:0]         haddr  = '0;
  logic [1:0]          htrans = 2'b00;
  logic                hwrite = 1'b0;
  logic [31:0]         hwdata = '0;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;
  logic [SENSORS-1:0]  seq_outcome;
  logic [SENSORS-1:0]  seq_outcome_valid;
  logic                dac_clk;
  logic [15:0]         dac_data;
  logic [4:0]          dac_addr;
  logic                dac_load;
  logic [15:0]         scan_out;

  // Both clocks stop low between starts, so that every start begins with
  // the resets low before the first edge of either clock
  initial forever begin
    wait (clocks_on);
    #(smp_period / 2) clk_smp = clocks_on;
    #(smp_period / 2) clk_smp = 1'b0;
  end

  initial forever begin
    wait (clocks_on);
    #3.7;
    while (clocks_on) begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  `ERODIUM_TOP dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .adc0_data         (12'h000),
    .adc1_data         (12'h000),
    .adc2_data         (12'h000),
    .adc3_data         (12'h000),
    .seq_shot_start    (4'h0),
    .seq_shot_end      (4'h0),
    .seq_outcome       (seq_outcome),
    .seq_outcome_valid (seq_outcome_valid),
    .dac_clk           (dac_clk),
    .dac_data          (dac_data),
    .dac_addr          (dac_addr),
    .dac_load          (dac_load),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (3'd2),
    .hwdata            (hwdata),
    .hready            (hreadyout),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int    errors;
  int    start_index;
  int    start_errors;
  int    failed_random;
  int    stopped_starts;
  bit    failed_targeted;
  string start_kind;

  bit          checking       = 1'b0;
  int          edge_count     = 0;
  int          release_edge   = 0;
  bit          word_requested = 1'b0;
  bit          word_loaded    = 1'b0;
  logic [20:0] word;

  function automatic void fail(string message);
    errors++;
    start_errors++;
    if (errors <= MAX_MESSAGES)
      $display("MISMATCH start %0d (%s), edge %0d: %s", start_index, start_kind, edge_count, message);
    else if (errors == MAX_MESSAGES + 1)
      $display("MISMATCH further messages suppressed");
  endfunction

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  always @(posedge clk_smp)
    edge_count++;

  // Sampled half a cycle after each edge, when the DAC port has settled.
  // One message a start.
  bit load_reported;

  always @(negedge clk_smp) begin
    if (checking && !load_reported && edge_count >= LOAD_LOW_EDGE && edge_count <= release_edge
        && dac_load !== 1'b0) begin
      fail($sformatf("dac_load %b after edge %0d of a reset held for %0d cycles (dac_addr %0d, dac_data %h)",
                     dac_load, edge_count, release_edge, dac_addr, dac_data));
      load_reported = 1'b1;
    end
  end

  always @(posedge dac_clk) begin
    if (checking && edge_count > release_edge && !word_loaded && dac_load !== 1'b0) begin
      if (!word_requested)
        fail($sformatf("dac_clk rise loads %h to address %0d after the release, before any word was requested",
                       dac_data, dac_addr));
      else if ({dac_addr, dac_data} !== word)
        fail($sformatf("first word loaded after the release is %h to address %0d, requested %h to %0d",
                       dac_data, dac_addr, word[15:0], word[20:16]));
      word_loaded = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  task automatic bus_write(logic [15:0] address, logic [31:0] data, output bit error);
    int cycles;
    error = 1'b1;
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = {16'h0000, address};
    htrans = 2'b10;
    hwrite = 1'b1;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < 64);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    word_requested = 1'b1;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < 64);
    if (cycles >= 64)
      fail($sformatf("write of %h to %h not answered in 64 hclk cycles", data, address));
    else
      error = hresp;
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Starts
  // --------------------------------------------------------------------------

  // The stuck state of the released stop sequence: the delay line full, the
  // dac_run synchronizer low, clk_dac high and a word held on the port
  task automatic stuck_state();
    $deposit(dut.u_clocks.stop_delay, 8'hFF);
    $deposit(dut.u_clocks.u_sync_dac_run.stage_first, 1'b0);
    $deposit(dut.u_clocks.u_sync_dac_run.data_out, 1'b0);
    $deposit(dut.u_clocks.phase_fwd, 1'b0);
    $deposit(dut.u_clocks.phase_dac, 1'b1);
    $deposit(dut.u_dac_interface.hold_valid, 1'b1);
    $deposit(dut.u_dac_interface.dac_load, 1'b1);
    $deposit(dut.u_dac_interface.dac_addr, 5'd28);
    $deposit(dut.u_dac_interface.dac_data, 16'h6E86);
  endtask

  task automatic power_up(bit stuck);
    int   hold_cycles;
    int   tries;
    int   waited;
    bit   error;
    logic first_load;

    hold_cycles    = 12 + $urandom_range(8);
    word           = {5'(SENSORS + $urandom_range(31 - SENSORS)), 16'($urandom)};
    word_requested = 1'b0;
    word_loaded    = 1'b0;
    load_reported  = 1'b0;
    start_errors   = 0;

    // Power-up: a new state with both clocks stopped, then both resets low.
    // The falling resets clear every flip-flop that has an asynchronous
    // reset, as in silicon, and leave the others as drawn.
    clocks_on = 1'b0;
    #(2 * HCLK_PERIOD);
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    #1;
`ifdef DRAW_RANDOM_STATE
    `DRAW_RANDOM_STATE;
`endif
    if (stuck)
      stuck_state();
    #1;
    first_load = dac_load;
    if (!stuck && dut.u_clocks.stop_delay === 8'hFF && dut.u_clocks.dac_run === 1'b0
        && dut.u_clocks.phase_dac === 1'b1 && dac_load === 1'b1)
      stopped_starts++;
    rst_smp_n  = 1'b0;
    hresetn    = 1'b0;
    #1;
    edge_count   = 0;
    release_edge = hold_cycles;
    checking     = 1'b1;
    clocks_on    = 1'b1;

    // Release, hresetn on an hclk edge as AMBA has it
    repeat (hold_cycles) @(posedge clk_smp);
    #1 rst_smp_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;

    // One DAC_WRITE above the sensors' addresses, repeated while the sample
    // domain still answers ERROR
    repeat (6) @(posedge hclk);
    tries = 0;
    do begin
      bus_write(DAC_WRITE, {11'd0, word}, error);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail("DAC_WRITE still answered ERROR after 20 tries");

    waited = 0;
    while (!word_loaded && waited < WORD_CYCLES) begin
      @(posedge clk_smp);
      waited++;
    end
    if (!word_loaded)
      fail($sformatf("requested word %h to %0d not loaded within %0d cycles", word[15:0], word[20:16], WORD_CYCLES));
    checking = 1'b0;

    if (start_errors > 0) begin
      $display("START %0d %s FAIL: reset %0d cycles, dac_load %b before the first edge",
               start_index, start_kind, hold_cycles, first_load);
      if (stuck)
        failed_targeted = 1'b1;
      else
        failed_random++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

`ifndef DRAW_RANDOM_STATE
  initial $fatal(1, "DRAW_RANDOM_STATE must name the simulator's call that draws a new two-state start");
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("starts=%d", starts));
    void'($value$plusargs("targeted=%d", targeted));

    if (targeted) begin
      start_index = 0;
      start_kind  = "targeted";
      power_up(1'b1);
    end
    start_kind = "random";
    for (start_index = 1; start_index <= starts; start_index++)
      power_up(1'b0);

    $display("POWER-UP random starts %0d failed %0d, targeted start %s, clk_smp %0.3f ns, %0d sensors",
             starts, failed_random, targeted ? (failed_targeted ? "failed" : "passed") : "not run",
             smp_period, SENSORS);
    $display("POWER-UP random starts drawn stopped, with the delay line full and dac_load high: %0d",
             stopped_starts);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
