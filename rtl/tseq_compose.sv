// Parallel-prefix composition of the eight lane maps. Lane i's map read
// gives M_i, and output i is P_i = M_i after ... after M_0, so P_i[S] is the
// state after sample i for a group that starts in S. Three Kogge-Stone
// levels of crossbars, one register level each, give 17 compositions.

module tseq_compose #(
  parameter int N_STATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [511:0] map_q,
  output logic [511:0] prefix,
  output logic         prefix_valid
);

  localparam logic [63:0] USED_STATES = (N_STATES >= 16) ? {64{1'b1}} : ((64'd1 << (4 * N_STATES)) - 64'd1);

  // Valid bit beside the map read, the map output register and the levels
  logic read_valid;
  logic map_valid;
  logic level1_valid;
  logic level2_valid;
  logic level3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      map_valid <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
      map_valid <= read_valid;
      level1_valid <= map_valid;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
    end
  end

  assign prefix_valid = level3_valid;

  // Entries of states beyond N_STATES are never used
  logic [63:0] lane_map [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign lane_map[i] = map_q[64*i +: 64] & USED_STATES;
  end

  // Level 1: spans of 2
  logic [63:0] level1_d [8];
  logic [63:0] level1_q [8];

  assign level1_d[0] = lane_map[0];

  for (genvar i = 1; i < 8; i++) begin : g_level1
    tseq_prefix #(.N_STATES(N_STATES)) u_compose (
      .f (lane_map[i-1]),
      .g (lane_map[i]),
      .h (level1_d[i])
    );
  end

  always_ff @(posedge clk) begin
    level1_q <= level1_d;
  end

  // Level 2: spans of 4
  logic [63:0] level2_d [8];
  logic [63:0] level2_q [8];

  assign level2_d[0] = level1_q[0];
  assign level2_d[1] = level1_q[1];

  for (genvar i = 2; i < 8; i++) begin : g_level2
    tseq_prefix #(.N_STATES(N_STATES)) u_compose (
      .f (level1_q[i-2]),
      .g (level1_q[i]),
      .h (level2_d[i])
    );
  end

  always_ff @(posedge clk) begin
    level2_q <= level2_d;
  end

  // Level 3: spans of 8
  logic [63:0] level3_d [8];
  logic [63:0] level3_q [8];

  for (genvar i = 0; i < 4; i++) begin : g_level3_pass
    assign level3_d[i] = level2_q[i];
  end

  for (genvar i = 4; i < 8; i++) begin : g_level3
    tseq_prefix #(.N_STATES(N_STATES)) u_compose (
      .f (level2_q[i-4]),
      .g (level2_q[i]),
      .h (level3_d[i])
    );
  end

  always_ff @(posedge clk) begin
    level3_q <= level3_d;
  end

  for (genvar i = 0; i < 8; i++) begin : g_prefix
    assign prefix[64*i +: 64] = level3_q[i];
  end

endmodule
