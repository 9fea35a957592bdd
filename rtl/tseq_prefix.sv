// Composition of two state maps: h = g after f, so h[s] = g[f[s]]

module tseq_prefix #(
  parameter int N_STATES = 16
) (
  // Entries of states from N_STATES up are never selected or read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] f,
  input  logic [63:0] g,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] h
);

  // Map values from N_STATES up are outside the interface; they read 0
  // rather than past the end of the table
  logic [3:0] g_table [16];

  for (genvar t = 0; t < 16; t++) begin : g_entry
    if (t < N_STATES) begin : g_used
      assign g_table[t] = g[4*t +: 4];
    end else begin : g_unused
      assign g_table[t] = 4'd0;
    end
  end

  // One 16:1 multiplexer per used state
  for (genvar s = 0; s < 16; s++) begin : g_state
    if (s < N_STATES) begin : g_used
      assign h[4*s +: 4] = g_table[f[4*s +: 4]];
    end else begin : g_unused
      assign h[4*s +: 4] = 4'd0;
    end
  end

endmodule
