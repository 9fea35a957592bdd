// One channel of all eight samples for the eight matchers: its care, level
// and edge bits and 64 match terms, term 8i+m for sample i and matcher m.
// The configuration stays inside the slice, written one bit per register
// index from the configuration bus.

module tseq_match_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_index,
  input  logic        cfg_bit_lo,
  input  logic        cfg_bit_hi,
  output logic        rd_lo,
  output logic        rd_hi,

  input  logic [7:0]  x,
  input  logic        x_prev,
  output logic [63:0] match
);

  // Matcher registers at 0x10 to 0x1F
  logic       match_write;
  logic       cfg_clk;
  logic [7:0] care;
  logic [7:0] level;
  logic [7:0] edge_mode;

  assign match_write = cfg_we & (cfg_index[7:4] == 4'h1);

  tseq_clock_gate u_gate (
    .clk     (clk),
    .enable  (match_write),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  for (genvar m = 0; m < 8; m++) begin : g_cfg
    logic lc_write;
    logic edge_write;

    assign lc_write = cfg_index[3:0] == 4'(2*m);
    assign edge_write = cfg_index[3:0] == 4'(2*m + 1);

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        care[m] <= 1'b0;
        level[m] <= 1'b0;
        edge_mode[m] <= 1'b0;
      end else begin
        if (lc_write) begin
          care[m] <= cfg_bit_lo;
          level[m] <= cfg_bit_hi;
        end
        if (edge_write) begin
          edge_mode[m] <= cfg_bit_lo;
        end
      end
    end
  end

  // Configuration read
  // The read-back is registered here, at the west edge, because the index
  // comes from the register block in the east spine and the data goes back
  // there: one crossing of the die each way, in two cycles.
  logic read_lo;
  logic read_hi;

  always_comb begin
    read_lo = 1'b0;
    read_hi = 1'b0;
    if (cfg_index[7:4] == 4'h1) begin
      if (cfg_index[0]) begin
        read_lo = edge_mode[cfg_index[3:1]];
      end else begin
        read_lo = care[cfg_index[3:1]];
        read_hi = level[cfg_index[3:1]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_lo <= 1'b0;
      rd_hi <= 1'b0;
    end else begin
      rd_lo <= read_lo;
      rd_hi <= read_hi;
    end
  end

  // Match terms
  logic [7:0] x_before;

  assign x_before = {x[6:0], x_prev};

  for (genvar i = 0; i < 8; i++) begin : g_sample
    for (genvar m = 0; m < 8; m++) begin : g_matcher
      assign match[8*i + m] = ~care[m] | ((x[i] == level[m]) & (~edge_mode[m] | (x[i] ^ x_before[i])));
    end
  end

endmodule
