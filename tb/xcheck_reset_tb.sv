// ============================================================================
// xcheck_reset_tb.sv : no unknown control output after each reset
// ============================================================================

`timescale 1ns/1ps

// The product's top: release 1.x by default, the six-tone derivative's name
// where its design description defines it
`ifdef ERODIUM_DERIVATIVE
`define ERODIUM_TOP erodium6_top
`else
`define ERODIUM_TOP erodium_top
`endif

module xcheck_reset_tb;
  import erodium_pkg::*;

  localparam real SMP_PERIOD  = 8.0;
  localparam real HCLK_PERIOD = 20.0;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clk_smp   = 1'b0;
  logic hclk      = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn   = 1'b0;

  logic [CHANNELS-1:0] seq_shot_start = '0;
  logic [CHANNELS-1:0] seq_shot_end   = '0;
  logic [SENSORS-1:0]  seq_outcome;
  logic [SENSORS-1:0]  seq_outcome_valid;
  logic                dac_clk;
  logic [15:0]         dac_data;
  logic [4:0]          dac_addr;
  logic                dac_load;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;
  logic [15:0]         scan_out;

  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;

  initial begin
    #3.7;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  `ERODIUM_TOP dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .adc0_data         (12'h123),
    .adc1_data         (12'h456),
    .adc2_data         (12'h789),
    .adc3_data         (12'hABC),
    .seq_shot_start    (seq_shot_start),
    .seq_shot_end      (seq_shot_end),
    .seq_outcome       (seq_outcome),
    .seq_outcome_valid (seq_outcome_valid),
    .dac_clk           (dac_clk),
    .dac_data          (dac_data),
    .dac_addr          (dac_addr),
    .dac_load          (dac_load),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (1'b0),
    .haddr             (32'd0),
    .htrans            (2'd0),
    .hwrite            (1'b0),
    .hsize             (3'd2),
    .hwdata            (32'd0),
    .hready            (1'b1),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Outputs are sampled on every falling clk_smp edge from ten clk_smp cycles
  // after power-up, which is the shortest sample reset (8 cycles) plus the
  // synchronizer that carries it to the DAC port. Before that they may hold X.
  logic armed = 1'b0;
  string phase = "start";

  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"seq_outcome_valid", "seq_outcome", "dac_load", "dac_clk",
                             "hreadyout", "hresp", "scan_out", "dac_data", "dac_addr"};
  int unknown [OUTPUTS];
  int relapses [OUTPUTS];
  int samples;
  string first_phase [OUTPUTS];
  real first_known [OUTPUTS];

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(seq_outcome_valid);
      1: return $isunknown(seq_outcome);
      2: return $isunknown(dac_load);
      3: return $isunknown(dac_clk);
      4: return $isunknown(hreadyout);
      5: return $isunknown(hresp);
      6: return $isunknown(scan_out);
      7: return $isunknown(dac_data);
      8: return $isunknown(dac_addr);
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      relapses[index] = 0;
      first_phase[index] = "";
      first_known[index] = -1.0;
    end
  end

  always @(negedge clk_smp) begin
    if (armed) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_unknown(index)) begin
          unknown[index]++;
          if (first_known[index] >= 0) begin
            relapses[index]++;
          end
          if (first_phase[index] == "") begin
            first_phase[index] = phase;
          end
        end else if (first_known[index] < 0) begin
          first_known[index] = $realtime;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic enter(string name);
    phase = name;
    $display("XCHECK phase \"%s\" from_ns %0.1f", name, $realtime);
  endtask

  task automatic smp_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic shot(int feedline, int samples_long);
    @(posedge clk_smp);
    seq_shot_start[feedline] <= 1'b1;
    @(posedge clk_smp);
    seq_shot_start[feedline] <= 1'b0;
    smp_cycles(samples_long);
    seq_shot_end[feedline] <= 1'b1;
    @(posedge clk_smp);
    seq_shot_end[feedline] <= 1'b0;
  endtask

  initial begin
    // Both resets from the start, judged once the shortest sample reset of
    // the specification (12 cycles) has passed
    smp_cycles(12);
    armed = 1'b1;
    enter("both resets asserted");
    repeat (10) @(posedge hclk);

    // Release, hresetn synchronously to hclk as AMBA has it
    @(posedge hclk);
    hresetn <= 1'b1;
    #1.3 rst_smp_n = 1'b1;
    enter("after both resets");
    smp_cycles(40);
    for (int feedline = 0; feedline < CHANNELS; feedline++) begin
      shot(feedline, 20);
    end
    smp_cycles(200);

    // The sample reset alone, in mid-shot
    enter("sample reset alone");
    fork
      shot(1, 30);
    join_none
    smp_cycles(10);
    #2.1 rst_smp_n = 1'b0;
    smp_cycles(20);
    #1.9 rst_smp_n = 1'b1;
    enter("after the sample reset");
    smp_cycles(200);

    // The bus reset alone
    enter("bus reset alone");
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    enter("after the bus reset");
    smp_cycles(200);

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK output %s samples %0d unknown %0d unknown_after_known %0d first_known_ns %0.1f first_unknown_in \"%s\"",
               names[index], samples, unknown[index], relapses[index], first_known[index], first_phase[index]);
    end
    $display("XCHECK end");
  endtask

endmodule
