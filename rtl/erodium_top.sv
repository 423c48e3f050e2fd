// ============================================================================
// erodium_top.sv : charge-sensor readout, four channels and shared logic
// ============================================================================

`ifdef ERODIUM_DERIVATIVE
module erodium6_top
`else
module erodium_top
`endif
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

  logic                                 clk_sample;
  logic                                 clk_bus;
  logic                                 clk_dac;
  // The sample reset also feeds the synchronizers that carry its status
  /* verilator lint_off SYNCASYNCNET */
  logic                                 rst_sample_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                                 rst_bus_n;
  logic                                 dac_run;
  logic                                 divider_hold;
  logic [1:0]                           divider_state;
  logic                                 bus_active_sample;
  logic                                 sample_active_bus;

  // AHB slave to bridge
  logic                                 access_valid;
  logic                                 access_write;
  logic [15:0]                          access_addr;
  logic [31:0]                          access_wdata;
  logic                                 access_done;
  logic                                 access_error;
  logic [31:0]                          access_rdata;

  // Bridge to registers
  logic                                 bus_valid;
  logic                                 bus_write;
  logic [15:0]                          bus_addr;
  logic [31:0]                          bus_wdata;
  logic                                 bus_done;
  logic                                 bus_error;
  logic [63:0]                          bus_rdata;

  // Registers to the units
  logic [CHANNELS-1:0]                  channel_enable;
  logic                                 result_enable;
  logic                                 stats_enable;
  logic [CHANNELS-1:0]                  result_overflow;
  logic [CHANNELS-1:0][9:0]             result_level;
  logic                                 read_request;
  logic [1:0]                           read_channel;
  logic                                 read_done;
  logic [63:0]                          read_entry;
  logic                                 stats_clear;
  logic                                 snapshot_take;
  logic [SENSOR_BITS-1:0]               snapshot_sensor;
  logic [31:0]                          snapshot_shots;
  logic [31:0]                          snapshot_outcomes;
  logic [47:0]                          snapshot_sum_i;
  logic [63:0]                          snapshot_sum_i2;
  logic                                 dac_write;
  logic [20:0]                          dac_word;
  logic                                 dac_write_ready;
  logic [2:0]                           dac_level;
  logic [CHANNELS-1:0][15:0]            shot_number;

  // Channel pins
  logic [CHANNELS-1:0][ADC_BITS-1:0]    adc_data;
  logic [CHANNELS-1:0]                  shot_start;
  logic [CHANNELS-1:0]                  shot_end;
  logic [CHANNELS-1:0]                  reg_valid;
  logic [CHANNELS-1:0]                  reg_ready;
  logic [CHANNELS-1:0][31:0]            reg_rdata;
  logic [CHANNELS-1:0][TONES-1:0]       outcome;
  logic [CHANNELS-1:0][TONES-1:0]       outcome_valid;
  logic [CHANNELS-1:0]                  result_valid;
  logic [CHANNELS-1:0][TONE_BITS-1:0]   result_tone;
  logic [CHANNELS-1:0]                  result_outcome;
  logic [CHANNELS-1:0]                  result_sweep;
  logic [CHANNELS-1:0][5:0]             result_point;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_i;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_q;
  logic [CHANNELS-1:0]                  gate_valid;
  logic [CHANNELS-1:0][TONE_BITS-1:0]   gate_tone;
  logic [CHANNELS-1:0][CODE_BITS-1:0]   gate_code;
  logic [CHANNELS-1:0]                  gate_ready;
  logic [CHANNELS-1:0]                  gate_pending;

  // Result stream and read data as the band uses them
  logic [CHANNELS-1:0]                  result_arrival_valid;
  logic [CHANNELS-1:0][TONE_BITS-1:0]   result_arrival_tone;
  logic [CHANNELS-1:0]                  result_arrival_outcome;
  logic [CHANNELS-1:0]                  result_arrival_sweep;
  logic [CHANNELS-1:0][5:0]             result_arrival_point;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_arrival_i;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_arrival_q;
  logic [CHANNELS-1:0][31:0]            rdata_arrival;
  logic [CHANNELS-1:0]                  band_valid;
  logic [CHANNELS-1:0][TONE_BITS-1:0]   band_tone;
  logic [CHANNELS-1:0]                  band_outcome;
  logic [CHANNELS-1:0]                  band_sweep;
  logic [CHANNELS-1:0][5:0]             band_point;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] band_i;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] band_q;
  logic [CHANNELS-1:0][31:0]            band_rdata;

  // Channel scan outputs are left open until the layout flow stitches chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0][3:0]             channel_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  erodium_clocks u_clocks (
    .clk_smp           (clk_smp),
    .hclk              (hclk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_smp_n         (rst_smp_n),
    .hresetn           (hresetn),
    .clk_sample        (clk_sample),
    .clk_bus           (clk_bus),
    .clk_dac           (clk_dac),
    .dac_clk           (dac_clk),
    .rst_sample_n      (rst_sample_n),
    .dac_run           (dac_run),
    .divider_hold      (divider_hold),
    .divider_state     (divider_state),
    .dac_loading       (dac_load),
    .rst_bus_n         (rst_bus_n),
    .bus_active_sample (bus_active_sample),
    .sample_active_bus (sample_active_bus)
  );

  // --------------------------------------------------------------------------
  // AHB slave and bridge
  // --------------------------------------------------------------------------

  erodium_ahb_slave u_ahb_slave (
    .clk          (clk_bus),
    .rst_n        (rst_bus_n),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  erodium_bus_bridge u_bus_bridge (
    .scan_en       (scan_en),
    .clk_bus       (clk_bus),
    .rst_bus_n     (rst_bus_n),
    .sample_active (sample_active_bus),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .bus_active    (bus_active_sample),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  erodium_regs u_regs (
    .clk               (clk_sample),
    .rst_n             (rst_sample_n),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr[15:2]),
    .bus_wdata         (bus_wdata[20:0]),
    .bus_done          (bus_done),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .channel_enable    (channel_enable),
    .result_enable     (result_enable),
    .stats_enable      (stats_enable),
    .result_overflow   (result_overflow),
    .result_level      (result_level),
    .read_request      (read_request),
    .read_channel      (read_channel),
    .read_done         (read_done),
    .read_entry        (read_entry),
    .stats_clear       (stats_clear),
    .snapshot_take     (snapshot_take),
    .snapshot_sensor   (snapshot_sensor),
    .snapshot_shots    (snapshot_shots),
    .snapshot_outcomes (snapshot_outcomes),
    .snapshot_sum_i    (snapshot_sum_i),
    .snapshot_sum_i2   (snapshot_sum_i2),
    .dac_write         (dac_write),
    .dac_word          (dac_word),
    .dac_write_ready   (dac_write_ready),
    .dac_pending       (gate_pending),
    .dac_level         (dac_level),
    .reg_valid         (reg_valid),
    .reg_ready         (reg_ready),
    .reg_rdata         (band_rdata)
  );

  // --------------------------------------------------------------------------
  // Shots, results and statistics
  // --------------------------------------------------------------------------

  erodium_shot_sequencer u_shot_sequencer (
    .clk               (clk_sample),
    .rst_n             (rst_sample_n),
    .channel_enable    (channel_enable),
    .seq_shot_start    (seq_shot_start),
    .seq_shot_end      (seq_shot_end),
    .seq_outcome       (seq_outcome),
    .seq_outcome_valid (seq_outcome_valid),
    .shot_start        (shot_start),
    .shot_end          (shot_end),
    .outcome           (outcome),
    .outcome_valid     (outcome_valid),
    .result_valid      (band_valid),
    .result_tone       (band_tone),
    .shot_number       (shot_number)
  );

  erodium_result_buffer u_result_buffer (
    .clk            (clk_sample),
    .rst_n          (rst_sample_n),
    .scan_en        (scan_en),
    .result_enable  (result_enable),
    .result_valid   (band_valid),
    .result_tone    (band_tone),
    .result_outcome (band_outcome),
    .result_sweep   (band_sweep),
    .result_point   (band_point),
    .result_i       (band_i),
    .result_q       (band_q),
    .shot_number    (shot_number),
    .level          (result_level),
    .overflow       (result_overflow),
    .read_request   (read_request),
    .read_channel   (read_channel),
    .read_done      (read_done),
    .read_entry     (read_entry)
  );

  erodium_statistics u_statistics (
    .clk               (clk_sample),
    .rst_n             (rst_sample_n),
    .scan_en           (scan_en),
    .stats_enable      (stats_enable),
    .clear             (stats_clear),
    .result_valid      (band_valid),
    .result_tone       (band_tone),
    .result_outcome    (band_outcome),
    .result_i          (band_i),
    .snapshot_take     (snapshot_take),
    .snapshot_sensor   (snapshot_sensor),
    .snapshot_shots    (snapshot_shots),
    .snapshot_outcomes (snapshot_outcomes),
    .snapshot_sum_i    (snapshot_sum_i),
    .snapshot_sum_i2   (snapshot_sum_i2)
  );

  // --------------------------------------------------------------------------
  // Bias DACs
  // --------------------------------------------------------------------------

  erodium_dac_interface u_dac_interface (
    .clk           (clk_sample),
    .rst_n         (rst_sample_n),
    .clk_dac       (clk_dac),
    .scan_en       (scan_en),
    .dac_run       (dac_run),
    .divider_hold  (divider_hold),
    .divider_state (divider_state),
    .gate_valid    (gate_valid),
    .gate_tone     (gate_tone),
    .gate_code     (gate_code),
    .gate_ready    (gate_ready),
    .gate_pending  (gate_pending),
    .reg_write     (dac_write),
    .reg_word      (dac_word),
    .reg_ready     (dac_write_ready),
    .reg_level     (dac_level),
    .dac_data      (dac_data),
    .dac_addr      (dac_addr),
    .dac_load      (dac_load)
  );

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  assign adc_data[0] = adc0_data;
  assign adc_data[1] = adc1_data;
  assign adc_data[2] = adc2_data;
  assign adc_data[3] = adc3_data;

`ifdef ERODIUM_DERIVATIVE
  erodium6_channel u_channel_0 (
`else
  erodium_channel u_channel_0 (
`endif
    .clk_smp        (clk_sample),
    .rst_n          (rst_sample_n),
    .adc_data       (adc_data[0]),
    .shot_start     (shot_start[0]),
    .shot_end       (shot_end[0]),
    .reg_valid      (reg_valid[0]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr[REG_ADDR_BITS-1:0]),
    .reg_wdata      (bus_wdata),
    .reg_ready      (reg_ready[0]),
    .reg_rdata      (reg_rdata[0]),
    .outcome        (outcome[0]),
    .outcome_valid  (outcome_valid[0]),
    .result_valid   (result_valid[0]),
    .result_tone    (result_tone[0]),
    .result_outcome (result_outcome[0]),
    .result_sweep   (result_sweep[0]),
    .result_point   (result_point[0]),
    .result_i       (result_i[0]),
    .result_q       (result_q[0]),
    .gate_valid     (gate_valid[0]),
    .gate_tone      (gate_tone[0]),
    .gate_code      (gate_code[0]),
    .gate_ready     (gate_ready[0]),
    .gate_pending   (gate_pending[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (channel_scan_out[0])
  );

`ifdef ERODIUM_DERIVATIVE
  erodium6_channel u_channel_1 (
`else
  erodium_channel u_channel_1 (
`endif
    .clk_smp        (clk_sample),
    .rst_n          (rst_sample_n),
    .adc_data       (adc_data[1]),
    .shot_start     (shot_start[1]),
    .shot_end       (shot_end[1]),
    .reg_valid      (reg_valid[1]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr[REG_ADDR_BITS-1:0]),
    .reg_wdata      (bus_wdata),
    .reg_ready      (reg_ready[1]),
    .reg_rdata      (reg_rdata[1]),
    .outcome        (outcome[1]),
    .outcome_valid  (outcome_valid[1]),
    .result_valid   (result_valid[1]),
    .result_tone    (result_tone[1]),
    .result_outcome (result_outcome[1]),
    .result_sweep   (result_sweep[1]),
    .result_point   (result_point[1]),
    .result_i       (result_i[1]),
    .result_q       (result_q[1]),
    .gate_valid     (gate_valid[1]),
    .gate_tone      (gate_tone[1]),
    .gate_code      (gate_code[1]),
    .gate_ready     (gate_ready[1]),
    .gate_pending   (gate_pending[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (channel_scan_out[1])
  );

`ifdef ERODIUM_DERIVATIVE
  erodium6_channel u_channel_2 (
`else
  erodium_channel u_channel_2 (
`endif
    .clk_smp        (clk_sample),
    .rst_n          (rst_sample_n),
    .adc_data       (adc_data[2]),
    .shot_start     (shot_start[2]),
    .shot_end       (shot_end[2]),
    .reg_valid      (reg_valid[2]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr[REG_ADDR_BITS-1:0]),
    .reg_wdata      (bus_wdata),
    .reg_ready      (reg_ready[2]),
    .reg_rdata      (reg_rdata[2]),
    .outcome        (outcome[2]),
    .outcome_valid  (outcome_valid[2]),
    .result_valid   (result_valid[2]),
    .result_tone    (result_tone[2]),
    .result_outcome (result_outcome[2]),
    .result_sweep   (result_sweep[2]),
    .result_point   (result_point[2]),
    .result_i       (result_i[2]),
    .result_q       (result_q[2]),
    .gate_valid     (gate_valid[2]),
    .gate_tone      (gate_tone[2]),
    .gate_code      (gate_code[2]),
    .gate_ready     (gate_ready[2]),
    .gate_pending   (gate_pending[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (channel_scan_out[2])
  );

`ifdef ERODIUM_DERIVATIVE
  erodium6_channel u_channel_3 (
`else
  erodium_channel u_channel_3 (
`endif
    .clk_smp        (clk_sample),
    .rst_n          (rst_sample_n),
    .adc_data       (adc_data[3]),
    .shot_start     (shot_start[3]),
    .shot_end       (shot_end[3]),
    .reg_valid      (reg_valid[3]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr[REG_ADDR_BITS-1:0]),
    .reg_wdata      (bus_wdata),
    .reg_ready      (reg_ready[3]),
    .reg_rdata      (reg_rdata[3]),
    .outcome        (outcome[3]),
    .outcome_valid  (outcome_valid[3]),
    .result_valid   (result_valid[3]),
    .result_tone    (result_tone[3]),
    .result_outcome (result_outcome[3]),
    .result_sweep   (result_sweep[3]),
    .result_point   (result_point[3]),
    .result_i       (result_i[3]),
    .result_q       (result_q[3]),
    .gate_valid     (gate_valid[3]),
    .gate_tone      (gate_tone[3]),
    .gate_code      (gate_code[3]),
    .gate_ready     (gate_ready[3]),
    .gate_pending   (gate_pending[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (channel_scan_out[3])
  );

  // --------------------------------------------------------------------------
  // Arrival registers in the band
  // --------------------------------------------------------------------------

  // At 150 MHz the result stream and the register read data are registered
  // where they reach the band, so that neither the crossing from a channel
  // nor the result-buffer SRAM inputs share a cycle with the other. The
  // outcome path to the sequencer stays direct, because its latency is
  // fixed at 7 cycles.
  if (GRADE150) begin : g_result_arrival
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
      if (!rst_sample_n) begin
        result_arrival_valid <= '0;
        result_arrival_tone  <= '0;
      end else begin
        result_arrival_valid <= result_valid;
        result_arrival_tone  <= result_tone;
      end
    end

    always_ff @(posedge clk_sample) begin
      result_arrival_outcome <= result_outcome;
      result_arrival_sweep   <= result_sweep;
      result_arrival_point   <= result_point;
      result_arrival_i       <= result_i;
      result_arrival_q       <= result_q;
    end
  end

  if (GRADE150) begin : g_rdata_arrival
    always_ff @(posedge clk_sample) begin
      rdata_arrival <= reg_rdata;
    end
  end

  // The shot numbers count the stream that the buffer writes, so the
  // sequencer takes the registered stream too
  assign band_valid   = GRADE150 ? result_arrival_valid   : result_valid;
  assign band_tone    = GRADE150 ? result_arrival_tone    : result_tone;
  assign band_outcome = GRADE150 ? result_arrival_outcome : result_outcome;
  assign band_sweep   = GRADE150 ? result_arrival_sweep   : result_sweep;
  assign band_point   = GRADE150 ? result_arrival_point   : result_point;
  assign band_i       = GRADE150 ? result_arrival_i       : result_i;
  assign band_q       = GRADE150 ? result_arrival_q       : result_q;
  assign band_rdata   = GRADE150 ? rdata_arrival          : reg_rdata;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout flow, which replaces this tie
  assign scan_out = '0;

endmodule
