// Lockup latch between scan chain segments of different clocks

module tseq_lockup (
  input  logic d,
  input  logic gate_n,
  output logic q
);

  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (gate_n),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
