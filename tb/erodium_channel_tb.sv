// ============================================================================
// erodium_channel_tb.sv : channel register port at its own pins
// ============================================================================

`timescale 1ns/1ps

// The product's channel: release 1.x by default, the six-tone derivative's
// name where its design description defines it
`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_CHANNEL erodium6_channel
`else
`define ERODIUM_CHANNEL erodium_channel
`endif

module erodium_channel_tb;
  import erodium_pkg::*;

  localparam int ANSWER_LIMIT    = 64;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ROUNDS          = 4;

  // Channel register offsets
  localparam logic [11:0] CH_INFO    = 12'h000;
  localparam logic [11:0] CH_CONTROL = 12'h004;
  localparam logic [11:0] CH_SWEEP   = 12'h008;
  localparam logic [11:0] CH_SETTLE  = 12'h00C;
  localparam logic [11:0] CH_STATUS  = 12'h010;
  localparam logic [11:0] TONE_BASE  = 12'h100;

  // Access kinds of the pair runs
  localparam int TRACE_READ     = 0;
  localparam int STATE_READ     = 1;
  localparam int REGISTER_READ  = 2;
  localparam int REGISTER_WRITE = 3;
  localparam int WINDOW_WRITE   = 4;
  localparam int KINDS          = 5;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================

  real  period_ns = 8.0;
  logic clk_smp   = 1'b0;
  logic rst_n     = 1'b1;

  // Reset asserted by an edge, because a register behind a gated clock sees
  // an asynchronous reset that is low from time 0 only at a clock edge
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_smp = ~clk_smp;
      #(period_ns / 2.0);
    end
  end

  logic                     reg_valid = 1'b0;
  logic                     reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr  = '0;
  logic [31:0]              reg_wdata = '0;
  logic                     reg_ready;
  logic [31:0]              reg_rdata;

  logic [TONES-1:0]         outcome;
  logic [TONES-1:0]         outcome_valid;
  logic                     result_valid;
  logic [TONE_BITS-1:0]     result_tone;
  logic                     result_outcome;
  logic                     result_sweep;
  logic [5:0]               result_point;
  logic [RESULT_BITS-1:0]   result_i;
  logic [RESULT_BITS-1:0]   result_q;
  logic                     gate_valid;
  logic [TONE_BITS-1:0]     gate_tone;
  logic [CODE_BITS-1:0]     gate_code;
  logic [3:0]               scan_out;

  `ERODIUM_CHANNEL dut (
    .clk_smp        (clk_smp),
    .rst_n          (rst_n),
    .adc_data       (12'd0),
    .shot_start     (1'b0),
    .shot_end       (1'b0),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .outcome        (outcome),
    .outcome_valid  (outcome_valid),
    .result_valid   (result_valid),
    .result_tone    (result_tone),
    .result_outcome (result_outcome),
    .result_sweep   (result_sweep),
    .result_point   (result_point),
    .result_i       (result_i),
    .result_q       (result_q),
    .gate_valid     (gate_valid),
    .gate_tone      (gate_tone),
    .gate_code      (gate_code),
    .gate_ready     (1'b1),
    .gate_pending   (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors   = 0;
  int accesses = 0;
  int pulses   = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0.1f ns: %s", $realtime, message);
  endfunction

  // Own generator, so that both simulators draw the same accesses
  logic [31:0] random_state = 32'h1D2C_3B4A;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  bit   checking     = 1'b0;
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  int   answers      = 0;

  always @(posedge clk_smp) begin
    if (checking) begin
      if ($isunknown(reg_ready))
        fail("reg_ready unknown");
      if (reg_ready === 1'b1) begin
        pulses++;
        if (ready_before === 1'b1)
          fail("reg_ready high in two cycles in a row");
        if (reg_valid !== 1'b1)
          fail("reg_ready with no access under way");
      end

      if (reg_valid && !valid_before)
        answers = 0;
      if (reg_valid && reg_ready === 1'b1)
        answers++;
      if (!reg_valid && valid_before && answers != 1)
        fail($sformatf("access at 0x%03h answered by %0d reg_ready pulses", reg_addr, answers));

      // No shot is opened and GATE_CODE is never written
      if (outcome_valid !== '0 || outcome !== '0)
        fail("outcome or outcome_valid without a shot");
      if (result_valid !== 1'b0)
        fail("result_valid without a shot");
      if (gate_valid !== 1'b0)
        fail("gate_valid without a GATE_CODE write, sweep or fit");
    end
    valid_before = reg_valid;
    ready_before = reg_ready;
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  // The driver works on falling edges. reg_ready seen there ends the access
  // at the next rising edge, after which reg_valid is low for one rising
  // edge and the next access follows at once, as early as the pins allow.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    waited    = 0;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    while (reg_ready !== 1'b1 && waited < ANSWER_LIMIT) begin
      @(negedge clk_smp);
      waited++;
    end
    if (reg_ready !== 1'b1)
      fail($sformatf("no reg_ready within %0d cycles of the access at 0x%03h", ANSWER_LIMIT, address));
    read_data = reg_rdata;
    accesses++;

    @(negedge clk_smp);
    reg_valid = 1'b0;
    @(negedge clk_smp);
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  // Bits that hold a write, bits that a write drives, and the expected word.
  // Read-only and unmapped words hold nothing.
  localparam int REGISTERS_MAX = 16 + 9 * TONES;

  logic [11:0] register_address [REGISTERS_MAX];
  logic [31:0] register_hold    [REGISTERS_MAX];
  logic [31:0] register_drive   [REGISTERS_MAX];
  logic [31:0] register_value   [REGISTERS_MAX];
  int          registers = 0;

  function automatic void add_register(logic [11:0] address, logic [31:0] hold, logic [31:0] drive,
                                       logic [31:0] value);
    register_address[registers] = address;
    register_hold[registers]    = hold;
    register_drive[registers]   = drive;
    register_value[registers]   = value;
    registers++;
  endfunction

  function automatic void build_registers();
    logic [31:0] sweep_bits;
    sweep_bits = (32'd1 << TONES) - 32'd1;

    add_register(CH_INFO,    32'h0,         32'hFFFF_FFFF, 32'(TONES));
    add_register(CH_CONTROL, 32'h1F1F_FFFF, 32'hFFFF_FFFF, 32'h0);
    add_register(CH_SWEEP,   sweep_bits,    sweep_bits,    32'h0);
    add_register(CH_SETTLE,  32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0);
    add_register(CH_STATUS,  32'h0,         32'hFFFF_FFFF, 32'h0);

    for (int tone = 0; tone < TONES; tone++) begin
      logic [11:0] base;
      base = TONE_BASE + 12'(tone * 'h40);
      add_register(base + 12'h00, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h04, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h08, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h0C, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h10, 32'h0000_0003, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h18, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h1C, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h20, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'h0);
      add_register(base + 12'h24, 32'h0FFF_0FFF, 32'hFFFF_FFFF, 32'h0);
    end

    // Unmapped words
    add_register(12'h018, 32'h0, 32'hFFFF_FFFF, 32'h0);
    add_register(12'h0FC, 32'h0, 32'hFFFF_FFFF, 32'h0);
    add_register(TONE_BASE + 12'h02C, 32'h0, 32'hFFFF_FFFF, 32'h0);
    add_register(TONE_BASE + 12'h03C, 32'h0, 32'hFFFF_FFFF, 32'h0);
    add_register(TONE_BASE + 12'(TONES * 'h40), 32'h0, 32'hFFFF_FFFF, 32'h0);
    add_register(12'h7FC, 32'h0, 32'hFFFF_FFFF, 32'h0);
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================

  task automatic read_register(int index);
    logic [31:0] data;
    access(1'b0, register_address[index], random_word(), data);
    if (data !== register_value[index])
      fail($sformatf("read of 0x%03h gave %h, expected %h", register_address[index], data,
                     register_value[index]));
  endtask

  task automatic write_register(int index);
    logic [31:0] data;
    logic [31:0] unused;
    data = random_word() & register_drive[index];
    access(1'b1, register_address[index], data, unused);
    register_value[index] = (register_value[index] & ~register_hold[index]) | (data & register_hold[index]);
  endtask

  // Window data after reset is not defined, so only the answer is judged
  task automatic window_access(logic write, logic state);
    logic [31:0] unused;
    access(write, {1'b1, state, 8'(random_word()), 2'b00}, random_word(), unused);
  endtask

  task automatic run_kind(int kind);
    case (kind)
      TRACE_READ:     window_access(1'b0, 1'b0);
      STATE_READ:     window_access(1'b0, 1'b1);
      REGISTER_READ:  read_register(random_below(registers));
      REGISTER_WRITE: write_register(random_below(registers));
      default:        window_access(1'b1, random_word() > 32'h8000_0000);
    endcase
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  task automatic finish_run();
    if (pulses != accesses)
      fail($sformatf("%0d reg_ready pulses for %0d accesses", pulses, accesses));
    $display("channel port: TONES = %0d, %0d accesses, %0d mismatches", TONES, accesses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    build_registers();

    repeat (12) @(negedge clk_smp);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_smp);
    checking = 1'b1;

    // Identity and reset values
    for (int index = 0; index < registers; index++)
      read_register(index);

    // Write and read back every word
    for (int index = 0; index < registers; index++)
      write_register(index);
    for (int index = 0; index < registers; index++)
      read_register(index);

    // Every kind of access followed at once by every kind
    for (int round = 0; round < ROUNDS; round++)
      for (int first = 0; first < KINDS; first++)
        for (int second = 0; second < KINDS; second++) begin
          run_kind(first);
          run_kind(second);
        end

    // Each window read followed at once by a read and a write of one word
    for (int index = 0; index < registers; index++) begin
      window_access(1'b0, index[0]);
      read_register(index);
      window_access(1'b0, index[1]);
      write_register(index);
      read_register(index);
    end

    repeat (8) @(negedge clk_smp);
    finish_run();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_smp);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
