// Capture link output stage with a two-entry skid buffer

module tseq_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [287:0] rd_data,
  output logic         rd_ready,
  output logic [287:0] cap_data,
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic         drain_empty
);

  logic         skid_valid;
  logic [287:0] skid_data;
  logic         take;
  logic         out_free;

  assign rd_ready = !skid_valid;
  assign take     = rd_valid & rd_ready;
  assign out_free = !cap_valid | cap_ready;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_data  <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        cap_valid <= 1'b1;
        cap_data  <= skid_data;
      end else begin
        cap_valid <= take;
        if (take) begin
          cap_data <= rd_data;
        end
      end
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && take) begin
      skid_data <= rd_data;
    end
  end

  assign drain_empty = !cap_valid & !skid_valid;

endmodule
