// Trigger sequencer: matchers, map lanes, prefix composition, state loop,
// capture buffer with drain, register ring node and memory self-test.

module tseq #(
  parameter int N_STATES = 10,
  parameter int NODE     = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,

  output logic [287:0] cap_data,
  output logic         cap_valid,
  input  logic         cap_ready,

  output logic         trig_out,
  output logic [2:0]   trig_sample,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;

  tseq_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tseq_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Core reset as the ring node sees it
  tseq_reset_sync u_rst_core_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_ring_n)
  );

  // Input register and previous sample
  logic [255:0] in_data;
  logic         in_valid;
  logic [31:0]  prev_data;

  tseq_input u_input (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .prev_data (prev_data)
  );

  // Configuration bus from the register block
  logic        cfg_we;
  logic [7:0]  cfg_index;
  logic [63:0] cfg_wdata;
  logic [31:0] match_rd_lo;
  logic [31:0] match_rd_hi;
  logic [63:0] state_rdata;

  // Matcher channel slices
  logic [2047:0] match_terms;

  for (genvar c = 0; c < 32; c++) begin : g_slice
    logic [7:0] channel_bits;

    for (genvar i = 0; i < 8; i++) begin : g_sample
      assign channel_bits[i] = in_data[32*i + c];
    end

    tseq_match_slice u_slice (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .cfg_we     (cfg_we),
      .cfg_index  (cfg_index),
      .cfg_bit_lo (cfg_wdata[c]),
      .cfg_bit_hi (cfg_wdata[32 + c]),
      .rd_lo      (match_rd_lo[c]),
      .rd_hi      (match_rd_hi[c]),
      .x          (channel_bits),
      .x_prev     (prev_data[c]),
      .match      (match_terms[64*c +: 64])
    );
  end

  // Event trees
  logic [63:0] ev_code;

  tseq_event u_event (
    .match_terms (match_terms),
    .ev_code     (ev_code)
  );

  // Sequencer control
  logic       acq;
  logic       testing;
  logic       cmd_arm;
  logic       cmd_halt;
  logic       cmd_abort;

  // Map access from the ring
  logic        map_req;
  logic        map_we;
  logic [2:0]  map_lane;
  logic [7:0]  map_addr;
  logic [63:0] map_wdata;
  logic [511:0] map_q;

  // Self-test port, shared by all 13 macros
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;

  // Map lanes
  // The lanes read while acquiring. The flag comes from the state core in
  // the east spine and is registered once before it fans out to all eight
  // lanes and the composition; arm and stop act on the sample stream
  // within a window of cycles anyway.
  logic acq_read;
  logic lane_ren;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acq_read <= 1'b0;
    end else begin
      acq_read <= acq;
    end
  end

  assign lane_ren = in_valid & acq_read;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    tseq_map_lane #(.LANE(i)) u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .ev_code   (ev_code[8*i +: 8]),
      .ev_ren    (lane_ren),
      .map_req   (map_req),
      .map_we    (map_we),
      .map_lane  (map_lane),
      .map_addr  (map_addr),
      .map_wdata (map_wdata),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .map_q     (map_q[64*i +: 64])
    );
  end

  // Prefix composition
  logic [511:0] prefix;
  logic         prefix_valid;

  tseq_compose #(.N_STATES(N_STATES)) u_compose (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_valid     (lane_ren),
    .map_q        (map_q),
    .prefix       (prefix),
    .prefix_valid (prefix_valid)
  );

  // State loop, actions and trigger
  logic [47:0] ts;
  logic        ts_advance;
  logic        grp_valid;
  logic [7:0]  grp_mask;
  logic        grp_trig;
  logic [2:0]  grp_trig_pos;
  logic [47:0] grp_ts;
  logic        trig_fired;
  logic [50:0] trig_time;

  tseq_state #(.N_STATES(N_STATES)) u_state (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (state_rdata),
    .arm          (cmd_arm),
    .halt         (cmd_halt),
    .abort        (cmd_abort),
    .acq          (acq),
    .prefix       (prefix),
    .prefix_valid (prefix_valid),
    .ts           (ts),
    .ts_advance   (ts_advance),
    .grp_valid    (grp_valid),
    .grp_mask     (grp_mask),
    .grp_trig     (grp_trig),
    .grp_trig_pos (grp_trig_pos),
    .grp_ts       (grp_ts),
    .trig_fired   (trig_fired),
    .trig_time    (trig_time),
    .trig_out     (trig_out),
    .trig_sample  (trig_sample)
  );

  tseq_timestamp u_timestamp (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .arm     (cmd_arm),
    .advance (ts_advance),
    .ts      (ts)
  );

  // Sample delay line, last stage is the capture write data
  logic [255:0] delayed_data;

  tseq_delay u_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_data  (in_data),
    .in_valid (in_valid),
    .out_data (delayed_data)
  );

  // Capture buffer
  logic         drain_start;
  logic         rd_valid;
  logic [287:0] rd_data;
  logic         rd_ready;
  logic [287:0] cap_q;
  logic [8:0]   entry_count;
  logic [7:0]   trig_entry;
  logic         trig_lost;
  logic [47:0]  last_time;
  logic         flushed;
  logic         read_idle;

  tseq_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arm          (cmd_arm),
    .abort        (cmd_abort),
    .testing      (testing),
    .grp_valid    (grp_valid),
    .grp_mask     (grp_mask),
    .grp_trig     (grp_trig),
    .grp_trig_pos (grp_trig_pos),
    .grp_ts       (grp_ts),
    .samples      (delayed_data),
    .drain_start  (drain_start),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .cap_q        (cap_q),
    .entry_count  (entry_count),
    .trig_entry   (trig_entry),
    .trig_lost    (trig_lost),
    .last_time    (last_time),
    .flushed      (flushed),
    .read_idle    (read_idle)
  );

  // Skid buffer and capture link
  logic drain_empty;

  tseq_drain u_drain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .drain_empty (drain_empty)
  );

  // Memory self-test
  logic        bist_start;
  logic        bist_abort;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_aborted;
  logic [12:0] bist_fail;

  tseq_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (bist_start),
    .abort     (bist_abort),
    .busy      (bist_busy),
    .done      (bist_done),
    .aborted   (bist_aborted),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .map_q     (map_q),
    .cap_q     (cap_q)
  );

  // Handshake between the ring node and the core
  logic        hs_req;
  logic        hs_ack;
  logic [1:0]  hs_op;
  logic [15:0] hs_addr;
  logic [63:0] hs_wdata;
  logic [2:0]  hs_code;
  logic [2:0]  hs_state;
  logic [63:0] hs_rdata;

  tseq_regs #(.N_STATES(N_STATES)) u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hs_req       (hs_req),
    .hs_ack       (hs_ack),
    .hs_op        (hs_op),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_code      (hs_code),
    .hs_state     (hs_state),
    .hs_rdata     (hs_rdata),
    .cfg_we       (cfg_we),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .match_rdata  ({match_rd_hi, match_rd_lo}),
    .state_rdata  (state_rdata),
    .map_req      (map_req),
    .map_we       (map_we),
    .map_lane     (map_lane),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_q        (map_q),
    .seq_state    (),
    .testing      (testing),
    .cmd_arm      (cmd_arm),
    .cmd_halt     (cmd_halt),
    .cmd_abort    (cmd_abort),
    .acq          (acq),
    .flushed      (flushed),
    .drain_start  (drain_start),
    .read_idle    (read_idle),
    .drain_empty  (drain_empty),
    .trig_fired   (trig_fired),
    .trig_time    (trig_time),
    .entry_count  (entry_count),
    .trig_entry   (trig_entry),
    .trig_lost    (trig_lost),
    .last_time    (last_time),
    .bist_start   (bist_start),
    .bist_abort   (bist_abort),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_aborted (bist_aborted),
    .bist_fail    (bist_fail)
  );

  tseq_ring_node #(.NODE(NODE)) u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .core_rst_n     (core_rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .hs_req         (hs_req),
    .hs_ack         (hs_ack),
    .hs_op          (hs_op),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_code        (hs_code),
    .hs_state       (hs_state),
    .hs_rdata       (hs_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
