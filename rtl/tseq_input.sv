// Input register at the west pins and the previous sample

module tseq_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  output logic [255:0] in_data,
  output logic         in_valid,
  output logic [31:0]  prev_data
);

  // Samples load every cycle so that the pins see a register and nothing else
  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  // Sample 7 of the last valid group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_data <= 32'd0;
    end else if (in_valid) begin
      prev_data <= in_data[255:224];
    end
  end

endmodule
