// Capture unit across gaps longer than the entry delta

`timescale 1ns/1ps

module tseq_marker_tb;

  localparam longint MAX_DELTA = 64'd16777215;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         arm = 0;
  logic         grp_valid = 0;
  logic [7:0]   grp_mask = '0;
  logic         grp_trig = 0;
  logic [2:0]   grp_trig_pos = '0;
  logic [47:0]  grp_ts = '0;
  logic [255:0] samples = '0;
  logic         drain_start = 0;
  logic         rd_valid;
  logic [287:0] rd_data;
  logic         rd_ready = 0;
  logic [287:0] cap_q;
  logic [8:0]   entry_count;
  logic [7:0]   trig_entry;
  logic         trig_lost;
  logic [47:0]  last_time;
  logic         flushed;
  logic         read_idle;

  tseq_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .abort        (1'b0),
    .testing      (1'b0),
    .grp_valid    (grp_valid),
    .grp_mask     (grp_mask),
    .grp_trig     (grp_trig),
    .grp_trig_pos (grp_trig_pos),
    .grp_ts       (grp_ts),
    .samples      (samples),
    .drain_start  (drain_start),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'h00),
    .bist_din     (64'h0),
    .cap_q        (cap_q),
    .entry_count  (entry_count),
    .trig_entry   (trig_entry),
    .trig_lost    (trig_lost),
    .last_time    (last_time),
    .flushed      (flushed),
    .read_idle    (read_idle)
  );

  always #3.5 clk = ~clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  // Stored groups: index, mask and trigger position (8 for none)
  longint     stored_group [$];
  bit [7:0]   stored_mask [$];
  int         stored_trigger [$];

  // Expected entries and the trigger entry
  bit [287:0] expected [$];
  longint     previous_group = 0;
  int         trigger_index = -1;
  longint     last_group = 0;

  function automatic bit [255:0] group_data(longint group);
    bit [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = 32'(group * 8 + k) ^ 32'h5A5A_0000;
    return data;
  endfunction

  function automatic void expect_group(longint group, bit [7:0] mask, int trigger);
    bit [23:0] delta;
    delta = 24'(group - previous_group);
    if (group - previous_group > MAX_DELTA) begin
      expected.push_back({8'h00, 24'h0, 160'h0, 48'(group * 8), 48'(previous_group * 8)});
      delta = '0;
    end
    if (trigger < 8)
      trigger_index = expected.size();
    expected.push_back({mask, delta, group_data(group)});
    previous_group = group;
    last_group = group;
  endfunction

  // Group feed on falling edges; the samples of a stored group follow one edge behind
  bit         feeding = 0;
  longint     group = 0;
  longint     last_fed = 0;
  bit         samples_due = 0;
  longint     samples_group = 0;
  int         pause = 0;

  always @(negedge clk) begin
    if (samples_due)
      samples = group_data(samples_group);
    samples_due = 0;
    grp_valid = 0;
    grp_mask = '0;
    grp_trig = 0;
    grp_trig_pos = '0;
    if (feeding && group <= last_fed) begin
      if (pause > 0) begin
        pause--;
      end else begin
        grp_valid = 1;
        grp_ts = 48'(group * 8);
        if (stored_group.size() > 0 && stored_group[0] == group) begin
          grp_mask = stored_mask[0];
          grp_trig = stored_trigger[0] < 8;
          grp_trig_pos = 3'(stored_trigger[0]);
          void'(stored_group.pop_front());
          void'(stored_mask.pop_front());
          void'(stored_trigger.pop_front());
          samples_due = 1;
          samples_group = group;
        end
        group++;
        if (group % 4099 == 0)
          pause = 1 + group % 3;
      end
    end
  end

  function automatic void store_at(longint at, bit [7:0] mask, int trigger = 8);
    stored_group.push_back(at);
    stored_mask.push_back(mask);
    stored_trigger.push_back(trigger);
    expect_group(at, mask, trigger);
  endfunction

  initial begin
    longint first;
    longint second;
    int     received;
    int     cycles_waited;

    // First entry after a marker holding 0, one exactly the largest delta
    // later, then a gap too long
    first = MAX_DELTA + 1;
    store_at(first, 8'h81);
    first = first + MAX_DELTA;
    store_at(first, 8'h01);
    second = first + MAX_DELTA + 1;
    store_at(second, 8'h3C, 4);
    store_at(second + 1, 8'hFF);
    store_at(second + 8, 8'h40);
    last_fed = second + 20;

    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    arm = 1;
    @(negedge clk);
    arm = 0;
    repeat (12) @(negedge clk);

    feeding = 1;
    wait (group > last_fed);
    @(negedge clk);
    feeding = 0;
    repeat (12) @(negedge clk);
    if (flushed !== 1'b1)
      fail("capture not flushed after the last group");

    // Status of the acquisition
    if (entry_count !== 9'(expected.size()))
      fail($sformatf("entry count %0d, expected %0d", entry_count, expected.size()));
    if (trig_entry !== 8'(trigger_index))
      fail($sformatf("trigger entry %0d, expected %0d", trig_entry, trigger_index));
    if (trig_lost !== 1'b0)
      fail("trigger entry lost");
    if (last_time !== 48'(last_group * 8))
      fail($sformatf("last time %0d, expected %0d", last_time, last_group * 8));

    // Drain with stalls
    drain_start = 1;
    @(negedge clk);
    drain_start = 0;
    received = 0;
    cycles_waited = 0;
    while (cycles_waited < 400) begin
      rd_ready = $urandom_range(3) != 0;
      @(posedge clk);
      if (rd_valid === 1'b1 && rd_ready) begin
        if (received >= expected.size())
          fail("entry beyond the written ones");
        else if (rd_data !== expected[received])
          fail($sformatf("entry %0d: mask %02h delta %0d low %h, expected mask %02h delta %0d low %h",
                         received, rd_data[287:280], rd_data[279:256], rd_data[63:0],
                         expected[received][287:280], expected[received][279:256], expected[received][63:0]));
        received++;
      end
      @(negedge clk);
      cycles_waited++;
    end
    if (received != expected.size())
      fail($sformatf("%0d entries drained, expected %0d", received, expected.size()));
    if (read_idle !== 1'b1)
      fail("read side not idle after the drain");

    $display("NOTE %0d groups fed, %0d entries drained", group, received);
    if (errors == 0)
      $display("MARKER PASS");
    else
      $display("MARKER FAIL %0d errors", errors);
    $finish;
  end

endmodule
