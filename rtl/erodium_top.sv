// ============================================================================
// erodium_top.sv : charge-sensor readout, four channels and shared logic
// ============================================================================

module erodium_top
  import erodium_pkg::*;
(
  // Sample clock and reset, south edge
  input  logic                 clk_smp,
  input  logic                 rst_smp_n,

  // ADCs, south edge
  input  logic [ADC_BITS-1:0]  adc0_data,
  input  logic [ADC_BITS-1:0]  adc1_data,
  input  logic [ADC_BITS-1:0]  adc2_data,
  input  logic [ADC_BITS-1:0]  adc3_data,

  // Pulse sequencer, east edge
  input  logic [CHANNELS-1:0]  seq_shot_start,
  input  logic [CHANNELS-1:0]  seq_shot_end,
  output logic [SENSORS-1:0]   seq_outcome,
  output logic [SENSORS-1:0]   seq_outcome_valid,

  // Bias DACs, east edge
  output logic                 dac_clk,
  output logic [15:0]          dac_data,
  output logic [4:0]           dac_addr,
  output logic                 dac_load,

  // AHB-Lite slave, north edge
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [31:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  // Scan, north edge at the west end
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

endmodule
