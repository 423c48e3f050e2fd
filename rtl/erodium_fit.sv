// ============================================================================
// erodium_fit.sv : least-squares flank fit and gate code
// ============================================================================

module erodium_fit
  import erodium_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Round control
  input  logic                       start,
  input  logic [TONES-1:0]           mask,
  input  logic [39:0]                point_valid,
  output logic                       busy,

  // Settings of each tone
  input  logic [TONES-1:0]           side,
  input  logic [TONES-1:0][11:0]     fit_low,
  input  logic [TONES-1:0][11:0]     fit_high,
  input  logic [TONES-1:0][11:0]     fit_target,
  input  logic [TONES-1:0][15:0]     sweep_start,
  input  logic [TONES-1:0][15:0]     sweep_step,

  // Trace bank reads
  output logic                       trace_request,
  output logic [7:0]                 trace_address,
  input  logic                       trace_grant,
  input  logic                       trace_data_valid,
  input  logic [31:0]                trace_data,

  // Results
  output logic                       result_valid,
  output logic [TONE_BITS-1:0]       result_tone,
  output logic [1:0]                 result_status,
  output logic [13:0]                result_index,
  output logic [15:0]                result_code
);

  // Solve steps, counted from the cycle after a tone's last word is summed
  localparam logic [4:0]  STEP_IDLE       = 5'd0;
  localparam logic [4:0]  STEP_SNAPSHOT   = 5'd1;
  localparam logic [4:0]  STEP_SK_SY      = 5'd2;
  localparam logic [4:0]  STEP_N_SKK      = 5'd3;
  localparam logic [4:0]  STEP_SK_SK      = 5'd4;
  localparam logic [4:0]  STEP_T_N        = 5'd5;
  localparam logic [4:0]  STEP_SK_NUM     = 5'd6;
  localparam logic [4:0]  STEP_N_NUM      = 5'd7;
  localparam logic [4:0]  STEP_OFFSET     = 5'd8;
  localparam logic [4:0]  STEP_OFFSET_D   = 5'd9;
  localparam logic [4:0]  STEP_DIVISOR    = 5'd10;
  localparam logic [4:0]  STEP_DIVIDEND   = 5'd12;
  localparam logic [4:0]  STEP_MAGNITUDE  = 5'd13;
  localparam logic [4:0]  STEP_RANGE      = 5'd14;
  localparam logic [4:0]  STEP_DIVIDE     = 5'd15;
  localparam logic [4:0]  STEP_DIVIDE_END = 5'd21;
  localparam logic [4:0]  STEP_SCALE      = 5'd22;
  localparam logic [4:0]  STEP_RESULT     = 5'd25;

  // Largest accepted index, 39 x 256
  localparam logic [13:0] INDEX_MAX       = 14'd9984;

  // Status codes
  localparam logic [1:0]  FIT_ACCEPTED    = 2'd0;
  localparam logic [1:0]  FIT_FEW_POINTS  = 2'd1;
  localparam logic [1:0]  FIT_SLOPE       = 2'd2;
  localparam logic [1:0]  FIT_RANGE       = 2'd3;

  // Lowest tone still set in a mask
  function automatic logic [TONE_BITS-1:0] first_tone(input logic [TONES-1:0] tones);
    first_tone = '0;
    for (int t = TONES - 1; t >= 0; t--) begin
      if (tones[t]) begin
        first_tone = TONE_BITS'(t);
      end
    end
  endfunction

  function automatic logic [TONES-1:0] without_first(input logic [TONES-1:0] tones);
    without_first = tones & (tones - 1'b1);
  endfunction

  function automatic logic [7:0] tone_base(input logic [TONES-1:0] tones);
    tone_base = 8'(first_tone(tones) * WORDS_PER_SENSOR_TRACE);
  endfunction

  // ==========================================================================
  // Round control and datapath clock
  // ==========================================================================

  logic [TONES-1:0] result_mask;
  logic [4:0]       solve_step;
  logic             gated_clk;

  erodium_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (|result_mask);
    end
  end

  // ==========================================================================
  // Trace reads
  // ==========================================================================

  logic [TONES-1:0] read_mask;
  logic [4:0]       read_word;

  assign trace_request = |read_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mask     <= '0;
      read_word     <= '0;
      trace_address <= '0;
    end else if (start) begin
      read_mask     <= mask;
      trace_address <= tone_base(mask);
    end else if (trace_grant) begin
      if (read_word == 5'(WORDS_PER_SENSOR_TRACE - 1)) begin
        read_mask     <= without_first(read_mask);
        read_word     <= '0;
        trace_address <= tone_base(without_first(read_mask));
      end else begin
        read_word     <= read_word + 1'b1;
        trace_address <= trace_address + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Returned words
  // ==========================================================================

  // Word position of the returned data: group of four points, word in group
  logic [TONES-1:0] return_mask;
  logic [3:0]       return_group;
  logic [1:0]       return_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_mask  <= '0;
      return_group <= '0;
      return_word  <= '0;
    end else if (start) begin
      return_mask  <= mask;
    end else if (trace_data_valid) begin
      if (return_word == 2'd2) begin
        return_word <= '0;
        if (return_group == 4'd9) begin
          return_group <= '0;
          return_mask  <= without_first(return_mask);
        end else begin
          return_group <= return_group + 1'b1;
        end
      end else begin
        return_word <= return_word + 1'b1;
      end
    end
  end

  // Unpack
  logic [TONE_BITS-1:0] return_tone;
  logic [39:0]          valid_points;
  logic [7:0]           split_low;
  logic [5:0]           k_a;
  logic signed [11:0]   y_a;
  logic signed [11:0]   y_b;
  logic signed [11:0]   window_low;
  logic signed [11:0]   window_high;
  logic                 in_a;
  logic                 in_b;

  assign return_tone = first_tone(return_mask);
  assign window_low  = fit_low[return_tone];
  assign window_high = fit_high[return_tone];

  // Point k = 4 x group + m. A word completes point m = 0, points 1 and 2, or point 3.
  assign k_a = {return_group, return_word[1], |return_word};

  always_comb begin
    case (return_word)
      2'd0:    y_a = trace_data[11:0];
      2'd1:    y_a = {trace_data[3:0], split_low};
      default: y_a = trace_data[19:8];
    endcase
  end

  assign y_b  = trace_data[27:16];
  assign in_a = valid_points[0] && (y_a >= window_low) && (y_a <= window_high);
  assign in_b = valid_points[1] && (y_b >= window_low) && (y_b <= window_high);

  // ==========================================================================
  // Point stage
  // ==========================================================================

  logic                point_word_valid;
  logic                point_side;
  logic                point_in_a;
  logic                point_in_b;
  logic [5:0]          point_k;
  logic signed [11:0]  point_y_a;
  logic signed [11:0]  point_y_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_word_valid <= 1'b0;
    end else begin
      point_word_valid <= trace_data_valid;
    end
  end

  // The valid bits rotate by the points each word completes, so bit 0 belongs
  // to the next point and the full turn of a tone restores them
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_points <= '0;
    end else if (start) begin
      valid_points <= point_valid;
    end else if (trace_data_valid) begin
      if (return_word == 2'd1) begin
        valid_points <= {valid_points[1:0], valid_points[39:2]};
      end else begin
        valid_points <= {valid_points[0], valid_points[39:1]};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      split_low  <= '0;
      point_side <= 1'b0;
      point_in_a <= 1'b0;
      point_in_b <= 1'b0;
      point_k    <= '0;
      point_y_a  <= '0;
      point_y_b  <= '0;
    end else if (trace_data_valid) begin
      split_low  <= trace_data[31:24];
      point_side <= side[return_tone];
      point_in_a <= in_a;
      point_in_b <= in_b;
      point_k    <= k_a;
      point_y_a  <= y_a;
      point_y_b  <= y_b;
    end
  end

  // ==========================================================================
  // Flank sums
  // ==========================================================================

  logic                point_first;
  logic                point_last;
  logic                point_pair;
  logic [5:0]          point_k_b;
  logic                last_inside;
  logic                flank_closed;
  logic                previous_inside;
  logic                closed;
  logic                closed_mid;
  logic                take_a;
  logic                take_b;
  logic                restart;

  logic [5:0]          sum_n;
  logic [9:0]          sum_k;
  logic [14:0]         sum_kk;
  logic signed [17:0]  sum_y;
  logic signed [21:0]  sum_ky;
  logic [5:0]          base_n;
  logic [9:0]          base_k;
  logic [14:0]         base_kk;
  logic signed [17:0]  base_y;
  logic signed [21:0]  base_ky;

  assign point_first = point_k == 6'd0;
  assign point_last  = point_k == 6'd39;
  assign point_pair  = point_k[1:0] == 2'd1;
  assign point_k_b   = {point_k[5:2], 2'd2};

  // Rising fits keep the first run, so summing stops when it ends. Falling fits
  // keep the last run, so the sums restart at the start of every run.
  assign previous_inside = last_inside & ~point_first;
  assign closed          = flank_closed & ~point_first;
  assign closed_mid      = closed | (previous_inside & ~point_in_a);
  assign take_a          = point_in_a & ~(~point_side & closed);
  assign take_b          = point_pair & point_in_b & ~(~point_side & closed_mid);
  assign restart         = point_first
                         | (point_side & point_in_a & ~previous_inside)
                         | (point_side & point_pair & point_in_b & ~point_in_a);

  assign base_n  = restart ? '0 : sum_n;
  assign base_k  = restart ? '0 : sum_k;
  assign base_kk = restart ? '0 : sum_kk;
  assign base_y  = restart ? '0 : sum_y;
  assign base_ky = restart ? '0 : sum_ky;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_inside   <= 1'b0;
      flank_closed  <= 1'b0;
      sum_n         <= '0;
      sum_k         <= '0;
      sum_kk        <= '0;
      sum_y         <= '0;
      sum_ky        <= '0;
    end else if (point_word_valid) begin
      last_inside   <= point_pair ? point_in_b : point_in_a;
      flank_closed  <= closed_mid | (point_pair & point_in_a & ~point_in_b);
      sum_n         <= base_n + 6'(take_a) + 6'(take_b);
      sum_k         <= base_k + (take_a ? 10'(point_k) : '0) + (take_b ? 10'(point_k_b) : '0);
      sum_kk        <= base_kk + (take_a ? 15'(point_k * point_k) : '0)
                               + (take_b ? 15'(point_k_b * point_k_b) : '0);
      sum_y         <= base_y + (take_a ? 18'(point_y_a) : '0) + (take_b ? 18'(point_y_b) : '0);
      sum_ky        <= base_ky + (take_a ? 22'($signed({1'b0, point_k}) * point_y_a) : '0)
                               + (take_b ? 22'($signed({1'b0, point_k_b}) * point_y_b) : '0);
    end
  end

  // ==========================================================================
  // Solve sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_step <= STEP_IDLE;
    end else if (point_word_valid && point_last) begin
      solve_step <= STEP_SNAPSHOT;
    end else if (solve_step == STEP_RESULT) begin
      solve_step <= STEP_IDLE;
    end else if (solve_step != STEP_IDLE) begin
      solve_step <= solve_step + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_mask  <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= solve_step == STEP_RESULT;
      if (start) begin
        result_mask <= mask;
      end else if (solve_step == STEP_RESULT) begin
        result_mask <= without_first(result_mask);
      end
    end
  end

  // Settings of the tone being solved
  logic [TONE_BITS-1:0] solve_tone;
  logic                 solve_side;

  assign solve_tone = first_tone(result_mask);
  assign solve_side = side[solve_tone];

  // Snapshot of the sums, free for the next tone
  logic [5:0]          flank_n;
  logic [9:0]          flank_k;
  logic [14:0]         flank_kk;
  logic signed [17:0]  flank_y;

  // Solve registers
  logic signed [28:0]  numerator;
  logic [19:0]         denominator;
  logic signed [18:0]  offset;
  logic signed [39:0]  dividend;
  logic signed [33:0]  divisor;
  logic [13:0]         quotient;
  logic [1:0]          fit_status;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flank_n  <= '0;
      flank_k  <= '0;
      flank_kk <= '0;
      flank_y  <= '0;
    end else if (solve_step == STEP_SNAPSHOT) begin
      flank_n  <= sum_n;
      flank_k  <= sum_k;
      flank_kk <= sum_kk;
      flank_y  <= sum_y;
    end
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // Operands are loaded in step s and the product is read in step s + 3
  logic signed [18:0]  multiplier_a;
  logic signed [28:0]  multiplier_b;
  logic signed [25:0]  partial_high;
  logic signed [32:0]  partial_low;
  logic signed [39:0]  product;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_a <= '0;
      multiplier_b <= '0;
    end else begin
      case (solve_step)
        STEP_SNAPSHOT: begin
          multiplier_a <= 19'(sum_n);
          multiplier_b <= 29'(sum_ky);
        end
        STEP_SK_SY: begin
          multiplier_a <= 19'(flank_k);
          multiplier_b <= 29'(flank_y);
        end
        STEP_N_SKK: begin
          multiplier_a <= 19'(flank_n);
          multiplier_b <= 29'(flank_kk);
        end
        STEP_SK_SK: begin
          multiplier_a <= 19'(flank_k);
          multiplier_b <= 29'(flank_k);
        end
        STEP_T_N: begin
          multiplier_a <= 19'(signed'(fit_target[solve_tone]));
          multiplier_b <= 29'(flank_n);
        end
        STEP_SK_NUM: begin
          multiplier_a <= 19'(flank_k);
          multiplier_b <= numerator;
        end
        STEP_N_NUM: begin
          multiplier_a <= 19'(flank_n);
          multiplier_b <= numerator;
        end
        STEP_OFFSET_D: begin
          multiplier_a <= offset;
          multiplier_b <= 29'(denominator);
        end
        STEP_SCALE: begin
          multiplier_a <= 19'(quotient);
          multiplier_b <= 29'(signed'(sweep_step[solve_tone]));
        end
        default: begin
        end
      endcase
    end
  end

  // Every product used fits 40 bits, so the upper half is kept modulo 2^26
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
      product      <= '0;
    end else begin
      partial_high <= 26'(multiplier_a * signed'(multiplier_b[28:14]));
      partial_low  <= multiplier_a * signed'({1'b0, multiplier_b[13:0]});
      product      <= {partial_high, 14'd0} + 40'(partial_low);
    end
  end

  // ==========================================================================
  // Line terms
  // ==========================================================================

  // N = n Sky - Sk Sy, D = n Skk - Sk^2, A = T n - Sy
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator   <= '0;
      denominator <= '0;
      offset      <= '0;
    end else begin
      case (solve_step)
        STEP_SK_SK:   numerator   <= 29'(product);
        STEP_T_N:     numerator   <= numerator - 29'(product);
        STEP_SK_NUM:  denominator <= 20'(product);
        STEP_N_NUM:   denominator <= denominator - 20'(product);
        STEP_OFFSET:  offset      <= 19'(product) - 19'(flank_y);
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  // The dividend register holds X / 256 = Sk N + A D, then |X| / 256, and from
  // the range step on the partial remainder. The divisor holds Z = n N, then |Z|.
  logic [34:0] remainder_shifted;
  logic [35:0] less_one;
  logic [35:0] less_two;
  logic [35:0] less_three;
  logic [32:0] magnitude_divisor;

  assign magnitude_divisor = divisor[32:0];
  assign remainder_shifted = {dividend[32:0], quotient[13:12]};
  assign less_one          = {1'b0, remainder_shifted} - {3'd0, magnitude_divisor};
  assign less_two          = {1'b0, remainder_shifted} - {2'd0, magnitude_divisor, 1'b0};
  assign less_three        = {1'b0, remainder_shifted} - {3'd0, magnitude_divisor}
                                                       - {2'd0, magnitude_divisor, 1'b0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      divisor  <= '0;
      quotient <= '0;
    end else begin
      if (solve_step == STEP_OFFSET_D) begin
        dividend <= product;
      end else if (solve_step == STEP_DIVIDEND) begin
        dividend <= dividend + product;
      end else if (solve_step == STEP_MAGNITUDE) begin
        dividend <= dividend < 0 ? -dividend : dividend;
      end else if (solve_step == STEP_RANGE) begin
        dividend <= dividend >>> 6;
      end else if (solve_step >= STEP_DIVIDE && solve_step <= STEP_DIVIDE_END) begin
        if (!less_three[35]) begin
          dividend <= 40'(less_three[32:0]);
        end else if (!less_two[35]) begin
          dividend <= 40'(less_two[32:0]);
        end else if (!less_one[35]) begin
          dividend <= 40'(less_one[32:0]);
        end else begin
          dividend <= 40'(remainder_shifted[32:0]);
        end
      end

      if (solve_step == STEP_DIVISOR) begin
        divisor <= 34'(product);
      end else if (solve_step == STEP_MAGNITUDE) begin
        divisor <= divisor < 0 ? -divisor : divisor;
      end

      // The quotient register first holds the low dividend bits, which shift out
      // as the quotient digits shift in
      if (solve_step == STEP_RANGE) begin
        quotient <= {dividend[5:0], 8'd0};
      end else if (solve_step >= STEP_DIVIDE && solve_step <= STEP_DIVIDE_END) begin
        quotient <= {quotient[11:0], ~less_two[35], ~less_three[35] | (less_two[35] & ~less_one[35])};
      end
    end
  end

  // ==========================================================================
  // Status and result
  // ==========================================================================

  logic [23:0] scaled_code;

  assign scaled_code = {sweep_start[solve_tone], 8'h80} + product[23:0];

  // Later checks only reject a fit that is still accepted
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_status <= FIT_ACCEPTED;
    end else begin
      case (solve_step)
        STEP_SK_NUM: begin
          if (flank_n < 6'd2) begin
            fit_status <= FIT_FEW_POINTS;
          end else if (solve_side ? numerator >= 0 : numerator <= 0) begin
            fit_status <= FIT_SLOPE;
          end else begin
            fit_status <= FIT_ACCEPTED;
          end
        end
        STEP_MAGNITUDE: begin
          if (fit_status == FIT_ACCEPTED && (solve_side ? dividend > 0 : dividend < 0)) begin
            fit_status <= FIT_RANGE;
          end
        end
        STEP_RANGE: begin
          if (fit_status == FIT_ACCEPTED && dividend >= 40'({divisor, 6'd0})) begin
            fit_status <= FIT_RANGE;
          end
        end
        STEP_SCALE: begin
          if (fit_status == FIT_ACCEPTED && quotient > INDEX_MAX) begin
            fit_status <= FIT_RANGE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tone   <= '0;
      result_status <= FIT_ACCEPTED;
      result_index  <= '0;
      result_code   <= '0;
    end else if (solve_step == STEP_RESULT) begin
      result_tone   <= solve_tone;
      result_status <= fit_status;
      result_index  <= fit_status == FIT_ACCEPTED ? quotient : '0;
      result_code   <= scaled_code[23:8];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Judge only once rst_n has been seen low, at its falling edge or at a
  // clock edge, and while it is high. From a random start rst_n can be low
  // from time 0 with no falling edge, and registers hold random values until
  // a clock edge. The initial value is for simulation and the flag drives no
  // logic, so synthesis drops it. The else arm only holds the flag, because
  // sign-off reads the RTL with Yosys, which needs it to see a flip-flop.
  logic reset_seen = 1'b0;
  logic judging;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assign judging = reset_seen & rst_n;

  fit_start_idle : assert property (@(posedge clk) !judging | !start | !busy)
    else $fatal(1, "fit started while busy");

  fit_grant_request : assert property (@(posedge clk) !judging | !trace_grant | trace_request)
    else $fatal(1, "trace grant without a request");

  fit_solve_free : assert property (@(posedge clk)
                                    !judging | !(point_word_valid & point_last) | (solve_step == STEP_IDLE))
    else $fatal(1, "last point of a tone summed while the solve is running");

endmodule
