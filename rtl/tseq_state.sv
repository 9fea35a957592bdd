// Sequencer state loop. The state register selects, in every lane, the
// prefix map entry of the group's start state, which gives the state after
// each sample. The per-sample actions, the timeout and the next start state
// follow in the same cycle, and the trigger register one cycle later.

module tseq_state #(
  parameter int N_STATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_we,
  input  logic [7:0]   cfg_index,
  // The configuration bus is shared, so only some of its bits land here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  cfg_rdata,

  input  logic         arm,
  input  logic         halt,
  // Port name fixed by the top, clashes only with a C++ library name
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         acq,

  input  logic [511:0] prefix,
  input  logic         prefix_valid,

  input  logic [47:0]  ts,
  output logic         ts_advance,

  output logic         grp_valid,
  output logic [7:0]   grp_mask,
  output logic         grp_trig,
  output logic [2:0]   grp_trig_pos,
  output logic [47:0]  grp_ts,

  output logic         trig_fired,
  output logic [50:0]  trig_time,
  output logic         trig_out,
  output logic [2:0]   trig_sample
);

  localparam logic [7:0] START_INDEX = 8'h05;
  localparam logic [7:0] STATE_BASE = 8'h40;

  // Start state register
  logic       start_write;
  logic       start_clk;
  logic [3:0] start_state;

  assign start_write = cfg_we & (cfg_index == START_INDEX);

  tseq_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start_write),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= 4'd0;
    end else begin
      start_state <= cfg_wdata[3:0];
    end
  end

  // Per-state configuration, one gated register per state
  logic [23:0] timeout_cfg [16];
  logic [3:0]  target_cfg [16];
  logic [15:0] store_cfg;
  logic [15:0] trigger_cfg;
  logic [15:0] stop_cfg;

  for (genvar s = 0; s < 16; s++) begin : g_cfg
    if (s < N_STATES) begin : g_used
      localparam logic [7:0] INDEX = STATE_BASE + 8'(s);

      logic        write;
      logic        state_clk;
      logic [23:0] timeout;
      logic [3:0]  target;
      logic [2:0]  action;

      assign write = cfg_we & (cfg_index == INDEX);

      tseq_clock_gate u_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          timeout <= 24'd0;
          target <= 4'd0;
          action <= 3'd0;
        end else begin
          timeout <= cfg_wdata[23:0];
          target <= cfg_wdata[27:24];
          action <= cfg_wdata[34:32];
        end
      end

      assign timeout_cfg[s] = timeout;
      assign target_cfg[s] = target;
      assign store_cfg[s] = action[0];
      assign trigger_cfg[s] = action[1];
      assign stop_cfg[s] = action[2];
    end else begin : g_unused
      assign timeout_cfg[s] = 24'd0;
      assign target_cfg[s] = 4'd0;
      assign store_cfg[s] = 1'b0;
      assign trigger_cfg[s] = 1'b0;
      assign stop_cfg[s] = 1'b0;
    end
  end

  // Configuration read
  always_comb begin
    cfg_rdata = 64'd0;
    if (cfg_index == START_INDEX) begin
      cfg_rdata[3:0] = start_state;
    end
    for (int s = 0; s < N_STATES; s++) begin
      if (cfg_index == STATE_BASE + 8'(s)) begin
        cfg_rdata = {29'd0, stop_cfg[s], trigger_cfg[s], store_cfg[s], 4'd0, target_cfg[s], timeout_cfg[s]};
      end
    end
  end

  // Loop registers
  logic [3:0]  state_q;
  logic [23:0] run_q;
  logic        acq_q;
  logic        fired_q;

  logic group_taken;

  assign group_taken = prefix_valid & acq_q;
  assign acq = acq_q;
  assign ts_advance = group_taken;

  // State after each sample
  logic [3:0] prefix_table [8][16];
  logic [3:0] after [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    for (genvar s = 0; s < 16; s++) begin : g_entry
      assign prefix_table[i][s] = prefix[64*i + 4*s +: 4];
    end
    assign after[i] = prefix_table[i][state_q];
  end

  // Actions of each sample
  logic [7:0] store_hit;
  logic [7:0] trigger_hit;
  logic [7:0] stop_hit;
  logic [7:0] stop_before;
  logic [7:0] sample_mask;
  logic [7:0] trigger_open;
  logic [2:0] trigger_pos;
  logic       fire;
  logic       stop_now;

  for (genvar i = 0; i < 8; i++) begin : g_action
    assign store_hit[i] = store_cfg[after[i]];
    assign trigger_hit[i] = trigger_cfg[after[i]];
    assign stop_hit[i] = stop_cfg[after[i]];
  end

  // Samples after the first stop take no action
  assign stop_before[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : g_stop
    assign stop_before[i] = stop_before[i-1] | stop_hit[i-1];
  end

  assign sample_mask = store_hit & ~stop_before;
  assign trigger_open = trigger_hit & ~stop_before;

  always_comb begin
    trigger_pos = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (trigger_open[i]) begin
        trigger_pos = 3'(i);
      end
    end
  end

  assign fire = group_taken & ~fired_q & (|trigger_open);
  assign stop_now = group_taken & (|stop_hit);

  // Timeout of the start state. run_q holds the timeout counter plus one,
  // the count that a group ending in its start state reaches, so that no
  // incrementer sits between the counter and the next start state.
  logic        same_state;
  logic [23:0] timeout_sel;
  logic [3:0]  target_sel;
  logic        expire;

  assign same_state = after[7] == state_q;
  assign timeout_sel = timeout_cfg[state_q];
  assign target_sel = target_cfg[state_q];
  assign expire = same_state & (timeout_sel != 24'd0) & (run_q == timeout_sel);

  // Next start state and counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 4'd0;
      run_q <= 24'd0;
    end else if (arm) begin
      state_q <= start_state;
      run_q <= 24'd1;
    end else if (group_taken) begin
      if (expire) begin
        state_q <= target_sel;
        run_q <= 24'd1;
      end else if (same_state) begin
        run_q <= run_q + 24'd1;
      end else begin
        state_q <= after[7];
        run_q <= 24'd1;
      end
    end
  end

  // Acquisition ends after a stop action, a stop command or an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_q <= 1'b0;
    end else if (arm) begin
      acq_q <= 1'b1;
    end else if (halt | abort | stop_now) begin
      acq_q <= 1'b0;
    end
  end

  // Trigger flag, one trigger per arm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired_q <= 1'b0;
    end else if (arm) begin
      fired_q <= 1'b0;
    end else if (fire) begin
      fired_q <= 1'b1;
    end
  end

  // The trigger time loads one cycle after the loop, from the group
  // registers, because the fire decision comes too late in the loop cycle
  // to steer 51 enables. Only the register block reads it, many cycles
  // later. The group timestamp is a multiple of 8, so the sample position
  // goes into its low bits unadded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_time <= 51'd0;
    end else if (arm) begin
      trig_time <= 51'd0;
    end else if (grp_trig) begin
      trig_time <= {grp_trig_pos, grp_ts[47:3], grp_trig_pos};
    end
  end

  assign trig_fired = fired_q;

  // Group result for the capture buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_mask <= 8'd0;
      grp_trig <= 1'b0;
      grp_trig_pos <= 3'd0;
    end else begin
      grp_valid <= group_taken;
      grp_mask <= group_taken ? sample_mask : 8'd0;
      grp_trig <= fire;
      grp_trig_pos <= fire ? trigger_pos : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    grp_ts <= ts;
  end

  // Trigger register at the north pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
      trig_sample <= 3'd0;
    end else begin
      trig_out <= grp_trig;
      trig_sample <= grp_trig_pos;
    end
  end

endmodule
