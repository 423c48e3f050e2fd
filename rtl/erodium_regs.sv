// ============================================================================
// erodium_regs.sv : top registers and channel register bus
// ============================================================================

module erodium_regs
  import erodium_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Access from the bridge
  input  logic                              bus_valid,
  input  logic                              bus_write,
  input  logic [15:2]                       bus_addr,
  input  logic [20:0]                       bus_wdata,
  output logic                              bus_done,
  output logic                              bus_error,
  output logic [63:0]                       bus_rdata,

  // Control
  output logic [CHANNELS-1:0]               channel_enable,
  output logic                              result_enable,
  output logic                              stats_enable,

  // Result buffer
  input  logic [CHANNELS-1:0]               result_overflow,
  input  logic [CHANNELS-1:0][9:0]          result_level,
  output logic                              read_request,
  output logic [1:0]                        read_channel,
  input  logic                              read_done,
  input  logic [63:0]                       read_entry,

  // Statistics
  output logic                              stats_clear,
  output logic                              snapshot_take,
  output logic [SENSOR_BITS-1:0]            snapshot_sensor,
  input  logic [31:0]                       snapshot_shots,
  input  logic [31:0]                       snapshot_outcomes,
  input  logic [47:0]                       snapshot_sum_i,
  input  logic [63:0]                       snapshot_sum_i2,

  // DAC register queue
  output logic                              dac_write,
  output logic [20:0]                       dac_word,
  input  logic                              dac_write_ready,
  input  logic [CHANNELS-1:0]               dac_pending,
  input  logic [2:0]                        dac_level,

  // Register bus to the channels
  output logic [CHANNELS-1:0]               reg_valid,
  input  logic [CHANNELS-1:0]               reg_ready,
  input  logic [CHANNELS-1:0][31:0]         reg_rdata
);

  // Word offsets of the top registers
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CONTROL        = 10'h001;
  localparam logic [9:0] WORD_STATUS         = 10'h002;
  localparam logic [9:0] WORD_DAC_WRITE      = 10'h003;
  localparam logic [9:0] WORD_DAC_STATUS     = 10'h004;
  localparam logic [9:0] WORD_REVISION       = 10'h005;
  localparam logic [9:0] WORD_RESULT_SELECT  = 10'h008;
  localparam logic [9:0] WORD_RESULT_LEVEL   = 10'h009;
  localparam logic [9:0] WORD_RESULT_DATA_LO = 10'h00A;
  localparam logic [9:0] WORD_STAT_SELECT    = 10'h010;
  localparam logic [9:0] WORD_STAT_SHOTS     = 10'h011;
  localparam logic [9:0] WORD_STAT_OUTCOMES  = 10'h012;
  localparam logic [9:0] WORD_STAT_SUM_I_LO  = 10'h013;
  localparam logic [9:0] WORD_STAT_SUM_I_HI  = 10'h014;
  localparam logic [9:0] WORD_STAT_SUM_I2_LO = 10'h015;
  localparam logic [9:0] WORD_STAT_SUM_I2_HI = 10'h016;
  localparam logic [9:0] WORD_STAT_CLEAR     = 10'h017;

  localparam logic [31:0] ID_VALUE = {16'h4552, 8'(TONES), 8'd3};

  logic                   top_window;
  logic [CHANNELS-1:0]    channel_window;
  logic [9:0]             word;
  logic                   idle;
  logic                   start;
  logic                   start_read;
  logic                   start_write;
  logic                   waiting_result;
  logic                   waiting_snapshot;
  logic                   rdata_wait;
  logic                   channel_done;
  logic                   top_done;
  logic                   dac_access;
  logic                   dac_refused;
  logic [3:0]             overflow;
  logic [1:0]             result_select;
  logic [SENSOR_BITS-1:0] stat_select;
  logic [31:0]            top_rdata;
  logic [31:0]            channel_rdata;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign word       = bus_addr[11:2];
  assign top_window = bus_addr[15:12] == 4'd0;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_window[c] = bus_addr[15:12] == 4'(c + 1);
    end
  end

  assign idle        = ~|reg_valid & ~waiting_result & ~waiting_snapshot & ~rdata_wait;
  assign start       = bus_valid & idle;
  assign start_read  = start & ~bus_write & top_window;
  assign start_write = start & bus_write & top_window;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid        <= '0;
      waiting_result   <= 1'b0;
      waiting_snapshot <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        reg_valid[c] <= (start & channel_window[c]) | (reg_valid[c] & ~reg_ready[c]);
      end
      waiting_result   <= read_request | (waiting_result & ~read_done);
      waiting_snapshot <= snapshot_take;
    end
  end

  // At 150 MHz a channel read ends one cycle after reg_ready, when the top's
  // arrival register holds the read data. The bridge still drives the access
  // in that cycle, so it must not start again. A write ends with reg_ready.
  if (GRADE150) begin : g_rdata_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata_wait <= 1'b0;
      end else begin
        rdata_wait <= |(reg_valid & reg_ready) & ~bus_write;
      end
    end
  end else begin : g_rdata_direct
    assign rdata_wait = 1'b0;
  end

  // Registered, since the clear reaches every statistics register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_clear <= 1'b0;
    end else begin
      stats_clear <= start_write & (word == WORD_STAT_CLEAR) & bus_wdata[0];
    end
  end

  assign read_request  = start_read & (word == WORD_RESULT_DATA_LO);
  assign snapshot_take = start_read & (word == WORD_STAT_SHOTS);
  // A sensor's DAC address belongs to its channel, which orders the words
  // of that address, so a DAC_WRITE to it is answered ERROR and dropped
  assign dac_access    = start_write & (word == WORD_DAC_WRITE);
  assign dac_refused   = dac_access & (bus_wdata[20:16] < 5'(SENSORS));
  assign dac_write     = dac_access & ~dac_refused & dac_write_ready;
  assign bus_error     = dac_refused;

  // Every access that is not held by one of the waits above ends at once
  assign top_done = start & ~|channel_window & ~read_request & ~snapshot_take &
                    ~(dac_access & ~dac_refused & ~dac_write_ready);

  assign channel_done = GRADE150 ? rdata_wait | (|(reg_valid & reg_ready) & bus_write)
                                 : |(reg_valid & reg_ready);

  assign bus_done = top_done | channel_done | (waiting_result & read_done) | waiting_snapshot;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      result_enable  <= 1'b0;
      stats_enable   <= 1'b0;
      result_select  <= '0;
      stat_select    <= '0;
    end else if (start_write) begin
      if (word == WORD_CONTROL) begin
        channel_enable <= bus_wdata[3:0];
        result_enable  <= bus_wdata[8];
        stats_enable   <= bus_wdata[9];
      end
      if (word == WORD_RESULT_SELECT) begin
        result_select <= bus_wdata[1:0];
      end
      if (word == WORD_STAT_SELECT) begin
        stat_select <= bus_wdata[SENSOR_BITS-1:0];
      end
    end
  end

  // A new overflow wins over a clear in the same cycle, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (start_write && word == WORD_STATUS) begin
      overflow <= (overflow & ~bus_wdata[3:0]) | result_overflow;
    end else begin
      overflow <= overflow | result_overflow;
    end
  end

  assign read_channel    = result_select;
  assign snapshot_sensor = stat_select;
  assign dac_word        = bus_wdata[20:0];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The top's metal revision, set by the metal layers alone
  logic [3:0] metal_rev;

  erodium_metal_rev #(.WIDTH(4), .VALUE(4'd0)) u_metal_rev (
    .metal_rev (metal_rev)
  );

  always_comb begin
    top_rdata = '0;
    case (word)
      WORD_ID:             top_rdata = ID_VALUE;
      WORD_CONTROL:        top_rdata = {22'd0, stats_enable, result_enable, 4'd0, channel_enable};
      WORD_STATUS:         top_rdata = {28'd0, overflow};
      WORD_DAC_STATUS:     top_rdata = {21'd0, dac_level, 4'd0, dac_pending};
      WORD_REVISION:       top_rdata = {28'd0, metal_rev};
      WORD_RESULT_SELECT:  top_rdata = {30'd0, result_select};
      WORD_RESULT_LEVEL:   top_rdata = {22'd0, result_level[result_select]};
      WORD_STAT_SELECT:    top_rdata = {{(32-SENSOR_BITS){1'b0}}, stat_select};
      WORD_STAT_OUTCOMES:  top_rdata = snapshot_outcomes;
      WORD_STAT_SUM_I_LO:  top_rdata = snapshot_sum_i[31:0];
      WORD_STAT_SUM_I_HI:  top_rdata = {{16{snapshot_sum_i[47]}}, snapshot_sum_i[47:32]};
      WORD_STAT_SUM_I2_LO: top_rdata = snapshot_sum_i2[31:0];
      WORD_STAT_SUM_I2_HI: top_rdata = snapshot_sum_i2[63:32];
      default:             top_rdata = '0;
    endcase
    if (!top_window) begin
      top_rdata = '0;
    end
  end

  always_comb begin
    channel_rdata = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (GRADE150 ? channel_window[c] : reg_valid[c]) begin
        channel_rdata = reg_rdata[c];
      end
    end
  end

  always_comb begin
    if (waiting_result) begin
      bus_rdata = read_entry;
    end else if (waiting_snapshot) begin
      bus_rdata = {32'd0, snapshot_shots};
    end else if (|reg_valid | rdata_wait) begin
      bus_rdata = {32'd0, channel_rdata};
    end else begin
      bus_rdata = {32'd0, top_rdata};
    end
  end

endmodule
