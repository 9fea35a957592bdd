// Sample timestamp, eight samples per processed group

module tseq_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        advance,
  output logic [47:0] ts
);

  // Groups are counted, so the low three bits are always 0
  logic [44:0] group_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= 45'd0;
    end else if (arm) begin
      group_count <= 45'd0;
    end else if (advance) begin
      group_count <= group_count + 45'd1;
    end
  end

  assign ts = {group_count, 3'd0};

endmodule
