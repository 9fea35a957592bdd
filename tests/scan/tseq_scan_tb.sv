// Scan shift through every chain of a gate netlist

`timescale 1ns/1ps

module tseq_scan_tb;

  import tseq_scan_chains::*;

  localparam realtime PERIOD = 40.0;
  localparam int      PORTS  = 16;
  localparam int      EXTRA  = 120;

  // One clock source for both domains, as on the tester
  logic              clock = 0;
  logic [PORTS-1:0]  scan_in = '0;
  wire  [PORTS-1:0]  scan_out;
  wire  [287:0]      cap_data;
  wire               cap_valid;
  wire               trig_out;
  wire  [2:0]        trig_sample;
  wire  [15:0]       ring_out_data;
  wire               ring_out_valid;
  wire               ring_out_first;

  tseq dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .smp_data       (256'd0),
    .smp_valid      (1'b0),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_ready      (1'b0),
    .trig_out       (trig_out),
    .trig_sample    (trig_sample),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tseq_scan_taps taps ();

  always #(PERIOD / 2.0) clock = ~clock;

  // Bit m shifted into chain k: 0011 repeated, with one bit flipped at a
  // position of the chain's own, so that swapped chains differ
  function automatic logic pattern(int k, int m);
    return logic'((m >> 1) & 1) ^ (m == 16 + 5 * k);
  endfunction

  int errors = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endtask

  initial begin
    int ins [PORTS];
    int outs [PORTS];
    bit output_wrong [CHAIN_COUNT];
    int flop_wrong [CHAIN_COUNT];
    int cycles;

    // The chain file must use every port once
    if (CHAIN_COUNT != PORTS)
      report($sformatf("chain file has %0d chains, the block %0d scan ports", CHAIN_COUNT, PORTS));
    foreach (ins[p]) begin
      ins[p] = 0;
      outs[p] = 0;
    end
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      ins[CHAIN_IN[k]]++;
      outs[CHAIN_OUT[k]]++;
      output_wrong[k] = 0;
      flop_wrong[k] = 0;
    end
    foreach (ins[p])
      if (ins[p] != 1 || outs[p] != 1)
        report($sformatf("scan_in[%0d] starts %0d chains and scan_out[%0d] ends %0d", p, ins[p], p, outs[p]));

    cycles = LENGTH_MAX + EXTRA;
    $display("NOTE %0d chains, longest %0d flops, %0d lockup latch(es), %0d shift cycles",
             CHAIN_COUNT, LENGTH_MAX, LOCKUP_COUNT, cycles);

    // Check and drive just after the falling edge. After n shifts, flop j
    // holds bit n-1-j and the chain's output bit n-L.
    for (int n = 0; n < cycles; n++) begin
      #1.0;
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        logic seen;
        int   length;
        length = CHAIN_LENGTH[k];
        seen = scan_out[CHAIN_OUT[k]];
        if (n >= length && seen !== pattern(k, n - length)) begin
          if (!output_wrong[k])
            report($sformatf("chain %0d: scan_out[%0d] shows %b after %0d shifts, expected bit %0d (%b) of scan_in[%0d]",
                             k, CHAIN_OUT[k], seen, n, n - length, pattern(k, n - length), CHAIN_IN[k]));
          output_wrong[k] = 1;
        end
        for (int j = 0; j < length && j < n; j++) begin
          if (taps.q[k][j] !== pattern(k, n - 1 - j)) begin
            if (flop_wrong[k] < 3)
              report($sformatf("chain %0d: flop %0d holds %b after %0d shifts, expected %b",
                               k, j, taps.q[k][j], n, pattern(k, n - 1 - j)));
            flop_wrong[k]++;
          end
        end
      end

      for (int k = 0; k < CHAIN_COUNT; k++)
        scan_in[CHAIN_IN[k]] = pattern(k, n);
      @(negedge clock);
    end

    for (int k = 0; k < CHAIN_COUNT; k++)
      if (output_wrong[k] || flop_wrong[k] > 0)
        report($sformatf("chain %0d from scan_in[%0d] to scan_out[%0d] does not shift as %0d stages (%0d flop mismatches)",
                         k, CHAIN_IN[k], CHAIN_OUT[k], CHAIN_LENGTH[k], flop_wrong[k]));

    if (errors == 0) begin
      $display("NOTE every chain shifts its pattern through exactly its length");
      $display("SCAN PASS");
    end else begin
      $error("scan shift failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((LENGTH_MAX + EXTRA + 10) * PERIOD);
    $fatal(1, "watchdog");
  end

endmodule
