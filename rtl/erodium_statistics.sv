// ============================================================================
// erodium_statistics.sv : shot statistics of each sensor
// ============================================================================

module erodium_statistics
  import erodium_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 stats_enable,
  input  logic                                 clear,

  // Result streams
  input  logic [CHANNELS-1:0]                  result_valid,
  input  logic [CHANNELS-1:0][TONE_BITS-1:0]   result_tone,
  input  logic [CHANNELS-1:0]                  result_outcome,
  input  logic [CHANNELS-1:0][RESULT_BITS-1:0] result_i,

  // Snapshot of one sensor
  input  logic                                 snapshot_take,
  input  logic [SENSOR_BITS-1:0]               snapshot_sensor,
  output logic [31:0]                          snapshot_shots,
  output logic [31:0]                          snapshot_outcomes,
  output logic [47:0]                          snapshot_sum_i,
  output logic [63:0]                          snapshot_sum_i2
);

  // Squaring, first stage
  logic [CHANNELS-1:0]                  product_valid;
  logic [CHANNELS-1:0][TONE_BITS-1:0]   product_tone;
  logic [CHANNELS-1:0]                  product_outcome;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] product_i;
  logic [CHANNELS-1:0][14:0]            product_high;
  logic [CHANNELS-1:0][15:0]            product_cross;
  logic [CHANNELS-1:0][15:0]            product_low;

  // Squaring, second stage
  logic [CHANNELS-1:0]                  square_valid;
  logic [CHANNELS-1:0][TONES-1:0]       square_select;
  logic [CHANNELS-1:0]                  square_outcome;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] square_i;
  logic [CHANNELS-1:0][30:0]            square;

  // Accumulation
  logic [SENSORS-1:0][31:0]             shots;
  logic [SENSORS-1:0][31:0]             outcomes;
  logic [SENSORS-1:0][47:0]             sum_i;
  logic [SENSORS-1:0][63:0]             sum_i2;
  logic [CHANNELS-1:0][31:0]            current_shots;
  logic [CHANNELS-1:0][31:0]            current_outcomes;
  logic [CHANNELS-1:0][47:0]            current_sum_i;
  logic [CHANNELS-1:0][63:0]            current_sum_i2;
  logic [CHANNELS-1:0][31:0]            next_shots;
  logic [CHANNELS-1:0][31:0]            next_outcomes;
  logic [CHANNELS-1:0][47:0]            next_sum_i;
  logic [CHANNELS-1:0][63:0]            next_sum_i2;
  logic [SENSORS-1:0]                   sensor_load;
  logic [SENSORS-1:0]                   clk_sensor;
  logic                                 clk_snapshot;

  // --------------------------------------------------------------------------
  // Squaring
  // --------------------------------------------------------------------------

  // I = 256 h + l with h signed and l unsigned, so that
  // I^2 = 65536 h^2 + 512 h l + l^2 in two stages of 8 x 8 products. h^2 is
  // at most 16384 and h l lies within 16 signed bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      square_valid  <= '0;
    end else begin
      product_valid <= result_valid & {CHANNELS{stats_enable & ~clear}};
      square_valid  <= product_valid & {CHANNELS{~clear}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      product_tone[c]    <= result_tone[c];
      product_outcome[c] <= result_outcome[c];
      product_i[c]       <= result_i[c];
      product_high[c]    <= 15'($signed(result_i[c][15:8]) * $signed(result_i[c][15:8]));
      product_cross[c]   <= 16'($signed(result_i[c][15:8]) * $signed({1'b0, result_i[c][7:0]}));
      product_low[c]     <= result_i[c][7:0] * result_i[c][7:0];

      for (int t = 0; t < TONES; t++) begin
        square_select[c][t] <= product_tone[c] == TONE_BITS'(t);
      end
      square_outcome[c]  <= product_outcome[c];
      square_i[c]        <= product_i[c];
      square[c]          <= 31'({1'b0, product_high[c], 16'd0} +
                                {{7{product_cross[c][15]}}, product_cross[c], 9'd0} +
                                {16'd0, product_low[c]});
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  // One adder set serves the tones of a channel, whose results arrive on
  // different cycles. A clear loads zeros and drops updates in flight.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      current_shots[c]    = '0;
      current_outcomes[c] = '0;
      current_sum_i[c]    = '0;
      current_sum_i2[c]   = '0;
      for (int t = 0; t < TONES; t++) begin
        if (square_select[c][t]) begin
          current_shots[c]    = current_shots[c] | shots[c*TONES + t];
          current_outcomes[c] = current_outcomes[c] | outcomes[c*TONES + t];
          current_sum_i[c]    = current_sum_i[c] | sum_i[c*TONES + t];
          current_sum_i2[c]   = current_sum_i2[c] | sum_i2[c*TONES + t];
        end
      end
      next_shots[c]    = current_shots[c] + 32'd1;
      next_outcomes[c] = current_outcomes[c] + 32'(square_outcome[c]);
      next_sum_i[c]    = current_sum_i[c] + 48'($signed(square_i[c]));
      next_sum_i2[c]   = current_sum_i2[c] + 64'(square[c]);
      if (clear) begin
        next_shots[c]    = '0;
        next_outcomes[c] = '0;
        next_sum_i[c]    = '0;
        next_sum_i2[c]   = '0;
      end
    end
  end

  for (genvar s = 0; s < SENSORS; s++) begin : g_sensor

    assign sensor_load[s] = clear | (square_valid[s / TONES] & square_select[s / TONES][s % TONES]);

    erodium_clock_gate u_gate_sensor (
      .clk       (clk),
      .enable    (sensor_load[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_sensor[s])
    );

    logic [31:0] sensor_shots;
    logic [31:0] sensor_outcomes;
    logic [47:0] sensor_sum_i;
    logic [63:0] sensor_sum_i2;

    always_ff @(posedge clk_sensor[s] or negedge rst_n) begin
      if (!rst_n) begin
        sensor_shots    <= '0;
        sensor_outcomes <= '0;
        sensor_sum_i    <= '0;
        sensor_sum_i2   <= '0;
      end else begin
        sensor_shots    <= next_shots[s / TONES];
        sensor_outcomes <= next_outcomes[s / TONES];
        sensor_sum_i    <= next_sum_i[s / TONES];
        sensor_sum_i2   <= next_sum_i2[s / TONES];
      end
    end

    assign shots[s]    = sensor_shots;
    assign outcomes[s] = sensor_outcomes;
    assign sum_i[s]    = sensor_sum_i;
    assign sum_i2[s]   = sensor_sum_i2;

  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  erodium_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (clk_snapshot)
  );

  // A sensor number past the last sensor takes zeros
  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_shots    <= '0;
      snapshot_outcomes <= '0;
      snapshot_sum_i    <= '0;
      snapshot_sum_i2   <= '0;
    end else if (32'(snapshot_sensor) < SENSORS) begin
      snapshot_shots    <= shots[snapshot_sensor];
      snapshot_outcomes <= outcomes[snapshot_sensor];
      snapshot_sum_i    <= sum_i[snapshot_sensor];
      snapshot_sum_i2   <= sum_i2[snapshot_sensor];
    end else begin
      snapshot_shots    <= '0;
      snapshot_outcomes <= '0;
      snapshot_sum_i    <= '0;
      snapshot_sum_i2   <= '0;
    end
  end

endmodule
