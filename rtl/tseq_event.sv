// Event code bits: each is the AND of one match term over the 32 channel
// slices. Bit 8i+m is matcher m on sample i.

module tseq_event (
  input  logic [2047:0] match_terms,
  output logic [63:0]   ev_code
);

  for (genvar k = 0; k < 64; k++) begin : g_bit
    logic [31:0] channel_terms;

    for (genvar c = 0; c < 32; c++) begin : g_channel
      assign channel_terms[c] = match_terms[64*c + k];
    end

    assign ev_code[k] = &channel_terms;
  end

endmodule
