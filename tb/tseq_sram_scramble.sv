// Random words in every SRAM macro at each edge of the core reset

`timescale 1ns/1ps

// Bound into the kit's behavioural SRAM, which stands under every macro in
// the RTL and in a netlist alike, so the same scramble serves both. The
// array is reached by an upward reference from the bound instance.
module tseq_sram_scramble;

  initial tseq_tb.scramble_on = 1;

  always @(tseq_tb.rst_n) begin
    for (int address = 0; address < $size(SRAM_1P_behavioral_bm_bist.memory); address++)
      SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
    tseq_tb.sram_scrambles++;
  end

endmodule

bind SRAM_1P_behavioral_bm_bist tseq_sram_scramble u_scramble ();
