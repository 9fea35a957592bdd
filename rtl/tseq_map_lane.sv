// Map lane: one 256x64 map SRAM addressed by its sample's event code and
// the register MAPQ on its read data. While acquiring, the event code reads
// the map in every valid cycle. Otherwise the ring reaches the map through
// the map port, and the self-test through the macro's own port.

module tseq_map_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  // Nothing in the lane needs a reset: MAPQ follows the macro output
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]  ev_code,
  input  logic        ev_ren,

  input  logic        map_req,
  input  logic        map_we,
  input  logic [2:0]  map_lane,
  input  logic [7:0]  map_addr,
  input  logic [63:0] map_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,

  output logic [63:0] map_q
);

  // Functional port
  logic       port_sel;
  logic       men;
  logic       wen;
  logic       ren;
  logic [7:0] addr;

  assign port_sel = map_req & (map_lane == 3'(LANE));
  assign men = ev_ren | port_sel;
  assign wen = port_sel & map_we;
  assign ren = ev_ren | (port_sel & ~map_we);
  // Map accesses come only while idle, so the address follows the event
  // code unless one is up, and the late acquisition flag stays off the mux
  assign addr = port_sel ? map_addr : ev_code;

  logic [63:0] sram_q;

  tseq_sram_256x64 u_sram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (map_wdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      (sram_q)
  );

  // MAPQ loads every cycle with nothing in front of it, because the read
  // leaves under 1 ns of the cycle at the slow corner. The macro holds its
  // output between reads, so MAPQ holds too.
  always_ff @(posedge clk) begin
    map_q <= sram_q;
  end

endmodule
