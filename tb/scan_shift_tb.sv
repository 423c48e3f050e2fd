// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

// Module names of the product: release 1.x by default, the six-tone
// derivative's where its design description defines them
`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_TOP erodium6_top
`else
`define ERODIUM_TOP erodium_top
`endif
`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_CHANNEL erodium6_channel
`else
`define ERODIUM_CHANNEL erodium_channel
`endif

module scan_shift_tb;

  localparam int  MAX_CHAINS = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam int  TAIL       = 128;
  localparam real PERIOD     = 40.0;

  // --------------------------------------------------------------------------
  // Device in shift mode
  // --------------------------------------------------------------------------

  logic                  shift_clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in   = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;

  // Both resets are held asserted, because scan_mode must keep every reset
  // inactive while the chains shift
  `ERODIUM_TOP dut (
    .clk_smp           (1'b0),
    .rst_smp_n         (1'b0),
    .adc0_data         (12'd0),
    .adc1_data         (12'd0),
    .adc2_data         (12'd0),
    .adc3_data         (12'd0),
    .seq_shot_start    (4'd0),
    .seq_shot_end      (4'd0),
    .seq_outcome       (),
    .seq_outcome_valid (),
    .dac_clk           (),
    .dac_data          (),
    .dac_addr          (),
    .dac_load          (),
    .hclk              (1'b0),
    .hresetn           (1'b0),
    .hsel              (1'b0),
    .haddr             (32'd0),
    .htrans            (2'd0),
    .hwrite            (1'b0),
    .hsize             (3'd0),
    .hwdata            (32'd0),
    .hready            (1'b1),
    .hreadyout         (),
    .hresp             (),
    .hrdata            (),
    .scan_clk          (shift_clk),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  localparam int CHAINS = 4;

  // The channel has no reset bypass of its own: the top holds rst_n high in
  // shift mode, so the bench does the same
  `ERODIUM_CHANNEL dut (
    .clk_smp       (shift_clk),
    .rst_n         (1'b1),
    .adc_data      ('0),
    .shot_start    (1'b0),
    .shot_end      (1'b0),
    .reg_valid     (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ready     (),
    .reg_rdata     (),
    .outcome       (),
    .outcome_valid (),
    .result_valid  (),
    .result_tone   (),
    .result_outcome(),
    .result_sweep  (),
    .result_point  (),
    .result_i      (),
    .result_q      (),
    .gate_valid    (),
    .gate_tone     (),
    .gate_code     (),
    .gate_ready    (1'b0),
    .gate_pending  (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );
  assign scan_out[MAX_CHAINS-1:4] = '0;
`endif

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [MAX_CHAINS];
  int cycles;

  initial begin
    string path;
    int    file;
    int    index;
    int    value;

    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "SCAN no +lengths file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN cannot open %s", path);
    end
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || value < 1 || value + TAIL > MAX_CYCLES) begin
        $fatal(1, "SCAN bad length line: chain %0d length %0d", index, value);
      end
      length[index] = value;
    end
    $fclose(file);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $fatal(1, "SCAN no length for chain %0d", chain);
      end
      cycles = (length[chain] + TAIL > cycles) ? length[chain] + TAIL : cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain gets a pseudo-random sequence of its own, so that a chain one
  // flip-flop short or long, or two chains crossed, show as mismatches
  logic sent     [MAX_CHAINS][MAX_CYCLES];
  logic received [MAX_CHAINS][MAX_CYCLES + 1];
  logic [31:0] state [MAX_CHAINS];

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Inputs change on the falling edge and outputs are sampled just ahead
    // of the next rising edge, so that the zero-delay netlist has settled
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]       = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        sent[chain][cycle] = state[chain][0];
        scan_in[chain]     = state[chain][0];
      end
      @(posedge shift_clk);
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle + 1] = scan_out[chain];
      end
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Samples are indexed by the rising edge before them. The bit presented
  // in cycle c is taken at edge c + 1 and leaves a chain of L flip-flops
  // after edge c + L.
  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int edge_index = lag; edge_index <= cycles; edge_index++) begin
      if (received[chain][edge_index] !== sent[chain][edge_index - lag]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int lag;

      errors = mismatches(chain, length[chain]);
      unknown = 0;
      for (int edge_index = length[chain]; edge_index <= cycles; edge_index++) begin
        if ($isunknown(received[chain][edge_index])) begin
          unknown++;
        end
      end

      // Where the expected length fails, the lag that matches tells how far
      // off the chain is
      lag = -1;
      if (errors != 0) begin
        for (int guess = 1; guess < cycles - 32; guess++) begin
          if (mismatches(chain, guess) == 0) begin
            lag = guess;
            break;
          end
        end
      end else begin
        lag = length[chain];
      end

      $display("SCAN chain %0d length %0d lag %0d compared %0d mismatches %0d unknown %0d",
               chain, length[chain], lag, cycles + 1 - length[chain], errors, unknown);
    end
    $display("SCAN cycles %0d", cycles);
  endtask

endmodule
