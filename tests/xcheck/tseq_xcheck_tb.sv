// Control outputs of a gate netlist stay known from reset on, in four states

`timescale 1ns/1ps

module tseq_xcheck_tb;

  // Core clock period: release 1.0's 7.0 ns unless the build names its
  // grade's (make's SIM_PERIOD_NS)
`ifndef TSEQ_PERIOD_NS
`define TSEQ_PERIOD_NS 7.0
`endif
  localparam realtime CLK_HALF  = `TSEQ_PERIOD_NS / 2.0;
  initial $display("NOTE core clock period %0.2f ns", 2.0 * CLK_HALF);
  localparam realtime RING_HALF = 20.0;
  localparam int      QUIET     = 300;
  localparam int      NODE      = 0;

  localparam bit [7:0] REG_ID      = 8'h00;
  localparam bit [7:0] REG_COMMAND = 8'h01;
  localparam bit [7:0] REG_STATUS  = 8'h02;
  localparam bit [7:0] REG_START   = 8'h05;
  localparam bit [7:0] REG_STATE   = 8'h40;
  localparam int       DONE        = 1;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 1;
  logic         ring_rst_n = 1;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 0;
  logic         cap_ready = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 0;
  logic         ring_in_first = 0;
  wire  [287:0] cap_data;
  wire          cap_valid;
  wire          trig_out;
  wire  [2:0]   trig_sample;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [15:0]  scan_out;

  tseq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .trig_out       (trig_out),
    .trig_sample    (trig_sample),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  always #CLK_HALF clk = ~clk;

  // Ring clock phase is no multiple of the core period
  initial begin
    #13.37;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endtask

  // Output checks on the falling edges

  bit     checking = 0;
  string  phase = "reset";
  longint core_checks = 0;
  longint ring_checks = 0;
  int     entries = 0;
  int     triggers = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({trig_out, trig_sample, cap_valid}))
        report($sformatf("%s: trig_out %b, trig_sample %b, cap_valid %b", phase, trig_out, trig_sample, cap_valid));
      if (cap_valid === 1'b1 && $isunknown(cap_data))
        report($sformatf("%s: cap_data unknown in an entry", phase));
      if (cap_valid === 1'b1 && cap_ready)
        entries++;
      if (trig_out === 1'b1)
        triggers++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_first}))
        report($sformatf("%s: ring_out_valid %b, ring_out_first %b", phase, ring_out_valid, ring_out_first));
    end
  end

  // Samples and link on the falling edge of clk

  int sample_percent = 0;
  int ready_percent = 0;

  always @(negedge clk) begin
    smp_valid <= $urandom_range(99) < sample_percent;
    for (int k = 0; k < 8; k++)
      smp_data[32*k +: 32] <= $urandom;
    cap_ready <= $urandom_range(99) < ready_percent;
  end

  // Ring host: one word a ring cycle, and the node's copy one cycle later

  task automatic ring_access(input bit write, input bit [15:0] address, input bit [63:0] data,
                             input int words, output bit [63:0] rdata, output logic [15:0] status);
    int length;
    length = words + 11;
    rdata = '0;
    status = 'x;
    for (int k = 0; k <= length; k++) begin
      @(negedge ring_clk);
      if (k > 0) begin
        if (ring_out_valid !== 1'b1 || ring_out_first !== (k == 1))
          report($sformatf("ring word %0d of a frame came back with valid %b first %b", k - 1, ring_out_valid, ring_out_first));
        if (!write && k - 1 >= 10 && k - 1 < 10 + words)
          rdata[16*(k-11) +: 16] = ring_out_data;
        if (k == length)
          status = ring_out_data;
      end
      ring_in_valid = k < length;
      ring_in_first = k == 0;
      if (k == 0)
        ring_in_data = {4'(NODE), write ? 4'd2 : 4'd1, 5'd0, 3'(words)};
      else if (k == 1)
        ring_in_data = address;
      else if (write && k < words + 2)
        ring_in_data = data[16*(k-2) +: 16];
      else
        ring_in_data = '0;
    end
    if ($isunknown(status) || status[2:0] != DONE)
      report($sformatf("%s of %04h: status word %h", write ? "write" : "read", address, status));
  endtask

  task automatic write_word(bit [15:0] address, bit [63:0] data);
    bit [63:0]   rdata;
    logic [15:0] status;
    ring_access(1, address, data, 4, rdata, status);
  endtask

  task automatic read_register(bit [7:0] index, output bit [63:0] value);
    logic [15:0] status;
    ring_access(0, {8'h00, index}, '0, 4, value, status);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Main sequence

  initial begin
    bit [63:0] value;
    int        states;

    // All-X start, with both resets still high
    cycles(3);
    if (!$isunknown({trig_out, trig_sample, cap_valid, ring_out_valid, ring_out_first}))
      report("no control output unknown before the reset: the run did not start from X");

    // Both resets low with the clocks running
    #1.3;
    rst_n = 0;
    ring_rst_n = 0;
    cycles(2);
    checking = 1;
    phase = "during reset";
    cycles(30);
    ring_rst_n = 1;
    cycles(10);
    #1.7;
    rst_n = 1;

    // Quiet, with the link first stalled
    phase = "quiet after reset";
    cycles(QUIET / 2);
    ready_percent = 60;
    cycles(QUIET / 2);

    // Ring traffic and samples while idle
    phase = "traffic";
    sample_percent = 50;
    read_register(REG_ID, value);
    if (value[31:0] != 32'h54534551)
      report($sformatf("ID reads %h", value));
    states = value[39:32];
    if (states < 10 || states > 16) begin
      report($sformatf("ID gives %0d states", states));
      states = 10;
    end

    // Matchers stay at reset, so every sample has event code ff. One map
    // entry per lane walks the states, and state 3 triggers.
    for (int s = 0; s < states; s++)
      write_word({8'h00, REG_STATE + 8'(s)}, {29'd0, 1'b0, s == 3, 1'b1, 32'd0});
    write_word({8'h00, REG_START}, 64'd0);
    for (int lane = 0; lane < 8; lane++) begin
      bit [63:0] word;
      word = '0;
      for (int s = 0; s < states; s++)
        word[4*s +: 4] = 4'((s + 1 + lane % 2) % states);
      write_word({1'b1, 4'd0, 3'(lane), 8'hff}, word);
    end

    // Acquisition, with no group near the arm
    sample_percent = 0;
    cycles(12);
    write_word({8'h00, REG_COMMAND}, 64'h1);
    cycles(12);
    sample_percent = 50;
    cycles(300);
    write_word({8'h00, REG_COMMAND}, 64'h2);

    // Drain to idle
    for (int poll = 0; poll < 100; poll++) begin
      read_register(REG_STATUS, value);
      if (value[2:0] == 0)
        break;
      cycles(50);
    end
    if (value[2:0] != 0)
      report($sformatf("sequencer still in state %0d after the drain", value[2:0]));
    if (!value[3])
      report("trigger never fired");
    cycles(50);

    checking = 0;
    $display("NOTE %0d core and %0d ring cycles checked, %0d entries drained, %0d trigger(s)",
             core_checks, ring_checks, entries, triggers);
    if (errors == 0) begin
      $display("NOTE no control output unknown during or after reset");
      $display("XCHECK PASS");
    end else begin
      $error("four-state check failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2.0e6;
    $fatal(1, "watchdog");
  end

endmodule
