// Behavioural stand-ins for the two kit cells that the RTL instantiates

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dllrq_1 (
  output wire Q,
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B
);

  logic state;

  always_latch begin
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  end

  assign Q = state;

endmodule
