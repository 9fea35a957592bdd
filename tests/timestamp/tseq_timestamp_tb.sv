// Timestamp carries into its upper bits, reached by forcing the group count

`timescale 1ns/1ps

module tseq_timestamp_tb;

  import tseq_model_pkg::*;

  localparam realtime CLK_HALF  = 3.5;
  localparam realtime RING_HALF = 20.0;
  localparam int      NODE      = 0;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 0;
  logic         ring_in_first = 0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 0;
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
    .cap_ready      (1'b1),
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

  tseq_model model = new();

  // Ring host: one word a ring cycle, and the node's copy one cycle later

  task automatic ring_frame(input bit write, input bit [15:0] address, input bit [63:0] data,
                            input int words, output bit [63:0] rdata, output logic [15:0] status);
    int length;
    length = words + 11;
    rdata = '0;
    status = 'x;
    for (int k = 0; k <= length; k++) begin
      @(negedge ring_clk);
      if (k > 0) begin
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
  endtask

  // An access, with its status code and read data checked against the model
  task automatic access(input bit write, input bit [15:0] address, input bit [63:0] data,
                        input int words, output bit [63:0] rdata);
    logic [15:0] status;
    bit [63:0]   mask;
    bit [63:0]   expected;
    bit [63:0]   care_bits;
    int          code;

    mask = (words >= 4) ? '1 : ((64'd1 << (16 * words)) - 1);
    code = model.access(write, address, data & mask, expected, care_bits);
    ring_frame(write, address, data, words, rdata, status);
    if ($isunknown(status) || status[2:0] != code)
      report($sformatf("%s of %04h: status word %h, expected code %0d",
                       write ? "write" : "read", address, status, code));
    else if (!write && ((rdata ^ expected) & care_bits & mask) != 0)
      report($sformatf("read of %04h: %h, expected %h", address, rdata, expected));
  endtask

  task automatic write_register(bit [7:0] index, bit [63:0] value);
    bit [63:0] ignored;
    access(1, {8'h00, index}, value, 4, ignored);
  endtask

  // Timestamp registers, named in the message
  task automatic check_time(bit [7:0] index, string name);
    bit [63:0] value;
    bit [63:0] expected;
    bit [63:0] care_bits;
    logic [15:0] status;

    void'(model.read_register(index, expected, care_bits));
    ring_frame(0, {8'h00, index}, '0, 4, value, status);
    if ($isunknown(status) || status[2:0] != DONE)
      report($sformatf("read of %s: status word %h", name, status));
    else if (((value ^ expected) & care_bits) != 0)
      report($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Groups at the west pins; every group goes through the model as it is driven

  function automatic bit [255:0] group_data(bit [7:0] ch0);
    bit [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = {$urandom} & ~32'h1 | 32'(ch0[i]);
    return data;
  endfunction

  task automatic feed(bit [7:0] ch0);
    bit [255:0] data;
    data = group_data(ch0);
    @(negedge clk);
    smp_valid = 1;
    smp_data = data;
    void'(model.process(data));
    if (model.map_unknown_used)
      report("testbench used a map entry it never wrote");
  endtask

  task automatic idle(int count);
    @(negedge clk);
    smp_valid = 0;
    repeat (count) @(negedge clk);
  endtask

  // A jump ahead, as after a long run of groups without a stored sample: the
  // group count, and the capture's gap counter saturated as such a run
  // leaves it. A force can't take an automatic variable, hence jump_count.
  logic [44:0] jump_count;

  task automatic jump(longint group);
    @(negedge clk);
    jump_count = 45'(group);
    force dut.u_timestamp.group_count = jump_count;
    force dut.u_capture.gap = 25'h100_0000;
    @(negedge clk);
    release dut.u_timestamp.group_count;
    release dut.u_capture.gap;
    model.group = group;
  endtask

  // Entries on the capture link
  bit [287:0] drained [$];

  always @(posedge clk)
    if (cap_valid === 1'b1)
      drained.push_back(cap_data);

  function automatic string entry_text(bit [287:0] entry);
    if (entry[287:280] == 0)
      return $sformatf("marker %0d to %0d", entry[47:0], entry[95:48]);
    return $sformatf("mask %02h delta %0d", entry[287:280], entry[279:256]);
  endfunction

  // Group counts two below each carry into timestamp bits 35, 44 and 47 and
  // the wrap of all 48 bits. The third group of each run carries, and the
  // one at 2^41 triggers at sample 5.
  longint carries [4] = '{64'd1 << 32, 64'd1 << 41, 64'd1 << 44, 64'd1 << 45};

  initial begin
    bit [63:0]    value;
    logic [15:0]  status;
    bit [7:0]     trigger;
    entry_queue_t expected;

    // Resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge ring_clk);
    #1.7;
    rst_n = 1;
    repeat (12) @(negedge clk);

    ring_frame(0, {8'h00, REG_ID}, '0, 4, value, status);
    if (value[31:0] != ID_VALUE)
      report($sformatf("ID reads %h", value));
    model.state_count = value[39:32];

    // Event bit 0 is ch0 high, the rest always match. Code FE keeps the
    // state and FF goes to state 1, which stores and triggers.
    write_register(REG_MATCH, {32'h1, 32'h1});
    write_register(REG_MATCH + 1, '0);
    for (int m = 1; m < 8; m++) begin
      write_register(REG_MATCH + 2 * m, '0);
      write_register(REG_MATCH + 2 * m + 1, '0);
    end
    for (int lane = 0; lane < 8; lane++) begin
      bit [63:0] identity;
      bit [63:0] ignored;
      for (int s = 0; s < 16; s++)
        identity[4*s +: 4] = 4'((s < model.state_count) ? s : 0);
      access(1, {5'b10000, 3'(lane), 8'hFE}, identity, 4, ignored);
      access(1, {5'b10000, 3'(lane), 8'hFF}, {16{4'h1}}, 4, ignored);
    end
    write_register(REG_STATE, 64'h1_0000_0000);
    write_register(REG_STATE + 1, 64'h3_0000_0000);
    write_register(REG_START, '0);

    write_register(REG_COMMAND, CMD_ARM);
    repeat (12) @(negedge clk);
    for (int k = 0; k < 3; k++)
      feed(8'h00);
    idle(20);
    check_time(REG_LAST_TIME, "LAST_TIME");

    foreach (carries[k]) begin
      jump(carries[k] - 2);
      for (int g = 0; g < 4; g++) begin
        trigger = (carries[k] == 64'd1 << 41 && g == 2) ? 8'h20 : 8'h00;
        feed(trigger);
      end
      idle(20);
      check_time(REG_LAST_TIME, "LAST_TIME");
      check_time(REG_TRIG_TIME, "TRIG_TIME");
    end

    // Drain, oldest entry first
    write_register(REG_COMMAND, CMD_STOP);
    expected = model.drain_list();
    repeat (200) @(negedge clk);
    model.drain_finished();
    if (drained.size() != expected.size())
      report($sformatf("%0d entries drained, expected %0d", drained.size(), expected.size()));
    foreach (expected[k])
      if (k < drained.size() && drained[k] !== expected[k])
        report($sformatf("entry %0d: %s, expected %s", k, entry_text(drained[k]), entry_text(expected[k])));
    access(0, {8'h00, REG_STATUS}, '0, 4, value);
    $display("NOTE %0d entries, LAST_TIME %0d, TRIG_TIME %0d at sample %0d",
             drained.size(), model.last_time, model.trig_time, model.trig_pos);

    if (errors == 0) begin
      $display("TIMESTAMP PASS");
    end else begin
      $error("timestamp check failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2.0e6;
    $fatal(1, "watchdog");
  end

endmodule
