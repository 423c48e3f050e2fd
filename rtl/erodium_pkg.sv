// ============================================================================
// erodium_pkg.sv : sizes shared by every Erodium-RDO level
// ============================================================================

// Release 1.x by default. ERODIUM_DERIVATIVE builds the six-tone derivative,
// which also names the channel and the top erodium6_channel and erodium6_top.
// ERODIUM_GRADE150 builds release 3.0, the four-tone product at 150 MHz,
// under release 1.x's module names. ERODIUM_PORT_FIX builds releases 1.5,
// 2.4 and 3.1, which mend five faults at the ports of releases 1.4, 2.3 and
// 3.0; without it the RTL builds those releases as they were taped out.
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

  // Speed grade: 0 for 125 MHz (releases 1.x and 2.x), 1 for 150 MHz
`ifdef ERODIUM_GRADE150
  localparam bit GRADE150      = 1'b1;
`else
  localparam bit GRADE150      = 1'b0;
`endif

  // Port faults mended: 0 for releases up to 1.4, 2.3 and 3.0, 1 after them
`ifdef ERODIUM_PORT_FIX
  localparam bit PORT_FIX      = 1'b1;
`else
  localparam bit PORT_FIX      = 1'b0;
`endif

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
