// ============================================================================
// erodium_dac_interface.sv : DAC word queues, arbiter and port
// ============================================================================

module erodium_dac_interface
  import erodium_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clk_dac,
  input  logic                                scan_en,
  input  logic                                dac_run,
  input  logic                                divider_hold,
  input  logic [1:0]                          divider_state,

  // Channel requests
  input  logic [CHANNELS-1:0]                 gate_valid,
  input  logic [CHANNELS-1:0][TONE_BITS-1:0]  gate_tone,
  input  logic [CHANNELS-1:0][CODE_BITS-1:0]  gate_code,
  output logic [CHANNELS-1:0]                 gate_ready,
  output logic [CHANNELS-1:0]                 gate_pending,

  // Register writes
  input  logic                                reg_write,
  input  logic [20:0]                         reg_word,
  output logic                                reg_ready,
  output logic [2:0]                          reg_level,

  // DAC port
  output logic [CODE_BITS-1:0]                dac_data,
  output logic [4:0]                          dac_addr,
  output logic                                dac_load
);

  localparam int QUEUES        = CHANNELS + 1;
  localparam int REGISTER      = CHANNELS;
  localparam int CHANNEL_DEPTH = 8;
  localparam int REG_DEPTH     = 4;

  // Divider states seen before the edge that loads the holding register, and
  // before the edge at which the DAC samples the port
  localparam logic [1:0] PHASE_TAKE   = 2'b01;
  localparam logic [1:0] PHASE_SAMPLE = 2'b00;

  // Queues
  logic [CHANNELS-1:0][CHANNEL_DEPTH-1:0][TONE_BITS-1:0] channel_tone;
  logic [CHANNELS-1:0][CHANNEL_DEPTH-1:0][CODE_BITS-1:0] channel_code;
  logic [CHANNELS-1:0][2:0]                              channel_write_pointer;
  logic [CHANNELS-1:0][2:0]                              channel_read_pointer;
  logic [CHANNELS-1:0][3:0]                              channel_count;
  logic [REG_DEPTH-1:0][20:0]                            reg_entry;
  logic [1:0]                                            reg_write_pointer;
  logic [1:0]                                            reg_read_pointer;
  logic [2:0]                                            reg_count;
  logic [CHANNELS-1:0]                                   accept;
  logic [CHANNELS-1:0]                                   gate_ready_q;
  logic [CHANNELS-1:0][CHANNEL_DEPTH-1:0]                channel_load;
  logic [CHANNELS-1:0][CHANNEL_DEPTH-1:0]                clk_channel_entry;
  logic [REG_DEPTH-1:0]                                  reg_load;
  logic [REG_DEPTH-1:0]                                  clk_reg_entry;

  // Arbiter
  logic [QUEUES-1:0]                                     has_word;
  logic [QUEUES-1:0][20:0]                               head;
  logic [2:0]                                            last;
  logic [2:0]                                            select;
  logic                                                  found;
  logic                                                  take;
  logic [20:0]                                           selected;
  logic [QUEUES-1:0]                                     pop;

  // Holding register and port
  logic                                                  hold_valid;
  logic [2:0]                                            hold_source;
  logic [20:0]                                           hold_word;
  logic [2:0]                                            out_source;
  logic                                                  load_edge;

  // --------------------------------------------------------------------------
  // Channel queues
  // --------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      gate_ready[c] = GRADE150 ? gate_ready_q[c] : dac_run & ~channel_count[c][3];
      accept[c]     = gate_valid[c] & gate_ready[c];
    end
  end

  // Each entry is clocked only on the cycle that writes it
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar e = 0; e < CHANNEL_DEPTH; e++) begin : g_entry

      assign channel_load[c][e] = accept[c] & (channel_write_pointer[c] == 3'(e));

      erodium_clock_gate u_gate_entry (
        .clk       (clk),
        .enable    (channel_load[c][e]),
        .scan_en   (scan_en),
        .gated_clk (clk_channel_entry[c][e])
      );

      logic [TONE_BITS-1:0] tone;
      logic [CODE_BITS-1:0] code;

      always_ff @(posedge clk_channel_entry[c][e]) begin
        tone <= gate_tone[c];
        code <= gate_code[c];
      end

      assign channel_tone[c][e] = tone;
      assign channel_code[c][e] = code;

    end
  end

  always_ff @(posedge clk) begin
    if (!dac_run) begin
      channel_write_pointer <= '0;
      channel_read_pointer  <= '0;
      channel_count         <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_write_pointer[c] <= channel_write_pointer[c] + 3'(accept[c]);
        channel_read_pointer[c]  <= channel_read_pointer[c] + 3'(pop[c]);
        channel_count[c]         <= channel_count[c] + 4'(accept[c]) - 4'(pop[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready registers
  // --------------------------------------------------------------------------

  // At 150 MHz gate_ready leaves from a register beside each channel. It is
  // loaded from the next count and the next dac_run, so that it equals
  // dac_run & ~count[3] in every cycle and a word is still accepted in the
  // cycle of gate_valid & gate_ready. dac_run_ahead repeats the first stage
  // of the dac_run synchronizer, whose input is the sample reset.
  if (GRADE150) begin : g_ready_register
    logic                     dac_run_ahead;
    logic [CHANNELS-1:0][3:0] count_next;

    always_ff @(posedge clk) begin
      dac_run_ahead <= rst_n;
    end

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        count_next[c] = dac_run ? channel_count[c] + 4'(accept[c]) - 4'(pop[c]) : 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CHANNELS; c++) begin
        gate_ready_q[c] <= dac_run_ahead & ~count_next[c][3];
      end
    end

    // Checked from the first sample reset on, outside reset. The flag drives
    // no logic, and the else arm only holds it so that it is read as a
    // flip-flop. Within a reset the register and the count settle a cycle
    // apart from a random start, so reset cycles are not judged.
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else begin
        reset_seen <= reset_seen;
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_check
      gate_ready_exact : assert property (@(posedge clk)
                                          !(reset_seen & rst_n) | (gate_ready_q[c] === (dac_run & ~channel_count[c][3])))
        else $fatal(1, "gate_ready register differs from dac_run & ~count[3] for channel %0d", c);
    end
  end

  // --------------------------------------------------------------------------
  // Register queue
  // --------------------------------------------------------------------------

  assign reg_ready = dac_run & ~reg_count[2];
  assign reg_level = reg_count;

  for (genvar e = 0; e < REG_DEPTH; e++) begin : g_reg_entry

    assign reg_load[e] = reg_write & (reg_write_pointer == 2'(e));

    erodium_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (reg_load[e]),
      .scan_en   (scan_en),
      .gated_clk (clk_reg_entry[e])
    );

    logic [20:0] word;

    always_ff @(posedge clk_reg_entry[e]) begin
      word <= reg_word;
    end

    assign reg_entry[e] = word;

  end

  always_ff @(posedge clk) begin
    if (!dac_run) begin
      reg_write_pointer <= '0;
      reg_read_pointer  <= '0;
      reg_count         <= '0;
    end else begin
      reg_write_pointer <= reg_write_pointer + 2'(reg_write);
      reg_read_pointer  <= reg_read_pointer + 2'(pop[REGISTER]);
      reg_count         <= reg_count + 3'(reg_write) - 3'(pop[REGISTER]);
    end
  end

  // --------------------------------------------------------------------------
  // Round robin, channel 0 to 3 then the register queue
  // --------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      has_word[c] = channel_count[c] != '0;
      head[c]     = {5'(c * TONES) + 5'(channel_tone[c][channel_read_pointer[c]]),
                     channel_code[c][channel_read_pointer[c]]};
    end
    has_word[REGISTER] = reg_count != '0;
    head[REGISTER]     = reg_entry[reg_read_pointer];
  end

  always_comb begin
    select = last;
    found  = 1'b0;
    for (int k = 1; k <= QUEUES; k++) begin
      if (!found && has_word[(32'(last) + k) % QUEUES]) begin
        select = 3'((32'(last) + k) % QUEUES);
        found  = 1'b1;
      end
    end
  end

  assign load_edge = divider_state == PHASE_TAKE;
  assign take      = load_edge & found;

  always_comb begin
    selected = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (select == 3'(q)) begin
        selected = head[q];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pop[q] = take & (select == 3'(q));
    end
  end

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  // Loaded two clk_smp periods before the clk_dac edge that takes it, and
  // while the divider is held in reset, at least two edges before its last
  // clk_dac edge. The port registers then never read a value that changes
  // on their own edge.
  always_ff @(posedge clk) begin
    if (load_edge | divider_hold) begin
      hold_valid <= take & dac_run;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_source <= select;
      hold_word   <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!dac_run) begin
      last <= 3'(REGISTER);
    end else if (take) begin
      last <= select;
    end
  end

  // --------------------------------------------------------------------------
  // Words pending for each channel
  // --------------------------------------------------------------------------

  // A channel's last word stops being pending at the dac_clk edge that loads
  // it, which the output registers hold until the next clk_dac edge
  always_ff @(posedge clk) begin
    if (!dac_run) begin
      gate_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        gate_pending[c] <= accept[c] | has_word[c] |
                           (hold_valid && hold_source == 3'(c)) |
                           (gate_pending[c] && dac_load && out_source == 3'(c) &&
                            divider_state != PHASE_SAMPLE);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers on clk_dac
  // --------------------------------------------------------------------------

  // No reset here: dac_load falls on a clk_dac edge and the word holds
  always_ff @(posedge clk_dac) begin
    dac_load <= hold_valid;
    if (hold_valid) begin
      dac_addr   <= hold_word[20:16];
      dac_data   <= hold_word[15:0];
      out_source <= hold_source;
    end
  end

endmodule
