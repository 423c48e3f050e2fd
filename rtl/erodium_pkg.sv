// ============================================================================
// erodium_pkg.sv : sizes shared by every Erodium-RDO level
// ============================================================================

// Release 1.x by default. ERODIUM_DERIVATIVE builds the six-tone derivative,
// which also names the channel and the top erodium6_channel and erodium6_top.
`ifndef ERODIUM_TONES
`ifndef ERODIUM_DERIVATIVE
`define ERODIUM_TONES 4
`else
`define ERODIUM_TONES 6
`endif
`endif

package erodium_pkg;

  // Sizing parameter: sensors (tones) per channel, 3 to 7
  localparam int TONES         = `ERODIUM_TONES;

  // Derived sizes
  localparam int CHANNELS      = 4;
  localparam int SENSORS       = CHANNELS * TONES;
  localparam int TONE_BITS     = 3;
  localparam int SENSOR_BITS   = 5;

  // Sample path
  localparam int ADC_BITS      = 12;
  localparam int SUM_BITS      = 40;
  localparam int RESULT_BITS   = 16;
  localparam int TRACE_BITS    = 12;

  // Sweep and fit
  localparam int SWEEP_POINTS  = 40;
  localparam int CODE_BITS     = 16;
  localparam int WORDS_PER_SENSOR_TRACE = 30;
  localparam int WORDS_PER_SENSOR_STATE = 36;

  // Register bus to the channels
  localparam int REG_ADDR_BITS = 12;

endpackage
