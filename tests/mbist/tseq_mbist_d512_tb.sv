// Memory self-test over the ring on a gate netlist of the 512-group capture
// derivative, with the SRAM models

`timescale 1ns/1ps

// Self-test accesses and functional enables per macro, seen at its pins
package tseq_mbist_count;
  int         writes [string];
  int         reads [string];
  bit [511:0] written_at [string];
  bit [511:0] read_at [string];
  int         men_checked [string];
  int         men_not_low [string];
  realtime    men_first [string];
  int         men_outside [string];

  // Lane accesses against the capture macros' address in the same cycle
  int         lane_high [string];
  int         lane_missed [string];
  int         lane_apart [string];

  // Capture macros' operations that differ from March C- in the first run
  int         order_errors [string];
  string      order_first [string];
  bit [1:0]   checker_pair;
  bit         checker_known = 0;

  // Self-test port of the capture macros at the last rising edge
  bit         capture_access;
  bit [8:0]   capture_address;

  // Stuck cell, set by the bench in one macro
  string      defect_macro = "";
  int         defect_address;
  int         defect_bit;
  bit         defect_value;
endpackage

module tseq_mbist_watch #(
  parameter int ADDR_BITS = 8,
  parameter int BITS      = 64
) (
  input logic                 A_CLK,
  input logic                 A_MEN,
  input logic                 A_BIST_CLK,
  input logic                 A_BIST_EN,
  input logic                 A_BIST_MEN,
  input logic                 A_BIST_WEN,
  input logic                 A_BIST_REN,
  input logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input logic [BITS-1:0]      A_BIST_DIN
);

  string name;
  bit    access = 0;
  int    address = 0;

  initial begin
    name = $sformatf("%m");
    tseq_mbist_count::writes[name] = 0;
    tseq_mbist_count::reads[name] = 0;
    tseq_mbist_count::written_at[name] = '0;
    tseq_mbist_count::read_at[name] = '0;
    tseq_mbist_count::men_checked[name] = 0;
    tseq_mbist_count::men_not_low[name] = 0;
    tseq_mbist_count::men_outside[name] = 0;
    tseq_mbist_count::lane_high[name] = 0;
    tseq_mbist_count::lane_missed[name] = 0;
    tseq_mbist_count::lane_apart[name] = 0;
    tseq_mbist_count::order_errors[name] = 0;
    tseq_mbist_count::order_first[name] = "";
  end

  // Operation k of the first run in March C- over 512 words: element 0 writes
  // upwards, elements 1 and 2 read and write upwards, 3 and 4 downwards from
  // 511, and element 5 reads upwards; the checkerboard background follows
  // from operation 5,120
  function automatic void march(input int k, output bit write, output int address, output bit value);
    int op;
    int index;
    int element;
    op = k % 5120;
    if (op < 512) begin
      write = 1;
      address = op;
      value = 0;
    end else if (op < 4608) begin
      element = 1 + (op - 512) / 1024;
      index = (op - 512) % 1024;
      write = index[0];
      address = (element >= 3) ? 511 - index / 2 : index / 2;
      value = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    end else begin
      write = 0;
      address = op - 4608;
      value = 0;
    end
  endfunction

  // The checkerboard's words alternate in their bits, flip with address
  // bit 0, and start from the same pair of bits in every macro
  task automatic check_order(input bit write);
    int        k;
    bit        want_write;
    int        want_address;
    bit        value;
    bit [63:0] base;
    string     seen;

    k = tseq_mbist_count::writes[name] + tseq_mbist_count::reads[name];
    if (k >= 10240)
      return;
    march(k, want_write, want_address, value);
    seen = "";
    if (write != want_write || address != want_address) begin
      seen = $sformatf("operation %0d: %s at %0d, expected %s at %0d", k, write ? "write" : "read", address,
                       want_write ? "write" : "read", want_address);
    end else if (write && k < 5120 && A_BIST_DIN !== {BITS{value}}) begin
      seen = $sformatf("operation %0d: writes %h, expected all %0d", k, A_BIST_DIN, value);
    end else if (write && k >= 5120) begin
      base = 64'(A_BIST_DIN ^ {BITS{value ^ address[0]}});
      if (!tseq_mbist_count::checker_known) begin
        tseq_mbist_count::checker_pair = base[1:0];
        tseq_mbist_count::checker_known = 1;
      end
      if (base[1:0] == 2'b00 || base[1:0] == 2'b11 || base[1:0] != tseq_mbist_count::checker_pair
          || base != (64'({32{base[1:0]}}) & 64'({BITS{1'b1}})))
        seen = $sformatf("operation %0d: checkerboard word %h at address %0d of value %0d", k, A_BIST_DIN, address, value);
    end
    if (seen != "") begin
      if (tseq_mbist_count::order_errors[name] == 0)
        tseq_mbist_count::order_first[name] = seen;
      tseq_mbist_count::order_errors[name]++;
    end
  endtask

  always @(posedge A_BIST_CLK) begin
    access = A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1;
    address = A_BIST_ADDR;
    if (access && ADDR_BITS == 9 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1))
      check_order(A_BIST_WEN === 1'b1);
    if (access) begin
      if (A_BIST_WEN === 1'b1) begin
        tseq_mbist_count::writes[name]++;
        tseq_mbist_count::written_at[name][address] = 1'b1;
      end else if (A_BIST_REN === 1'b1) begin
        tseq_mbist_count::reads[name]++;
        tseq_mbist_count::read_at[name][address] = 1'b1;
      end
    end
    if (ADDR_BITS == 9) begin
      tseq_mbist_count::capture_access = access;
      tseq_mbist_count::capture_address = 9'(address);
    end
  end

  // A lane takes an access exactly where the capture macros take one at an
  // address below 256, and at the same address. Judged at the falling edge,
  // once every watch has sampled the rising one.
  always @(negedge A_BIST_CLK) begin
    if (ADDR_BITS == 8 && A_BIST_EN === 1'b1) begin
      if (access && !(tseq_mbist_count::capture_access && !tseq_mbist_count::capture_address[8]))
        tseq_mbist_count::lane_high[name]++;
      else if (!access && tseq_mbist_count::capture_access && !tseq_mbist_count::capture_address[8])
        tseq_mbist_count::lane_missed[name]++;
      else if (access && address != tseq_mbist_count::capture_address[7:0])
        tseq_mbist_count::lane_apart[name]++;
    end
  end

  // Stuck cell, set again at every falling edge so that no read sees a write
  // to it
  always @(negedge A_CLK)
    if (tseq_mbist_count::defect_macro == name)
      i_SRAM_1P_behavioral_bm_bist.memory[tseq_mbist_count::defect_address][tseq_mbist_count::defect_bit % BITS]
        = tseq_mbist_count::defect_value;

  // Functional enable around the self-test
  // The bist timing mode holds A_MEN at 0, so it must be 0, not X, from
  // MARGIN cycles before A_BIST_EN rises to MARGIN cycles after it falls.
  // Each mid-cycle sample is judged MARGIN cycles late, once the enables on
  // both sides of it are known.
  localparam int MARGIN = 4;

  logic [2*MARGIN:0] bist_near = '0;
  logic              men_late [MARGIN+1];
  realtime           men_time [MARGIN+1];

  always @(negedge A_CLK) begin
    bist_near = {bist_near[2*MARGIN-1:0], A_BIST_EN === 1'b1};
    for (int k = MARGIN; k > 0; k--) begin
      men_late[k] = men_late[k-1];
      men_time[k] = men_time[k-1];
    end
    men_late[0] = A_MEN;
    men_time[0] = $realtime;

    if (bist_near != 0) begin
      tseq_mbist_count::men_checked[name]++;
      if (men_late[MARGIN] !== 1'b0) begin
        if (tseq_mbist_count::men_not_low[name] == 0)
          tseq_mbist_count::men_first[name] = men_time[MARGIN];
        tseq_mbist_count::men_not_low[name]++;
      end
    end else if (men_late[MARGIN] === 1'b1) begin
      tseq_mbist_count::men_outside[name]++;
    end
  end

endmodule

module tseq_mbist_d512_tb;

  // Core clock period: 7.0 ns unless make's SIM_PERIOD_NS names another
`ifndef TSEQ_PERIOD_NS
`define TSEQ_PERIOD_NS 7.0
`endif
  localparam realtime CLK_HALF  = `TSEQ_PERIOD_NS / 2.0;
  initial $display("NOTE core clock period %0.2f ns", 2.0 * CLK_HALF);
  localparam realtime RING_HALF = 20.0;
  localparam int      NODE      = 0;
  localparam int      MACROS    = 13;
  localparam int      DEPTH     = 512;

  // March C- writes and reads each word five times a background, with two
  // backgrounds: 10,240 operations over 512 words, of which the 256-word
  // lanes take those at addresses below 256
  localparam int      CAPTURE_PASSES = 2 * 5 * 512;
  localparam int      LANE_PASSES    = 2 * 5 * 256;

  localparam bit [7:0] REG_ID      = 8'h00;
  localparam bit [7:0] REG_COMMAND = 8'h01;
  localparam bit [7:0] REG_STATUS  = 8'h02;
  localparam bit [7:0] REG_START   = 8'h05;
  localparam int       DONE        = 1;
  localparam int       REFUSED     = 2;
  localparam int       TESTING     = 4;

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

  // Scan is not yet inserted in the synthesis netlist, and both scan inputs
  // stay low in functional use and self-test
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

  bind RM_IHPSG13_1P_256x64_c2_bm_bist tseq_mbist_watch #(.ADDR_BITS(8), .BITS(64)) watch (.*);
  bind RM_IHPSG13_1P_512x64_c2_bm_bist tseq_mbist_watch #(.ADDR_BITS(9), .BITS(64)) watch (.*);
  bind RM_IHPSG13_1P_512x32_c2_bm_bist tseq_mbist_watch #(.ADDR_BITS(9), .BITS(32)) watch (.*);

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

  // Ring host: one word a ring cycle, and the node's copy one cycle later

  task automatic ring_access(input bit write, input bit [15:0] address, input bit [63:0] data,
                             input int words, output bit [63:0] rdata, output logic [15:0] status,
                             input int code = DONE, input int state = -1);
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
    if ($isunknown(status) || status[2:0] != code || (state >= 0 && status[6:4] != state))
      report($sformatf("%s of %04h: status word %h", write ? "write" : "read", address, status));
  endtask

  task automatic read_register(bit [7:0] index, output bit [63:0] value);
    logic [15:0] status;
    ring_access(0, {8'h00, index}, '0, 4, value, status);
  endtask

  function automatic bit [15:0] map_address(int lane, bit [7:0] entry);
    return {5'b10000, 3'(lane), entry};
  endfunction

  // Samples arrive in every cycle while the self-test runs
  bit sampling = 0;

  always @(negedge clk) begin
    smp_valid <= sampling;
    smp_data  <= sampling ? {8{$urandom}} : '0;
  end

  function automatic string macro_name(int bit_index);
    if (bit_index < 8)
      return $sformatf("map lane %0d", bit_index);
    if (bit_index < 12)
      return $sformatf("capture word %0d", bit_index - 8);
    return "entry macro";
  endfunction

  // The same names from a watch's instance path
  function automatic string macro_of(string path);
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[")
        return {"map lane ", path.substr(i + 7, i + 7)};
      if (path.substr(i, i + 6) == "g_word[")
        return {"capture word ", path.substr(i + 7, i + 7)};
      if (path.substr(i, i + 6) == "u_entry")
        return "entry macro";
    end
    return path;
  endfunction

  // Start, then poll STATUS until the sequencer leaves testing
  task automatic self_test(output bit [63:0] value);
    bit [63:0]   rdata;
    logic [15:0] status;
    int          polls;
    realtime     started;

    started = $realtime;
    ring_access(1, {8'h00, REG_COMMAND}, 64'h8, 1, rdata, status);
    polls = 0;
    do begin
      repeat (150) @(negedge clk);
      read_register(REG_STATUS, value);
      polls++;
    end while (value[2:0] == TESTING && polls < 200);
    $display("NOTE self-test ended after about %0d cycles, STATUS %h",
             int'(($realtime - started) / (2 * CLK_HALF)), value);
    if (value[2:0] != 0)
      report($sformatf("sequencer in state %0d after the self-test", value[2:0]));
    if (!value[8])
      report("self-test done not set");
    if (value[9])
      report("self-test aborted set");
  endtask

  initial begin
    bit [63:0]   value;
    bit [63:0]   rdata;
    logic [15:0] status;
    int          counted;
    int          least;
    int          lanes;
    string       defect;

    // Resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge ring_clk);
    #1.7;
    rst_n = 1;
    repeat (12) @(negedge clk);

    read_register(REG_ID, value);
    if (value[31:0] != 32'h54534551 || value[49:40] != DEPTH)
      report($sformatf("ID reads %h", value));

    // Requests that would enable a functional port, refused while testing
    ring_access(1, {8'h00, REG_COMMAND}, 64'h8, 1, rdata, status);
    sampling = 1;
    ring_access(1, {8'h00, REG_COMMAND}, 64'h1, 1, rdata, status, REFUSED, TESTING);
    ring_access(1, {8'h00, REG_COMMAND}, 64'h8, 1, rdata, status, REFUSED, TESTING);
    ring_access(1, {8'h00, REG_COMMAND}, 64'h2, 1, rdata, status, DONE, TESTING);
    ring_access(1, {8'h00, REG_START}, 64'h1, 1, rdata, status, REFUSED, TESTING);
    for (int lane = 0; lane < 8; lane++) begin
      ring_access(1, map_address(lane, 8'(lane)), '1, 4, rdata, status, REFUSED, TESTING);
      ring_access(0, map_address(lane, 8'(lane)), '0, 4, rdata, status, REFUSED, TESTING);
    end
    do begin
      repeat (150) @(negedge clk);
      read_register(REG_STATUS, value);
    end while (value[2:0] == TESTING && $realtime < 1.0e6);
    sampling = 0;
    $display("NOTE first self-test ended, STATUS %h", value);
    if (value[2:0] != 0 || !value[8] || value[9])
      report($sformatf("first self-test ended with STATUS %h", value));

    // Every map reads back the test data through its functional port
    for (int lane = 0; lane < 8; lane++) begin
      ring_access(0, map_address(lane, 8'h00), '0, 4, rdata, status, DONE, 0);
      if (rdata != 64'h5555_5555_5555_5555)
        report($sformatf("map lane %0d entry 0 reads %h after the self-test", lane, rdata));
    end

    for (int m = 0; m < MACROS; m++)
      if (value[16 + m])
        report($sformatf("self-test fail bit %0d set: %s", m, macro_name(m)));
    if (value[28:16] != 0)
      $display("NOTE self-test fail bits %04h", value[28:16]);

    // Every macro saw the whole test at its pins: the capture macros at all
    // 512 addresses, the lanes at the 256 below, in step with the capture
    // macros
    counted = 0;
    lanes = 0;
    foreach (tseq_mbist_count::writes[name]) begin
      string macro;
      int    passes;
      int    words;
      macro = macro_of(name);
      words = (macro.substr(0, 7) == "map lane") ? 256 : DEPTH;
      passes = (words == 256) ? LANE_PASSES : CAPTURE_PASSES;
      counted++;
      if (words == 256)
        lanes++;
      if (tseq_mbist_count::writes[name] != passes || tseq_mbist_count::reads[name] != passes)
        report($sformatf("%s: %0d self-test writes and %0d reads, expected %0d each",
                         macro, tseq_mbist_count::writes[name], tseq_mbist_count::reads[name], passes));
      for (int address = 0; address < DEPTH; address++)
        if (address < words && (!tseq_mbist_count::written_at[name][address] || !tseq_mbist_count::read_at[name][address])) begin
          report($sformatf("%s: address %0d not both written and read by the self-test", macro, address));
          break;
        end
      if (tseq_mbist_count::order_errors[name] != 0)
        report($sformatf("%s: %0d self-test operations out of March C- order, first %s",
                         macro, tseq_mbist_count::order_errors[name], tseq_mbist_count::order_first[name]));
      if (words == 256 && (tseq_mbist_count::lane_high[name] != 0 || tseq_mbist_count::lane_missed[name] != 0
                           || tseq_mbist_count::lane_apart[name] != 0))
        report($sformatf("%s: %0d accesses where the capture macros' address is 256 or above, %0d missed below it, %0d at another address",
                         macro, tseq_mbist_count::lane_high[name], tseq_mbist_count::lane_missed[name],
                         tseq_mbist_count::lane_apart[name]));
    end
    if (counted != MACROS || lanes != 8)
      report($sformatf("%0d macros in the netlist, %0d of them lanes, expected %0d and 8", counted, lanes, MACROS));
    else
      $display("NOTE %0d macros: %0d self-test writes and reads each at the capture macros, %0d at the lanes, none above address 255",
               counted, CAPTURE_PASSES, LANE_PASSES);

    // Functional enables low around the self-test. The map reads after it
    // must show at every map's A_MEN, so that the watch is known to follow
    // the pin.
    least = -1;
    foreach (tseq_mbist_count::men_checked[name]) begin
      string macro;
      macro = macro_of(name);
      if (tseq_mbist_count::men_checked[name] == 0)
        report($sformatf("%s: A_MEN checked in no cycle around the self-test", macro));
      else if (tseq_mbist_count::men_not_low[name] != 0)
        report($sformatf("%s: A_MEN not low in %0d of %0d cycles around the self-test, first at %0.1f ns",
                         macro, tseq_mbist_count::men_not_low[name], tseq_mbist_count::men_checked[name],
                         tseq_mbist_count::men_first[name]));
      if (macro.substr(0, 7) == "map lane" && tseq_mbist_count::men_outside[name] == 0)
        report($sformatf("%s: A_MEN never high for the map reads after the self-test", macro));
      if (least < 0 || tseq_mbist_count::men_checked[name] < least)
        least = tseq_mbist_count::men_checked[name];
    end
    if (errors == 0)
      $display("NOTE A_MEN low at all %0d macros in at least %0d cycles each around the self-test",
               counted, least);

    // A stuck cell in capture word 2 above address 255 sets its fail bit
    // alone, and a second run without it passes again
    defect = "";
    foreach (tseq_mbist_count::writes[name])
      if (macro_of(name) == "capture word 2")
        defect = name;
    if (defect == "") begin
      report("capture word 2 not found in the netlist");
    end else begin
      tseq_mbist_count::defect_address = 345;
      tseq_mbist_count::defect_bit = 17;
      tseq_mbist_count::defect_value = 1;
      tseq_mbist_count::defect_macro = defect;
      self_test(value);
      if (value[28:16] != 13'(1 << 10))
        report($sformatf("self-test fail bits %013b with capture word 2 stuck at 1 in bit 17 of address 345", value[28:16]));
      tseq_mbist_count::defect_macro = "";
      self_test(value);
      if (value[28:16] != 0)
        report($sformatf("self-test fail bits %013b after the stuck cell was taken out", value[28:16]));
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $error("self-test check failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4.0e6;
    $fatal(1, "watchdog");
  end

endmodule
