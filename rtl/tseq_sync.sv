// Two-flop synchronizer for quasi-static levels

module tseq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so that after a reset of either side the true level shows at
  // once and a handshake in flight is neither lost nor repeated.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
