// ============================================================================
// erodium_channel_control.sv : shot timing, sweeps, fit results, DAC requests
// ============================================================================

module erodium_channel_control
  import erodium_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Shot controls
  input  logic                          shot_start,
  input  logic                          shot_end,

  // Sample path timing
  output logic                          nco_restart,
  output logic                          shot_first,
  output logic                          window_first,
  output logic                          window_done,
  output logic                          sums_final,
  output logic                          shot_done,
  output logic                          closed_sweep,
  output logic [5:0]                    closed_point,
  input  logic                          capture_busy,

  // Configuration
  input  logic [15:0]                   subwin_len,
  input  logic [15:0]                   settle_cycles,
  input  logic [TONES-1:0][15:0]        sweep_start,
  input  logic [TONES-1:0][15:0]        sweep_step,
  input  logic [TONES-1:0][15:0]        gate_code,
  input  logic [TONES-1:0][31:0]        fit_result,

  // Register events
  input  logic                          sweep_request,
  input  logic [TONES-1:0]              sweep_request_mask,
  input  logic                          gate_write,
  input  logic [TONE_BITS-1:0]          gate_write_tone,
  output logic                          code_replaced,
  input  logic [TONES-1:0]              gate_code_loaded,

  // Status
  output logic                          sweep_running,
  output logic                          fit_running,
  output logic                          early_event,
  output logic [5:0]                    sweep_point,

  // Fit results into the registers
  output logic                          fit_update,
  output logic [TONE_BITS-1:0]          fit_tone,
  output logic                          fit_accepted,
  output logic [CODE_BITS-1:0]          fit_code,
  output logic [31:0]                   fit_word,

  // DAC requests
  output logic                          gate_valid,
  output logic [TONE_BITS-1:0]          gate_tone,
  output logic [CODE_BITS-1:0]          gate_code_out,
  input  logic                          gate_ready,
  input  logic                          gate_pending,

  // Fit round
  output logic                          fit_start,
  output logic [TONES-1:0]              fit_mask,
  output logic [SWEEP_POINTS-1:0]       point_valid,
  input  logic                          fit_busy,
  input  logic                          fit_result_valid,
  input  logic [TONE_BITS-1:0]          fit_result_tone,
  input  logic [1:0]                    fit_result_status,
  input  logic [13:0]                   fit_result_index,
  input  logic [CODE_BITS-1:0]          fit_result_code,

  // Trace banks
  output logic                          complete_bank,

  // State bank port, one cycle ahead of the SRAM
  output logic                          state_enable,
  output logic                          state_write,
  output logic [7:0]                    state_address,
  output logic [31:0]                   state_data,
  input  logic [15:0]                   state_read_count
);

  // The start register sees a strobe two cycles after the port, and the end
  // register sees the last sample's product. A shot of eight samples can
  // close nine cycles after its start register.
  localparam logic [3:0]           SHOT_HOLD  = 4'd9;
  localparam logic [5:0]           LAST_POINT = 6'(SWEEP_POINTS - 1);
  localparam logic [TONE_BITS-1:0] LAST_TONE  = TONE_BITS'(TONES - 1);
  localparam int                   INDEX_BITS = $clog2(TONES);

  // ==========================================================================
  // Shot timing
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Strobe input registers
  // --------------------------------------------------------------------------

  logic start_strobe;
  logic end_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe <= 1'b0;
      end_strobe   <= 1'b0;
    end else begin
      start_strobe <= shot_start;
      end_strobe   <= shot_end;
    end
  end

  assign nco_restart = start_strobe;

  // --------------------------------------------------------------------------
  // Open shot
  // --------------------------------------------------------------------------

  logic [3:0] hold_count;
  logic       shot_open;
  logic       close;

  assign close = end_strobe & shot_open & (hold_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      shot_open  <= 1'b0;
    end else begin
      shot_open <= start_strobe | (shot_open & ~close);
      if (start_strobe) begin
        hold_count <= SHOT_HOLD;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product-stage flags
  // --------------------------------------------------------------------------

  logic        start_delay_1;
  logic        start_delay_2;
  logic [15:0] window_position;
  logic [15:0] window_next;
  logic        window_wrap;

  assign window_next = window_position + 16'd1;
  assign window_wrap = window_next == subwin_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_1   <= 1'b0;
      start_delay_2   <= 1'b0;
      shot_first      <= 1'b0;
      sums_final      <= 1'b0;
      shot_done       <= 1'b0;
      window_position <= '0;
      window_first    <= 1'b0;
      window_done     <= 1'b0;
    end else begin
      start_delay_1   <= start_strobe;
      start_delay_2   <= start_delay_1;
      shot_first      <= start_delay_2;
      sums_final      <= close;
      shot_done       <= sums_final;
      window_position <= (start_delay_2 | window_wrap) ? 16'd0 : window_next;
      window_first    <= start_delay_2 | window_wrap;
      window_done     <= window_wrap | close;
    end
  end

  // ==========================================================================
  // Sweep
  // ==========================================================================

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_WAIT,
    SWEEP_RUN,
    SWEEP_END
  } sweep_state_t;

  sweep_state_t           sweep_state;
  logic [5:0]             point_count;
  logic [TONES-1:0]       active_mask;
  logic                   shot_sweep;
  logic                   shot_early;
  logic                   sweep_close;
  logic                   last_close;
  logic                   armed;
  logic                   point_ready;
  logic                   dac_idle;
  logic                   round_active;
  logic                   round_done;
  logic                   walk_start;
  logic                   walk_due;
  logic                   walk_wants;
  logic                   want_fit;
  logic                   mask_code_waiting;
  logic                   finish_ready;

  assign armed        = (sweep_state == SWEEP_WAIT) | (sweep_state == SWEEP_RUN);
  assign sweep_close  = close & shot_sweep;
  assign last_close   = sweep_close & (point_count == LAST_POINT);
  assign finish_ready = (sweep_state == SWEEP_END) & ~round_active & ~capture_busy
                        & ~sums_final & ~shot_done;
  // A new point's walk waits until every earlier word of the channel is
  // loaded, so that at most one point's step words sit in the DAC queue.
  // With the path idle a step word is taken whenever the walk wants one, and
  // dac_idle sees it only a cycle later, so the walk's own request holds the
  // start off too.
  assign walk_start   = ~last_close & dac_idle & ~(PORT_FIX & walk_wants & ~want_fit)
                        & (((sweep_state == SWEEP_WAIT) & ~round_active & ~mask_code_waiting)
                           | ((sweep_state == SWEEP_RUN) & (sweep_close | walk_due)));

  assign sweep_running = sweep_state != SWEEP_IDLE;
  assign sweep_point   = point_count;
  assign fit_mask      = active_mask;
  assign fit_running   = round_active;

  // --------------------------------------------------------------------------
  // Sweep state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
    end else begin
      case (sweep_state)
        SWEEP_IDLE : begin
          if (sweep_request) begin
            sweep_state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT : begin
          if (last_close) begin
            sweep_state <= SWEEP_END;
          end else if (walk_start) begin
            sweep_state <= SWEEP_RUN;
          end
        end
        SWEEP_RUN : begin
          if (last_close) begin
            sweep_state <= SWEEP_END;
          end
        end
        default : begin
          if (finish_ready) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Points
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= '0;
      point_valid <= '0;
      active_mask <= '0;
      early_event <= 1'b0;
    end else begin
      early_event <= sweep_close & shot_early;
      if (sweep_request) begin
        point_count <= '0;
        point_valid <= '0;
        active_mask <= sweep_request_mask;
      end else if (sweep_close) begin
        point_count              <= point_count + 6'd1;
        point_valid[point_count] <= ~shot_early;
      end
    end
  end

  // An early shot is one whose start register sees the point not yet ready,
  // including a start in the cycle that closes the previous point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_sweep   <= 1'b0;
      shot_early   <= 1'b0;
      closed_sweep <= 1'b0;
      closed_point <= '0;
    end else begin
      if (start_strobe) begin
        shot_sweep <= armed & ~last_close;
        shot_early <= ~point_ready | sweep_close;
      end
      if (close) begin
        closed_sweep <= shot_sweep;
        closed_point <= shot_sweep ? point_count : 6'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settling
  // --------------------------------------------------------------------------

  // gate_pending rises at latest in the cycle after an acceptance, so it is
  // trusted only from the second cycle after the last one.
  logic        accepted_last;
  logic        walk_active;
  logic        step_busy;
  logic        steps_loaded;
  logic        loaded;
  logic [15:0] settle_count;

  assign dac_idle    = ~gate_valid & ~accepted_last & ~gate_pending;
  assign loaded      = (sweep_state == SWEEP_RUN) & ~walk_active & ~walk_due & steps_loaded;
  assign point_ready = loaded & (settle_count == 16'd0);

  // An unswept tone's code word may be sent while the point settles. It
  // leaves the point loaded, since the count follows the step words alone.
  // Words of a walk are in the path until it is idle again, and a code word
  // is requested only with the path idle.
  if (PORT_FIX) begin : g_step_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_busy <= 1'b0;
      end else begin
        step_busy <= walk_active | (step_busy & ~dac_idle);
      end
    end

    assign steps_loaded = dac_idle | ~step_busy;
  end else begin : g_path_idle
    assign step_busy    = 1'b0;
    assign steps_loaded = dac_idle;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!loaded) begin
      settle_count <= settle_cycles;
    end else if (settle_count != 16'd0) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Fit round and bank swap
  // --------------------------------------------------------------------------

  logic             writer_idle;
  logic [TONES-1:0] fit_due;

  assign round_done = ~fit_start & ~fit_busy & ~fit_result_valid & writer_idle & (fit_due == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start     <= 1'b0;
      round_active  <= 1'b0;
      complete_bank <= 1'b0;
    end else begin
      fit_start <= finish_ready;
      if (finish_ready) begin
        round_active  <= 1'b1;
        complete_bank <= ~complete_bank;
      end else if (round_done) begin
        round_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // DAC requests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sweep codes
  // --------------------------------------------------------------------------

  logic [TONE_BITS-1:0] walk_tone;
  logic [CODE_BITS-1:0] sweep_code;
  logic                 output_free;
  logic                 take_fit;
  logic                 take_code;
  logic                 take_sweep;

  assign walk_wants = walk_active & active_mask[walk_tone[INDEX_BITS-1:0]];
  assign sweep_code = sweep_start[walk_tone] + CODE_BITS'(point_count * sweep_step[walk_tone]);

  // Codes of a point that closes before they are requested are never
  // requested; the next walk starts from the newest point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_tone   <= '0;
      walk_due    <= 1'b0;
    end else begin
      walk_due <= (walk_due | (sweep_close & ~last_close)) & ~walk_start;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_tone   <= '0;
      end else if (sweep_close) begin
        walk_active <= 1'b0;
      end else if (walk_active & (~walk_wants | take_sweep)) begin
        if (walk_tone == LAST_TONE) begin
          walk_active <= 1'b0;
        end else begin
          walk_tone <= walk_tone + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send, hold and fit-due flags
  // --------------------------------------------------------------------------

  logic [TONES-1:0]     code_send;
  logic [TONES-1:0]     code_hold;
  logic [TONES-1:0]     bus_code;
  logic [TONES-1:0]     fit_code_new;
  logic [TONES-1:0]     fit_code_changed;
  logic [TONES-1:0]     code_ready;
  logic [TONES-1:0]     fit_first;
  logic [TONES-1:0]     code_first;
  logic [TONES-1:0]     fit_taken;
  logic [TONES-1:0]     code_taken;
  logic [TONES-1:0]     at_risk;
  logic [TONE_BITS-1:0] fit_pick;
  logic [TONE_BITS-1:0] code_pick;
  logic [TONE_BITS-1:0] request_tone;
  logic                 want_code;
  logic                 code_allowed;
  logic                 risk_fit;
  logic                 risk_code;
  logic                 risk_other;
  logic [CODE_BITS-1:0] kept_code;

  assign kept_code = fit_accepted ? fit_result_code : gate_code[fit_result_tone];

  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      bus_code[tone]         = gate_write & (gate_write_tone == TONE_BITS'(tone));
      fit_code_new[tone]     = fit_result_valid & (fit_result_tone == TONE_BITS'(tone));
      fit_code_changed[tone] = fit_code_new[tone] & fit_accepted;
    end
  end

  assign code_ready        = code_send & ~code_hold & ~fit_due;
  assign mask_code_waiting = (code_send & active_mask) != '0;

  // Lowest waiting tone of each kind, as a bit and as a number
  assign fit_first  = fit_due & ~(fit_due - 1'b1);
  assign code_first = code_ready & ~(code_ready - 1'b1);

  always_comb begin
    fit_pick  = '0;
    code_pick = '0;
    for (int tone = TONES - 1; tone >= 0; tone--) begin
      if (fit_due[tone]) begin
        fit_pick = TONE_BITS'(tone);
      end
      if (code_ready[tone]) begin
        code_pick = TONE_BITS'(tone);
      end
    end
  end

  assign want_fit     = fit_due != '0;
  assign want_code    = ~want_fit & ~walk_wants & (code_ready != '0);
  assign request_tone = want_fit ? fit_pick : code_pick;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // gate_ready and gate_pending arrive late from the top, so every choice
  // below is made from registers first and the two inputs only enable it.
  // During a sweep or a round a code word goes only with the DAC path
  // empty, so that a fit word never waits behind more than one of them.
  assign output_free  = ~gate_valid | gate_ready;
  assign code_allowed = ~(sweep_running | round_active) | (dac_idle & ~walk_active & ~walk_start);
  assign take_fit     = output_free & want_fit;
  assign take_sweep   = output_free & ~want_fit & walk_wants;
  assign take_code    = output_free & want_code & code_allowed;
  assign fit_taken    = fit_first & {TONES{output_free}};
  assign code_taken   = code_first & {TONES{take_code}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid    <= 1'b0;
      gate_tone     <= '0;
      gate_code_out <= '0;
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= gate_valid & gate_ready;
      if (output_free) begin
        gate_valid <= want_fit | walk_wants | (want_code & code_allowed);
        if (~want_fit & walk_wants) begin
          gate_tone     <= walk_tone;
          gate_code_out <= sweep_code;
        end else begin
          gate_tone     <= request_tone;
          gate_code_out <= gate_code[request_tone];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flag updates
  // --------------------------------------------------------------------------

  // A code that changes before its word is requested is never sent. The
  // tone that may be requested in this cycle is judged apart, with the late
  // inputs last.
  assign at_risk       = (bus_code | fit_code_changed) & code_send;
  assign risk_fit      = (at_risk & fit_first) != '0;
  assign risk_code     = want_code & ((at_risk & code_first) != '0);
  assign risk_other    = (at_risk & ~fit_first & ~(code_first & {TONES{want_code}})) != '0;
  assign code_replaced = ((bus_code & fit_code_changed) != '0) | risk_other
                         | (risk_fit & ~output_free) | (risk_code & ~(output_free & code_allowed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_send <= '0;
      code_hold <= '0;
      fit_due   <= '0;
    end else begin
      code_send <= (code_send & ~fit_taken & ~code_taken) | bus_code | fit_code_new;
      fit_due   <= (fit_due & ~fit_taken) | fit_code_new;
      if ((sweep_state == SWEEP_WAIT) & walk_start) begin
        code_hold <= active_mask;
      end else begin
        code_hold <= code_hold & ~fit_code_new;
      end
    end
  end

  // ==========================================================================
  // Fit results
  // ==========================================================================

  assign fit_update   = fit_result_valid;
  assign fit_tone     = fit_result_tone;
  assign fit_accepted = fit_result_status == 2'd0;
  assign fit_code     = fit_result_code;
  assign fit_word     = {fit_result_status, fit_result_index, kept_code};

  // --------------------------------------------------------------------------
  // State bank writer
  // --------------------------------------------------------------------------

  // Each fit reads the sensor's fit count, then writes the count, the result,
  // word 3 and one history word. The count is read back from the bank, and
  // counts as 0 until the sensor's first fit after reset.
  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_WAIT,
    WRITER_DATA,
    WRITER_COUNT,
    WRITER_RESULT,
    WRITER_ZERO,
    WRITER_HISTORY
  } writer_step_t;

  writer_step_t         writer_step;
  logic [TONE_BITS-1:0] writer_tone;
  logic [7:0]           writer_base;
  logic [4:0]           history_slot;
  logic [TONES-1:0]     counted;
  logic [15:0]          count_before;
  logic                 writer_uses_port;

  assign writer_idle      = writer_step == WRITER_IDLE;
  assign writer_base      = 8'(WORDS_PER_SENSOR_STATE) * {5'd0, writer_tone};
  assign count_before     = counted[writer_tone[INDEX_BITS-1:0]] ? state_read_count : 16'd0;
  assign writer_uses_port = (writer_step == WRITER_READ) | (writer_step == WRITER_COUNT)
                            | (writer_step == WRITER_RESULT) | (writer_step == WRITER_ZERO)
                            | (writer_step == WRITER_HISTORY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_step  <= WRITER_IDLE;
      writer_tone  <= '0;
      history_slot <= '0;
      counted      <= '0;
    end else begin
      case (writer_step)
        WRITER_IDLE : begin
          if (fit_result_valid) begin
            writer_step <= WRITER_READ;
            writer_tone <= fit_result_tone;
          end
        end
        WRITER_READ : writer_step <= WRITER_WAIT;
        WRITER_WAIT : writer_step <= WRITER_DATA;
        WRITER_DATA : writer_step <= WRITER_COUNT;
        WRITER_COUNT : begin
          writer_step          <= WRITER_RESULT;
          history_slot         <= count_before[4:0];
          counted[writer_tone[INDEX_BITS-1:0]] <= 1'b1;
        end
        WRITER_RESULT : writer_step <= WRITER_ZERO;
        WRITER_ZERO   : writer_step <= WRITER_HISTORY;
        default       : writer_step <= WRITER_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Operating code words
  // --------------------------------------------------------------------------

  logic [TONES-1:0]     code_dirty;
  logic [TONES-1:0]     code_written;
  logic [TONE_BITS-1:0] dirty_tone;

  always_comb begin
    dirty_tone = '0;
    for (int tone = TONES - 1; tone >= 0; tone--) begin
      if (code_dirty[tone]) begin
        dirty_tone = TONE_BITS'(tone);
      end
    end
  end

  always_comb begin
    code_written = '0;
    if (!writer_uses_port && code_dirty != '0) begin
      code_written[dirty_tone[INDEX_BITS-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_dirty <= '0;
    end else begin
      code_dirty <= (code_dirty & ~code_written) | gate_code_loaded;
    end
  end

  // --------------------------------------------------------------------------
  // State bank operation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable  <= 1'b0;
      state_write   <= 1'b0;
      state_address <= '0;
      state_data    <= '0;
    end else begin
      state_enable <= writer_uses_port | (code_dirty != '0);
      state_write  <= writer_step != WRITER_READ;
      case (writer_step)
        WRITER_READ : begin
          state_address <= writer_base + 8'd1;
        end
        WRITER_COUNT : begin
          state_address <= writer_base + 8'd1;
          state_data    <= {16'd0, count_before + 16'd1};
        end
        WRITER_RESULT : begin
          state_address <= writer_base + 8'd2;
          state_data    <= fit_result[writer_tone];
        end
        WRITER_ZERO : begin
          state_address <= writer_base + 8'd3;
          state_data    <= '0;
        end
        WRITER_HISTORY : begin
          state_address <= writer_base + 8'd4 + {3'd0, history_slot};
          state_data    <= fit_result[writer_tone];
        end
        default : begin
          state_address <= 8'(WORDS_PER_SENSOR_STATE) * {5'd0, dirty_tone};
          state_data    <= {16'd0, gate_code[dirty_tone]};
        end
      endcase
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

  control_result_free : assert property (@(posedge clk)
                                         !judging | !fit_result_valid | writer_idle)
    else $fatal(1, "fit result while the writer is busy");

endmodule
