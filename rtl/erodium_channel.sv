// ============================================================================
// erodium_channel.sv : one feedline's demodulation and fit partition
// ============================================================================

module erodium_channel
  import erodium_pkg::*;
(
  input  logic                     clk_smp,
  input  logic                     rst_n,

  // ADC, south edge
  input  logic [ADC_BITS-1:0]      adc_data,

  // Shot controls from the shot sequencer
  input  logic                     shot_start,
  input  logic                     shot_end,

  // Register bus
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ready,
  output logic [31:0]              reg_rdata,

  // Outcomes
  output logic [TONES-1:0]         outcome,
  output logic [TONES-1:0]         outcome_valid,

  // Result stream
  output logic                     result_valid,
  output logic [TONE_BITS-1:0]     result_tone,
  output logic                     result_outcome,
  output logic                     result_sweep,
  output logic [5:0]               result_point,
  output logic [RESULT_BITS-1:0]   result_i,
  output logic [RESULT_BITS-1:0]   result_q,

  // Gate-code requests to the DAC interface
  output logic                     gate_valid,
  output logic [TONE_BITS-1:0]     gate_tone,
  output logic [CODE_BITS-1:0]     gate_code,
  input  logic                     gate_ready,
  input  logic                     gate_pending,

  // Scan
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

endmodule
