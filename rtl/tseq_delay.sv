// Sample delay line from the input register to the capture write data.
// Each stage loads only when the stage before it holds a valid group, so
// out_data keeps a group's samples from the 7th edge after its capture at
// the pins until the next valid group arrives there.

module tseq_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data
);

  localparam int STAGES = 7;

  logic [255:0]      stage_data [STAGES+1];
  logic [STAGES-1:0] stage_valid;

  assign stage_data[0] = in_data;
  assign stage_valid[0] = in_valid;

  // The last stage needs no valid bit of its own, since nothing follows it
  for (genvar k = 1; k < STAGES; k++) begin : g_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic         stage_clk;
    logic [255:0] data;

    tseq_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_valid[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[k-1];
    end

    assign stage_data[k] = data;
  end

  assign out_data = stage_data[STAGES];

endmodule
