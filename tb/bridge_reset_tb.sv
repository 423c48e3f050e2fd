// ============================================================================
// bridge_reset_tb.sv : GATE_CODE writes cut by the AHB reset
// ============================================================================

`timescale 1ns/1ps

`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_TOP erodium6_top
`else
`define ERODIUM_TOP erodium_top
`endif

module bridge_reset_tb;
  import erodium_pkg::*;

  localparam real HCLK_PERIOD  = 20.0;
  localparam int  MAX_MESSAGES = 40;
  localparam int  BUS_LIMIT    = 64;

  real smp_period = 8.0;
  real cut_first  = 0.0;
  real cut_last   = 100.0;
  real cut_step   = 0.5;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clk_smp   = 1'b0;
  logic hclk      = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn   = 1'b0;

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

  initial forever #(smp_period / 2) clk_smp = ~clk_smp;

  initial begin
    #3.7;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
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
  int    access_errors;
  string step = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("MISMATCH %0.1f ns (%s): %s", $realtime, step, message);
    else if (errors == MAX_MESSAGES + 1)
      $display("MISMATCH further messages suppressed");
  endfunction

  // --------------------------------------------------------------------------
  // Accesses in the sample domain
  // --------------------------------------------------------------------------

  // Every transfer whose address phase has begun since the step started.
  // Each access that the sample side starts, and each one that reaches a
  // channel's register port, must be one of them with its address, its
  // direction and, for a write, its data.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t issued [$];

  function automatic string transfer_text(bit write, logic [15:0] address, logic [31:0] data);
    return write ? $sformatf("write of %h to %h", data, address) : $sformatf("read of %h", address);
  endfunction

  function automatic string issued_text();
    string text = "";
    foreach (issued[index])
      text = {text, index ? ", " : "", transfer_text(issued[index].write, issued[index].address, issued[index].data)};
    return text == "" ? "none" : text;
  endfunction

  function automatic void check_access(string where, bit write, logic [15:0] address, logic [31:0] data);
    bit found = 1'b0;
    foreach (issued[index])
      if (issued[index].write === write && issued[index].address === address
          && (!write || issued[index].data === data))
        found = 1'b1;
    if (!found) begin
      access_errors++;
      fail($sformatf("%s started a %s, requested: %s", where, transfer_text(write, address, data), issued_text()));
    end
  endfunction

  logic                bus_valid_before = 1'b0;
  logic [CHANNELS-1:0] reg_valid_before = '0;

  always @(negedge clk_smp) begin
    if (dut.bus_valid === 1'b1 && bus_valid_before !== 1'b1)
      check_access("sample side", dut.bus_write, dut.bus_addr, dut.bus_wdata);
    for (int c = 0; c < CHANNELS; c++)
      if (dut.reg_valid[c] === 1'b1 && reg_valid_before[c] !== 1'b1)
        check_access($sformatf("register port of channel %0d", c), dut.bus_write,
                     16'h1000 * 16'(c + 1) + 16'(dut.bus_addr[REG_ADDR_BITS-1:0]), dut.bus_wdata);
    bus_valid_before = dut.bus_valid;
    reg_valid_before = dut.reg_valid;
  end

  // --------------------------------------------------------------------------
  // DAC port
  // --------------------------------------------------------------------------

  logic [20:0] loads [$];

  always @(posedge dac_clk)
    if (dac_load === 1'b1)
      loads.push_back({dac_addr, dac_data});

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  // Starts just after an hclk edge. A transfer meets the reset at an hclk
  // edge with hresetn low and is then left, as the master must.
  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data,
                          output logic [31:0] rdata, output bit error, output bit cut);
    int cycles = 0;
    error = 1'b1;
    cut   = 1'b0;
    rdata = '0;
    issued.push_back('{write, address, data});
    hsel   = 1'b1;
    haddr  = {16'h0000, address};
    htrans = 2'b10;
    hwrite = write;
    do begin
      @(posedge hclk);
      cycles++;
      cut = !hresetn;
    end while (!cut && !hreadyout && cycles < BUS_LIMIT);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (cut)
      return;
    hwdata = data;
    do begin
      @(posedge hclk);
      cycles++;
      cut = !hresetn;
    end while (!cut && !hreadyout && cycles < BUS_LIMIT);
    if (!cut && cycles >= BUS_LIMIT)
      fail($sformatf("%s not answered in %0d hclk cycles", transfer_text(write, address, data), BUS_LIMIT));
    else if (!cut) begin
      error = hresp;
      rdata = hrdata;
    end
    #1;
  endtask

  task automatic hclk_align();
    @(posedge hclk);
    #1;
  endtask

  // Reads are repeated while the bridge answers ERROR after a reset
  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    for (int tries = 0; tries < 10; tries++) begin
      hclk_align();
      transfer(1'b0, address, '0, data, error, cut);
      if (!error)
        return;
      repeat (20) @(posedge clk_smp);
    end
    fail($sformatf("read of %h still answered ERROR after 10 tries", address));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit cut;
    hclk_align();
    transfer(1'b1, address, data, unused, error, cut);
    if (error)
      fail($sformatf("%s answered ERROR", transfer_text(1'b1, address, data)));
  endtask

  // --------------------------------------------------------------------------
  // Cut writes
  // --------------------------------------------------------------------------

  localparam logic [15:0] DAC_WRITE = 16'h000C;

  logic [15:0] gate_codes [CHANNELS][TONES];
  int          performed;
  int          dropped;
  int          crossing_cuts;

  function automatic logic [15:0] gate_address(int channel, int tone);
    return 16'h1000 * 16'(channel + 1) + 16'h0100 + 16'h0040 * 16'(tone) + 16'h0014;
  endfunction

  // hresetn falls offset ns after the write's address phase begins. The
  // reset is counted as in the crossing when the request has reached the
  // sample side and has not yet been taken there.
  task automatic cut_write(logic [15:0] address, logic [31:0] data, real offset);
    logic [31:0] unused;
    bit          error;
    bit          cut;
    bit          crossing;

    issued.delete();
    loads.delete();
    hclk_align();
    fork
      transfer(1'b1, address, data, unused, error, cut);
      begin
        #(offset);
        crossing = dut.u_bus_bridge.request_sample === 1'b1 && dut.u_bus_bridge.bus_valid === 1'b0
                   && dut.u_bus_bridge.acknowledge === 1'b0;
        hresetn = 1'b0;
      end
    join
    if (crossing)
      crossing_cuts++;

    repeat (3) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (40) @(posedge clk_smp);
  endtask

  // A GATE_CODE write takes effect as a whole, with its DAC word, or not at all
  task automatic cut_gate_code(int index, real offset);
    int          channel = index % CHANNELS;
    int          tone    = (index / CHANNELS) % TONES;
    int          sensor  = channel * TONES + tone;
    logic [15:0] address = gate_address(channel, tone);
    logic [15:0] code    = 16'hA000 ^ 16'(index * 37 + 1);
    logic [15:0] earlier = gate_codes[channel][tone];
    logic [31:0] value;

    step = $sformatf("write %0d of %h to GATE_CODE at %h, hresetn %0.1f ns into it", index, code, address, offset);
    cut_write(address, {16'h0000, code}, offset);
    read_register(address, value);
    repeat (60) @(posedge clk_smp);

    if (value[15:0] === code) begin
      performed++;
      if (loads.size() != 1 || loads[0] !== {5'(sensor), code})
        fail($sformatf("GATE_CODE took the write, DAC loads %p, expected %h to address %0d alone",
                       loads, code, sensor));
    end else if (value[15:0] === earlier) begin
      dropped++;
      if (loads.size() != 0)
        fail($sformatf("GATE_CODE kept %h, yet the DAC loaded %p", earlier, loads));
    end else begin
      fail($sformatf("GATE_CODE reads %h, neither the written %h nor the earlier %h", value, code, earlier));
    end
    if (value[31:16] !== 16'h0000)
      fail($sformatf("GATE_CODE reads %h, upper half not 0", value));
    gate_codes[channel][tone] = value[15:0];
  endtask

  // A DAC_WRITE above the sensors' addresses loads its word or nothing
  task automatic cut_dac_write(int index, real offset);
    logic [20:0] word = {5'(SENSORS + index % (32 - SENSORS)), 16'h5000 ^ 16'(index * 53 + 1)};

    step = $sformatf("DAC_WRITE %0d of %h, hresetn %0.1f ns into it", index, word, offset);
    cut_write(DAC_WRITE, {11'd0, word}, offset);
    repeat (60) @(posedge clk_smp);

    if (loads.size() == 0)
      dropped++;
    else if (loads.size() == 1 && loads[0] === word)
      performed++;
    else
      fail($sformatf("DAC loads %p, expected %h alone or nothing", loads, word));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int writes = 0;

  initial begin
    real         offset;
    logic [31:0] value;

    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("cut_first=%f", cut_first));
    void'($value$plusargs("cut_last=%f", cut_last));
    void'($value$plusargs("cut_step=%f", cut_step));
    foreach (gate_codes[channel, tone])
      gate_codes[channel][tone] = 16'h0000;

    // Both resets from power-up
    repeat (20) @(posedge clk_smp);
    #1 rst_smp_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (20) @(posedge clk_smp);

    // An uncut write, so that a run in which every cut write is dropped
    // still shows the path to the DAC
    step = "uncut write";
    issued.delete();
    loads.delete();
    write_register(gate_address(0, 0), 32'h0000_5A5A);
    read_register(gate_address(0, 0), value);
    repeat (60) @(posedge clk_smp);
    if (value !== 32'h0000_5A5A || loads.size() != 1 || loads[0] !== {5'd0, 16'h5A5A})
      fail($sformatf("uncut write: GATE_CODE reads %h, DAC loads %p", value, loads));
    gate_codes[0][0] = value[15:0];

    // Every offset once for a GATE_CODE and once for a DAC_WRITE
    for (offset = cut_first; offset <= cut_last + 0.001; offset += cut_step) begin
      cut_gate_code(writes, offset);
      cut_dac_write(writes, offset);
      writes++;
    end

    step = "end";
    if (crossing_cuts == 0)
      fail("no hresetn fall met a request in the crossing, so the case was not reached");
    $display("BRIDGE cut writes %0d: performed %0d, dropped %0d, %0d cut in the crossing, clk_smp %0.3f ns, %0d sensors",
             2 * writes, performed, dropped, crossing_cuts, smp_period, SENSORS);
    $display("BRIDGE mismatches %0d, accesses not requested %0d", errors, access_errors);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: run still going after 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
