// Top-level testbench of the trigger sequencer

`timescale 1ns/1ps

module tseq_tb;

  import tseq_model_pkg::*;

  localparam int      NODE_ID     = 0;
  localparam int      ROLE_PASS   = 0;
  localparam int      ROLE_STATUS = 1;
  localparam int      ROLE_DATA   = 2;
  localparam realtime FOREVER     = 1.0e15;
  localparam int      LATENCY     = 8;

  // Clocks and resets
  logic clk        = 0;
  logic ring_clk   = 0;
  logic rst_n      = 0;
  logic ring_rst_n = 0;
  logic test_mode  = 0;
  real  period_ns  = 7.0;
  bit   ring_locked = 0;

  // Macros scrambled so far, counted by each macro at each reset edge
  int   sram_scrambles = 0;
  bit   scramble_on    = 0;

  // Ports
  logic [255:0] smp_data      = '0;
  logic         smp_valid     = 0;
  logic         cap_ready     = 0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 0;
  logic         ring_in_first = 0;
  logic [287:0] cap_data;
  logic         cap_valid;
  logic         trig_out;
  logic [2:0]   trig_sample;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  scan_out;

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
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock phase is no multiple of the core period. While ring_locked is
  // set, it runs at the core period instead and rises 2 ns after clk, so that
  // every ring access is executed a fixed number of cycles after its start.
  initial begin
    #33.37;
    forever begin
      ring_clk = 1;
      if (ring_locked) begin
        #(period_ns / 2.0) ring_clk = 0;
        @(posedge clk);
        #2.0;
      end else begin
        #20.0 ring_clk = 0;
        #20.0;
      end
    end
  end

  typedef struct {
    realtime early;
    realtime late;
    int      state;
  } state_mark_t;

  typedef struct {
    bit         valid;
    bit [255:0] data;
  } slot_t;

  typedef struct {
    longint   cycle;
    bit [2:0] position;
  } trig_expect_t;

  class ring_frame;
    int        id;
    int        node;
    int        op;
    int        words;
    bit [15:0] header;
    bit [15:0] address;
    bit [63:0] wdata;
    bit        complete;
    bit [15:0] status;
    bit [63:0] rdata;
    realtime   sent_time;
    realtime   start_time;
    realtime   done_time;
  endclass

  typedef struct {
    bit        valid;
    bit        first;
    bit [15:0] data;
    int        frame;
    int        role;
    bit        start;
  } ring_word_t;

  class tseq_bench;

    // Failures
    int    errors = 0;
    string   test_name = "workload";
    int      seed = 1;
    realtime watchdog_ns = 3.0e6;

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("[%0.1f ns] ERROR %s", $realtime, message);
    endfunction

    tseq_model model = new();

    // Input values. The module copies them to the pins, because the simulator
    // does not wake the logic behind a pin written from inside a class.
    bit         drive_valid = 0;
    bit [255:0] drive_data = '0;
    bit         drive_ready = 0;
    ring_word_t drive_word;
    bit         core_reset_n = 0;
    bit         ring_reset_n = 0;
    bit         test_mode_on = 0;
    event       resets_changed;

    task set_core_reset(bit value);
      core_reset_n = value;
      ->resets_changed;
      #0;
    endtask

    task set_ring_reset(bit value);
      ring_reset_n = value;
      ->resets_changed;
      #0;
    endtask

    task set_test_mode(bit value);
      test_mode_on = value;
      ->resets_changed;
      #0;
    endtask

    // State history for the state field of status words
    state_mark_t state_log [$];

    function void log_state(realtime early, realtime late, int state);
      state_mark_t mark;
      mark.early = early;
      mark.late = late;
      mark.state = state;
      state_log.push_back(mark);
    endfunction

    function void close_state(int state, realtime late);
      for (int k = state_log.size() - 1; k >= 0; k--)
        if (state_log[k].state == state) begin
          state_log[k].late = late;
          return;
        end
    endfunction

    // A state may be seen in a window if it can hold at some time inside it
    function bit state_possible(int state, realtime from, realtime to);
      for (int k = 0; k < state_log.size(); k++) begin
        realtime ends;
        ends = (k + 1 < state_log.size()) ? state_log[k + 1].late : FOREVER;
        if (state_log[k].state == state && state_log[k].early <= to && ends >= from)
          return 1;
      end
      return 0;
    endfunction

    function string state_name(int state);
      case (state)
        IDLE:      return "idle";
        ACQUIRING: return "acquiring";
        FLUSHING:  return "flushing";
        DRAINING:  return "draining";
        TESTING:   return "testing";
        default:   return $sformatf("state %0d", state);
      endcase
    endfunction

    // Core side: samples, trigger and capture link, checked on falling edges

    longint       cycle = 0;
    bit           checks_on = 0;
    slot_t        slot_queue [$];
    bit           stream_on = 0;
    int           stream_budget = -1;
    int           valid_percent = 100;
    int           toggle_percent = 50;
    bit [31:0]    stream_last = '0;
    longint       valid_driven = 0;
    longint       groups_processed = 0;
    bit           core_in_reset = 0;
    int           reset_tail = 0;
    longint       gap_left = 0;

    trig_expect_t trig_queue [$];
    int           trig_seen = 0;
    int           trig_latency_max = 0;

    entry_queue_t drain_queue;
    entry_queue_t drained;
    time_queue_t  expected_times;
    bit           drain_active = 0;
    int           ready_percent = 100;
    bit           ready_burst = 0;
    bit           ready_level = 0;
    int           ready_hold = 0;
    int           link_limit = -1;
    longint       transfers = 0;
    bit           link_last_valid = 0;
    bit           link_last_ready = 0;
    bit [287:0]   link_last_data = '0;
    bit           link_reset_seen = 0;

    function void core_step();
      cycle++;
      if (checks_on) begin
        check_trigger();
        check_link();
      end
      drive_sample();
    endfunction

    function void check_trigger();
      if (trig_out === 1'b1) begin
        if (trig_queue.size() == 0) begin
          fail($sformatf("trig_out high with no trigger due (trig_sample %0d)", trig_sample));
        end else begin
          int latency;
          latency = int'(cycle - trig_queue[0].cycle);
          trig_seen++;
          if (latency > trig_latency_max)
            trig_latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("trigger latency %0d cycles, expected %0d", latency, LATENCY));
          if (trig_sample !== trig_queue[0].position)
            fail($sformatf("trig_sample %0d, expected %0d", trig_sample, trig_queue[0].position));
          void'(trig_queue.pop_front());
        end
      end else begin
        if (trig_out !== 1'b0)
          fail("trig_out unknown");
        if (trig_sample !== 3'd0)
          fail($sformatf("trig_sample %0d while trig_out is low", trig_sample));
        if (trig_queue.size() > 0 && cycle - trig_queue[0].cycle == LATENCY)
          fail($sformatf("trig_out low at latency %0d (trigger at sample %0d)", LATENCY, trig_queue[0].position));
        if (trig_queue.size() > 0 && cycle - trig_queue[0].cycle > LATENCY + 16) begin
          fail("trigger never came");
          void'(trig_queue.pop_front());
        end
      end
    endfunction

    function string entry_text(bit [287:0] entry);
      return $sformatf("mask %02h delta %0d samples %h", entry[287:280], entry[279:256], entry[255:0]);
    endfunction

    function void check_link();
      bit ready;

      if (cap_valid === 1'b1) begin
        if (link_last_valid && !link_last_ready && cap_data !== link_last_data)
          fail("cap_data changed while waiting for cap_ready");
        if (core_in_reset || reset_tail > 0)
          fail("cap_valid high during core reset or the cycle after");
        else if (drain_queue.size() == 0)
          fail($sformatf("unexpected entry on the capture link: %s", entry_text(cap_data)));
        else if (cap_data !== drain_queue[0])
          fail($sformatf("drain entry %0d:\n   seen     %s\n   expected %s",
                         drained.size(), entry_text(cap_data), entry_text(drain_queue[0])));
      end else begin
        if (cap_valid !== 1'b0)
          fail("cap_valid unknown");
        else if (link_last_valid && !link_last_ready && !link_reset_seen)
          fail("cap_valid fell without a transfer");
      end
      link_reset_seen = 0;

      // Ready for the coming edge, in bursts when asked
      if (ready_percent >= 100) begin
        ready = 1;
      end else if (ready_percent <= 0) begin
        ready = 0;
      end else if (ready_burst) begin
        if (ready_hold == 0) begin
          ready_level = $urandom_range(99) < ready_percent;
          ready_hold = 1 + $urandom_range(24);
        end
        ready_hold--;
        ready = ready_level;
      end else begin
        ready = $urandom_range(99) < ready_percent;
      end
      drive_ready = ready;

      if (cap_valid === 1'b1 && ready) begin
        transfers++;
        drained.push_back(cap_data);
        if (link_limit == 0)
          fail("entry transferred after an abort beyond the link stage");
        if (link_limit > 0)
          link_limit--;
        if (drain_queue.size() > 0) begin
          void'(drain_queue.pop_front());
          if (drain_queue.size() == 0 && drain_active)
            drain_complete($realtime, $realtime + 20 * period_ns);
        end
      end

      link_last_valid = cap_valid === 1'b1;
      link_last_ready = ready;
      link_last_data = cap_data;
    endfunction

    function bit [255:0] random_group();
      bit [255:0] data;
      for (int k = 0; k < 8; k++)
        data[32*k +: 32] = $urandom;
      return data;
    endfunction

    // Channels toggle from sample to sample with the given chance
    function bit [255:0] stream_group();
      bit [255:0] data;
      for (int i = 0; i < 8; i++) begin
        bit [31:0] flips;
        if (toggle_percent == 50) begin
          flips = $urandom;
        end else begin
          flips = '0;
          for (int c = 0; c < 32; c++)
            flips[c] = $urandom_range(99) < toggle_percent;
        end
        stream_last = stream_last ^ flips;
        data[32*i +: 32] = stream_last;
      end
      return data;
    endfunction

    function void drive_sample();
      bit         valid;
      bit [255:0] data;

      valid = 0;
      data = (gap_left > 0) ? '0 : random_group();
      if (reset_tail > 0) begin
        reset_tail--;
      end else if (gap_left > 0) begin
        valid = 1;
        gap_left--;
      end else if (slot_queue.size() > 0) begin
        slot_t slot;
        slot = slot_queue.pop_front();
        valid = slot.valid;
        data = slot.data;
      end else if (stream_on && stream_budget != 0 && $urandom_range(99) < valid_percent) begin
        valid = 1;
        data = stream_group();
        if (stream_budget > 0)
          stream_budget--;
      end

      drive_valid = valid;
      drive_data = data;
      if (valid) begin
        valid_driven++;
        if (!core_in_reset)
          take_group(data);
      end
    endfunction

    function void take_group(bit [255:0] data);
      group_result_t result;
      result = model.process(data);
      if (model.map_unknown_used) begin
        fail("testbench used a map entry it never wrote");
        model.map_unknown_used = 0;
      end
      if (!result.processed)
        return;
      groups_processed++;
      if (result.trigger) begin
        trig_expect_t due;
        due.cycle = cycle;
        due.position = result.trigger_pos;
        trig_queue.push_back(due);
      end
      if (result.stop)
        stop_reached($realtime, $realtime);
    endfunction

    // Acquisition ended: by the stop action, or by a stop command within the window
    function void stop_reached(realtime from, realtime to);
      drain_queue = model.drain_list();
      expected_times = model.drain_times();
      drained.delete();
      log_state(from, to + 15 * period_ns, FLUSHING);
      log_state(from, to + 25 * period_ns, DRAINING);
      drain_active = 1;
      if (drain_queue.size() == 0)
        drain_complete(from, to + 40 * period_ns);
    endfunction

    function void drain_complete(realtime from, realtime to);
      drain_active = 0;
      model.drain_finished();
      log_state(from, to, IDLE);
    endfunction

    // Ring host

    ring_frame  frames [$];
    ring_word_t ring_queue [$];
    ring_word_t ring_last;
    bit         ring_checks_on = 0;
    bit         ring_quiet = 1;
    bit         ring_garbage = 0;
    longint     ring_cycle = 0;
    int         settling_retries = 0;

    function void ring_step();
      ring_word_t word;

      ring_cycle++;
      if (ring_checks_on) begin
        if (ring_quiet) begin
          if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0)
            fail("ring word out while the ring node is in reset");
        end else begin
          ring_compare();
        end
      end

      // Next word
      word.valid = 0;
      word.first = 0;
      word.data = 16'($urandom);
      word.frame = -1;
      word.role = ROLE_PASS;
      word.start = 0;
      if (ring_queue.size() > 0) begin
        word = ring_queue.pop_front();
      end else if (ring_garbage) begin
        word.valid = 1;
        word.first = $urandom_range(3) == 0;
      end
      drive_word = word;
      if (word.frame >= 0) begin
        if (word.first)
          frames[word.frame].sent_time = $realtime;
        if (word.start)
          frames[word.frame].start_time = $realtime;
      end
      ring_last = word;
    endfunction

    function void ring_compare();
      if (!ring_last.valid) begin
        if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0)
          fail("ring_out_valid or ring_out_first high one cycle after an idle word");
        return;
      end
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring word %h lost", ring_last.data));
        return;
      end
      if (ring_out_first !== ring_last.first)
        fail($sformatf("ring_out_first %b for word %h, expected %b", ring_out_first, ring_last.data, ring_last.first));
      if (ring_last.role == ROLE_PASS) begin
        if (ring_out_data !== ring_last.data)
          fail($sformatf("ring word %h came out as %h", ring_last.data, ring_out_data));
      end else if (ring_last.role == ROLE_STATUS) begin
        frames[ring_last.frame].status = ring_out_data;
        frames[ring_last.frame].complete = 1;
        frames[ring_last.frame].done_time = $realtime;
      end else begin
        frames[ring_last.frame].rdata[16*(ring_last.role - ROLE_DATA) +: 16] = ring_out_data;
      end
    endfunction

    // Queues a frame; a cut frame sends only its first words
    function ring_frame push_frame(int node, int op, int words, bit [15:0] address,
                                   bit [63:0] wdata, int cut = 0, bit [4:0] reserved = 0);
      ring_frame frame;
      int        length;
      bit        formed;

      frame = new();
      frame.id = frames.size();
      frames.push_back(frame);
      frame.node = node;
      frame.op = op;
      frame.words = words;
      frame.address = address;
      frame.wdata = wdata;
      frame.header = {4'(node), 4'(op), reserved, 3'(words)};
      formed = (op == 1 || op == 2) && words >= 1 && words <= 4 && reserved == 0;
      frame.rdata = '0;
      frame.sent_time = FOREVER;
      frame.start_time = FOREVER;
      length = words + 11;

      for (int k = 0; k < length; k++) begin
        ring_word_t word;
        if (cut > 0 && k >= cut)
          break;
        word.valid = 1;
        word.first = k == 0;
        word.frame = frame.id;
        word.role = ROLE_PASS;
        word.start = 0;
        word.data = 16'($urandom);
        if (k == 0)
          word.data = frame.header;
        else if (k == 1)
          word.data = address;
        if (node == NODE_ID) begin
          if (!formed) begin
            if (k >= 2)
              word.data = '0;
          end else if (op == 2) begin
            if (k >= 2 && k < words + 2)
              word.data = wdata[16*(k-2) +: 16];
            word.start = k == words + 1;
          end else begin
            word.start = k == 1;
            if (k >= 10 && k < 10 + words)
              word.role = ROLE_DATA + k - 10;
          end
          if (k == length - 1)
            word.role = ROLE_STATUS;
        end
        ring_queue.push_back(word);
      end
      return frame;
    endfunction

    function bit [63:0] word_mask(int words);
      return (words >= 4) ? '1 : ((64'd1 << (16 * words)) - 1);
    endfunction

    function string frame_text(ring_frame frame);
      string kind;
      kind = (frame.op == 2) ? "write" : (frame.op == 1) ? "read" : $sformatf("op %0d", frame.op);
      if (frame.address[15])
        return $sformatf("%s of map lane %0d entry %02h (N=%0d)", kind, frame.address[10:8], frame.address[7:0], frame.words);
      return $sformatf("%s of register %04h (N=%0d)", kind, frame.address, frame.words);
    endfunction

    task ring_wait(ring_frame frame);
      longint limit;
      limit = ring_cycle + ring_queue.size() + 4;
      while (frame.sent_time == FOREVER && ring_cycle < limit)
        @(negedge ring_clk);
      limit = ring_cycle + frame.words + 16;
      while (!frame.complete && ring_cycle < limit)
        @(negedge ring_clk);
      if (!frame.complete)
        fail($sformatf("no status word for the %s", frame_text(frame)));
    endtask

    function void check_status(ring_frame frame, int code, string what, bit any_state = 0);
      int seen_code;
      int seen_state;
      if (!frame.complete)
        return;
      seen_code = frame.status[2:0];
      seen_state = frame.status[6:4];
      if (frame.status[15:7] != 0 || frame.status[3] != 0)
        fail($sformatf("%s: status word %h has bits set beside code and state", what, frame.status));
      if (seen_code != code) begin
        fail($sformatf("%s: status code %0d, expected %0d", what, seen_code, code));
      end else if (code == RETRY) begin
        if (seen_state != 0)
          fail($sformatf("%s: retry with state %0d", what, seen_state));
      end else if (!state_possible(seen_state, frame.sent_time, frame.done_time) && !(any_state && seen_state == 0)) begin
        fail($sformatf("%s: status word shows %s", what, state_name(seen_state)));
      end
      if (frame.op == 1 && seen_code != DONE && frame.rdata != 0)
        fail($sformatf("%s: read data %h with code %0d", what, frame.rdata, seen_code));
    endfunction

    // Checks a finished access against the model in a settled state
    function void judge(ring_frame frame);
      bit [63:0] mask;
      bit [63:0] expected;
      bit [63:0] care_bits;
      int        code;
      string     what;

      what = frame_text(frame);
      mask = word_mask(frame.words);
      code = model.access(frame.op == 2, frame.address, frame.wdata & mask, expected, care_bits);
      check_status(frame, code, what);
      if (frame.op != 1 || code != DONE || frame.status[2:0] != DONE)
        return;

      if (!frame.address[15] && frame.address[7:0] == REG_STATUS) begin
        care_bits[2:0] = '0;
        if (frame.rdata[2:0] != frame.status[6:4])
          fail($sformatf("STATUS shows %s, its status word %s", state_name(frame.rdata[2:0]), state_name(frame.status[6:4])));
        if (frame.words == 4 && !model.trig_entry_ok(frame.rdata[55:48]))
          fail($sformatf("STATUS trigger entry %0d, expected %0d", frame.rdata[55:48], model.trig_serial % DEPTH));
      end
      care_bits &= mask;
      if (((frame.rdata ^ expected) & care_bits) != 0)
        fail($sformatf("%s: read %h, expected %h (checked bits %h)", what, frame.rdata, expected, care_bits));
    endfunction

    // Posted accesses are judged in order by settle
    ring_frame posted [$];

    function void post(bit write, bit [15:0] address, bit [63:0] data, int words = 4);
      posted.push_back(push_frame(NODE_ID, write ? 2 : 1, words, address, data));
    endfunction

    task settle();
      while (posted.size() > 0) begin
        ring_frame frame;
        frame = posted.pop_front();
        ring_wait(frame);
        judge(frame);
      end
    endtask

    task access(bit write, bit [15:0] address, bit [63:0] data, int words,
                output bit [63:0] rdata);
      ring_frame frame;
      frame = push_frame(NODE_ID, write ? 2 : 1, words, address, data);
      ring_wait(frame);
      judge(frame);
      rdata = frame.rdata;
    endtask

    task read_register(bit [7:0] index, output bit [63:0] value);
      access(0, {8'h00, index}, '0, 4, value);
    endtask

    function bit [15:0] reg_address(int index);
      return {8'h00, 8'(index)};
    endfunction

    function bit [15:0] map_address(int lane, int entry);
      return {1'b1, 4'b0000, 3'(lane), 8'(entry)};
    endfunction

    function void write_matcher(int m, bit [31:0] care, bit [31:0] level, bit [31:0] edges,
                                bit edge_first = 0);
      if (edge_first)
        post(1, reg_address(REG_MATCH + 2 * m + 1), {32'h0, edges}, 2);
      post(1, reg_address(REG_MATCH + 2 * m), {level, care}, 4);
      if (!edge_first)
        post(1, reg_address(REG_MATCH + 2 * m + 1), {32'h0, edges}, 2);
    endfunction

    function void write_state(int s, int timeout, int target, bit store, bit trigger, bit stop);
      bit [63:0] value;
      value = '0;
      value[23:0] = 24'(timeout);
      value[27:24] = 4'(target);
      value[32] = store;
      value[33] = trigger;
      value[34] = stop;
      post(1, reg_address(REG_STATE + s), value, 3);
    endfunction

    function void write_start(int s);
      post(1, reg_address(REG_START), 64'(s), 1);
    endfunction

    function void write_map(int lane, int entry, bit [63:0] word);
      post(1, map_address(lane, entry), word, 4);
    endfunction

    // Sequencing helpers

    task cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    // No group within the arm and stop windows
    task quiet();
      stream_on = 0;
      while (slot_queue.size() > 0)
        @(negedge clk);
      cycles(12);
    endtask

    // The model takes the command as it is sent: samples are held off, and the
    // core may act on it well before the status word returns.
    task send_command(bit [63:0] bits, int expected = -1);
      ring_frame frame;
      int        prior;
      int        code;
      realtime   start;
      realtime   span;

      start = $realtime;
      span = 700.0;
      prior = model.seq;
      code = model.command(bits);
      if (expected >= 0 && code != expected)
        fail($sformatf("testbench expected code %0d for command %h", expected, bits));
      if (bits == CMD_ARM && code == DONE && model.maps_lost)
        fail("armed before every map word was written again after a core reset");
      if (code == DONE) begin
        if (bits == CMD_ARM) begin
          log_state(start, start + span, ACQUIRING);
        end else if (bits == CMD_STOP && prior == ACQUIRING) begin
          stop_reached(start, start + span);
        end else if (bits == CMD_ABORT && (prior == ACQUIRING || prior == FLUSHING)) begin
          log_state(start, start + span, IDLE);
        end else if (bits == CMD_ABORT && prior == DRAINING) begin
          drain_active = 0;
          link_limit = 4;
          log_state(start, FOREVER, IDLE);
        end else if (bits == CMD_ABORT && prior == TESTING) begin
          log_state(start, FOREVER, IDLE);
        end else if (bits == CMD_TEST) begin
          log_state(start, start + span, TESTING);
          log_state(start + 2560 * period_ns, FOREVER, IDLE);
        end
      end

      frame = push_frame(NODE_ID, 2, 1, reg_address(REG_COMMAND), bits);
      ring_wait(frame);
      check_status(frame, code, $sformatf("command %h", bits));
    endtask

    task arm();
      quiet();
      send_command(CMD_ARM, DONE);
      cycles(12);
    endtask

    task wait_drain();
      longint limit;
      limit = cycle + 40000;
      while (drain_active && cycle < limit)
        @(negedge clk);
      if (drain_active) begin
        fail($sformatf("drain stopped with %0d entries left", drain_queue.size()));
        drain_active = 0;
        drain_queue.delete();
        model.drain_finished();
        log_state($realtime, $realtime, IDLE);
      end
      cycles(30);
    endtask

    // Finished drain: registers, and entries dated back from LAST_TIME. A
    // marker passes the chain on to the group before its gap.
    task check_after_drain();
      bit [63:0] value;
      bit [63:0] last_time;
      longint    at;
      read_register(REG_STATUS, value);
      read_register(REG_TRIG_TIME, value);
      read_register(REG_LAST_TIME, last_time);
      if (drained.size() != expected_times.size() || drained.size() == 0)
        return;
      at = longint'(last_time[47:0]) / 8;
      for (int k = drained.size() - 1; k >= 0; k--) begin
        bit [287:0] entry;
        entry = drained[k];
        if (entry[287:280] == 0) begin
          if (longint'(entry[95:48]) != at * 8) begin
            fail($sformatf("marker %0d gives %0d after its gap, its next entry is dated %0d", k, entry[95:48], at * 8));
            break;
          end
          at = longint'(entry[47:0]) / 8;
          continue;
        end
        if (at * 8 != expected_times[k]) begin
          fail($sformatf("entry %0d dated back to %0d, its group is at %0d", k, at * 8, expected_times[k]));
          break;
        end
        at = at - longint'(entry[279:256]);
      end
    endtask

    task stop_and_drain();
      quiet();
      if (model.seq == ACQUIRING)
        send_command(CMD_STOP, DONE);
      wait_drain();
      check_after_drain();
    endtask

    function void push_group(bit [255:0] data);
      slot_t slot;
      slot.valid = 1;
      slot.data = data;
      slot_queue.push_back(slot);
    endfunction

    function void push_idle(int count);
      for (int k = 0; k < count; k++) begin
        slot_t slot;
        slot.valid = 0;
        slot.data = random_group();
        slot_queue.push_back(slot);
      end
    endfunction

    task wait_slots();
      while (slot_queue.size() > 0)
        @(negedge clk);
      cycles(2);
    endtask

    task stream(int groups);
      stream_budget = groups;
      stream_on = 1;
      while (stream_budget != 0 && model.seq == ACQUIRING)
        @(negedge clk);
      stream_on = 0;
      stream_budget = -1;
    endtask

    // Configurations

    // Map words; entries of states beyond N_STATES still hold legal values
    function bit [63:0] map_to(int next);
      bit [63:0] word;
      for (int s = 0; s < 16; s++)
        word[4*s +: 4] = 4'(next);
      return word;
    endfunction

    function bit [63:0] map_identity();
      bit [63:0] word;
      for (int s = 0; s < 16; s++)
        word[4*s +: 4] = 4'((s < model.state_count) ? s : 0);
      return word;
    endfunction

    function bit [63:0] map_random(int stay_percent, int used);
      bit [63:0] word;
      for (int s = 0; s < 16; s++)
        word[4*s +: 4] = (s < used && $urandom_range(99) < stay_percent) ? 4'(s) : 4'($urandom_range(used - 1));
      return word;
    endfunction

    function bit [63:0] map_legal();
      return map_random(0, model.state_count);
    endfunction

    // Codes that occur while the matchers from the given one up always match
    function int active_code(int active, int low);
      return (8'hFF << active) | low;
    endfunction

    function void quiet_matchers(int from);
      for (int m = from; m < 8; m++)
        write_matcher(m, 32'h0, $urandom, $urandom);
    endfunction

    function void random_matchers(int active);
      for (int m = 0; m < active; m++) begin
        bit [31:0] care;
        int        cared;
        care = '0;
        cared = 1 + $urandom_range(2);
        for (int k = 0; k < cared; k++)
          care[$urandom_range(31)] = 1;
        write_matcher(m, care, $urandom, (~care & $urandom) | (care & $urandom & $urandom));
      end
      quiet_matchers(active);
    endfunction

    function void random_maps(int active, int stay_percent, int used);
      for (int lane = 0; lane < 8; lane++)
        for (int low = 0; low < (1 << active); low++)
          write_map(lane, active_code(active, low), map_random(stay_percent, used));
    endfunction

    function int random_timeout();
      int choices [8] = '{0, 0, 0, 1, 2, 3, 5, 17};
      return choices[$urandom_range(7)];
    endfunction

    // Runs

    task test_workload();
      bit [63:0] last_time;
      longint    driven_before;
      longint    groups;
      longint    valid_cycles;
      real       rate;

      random_matchers(3);
      random_maps(3, 50, model.state_count);
      for (int s = 0; s < model.state_count; s++)
        write_state(s, random_timeout(), $urandom_range(model.state_count - 1), 1, s % 4 == 1, 0);
      write_start(0);
      settle();

      ready_percent = 100;
      toggle_percent = 50;
      valid_percent = 100;
      arm();

      // Full-rate window, for the power figures
      driven_before = valid_driven;
      $display("FIGURE acquisition_start_ns %0.1f", $realtime);
      stream(5000);
      $display("FIGURE acquisition_end_ns %0.1f", $realtime);
      valid_cycles = valid_driven - driven_before;
      quiet();

      read_register(REG_LAST_TIME, last_time);
      groups = longint'(last_time[47:0]) / 8 + 1;
      rate = real'(groups) / real'(valid_cycles);
      $display("FIGURE groups_per_cycle %0.3f", rate);
      if (groups != valid_cycles)
        fail($sformatf("%0d groups processed in %0d cycles with smp_valid high", groups, valid_cycles));
      if (!model.triggered)
        fail("workload did not trigger");

      stop_and_drain();
      if (drained.size() != 256)
        fail($sformatf("workload drained %0d entries", drained.size()));
    endtask

    // Events: 0 rising ch0, 1 ch1 high, 2 falling ch2; the rest match always
    task setup_edges(bit store_enabled);
      write_matcher(0, 32'h1, 32'h1, 32'h1);
      write_matcher(1, 32'h2, 32'h2, 32'h0);
      write_matcher(2, 32'h4, 32'h0, 32'h4);
      quiet_matchers(3);
      for (int low = 0; low < 8; low++) begin
        int next;
        next = low[1] ? 2 : low[0] ? 1 : low[2] ? 3 : 0;
        for (int lane = 0; lane < 8; lane++)
          write_map(lane, active_code(3, low), map_to(next));
      end
      write_state(0, 0, 0, 0, 0, 0);
      write_state(1, 0, 0, store_enabled, 1, 0);
      write_state(2, 0, 0, store_enabled, 0, 1);
      write_state(3, 0, 0, store_enabled, 0, 0);
      write_start(0);
      settle();
    endtask

    // Group from per-sample values of channels 0 to 2, other channels random
    function bit [255:0] group_bits(bit [7:0] ch0, bit [7:0] ch1, bit [7:0] ch2);
      bit [255:0] data;
      data = random_group();
      for (int i = 0; i < 8; i++)
        data[32*i +: 3] = {ch2[i], ch1[i], ch0[i]};
      return data;
    endfunction

    task test_directed();
      // Edges across groups and invalid cycles
      setup_edges(1);
      push_group(group_bits(8'h00, 8'h00, 8'h80));
      push_idle(4);
      wait_slots();
      arm();
      push_group(group_bits(8'hFF, 8'h00, 8'h00));
      push_idle(3);
      push_group(group_bits(8'hF8, 8'h00, 8'h0F));
      push_group(group_bits(8'h0F, 8'h00, 8'hF0));
      for (int k = 0; k < 5; k++) begin
        slot_t slot;
        slot.valid = 0;
        slot.data = group_bits(8'hFF, 8'h00, 8'h00);
        slot_queue.push_back(slot);
      end
      push_group(group_bits(8'h81, 8'h00, 8'hFF));
      push_group(group_bits(8'h80, 8'h00, 8'h00));
      push_idle(2);
      push_group(group_bits(8'h01, 8'h00, 8'h01));
      push_group(group_bits(8'h55, 8'h00, 8'hAA));
      push_group(group_bits(8'hAA, 8'h00, 8'h55));
      push_idle(1);
      push_group(group_bits(8'h40, 8'h10, 8'h00));
      push_group(group_bits(8'h01, 8'h00, 8'h00));
      push_group(group_bits(8'h02, 8'h00, 8'h00));
      wait_slots();
      if (model.seq == ACQUIRING)
        fail("edge sequence did not stop");
      wait_drain();
      check_after_drain();

      // Trigger and stop in one group; the previous sample comes from a group in idle
      push_group(group_bits(8'h80, 8'h00, 8'h00));
      wait_slots();
      arm();
      push_group(group_bits(8'h05, 8'h20, 8'h00));
      push_group(group_bits(8'h01, 8'h00, 8'h00));
      wait_slots();
      wait_drain();
      check_after_drain();

      // Stop ahead of the trigger in one group
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      wait_slots();
      arm();
      push_group(group_bits(8'h10, 8'h02, 8'h00));
      push_group(group_bits(8'h01, 8'h00, 8'h00));
      wait_slots();
      wait_drain();
      check_after_drain();
      if (model.triggered)
        fail("testbench: trigger expected to be suppressed");

      // Stop with nothing stored
      setup_edges(0);
      arm();
      push_group(group_bits(8'h01, 8'h00, 8'h04));
      push_idle(2);
      push_group(group_bits(8'h40, 8'h08, 8'h00));
      wait_slots();
      wait_drain();
      check_after_drain();

      // Timeouts; event 0 is ch0 high
      write_matcher(0, 32'h1, 32'h1, 32'h0);
      quiet_matchers(1);
      for (int lane = 0; lane < 8; lane++) begin
        bit [63:0] word;
        write_map(lane, 8'hFE, map_identity());
        word = map_identity();
        if (lane < 4) begin
          word[4*1 +: 4] = 4'd7;
          word[4*3 +: 4] = 4'd4;
          word[4*5 +: 4] = 4'd9;
        end else begin
          word[4*7 +: 4] = 4'd1;
          word[4*9 +: 4] = 4'd5;
          word[4*4 +: 4] = 4'd8;
        end
        write_map(lane, 8'hFF, word);
      end
      write_state(0, 1, 1, 0, 0, 0);
      write_state(1, 3, 2, 1, 0, 0);
      write_state(2, 2, 3, 0, 1, 0);
      write_state(3, 0, 0, 1, 0, 0);
      write_state(4, 1, 5, 1, 0, 0);
      write_state(5, 4, 8, 0, 0, 0);
      write_state(6, 0, 0, 1, 0, 1);
      write_state(7, 2, 1, 1, 0, 0);
      write_state(8, 16777215, 6, 1, 0, 0);
      write_state(9, 0, 0, 1, 0, 0);
      write_start(0);
      settle();
      arm();
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_idle(2);
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h04, 8'h00, 8'h00));
      push_group(group_bits(8'h04, 8'h00, 8'h00));
      push_group(group_bits(8'h40, 8'h00, 8'h00));
      push_idle(1);
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_idle(3);
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h02, 8'h00, 8'h00));
      for (int k = 0; k < 3; k++)
        push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h02, 8'h00, 8'h00));
      push_group(group_bits(8'h40, 8'h00, 8'h00));
      push_group(group_bits(8'h42, 8'h00, 8'h00));
      for (int k = 0; k < 4; k++)
        push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      push_group(group_bits(8'h00, 8'h00, 8'h00));
      for (int k = 0; k < 10; k++)
        push_group(group_bits(8'h00, 8'h00, 8'h00));
      wait_slots();
      if (model.seq == ACQUIRING)
        $display("NOTE timeout sequence ended by the stop command");
      stop_and_drain();

      // Timeout sequence with random events
      arm();
      toggle_percent = 10;
      valid_percent = 70;
      stream(400);
      stop_and_drain();
    endtask

    // Event 0 stores, event 1 triggers; the rest match always
    task setup_wrap(int trigger_state);
      write_matcher(0, 32'h1, 32'h1, 32'h0);
      write_matcher(1, 32'h6, 32'h6, 32'h0);
      quiet_matchers(2);
      for (int low = 0; low < 4; low++)
        for (int lane = 0; lane < 8; lane++)
          write_map(lane, active_code(2, low), map_to(low[1] ? trigger_state : low[0] ? 1 : 0));
      write_state(0, 0, 0, 0, 0, 0);
      write_state(1, 0, 0, 1, 0, 0);
      write_state(2, 0, 0, 1, 1, 0);
      write_state(3, 0, 0, 0, 1, 0);
      write_start(0);
      settle();
    endtask

    // Sparse stores on ch0; ch1 and ch2 low
    function bit [255:0] sparse_group(int percent);
      bit [255:0] data;
      data = random_group();
      for (int i = 0; i < 8; i++) begin
        data[32*i] = $urandom_range(99) < percent;
        data[32*i + 1] = 0;
      end
      return data;
    endfunction

    task sparse_groups(int count, int percent);
      for (int k = 0; k < count; k++) begin
        push_group(sparse_group(percent));
        if ($urandom_range(9) == 0)
          push_idle(1 + $urandom_range(3));
      end
    endtask

    task test_wrap();
      // Trigger entry overwritten
      setup_wrap(2);
      arm();
      sparse_groups(10, 8);
      push_group(group_bits(8'h00, 8'h06, 8'h06));
      sparse_groups(640, 8);
      wait_slots();
      stop_and_drain();
      if (drained.size() != 256 || !model.trig_lost())
        fail("testbench: wrap with a lost trigger entry expected");

      // Trigger entry kept
      arm();
      ready_percent = 60;
      sparse_groups(560, 12);
      push_group(group_bits(8'h11, 8'h06, 8'h06));
      sparse_groups(60, 12);
      wait_slots();
      stop_and_drain();

      // Trigger entry followed by 255, then 256 later entries
      for (int later = 255; later <= 256; later++) begin
        arm();
        push_group(group_bits(8'h00, 8'h06, 8'h06));
        for (int k = 0; k < later; k++)
          push_group(sparse_group(100));
        wait_slots();
        stop_and_drain();
        if (model.trig_lost() != (later == 256))
          fail("testbench: trigger entry expected on the overwrite edge");
      end

      // Trigger sample not stored in a stored group
      setup_wrap(3);
      arm();
      ready_percent = 100;
      sparse_groups(30, 20);
      push_group(group_bits(8'h81, 8'h04, 8'h04));
      sparse_groups(30, 20);
      wait_slots();
      stop_and_drain();
    endtask

    task setup_store_all();
      quiet_matchers(0);
      for (int lane = 0; lane < 8; lane++)
        write_map(lane, 8'hFF, map_to(0));
      write_state(0, 0, 0, 1, 0, 0);
      write_start(0);
      settle();
    endtask

    // After a core reset every map word is written again, as a user must
    task load_maps(bit [63:0] word);
      for (int lane = 0; lane < 8; lane++) begin
        for (int entry = 0; entry < 256; entry++)
          write_map(lane, entry, word);
        settle();
      end
    endtask

    task refused_set(int state);
      post(1, reg_address(REG_START), 64'h3, 1);
      post(1, reg_address(REG_MATCH + 5), 64'h1234, 2);
      post(1, reg_address(REG_STATE + 4), 64'h1_0000_0003, 3);
      post(1, map_address(2, 8'h77), map_legal(), 4);
      post(0, map_address(0, 8'hFF), '0, 4);
      post(0, reg_address(REG_ID), '0, 4);
      post(0, reg_address(REG_START), '0, 1);
      settle();
      send_command(CMD_ARM, state == IDLE ? DONE : REFUSED);
      send_command(CMD_TEST, state == IDLE ? DONE : REFUSED);
    endtask

    task test_drain();
      bit [63:0] value;
      longint    count_before;

      // Random stalls
      setup_store_all();
      ready_percent = 40;
      toggle_percent = 50;
      valid_percent = 100;
      arm();
      stream(300);
      stop_and_drain();

      // Stalls in bursts, with gaps in the samples
      ready_burst = 1;
      ready_percent = 50;
      valid_percent = 60;
      arm();
      stream(400);
      stop_and_drain();
      ready_burst = 0;

      // Long stall, then abort while draining
      ready_percent = 70;
      valid_percent = 80;
      arm();
      stream(100);
      ready_percent = 0;
      quiet();
      send_command(CMD_STOP, DONE);
      cycles(100);
      if (cap_valid !== 1'b1)
        fail("no entry offered while draining");
      read_register(REG_STATUS, value);
      refused_set(DRAINING);
      send_command(CMD_STOP, DONE);
      cycles(50);
      send_command(CMD_ABORT, DONE);
      count_before = transfers;
      ready_percent = 50;
      cycles(60);
      if (transfers - count_before > 4)
        fail($sformatf("%0d entries transferred after the abort", transfers - count_before));
      if (cap_valid !== 1'b0)
        fail("cap_valid still high after an abort");
      close_state(IDLE, $realtime);
      link_limit = -1;
      drain_queue.delete();
      read_register(REG_STATUS, value);

      // Abort while acquiring
      arm();
      stream(50);
      quiet();
      send_command(CMD_ABORT, DONE);
      cycles(40);
      read_register(REG_STATUS, value);

      // Acquisition after the aborts
      ready_percent = 90;
      arm();
      stream(40);
      stop_and_drain();

      test_abort_drain();
    endtask

    // Abort while the link is stalled, at several points of a drain
    task test_abort_drain();
      int        lead [6] = '{0, 0, 3, 11, 30, 2};
      int        stall [6] = '{1, 40, 5, 17, 80, 3};
      int        after_percent [6] = '{100, 30, 0, 60, 10, 100};
      bit [63:0] value;

      setup_store_all();
      $write("NOTE entries after each abort in draining:");
      for (int trial = 0; trial < 6; trial++) begin
        ring_frame frame;
        longint    count_before;
        longint    limit;
        bit        idle_seen;

        // Drain a few entries, then stall the link
        valid_percent = 90;
        toggle_percent = 50;
        ready_percent = 100;
        arm();
        stream(60);
        ready_percent = 0;
        quiet();
        send_command(CMD_STOP, DONE);
        cycles(30);
        if (lead[trial] > 0) begin
          ready_percent = 100;
          cycles(lead[trial]);
          ready_percent = 0;
        end
        cycles(stall[trial]);
        if (cap_valid !== 1'b1)
          fail("no entry offered ahead of the abort");

        count_before = transfers;
        send_command(CMD_ABORT, DONE);
        model.seq = DRAINING;
        ring_cycles(after_percent[trial] == 0 ? 20 : 2);

        // Entries still in the link keep the sequencer draining
        frame = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
        ring_wait(frame);
        check_status(frame, DONE, "STATUS after an abort in draining");
        if (cap_valid === 1'b1 && transfers == count_before && frame.status[6:4] != DRAINING)
          fail($sformatf("%s with an entry still offered after the abort", state_name(frame.status[6:4])));

        // Link stage empties in order; idle only once it is empty
        ready_percent = (after_percent[trial] == 0) ? 50 : after_percent[trial];
        idle_seen = 0;
        limit = cycle + 3000;
        while (!idle_seen && cycle < limit) begin
          frame = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
          ring_wait(frame);
          if (frame.status[2:0] == DONE && frame.status[6:4] == IDLE) begin
            idle_seen = 1;
            link_limit = 0;
            if (cap_valid !== 1'b0)
              fail("idle with an entry still offered after the abort");
          end
        end
        if (!idle_seen)
          fail("no idle after the abort in draining");
        cycles(20);
        if (transfers - count_before > 4)
          fail($sformatf("%0d entries transferred after the abort", transfers - count_before));
        $write(" %0d", transfers - count_before);
        model.seq = IDLE;
        close_state(IDLE, $realtime);
        link_limit = -1;
        drain_queue.delete();
        read_register(REG_STATUS, value);
      end
      $display("");

      // Next acquisition starts with an empty link
      ready_percent = 70;
      arm();
      stream(30);
      stop_and_drain();
    endtask

    task test_ring();
      int         order [$];
      bit [63:0]  value;
      ring_frame  frame;
      ring_frame  other [$];

      test_read_frames();

      // Lengths
      for (int n = 1; n <= 4; n++)
        post(0, reg_address(REG_ID), '0, n);
      for (int n = 1; n <= 4; n++) begin
        post(1, reg_address(REG_MATCH + 6), {$urandom, $urandom}, n);
        post(0, reg_address(REG_MATCH + 6), '0, 4);
      end

      // Unused bits
      post(1, reg_address(REG_STATE + 7), 64'hFFFF_FFFF_F0FF_FFFF | (64'(model.state_count - 1) << 24), 4);
      post(0, reg_address(REG_STATE + 7), '0, 4);
      post(1, reg_address(REG_MATCH + 3), '1, 4);
      post(0, reg_address(REG_MATCH + 3), '0, 4);
      post(1, reg_address(REG_START), 64'hFFFF_FFFF_FFFF_FFF0 | 64'(model.state_count - 1), 4);
      post(0, reg_address(REG_START), '0, 4);
      post(0, reg_address(REG_COMMAND), '0, 4);

      // Map words
      post(1, map_address(5, 8'h3C), map_legal(), 4);
      post(0, map_address(5, 8'h3C), '0, 4);
      post(1, map_address(7, 8'hFF), map_legal(), 2);
      post(0, map_address(7, 8'hFF), '0, 4);
      post(0, map_address(5, 8'h3C), '0, 2);
      settle();

      // Errors in the address and data
      post(1, reg_address(REG_ID), 64'h1, 1);
      post(1, reg_address(REG_STATUS), 64'h7, 4);
      post(1, reg_address(REG_TRIG_TIME), 64'h7, 2);
      post(1, reg_address(REG_LAST_TIME), 64'h7, 3);
      post(0, reg_address(8'h06), '0, 4);
      post(1, reg_address(8'h0F), 64'h1, 1);
      post(0, reg_address(8'h20), '0, 4);
      post(1, reg_address(8'h3F), 64'h1, 1);
      post(0, reg_address(REG_STATE + model.state_count), '0, 4);
      post(1, reg_address(8'h4F), 64'h1_0000_0000, 3);
      post(1, reg_address(8'hFF), 64'h1, 1);
      post(1, 16'h0105, 64'h9, 1);
      post(0, 16'h4002, '0, 4);
      post(1, 16'h8800 | 16'h0012, 64'h5, 4);
      post(0, 16'hC312, '0, 4);
      post(1, reg_address(REG_COMMAND), 64'h0, 1);
      post(1, reg_address(REG_COMMAND), 64'h3, 1);
      post(1, reg_address(REG_COMMAND), 64'hC, 1);
      post(1, reg_address(REG_COMMAND), 64'h9, 1);
      settle();

      // Errors in the header
      foreach (frame_headers[k]) begin
        frame = push_frame(NODE_ID, frame_headers[k][7:4], frame_headers[k][2:0], reg_address(REG_START), 64'h5);
        ring_wait(frame);
        check_status(frame, ERROR, $sformatf("header op %0d N %0d", frame_headers[k][7:4], frame_headers[k][2:0]), 1);
      end

      // Reserved header bits set
      frame = push_frame(NODE_ID, 1, 2, reg_address(REG_ID), '0, 0, 5'b00100);
      ring_wait(frame);
      check_status(frame, ERROR, "header with bit 5 set", 1);
      frame = push_frame(NODE_ID, 2, 1, reg_address(REG_START), 64'h2, 0, 5'b10000);
      ring_wait(frame);
      check_status(frame, ERROR, "header with bit 7 set", 1);

      // Nothing changed
      post(0, reg_address(REG_START), '0, 4);
      post(0, reg_address(REG_MATCH + 6), '0, 4);
      post(0, reg_address(REG_STATE + 7), '0, 4);
      post(0, map_address(5, 8'h12), '0, 4);
      settle();

      // Frames for other nodes between and behind ours
      other.push_back(push_frame(5, 1, 4, 16'h0002, '0));
      post(1, reg_address(REG_START), 64'h9, 1);
      other.push_back(push_frame(15, 2, 3, 16'h8123, {$urandom, $urandom}));
      other.push_back(push_frame(15, 2, 4, map_address(1, 8'hFF), {$urandom, $urandom}));
      other.push_back(push_frame(1, 7, 0, 16'hFFFF, '0));
      post(0, reg_address(REG_START), '0, 1);
      other.push_back(push_frame(3, 2, 4, reg_address(REG_START), 64'h5));
      post(0, reg_address(REG_START), '0, 4);
      settle();
      ring_cycles(30);
      foreach (other[k])
        if (other[k].complete)
          fail("frame for another node got a status");

      // Every configuration register in a shuffled order, read back at once and at the end
      for (int index = REG_MATCH; index < REG_MATCH + 16; index++)
        order.push_back(index);
      for (int s = 0; s < model.state_count; s++)
        order.push_back(REG_STATE + s);
      order.shuffle();
      foreach (order[k]) begin
        if (order[k] >= REG_STATE)
          post(1, reg_address(order[k]), {29'($urandom), 3'($urandom), 4'($urandom),
                                           4'($urandom_range(model.state_count - 1)), 24'($urandom)}, 4);
        else
          post(1, reg_address(order[k]), {$urandom, $urandom}, 4);
        post(0, reg_address(order[k]), '0, 4);
      end
      foreach (order[k])
        post(0, reg_address(order[k]), '0, 4);
      settle();

      // Back-to-back writes and reads
      post(1, reg_address(REG_MATCH + 0), {$urandom, $urandom}, 4);
      post(1, reg_address(REG_MATCH + 1), {$urandom, $urandom}, 4);
      post(0, reg_address(REG_MATCH + 0), '0, 4);
      post(0, reg_address(REG_MATCH + 1), '0, 4);
      settle();

      // Busy handshake: a write cut by a header right after its data, then a read
      begin
        ring_frame cut;
        bit [63:0] ignored;
        cut = push_frame(NODE_ID, 2, 2, reg_address(REG_START), 64'h7, 4);
        frame = push_frame(NODE_ID, 1, 4, reg_address(REG_ID), '0);
        ring_wait(frame);
        check_status(frame, RETRY, "read behind a cut write");
        ring_cycles(10);
        void'(model.access(1, reg_address(REG_START), 64'h7, value, ignored));
        post(0, reg_address(REG_START), '0, 4);
        settle();

        // A write cut inside its data words starts no access
        cut = push_frame(NODE_ID, 2, 4, reg_address(REG_START), 64'h3, 3);
        post(0, reg_address(REG_START), '0, 4);
        settle();
      end

      // Stop and abort have no effect in idle
      send_command(CMD_STOP, DONE);
      send_command(CMD_ABORT, DONE);
      read_register(REG_STATUS, value);

      // Refused while acquiring
      setup_store_all();
      arm();
      refused_set(ACQUIRING);
      push_group(random_group());
      wait_slots();
      stop_and_drain();

      // Refused while draining
      arm();
      stream(40);
      ready_percent = 0;
      quiet();
      send_command(CMD_STOP, DONE);
      cycles(40);
      refused_set(DRAINING);
      send_command(CMD_STOP, DONE);
      ready_percent = 100;
      wait_drain();
      check_after_drain();

      // Refused while testing
      send_command(CMD_TEST, DONE);
      refused_set(TESTING);
      send_command(CMD_STOP, DONE);
      send_command(CMD_ABORT, DONE);
      wait_self_test();
    endtask

    // Reads of every length back to back, with other nodes' frames between
    // them, and map reads for the slowest answer
    task test_read_frames();
      bit [15:0] addresses [$];

      for (int m = 0; m < 16; m++)
        post(1, reg_address(REG_MATCH + m), {$urandom, $urandom}, 4);
      for (int s = 0; s < model.state_count; s++)
        post(1, reg_address(REG_STATE + s), {29'($urandom), 3'($urandom), 4'($urandom),
                                             4'($urandom_range(model.state_count - 1)), 24'($urandom)}, 4);
      for (int lane = 0; lane < 8; lane++)
        for (int k = 0; k < 4; k++)
          post(1, map_address(lane, 8'h20 + k), {$urandom, $urandom}, 4);
      post(1, reg_address(REG_START), 64'(model.state_count - 1), 1);
      settle();

      addresses = '{reg_address(REG_ID), reg_address(REG_STATUS), reg_address(REG_START),
                    reg_address(REG_MATCH + 3), reg_address(REG_MATCH + 6), reg_address(REG_STATE + 2)};
      for (int lane = 0; lane < 8; lane++)
        addresses.push_back(map_address(lane, 8'h20 + lane % 4));

      for (int round = 0; round < 3; round++)
        foreach (addresses[k]) begin
          for (int n = 1; n <= 4; n++) begin
            if (round == 1)
              void'(push_frame(1 + $urandom_range(14), 1 + $urandom_range(1), n, 16'($urandom), {$urandom, $urandom}));
            if (round == 2 && n % 2 == 0)
              void'(push_frame(NODE_ID + 1, 1, 5 - n, addresses[k], '0));
            post(0, addresses[k], '0, n);
          end
        end
      settle();
      ring_cycles(20);
    endtask

    // Header errors: op in 7:4, N in 2:0
    bit [7:0] frame_headers [7] = '{8'h01, 8'h31, 8'hF2, 8'h10, 8'h20, 8'h15, 8'h27};

    // Polls STATUS until the self-test has ended
    task wait_self_test();
      ring_frame frame;
      bit [63:0] value;
      bit [63:0] expected;
      bit [63:0] care_bits;
      int        polls;

      polls = 0;
      forever begin
        frame = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
        ring_wait(frame);
        check_status(frame, DONE, "STATUS during the self-test");
        if (frame.rdata[2:0] != TESTING)
          break;
        polls++;
        if (polls > 200) begin
          fail("self-test never ended");
          break;
        end
        cycles(150);
      end
      if (frame.rdata[2:0] != IDLE)
        fail($sformatf("self-test ended in %s", state_name(frame.rdata[2:0])));
      close_state(IDLE, frame.done_time);
      if (model.seq == TESTING)
        model.finish_test();
      model.seq = IDLE;
      model.status(expected, care_bits);
      care_bits[55:48] = '0;
      if (((frame.rdata ^ expected) & care_bits) != 0)
        fail($sformatf("STATUS after the self-test %h, expected %h", frame.rdata, expected));
      read_register(REG_STATUS, value);
    endtask

    function void push_idle_words(int count);
      for (int k = 0; k < count; k++) begin
        ring_word_t word;
        word.valid = 0;
        word.first = 0;
        word.data = 16'($urandom);
        word.frame = -1;
        word.role = ROLE_PASS;
        word.start = 0;
        ring_queue.push_back(word);
      end
    endfunction

    // Changes the ring clock while the ring is idle
    task lock_ring(bit locked);
      while (ring_queue.size() > 0)
        @(negedge ring_clk);
      ring_cycles(4);
      ring_locked = locked;
      ring_cycles(4);
    endtask

    // Self-test start followed by one timed access, an abort or else a STATUS
    // read, whose access starts the given number of ring cycles after the
    // start's. With the ring clock locked, both are executed that many core
    // cycles apart. The start word is word 2 of a one-word write and word 1
    // of a read.
    task timed_self_test(int offset, bit abort);
      ring_frame start;
      ring_frame timed;
      realtime   sent;
      int        apart;
      bit [63:0] value;
      string     what;

      sent = $realtime;
      if (model.command(CMD_TEST) != DONE)
        fail("testbench: self-test start refused");
      log_state(sent, sent + 700.0, TESTING);
      log_state(sent + 2560 * period_ns, FOREVER, IDLE);

      start = push_frame(NODE_ID, 2, 1, reg_address(REG_COMMAND), CMD_TEST);
      if (abort) begin
        push_idle_words(offset - 12);
        timed = push_frame(NODE_ID, 2, 1, reg_address(REG_COMMAND), CMD_ABORT);
        what = $sformatf("abort %0d cycles after the self-test start", offset);
      end else begin
        push_idle_words(offset - 11);
        timed = push_frame(NODE_ID, 1, 1, reg_address(REG_STATUS), '0);
        what = $sformatf("STATUS read %0d cycles after the self-test start", offset);
      end
      ring_wait(start);
      check_status(start, DONE, "self-test start");
      ring_wait(timed);
      check_status(timed, DONE, what);
      apart = $rtoi((timed.start_time - start.start_time) / period_ns + 0.5);
      if (!ring_locked || apart != offset)
        fail($sformatf("testbench: %s started %0d ring cycles apart", what, apart));

      // At the core period the handshake outlasts its frame, so the next
      // frame would get retry
      ring_cycles(8);

      if (abort) begin
        model.abort_test_at(offset);
        wait_self_test();
        read_register(REG_STATUS, value);
        if (value[9:8] != ((offset <= TEST_LAST_OP) ? 2'b10 : 2'b01))
          fail($sformatf("%s: done %b, aborted %b", what, value[8], value[9]));
      end else begin
        // The read shows the cycle after its own
        value = timed.rdata;
        if (value[2:0] != ((offset + 1 > TEST_END) ? IDLE : TESTING)
            || value[8] != (offset + 1 >= TEST_END) || value[9] != 0)
          fail($sformatf("%s: %s, done %b, aborted %b", what, state_name(value[2:0]), value[8], value[9]));
        wait_self_test();
      end
    endtask

    task test_self_test();
      longint started;

      // Full run
      setup_store_all();
      started = cycle;
      send_command(CMD_TEST, DONE);
      refused_set(TESTING);
      send_command(CMD_STOP, DONE);
      post(0, reg_address(REG_START), '0, 4);
      post(0, reg_address(REG_LAST_TIME), '0, 4);
      settle();
      wait_self_test();
      $display("NOTE self-test took about %0d cycles", cycle - started);

      // Second run aborted
      send_command(CMD_TEST, DONE);
      cycles(600);
      send_command(CMD_ABORT, DONE);
      wait_self_test();
      if (!model.test_aborted)
        fail("testbench: aborted flag expected");

      // Length at the ring: an abort in the cycle of the last operation and
      // one cycle later, then STATUS around the end of a whole run
      lock_ring(1);
      timed_self_test(TEST_LAST_OP, 1);
      timed_self_test(TEST_LAST_OP + 1, 1);
      for (int offset = TEST_END - 2; offset <= TEST_END; offset++)
        timed_self_test(offset, 0);
      lock_ring(0);

      // Maps reloaded, then an acquisition
      setup_store_all();
      ready_percent = 80;
      arm();
      stream(300);
      stop_and_drain();

      // Samples in every state change nothing in the self-test
      send_command(CMD_TEST, DONE);
      stream_on = 1;
      valid_percent = 50;
      wait_self_test();
      stream_on = 0;
      quiet();
      setup_store_all();
      arm();
      stream(20);
      stop_and_drain();
    endtask

    // Every matcher on every channel and sample, four matchers at a time; the
    // stored bit of a sample is the parity of their event bits
    task test_matchers();
      for (int half = 0; half < 2; half++) begin
        bit [31:0] levels [4];
        bit [31:0] edges [4];

        for (int low = 0; low < 16; low++) begin
          int code;
          code = (half == 0) ? (8'hF0 | low) : ((low << 4) | 8'h0F);
          for (int lane = 0; lane < 8; lane++)
            write_map(lane, code, map_to(^4'(low)));
        end
        write_state(0, 0, 0, 0, 0, 0);
        write_state(1, 0, 0, 1, 0, 0);
        write_start(0);
        for (int k = 0; k < 4; k++) begin
          write_matcher(4 * (1 - half) + k, 32'h0, $urandom, $urandom);
          levels[k] = $urandom;
          edges[k] = $urandom;
        end
        settle();

        // Each matcher watches four channels a round; the second pass inverts levels and edges
        for (int pass = 0; pass < 2; pass++)
          for (int round = 0; round < 8; round++) begin
            for (int step = 0; step < 4; step++) begin
              bit [31:0] care;
              int        k;
              k = round[0] ? 3 - step : step;
              care = '0;
              for (int j = 0; j < 4; j++)
                care[(4 * round + 8 * k + j) % 32] = 1;
              write_matcher(4 * half + k, care, pass ? ~levels[k] : levels[k], pass ? ~edges[k] : edges[k], round[0]);
            end
            settle();
            ready_percent = 100;
            toggle_percent = 50;
            valid_percent = 100;
            arm();
            stream(64);
            quiet();
            send_command(CMD_STOP, DONE);
            wait_drain();
          end
        check_after_drain();
      end

      test_edge_terms();
    endtask

    // Every MATCH_E register must take its own writes and no other. Each round
    // writes all eight and reads them back. The first two rounds then write
    // every care word with the complement of the edge word, and the second
    // inverts every edge bit. The last three split the matchers by one bit of
    // their number, so that a write taken by another matcher's decode shows in
    // every channel.
    task check_edge_decode();
      bit [31:0] base;

      base = 32'hA5C3_693C;
      for (int round = 0; round < 5; round++) begin
        bit [31:0] edges [8];

        for (int m = 0; m < 8; m++) begin
          edges[m] = (round == 1) ? ~base : base;
          if (round >= 2 && m[round - 2])
            edges[m] = ~edges[m];
          post(1, reg_address(REG_MATCH + 2 * m + 1), {32'h0, edges[m]}, 2);
        end
        if (round < 2)
          for (int m = 0; m < 8; m++)
            post(1, reg_address(REG_MATCH + 2 * m), {base, ~edges[m]}, 4);
        for (int m = 0; m < 8; m++)
          post(0, reg_address(REG_MATCH + 2 * m + 1), '0, 4);
        settle();
      end
    endtask

    // A sample at the level after one that differs from it in every channel
    // but c tests the edge term of channel c at its position. Each half starts
    // with a whole change at each of its four positions; the lone sample
    // between the halves moves the tests from odd to even positions.
    function int push_edge_samples(bit [31:0] level, bit edges_on);
      bit [31:0] samples [$];
      int        stored;

      stored = 0;
      for (int half = 0; half < 2; half++) begin
        if (half == 1)
          samples.push_back(~level);
        for (int k = 0; k < 4; k++) begin
          samples.push_back(~level);
          samples.push_back(level);
          stored++;
        end
        for (int k = 0; k < 128; k++) begin
          samples.push_back(~level ^ (32'h1 << ((k / 4 + 8 * k) % 32)));
          samples.push_back(level);
          if (!edges_on)
            stored++;
        end
      end
      while (samples.size() % 8 != 0)
        samples.push_back(~level);

      for (int g = 0; g < samples.size() / 8; g++) begin
        bit [255:0] data;
        for (int i = 0; i < 8; i++)
          data[32*i +: 32] = samples[8*g + i];
        push_group(data);
      end
      return stored;
    endfunction

    // Edge term of every matcher, channel and sample position, and the edge
    // write decode. All eight matchers watch every channel at one level, so a
    // sample gives code 00 or FF. A fault in one matcher flips one bit of the
    // code, and the maps store such a code the other way.
    task test_edge_terms();
      bit [31:0] level;

      check_edge_decode();

      for (int lane = 0; lane < 8; lane++) begin
        write_map(lane, 8'h00, map_to(0));
        write_map(lane, 8'hFF, map_to(1));
        for (int m = 0; m < 8; m++) begin
          write_map(lane, 8'h01 << m, map_to(1));
          write_map(lane, ~(8'h01 << m), map_to(0));
        end
      end
      write_state(0, 0, 0, 0, 0, 0);
      write_state(1, 0, 0, 1, 0, 0);
      write_start(0);
      settle();

      // Edges on at both levels, then off
      level = 32'h3C96_5AE1;
      for (int pass = 0; pass < 3; pass++) begin
        bit edges_on;
        int expected;
        int stored;

        edges_on = pass < 2;
        if (pass == 1)
          level = ~level;
        for (int m = 0; m < 8; m++)
          write_matcher(m, '1, level, edges_on ? '1 : '0);
        settle();
        ready_percent = 100;
        arm();
        expected = push_edge_samples(level, edges_on);
        quiet();
        send_command(CMD_STOP, DONE);
        wait_drain();
        check_after_drain();

        stored = 0;
        foreach (drained[k])
          stored += $countones(drained[k][287:280]);
        if (stored != expected)
          fail($sformatf("edges %0s at level %h: %0d samples stored, expected %0d",
                         edges_on ? "on" : "off", level, stored, expected));
      end
    endtask

    // Core reset from now; the core keeps nothing but maps
    task core_reset_now();
      set_core_reset(0);
      core_in_reset = 1;
      model.core_reset();
      trig_queue.delete();
      drain_queue.delete();
      drain_active = 0;
      link_limit = -1;
      link_reset_seen = 1;
      log_state($realtime, $realtime, IDLE);
      #0.5;
      if (cap_valid !== 1'b0)
        fail("cap_valid still high in core reset");
      if (trig_out !== 1'b0)
        fail("trig_out high in core reset");
    endtask

    // Core reset between clock edges
    task core_reset_assert(realtime offset);
      @(negedge clk);
      #(offset);
      core_reset_now();
    endtask

    task core_reset_release(realtime offset);
      @(negedge clk);
      #(offset);
      set_core_reset(1);
      core_in_reset = 0;
      reset_tail = 10;
    endtask

    task check_cleared();
      for (int index = 0; index < 6; index++)
        post(0, reg_address(index), '0, 4);
      for (int m = 0; m < 16; m++)
        post(0, reg_address(REG_MATCH + m), '0, 4);
      for (int s = 0; s < model.state_count; s++)
        post(0, reg_address(REG_STATE + s), '0, 4);
      settle();
    endtask

    task test_core_reset();
      ring_frame frame;
      ring_frame reads [$];
      int        codes [$];
      bit        error_seen;
      bit        done_seen;

      // Mid-traffic in acquisition, with a read while in reset and reads from release
      random_matchers(2);
      random_maps(2, 60, 8);
      for (int s = 0; s < 8; s++)
        write_state(s, random_timeout(), $urandom_range(7), 1, s == 3, 0);
      write_start(0);
      settle();
      ready_percent = 100;
      toggle_percent = 30;
      valid_percent = 100;
      arm();
      stream_budget = -1;
      stream_on = 1;
      cycles(150);
      core_reset_assert(2.1);
      frame = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
      ring_wait(frame);
      check_status(frame, RETRY, "read during core reset");
      stream_on = 0;
      for (int k = 0; k < 4; k++) begin
        slot_t slot;
        slot.valid = 1;
        slot.data = '1;
        slot_queue.push_back(slot);
      end
      cycles(3);
      core_reset_release(1.3);
      for (int k = 0; k < 4; k++)
        reads.push_back(push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0));
      done_seen = 0;
      $write("NOTE reads from the core reset release:");
      foreach (reads[k]) begin
        ring_wait(reads[k]);
        $write(" %0d", reads[k].status[2:0]);
        if (reads[k].status[2:0] == RETRY && !done_seen) begin
          check_status(reads[k], RETRY, "read right after the core reset");
        end else begin
          judge(reads[k]);
          done_seen = 1;
        end
      end
      $display("");
      check_cleared();
      for (int lane = 0; lane < 8; lane++)
        post(0, map_address(lane, active_code(2, lane % 4)), '0, 4);
      settle();

      // Previous sample is 0 after the reset: rising edge on ch5 at sample 0
      load_maps(map_to(0));
      write_matcher(0, 32'h20, 32'h20, 32'h20);
      quiet_matchers(1);
      for (int lane = 0; lane < 8; lane++) begin
        write_map(lane, 8'hFE, map_to(0));
        write_map(lane, 8'hFF, map_to(1));
      end
      write_state(1, 0, 0, 1, 1, 0);
      settle();
      arm();
      push_group(random_group() | 256'h20);
      sparse_groups(20, 30);
      wait_slots();
      stop_and_drain();

      // Reset while draining with an entry waiting
      setup_store_all();
      arm();
      stream(60);
      ready_percent = 0;
      quiet();
      send_command(CMD_STOP, DONE);
      cycles(40);
      core_reset_assert(3.3);
      cycles(5);
      core_reset_release(0.7);
      ready_percent = 100;
      cycles(20);
      check_cleared();

      // Requests met by a short core reset at stepped offsets
      codes.delete();
      for (int step = 0; step < 14; step++) begin
        realtime at;
        frame = push_frame(NODE_ID, 2, 1, reg_address(REG_START), 64'h6);
        while (frame.start_time == FOREVER)
          @(negedge ring_clk);
        at = frame.start_time + 20.0 - 12.0 + 6.0 * step;
        if (at > $realtime)
          #(at - $realtime);
        core_reset_now();
        #(3 * period_ns - 0.5);
        set_core_reset(1);
        core_in_reset = 0;
        reset_tail = 10;
        ring_wait(frame);
        codes.push_back(frame.status[2:0]);
        if (frame.status[2:0] == RETRY)
          check_status(frame, RETRY, "write ahead of its core reset");
        else if (frame.status[2:0] == ERROR)
          check_status(frame, ERROR, "write met by a core reset");
        else
          check_status(frame, DONE, "write ahead of a core reset");
        post(0, reg_address(REG_START), '0, 4);
        settle();
      end
      error_seen = 0;
      foreach (codes[k]) begin
        if (codes[k] == ERROR)
          error_seen = 1;
        if (codes[k] == RETRY && error_seen)
          fail("retry after an error at a later reset offset");
      end
      if (!error_seen)
        fail("no request was met by the core reset");
      $write("NOTE codes by reset offset:");
      foreach (codes[k])
        $write(" %0d", codes[k]);
      $display("");

      // Test mode takes the reset straight from the pin
      set_test_mode(1);
      ring_cycles(2);
      core_reset_assert(1.1);
      frame = push_frame(NODE_ID, 1, 4, reg_address(REG_ID), '0);
      ring_wait(frame);
      check_status(frame, RETRY, "read in core reset with test_mode high");
      core_reset_release(2.9);
      ring_cycles(1);
      frame = push_frame(NODE_ID, 1, 4, reg_address(REG_ID), '0);
      ring_wait(frame);
      judge(frame);
      set_test_mode(0);
      ring_cycles(4);

      test_request_reset();
      test_map_reset();
      test_acquiring_reset();
    endtask

    // Arm met by a short core reset after the core ran it and before the
    // node saw the acknowledge: error or retry, never run again
    task test_request_reset();
      int        codes [$];
      bit        error_seen;
      bit        done_seen;

      for (int step = 0; step < 24; step++) begin
        ring_frame frame;
        ring_frame next;
        realtime   at;

        frame = push_frame(NODE_ID, 2, 1, reg_address(REG_COMMAND), CMD_ARM);
        next = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
        while (frame.start_time == FOREVER)
          @(negedge ring_clk);
        at = frame.start_time + 60.0 + 6.3 * step;
        if (at > $realtime)
          #(at - $realtime);
        core_reset_now();
        #(5 * period_ns);
        set_core_reset(1);
        core_in_reset = 0;
        reset_tail = 10;
        ring_wait(frame);
        ring_wait(next);
        codes.push_back(frame.status[2:0]);
        if (frame.status[2:0] == DONE)
          check_status(frame, DONE, "arm ahead of a core reset", 1);
        else if (frame.status[2:0] == RETRY)
          check_status(frame, RETRY, "arm ahead of a core reset");
        else
          check_status(frame, ERROR, "arm met by a core reset", 1);

        // The next frame works and finds the sequencer idle
        check_status(next, DONE, "STATUS read behind an arm met by a core reset");
        if (next.status[2:0] == DONE && next.rdata[2:0] != IDLE)
          fail($sformatf("arm met by a core reset at offset %0d ran again: %s", step, state_name(next.rdata[2:0])));
        if (next.status[2:0] == DONE)
          judge(next);
        cycles(30);
        if (cap_valid !== 1'b0)
          fail("entry offered after an arm met by a core reset");
      end

      error_seen = 0;
      done_seen = 0;
      foreach (codes[k]) begin
        if (codes[k] == ERROR)
          error_seen = 1;
        if (codes[k] == DONE)
          done_seen = 1;
        if ((codes[k] == RETRY && error_seen) || (codes[k] != DONE && done_seen))
          fail($sformatf("code %0d for an arm reset at offset %0d, after a later outcome at an earlier one", codes[k], k));
      end
      if (!error_seen)
        fail("no arm was met by the core reset");
      $write("NOTE arm codes by reset offset:");
      foreach (codes[k])
        $write(" %0d", codes[k]);
      $display("");
    endtask

    // Core reset while acquiring, with a read up at the core. The pulse falls
    // between two clock edges, so the core leaves reset two edges later and
    // finds the request up in its first cycle: error, from idle.
    task test_acquiring_reset();
      ring_frame frame;
      realtime   raised;

      arm();
      frame = push_frame(NODE_ID, 1, 4, reg_address(REG_STATUS), '0);
      while (frame.start_time == FOREVER)
        @(negedge ring_clk);

      // The node raises the request at the second rising ring edge after the
      // start word, and the core needs three edges to take it
      raised = frame.start_time + 60.0;
      if (raised + 1.0 > $realtime)
        #(raised + 1.0 - $realtime);
      @(negedge clk);
      #0.5;
      core_reset_now();
      #(period_ns / 2.0 - 1.0);
      set_core_reset(1);
      core_in_reset = 0;
      reset_tail = 10;

      ring_wait(frame);
      if (!frame.complete)
        return;
      if (frame.status[2:0] != ERROR)
        fail($sformatf("read met by a core reset in acquisition: status code %0d, expected error", frame.status[2:0]));
      else if (frame.status[6:4] != IDLE)
        fail($sformatf("read met by a core reset in acquisition: error from %s, expected idle", state_name(frame.status[6:4])));
      else
        check_status(frame, ERROR, "read met by a core reset in acquisition");
    endtask

    // A core reset around a map write, maps loaded again, then an acquisition
    task test_map_reset();
      bit [63:0] word;
      bit [63:0] seen;
      bit [63:0] ignored;
      ring_frame frame;
      int        scrambles_before;

      for (int step = 0; step < 8; step++) begin
        word = map_legal();
        frame = push_frame(NODE_ID, 2, 4, map_address(step, 8'h40 + step), word);
        while (frame.start_time == FOREVER)
          @(negedge ring_clk);
        #(70.0 + 6.1 * step);
        scrambles_before = sram_scrambles;
        core_reset_now();
        #(5 * period_ns);
        set_core_reset(1);
        core_in_reset = 0;
        reset_tail = 10;
        ring_wait(frame);
        if (frame.status[2:0] == DONE)
          check_status(frame, DONE, "map write ahead of a core reset", 1);
        else if (frame.status[2:0] == RETRY)
          check_status(frame, RETRY, "map write ahead of a core reset");
        else
          check_status(frame, ERROR, "map write met by a core reset", 1);
        ring_cycles(4);
        if (scramble_on && sram_scrambles - scrambles_before != 26)
          fail($sformatf("testbench: %0d macros scrambled at a core reset", sram_scrambles - scrambles_before));
      end

      // A map word written before the reset is not taken for granted
      write_map(2, 8'h11, map_to(1));
      settle();
      core_reset_assert(1.9);
      cycles(4);
      core_reset_release(2.3);
      ring_cycles(4);
      frame = push_frame(NODE_ID, 1, 4, map_address(2, 8'h11), '0);
      ring_wait(frame);
      judge(frame);
      if (scramble_on && frame.rdata == map_to(1))
        fail("testbench: map word kept through a core reset");

      // Every map loaded again, then an acquisition with a trigger
      load_maps(map_to(0));
      write_matcher(0, 32'h3, 32'h3, 32'h0);
      quiet_matchers(1);
      for (int lane = 0; lane < 8; lane++)
        write_map(lane, 8'hFF, map_to(lane == 5 ? 2 : 1));
      write_state(0, 0, 0, 1, 0, 0);
      write_state(1, 2, 0, 1, 0, 0);
      write_state(2, 0, 0, 1, 1, 0);
      write_start(0);
      settle();
      ready_percent = 80;
      toggle_percent = 40;
      valid_percent = 90;
      arm();
      stream(300);
      stop_and_drain();
      if (!model.triggered)
        fail("testbench: acquisition after the map reload did not trigger");
    endtask

    task ring_reset_pulse(int hold);
      set_ring_reset(0);
      ring_quiet = 1;
      ring_garbage = 1;
      ring_queue.delete();
      ring_cycles(hold);
      ring_garbage = 0;
      #3.1;
      set_ring_reset(1);
      ring_cycles(2);
      ring_quiet = 0;
    endtask

    // First read after a ring reset; retry is taken once while the node settles
    task read_after_ring_reset(bit [7:0] index, output ring_frame frame);
      frame = push_frame(NODE_ID, 1, 4, reg_address(index), '0);
      ring_wait(frame);
      if (frame.status[2:0] == RETRY) begin
        check_status(frame, RETRY, "read right after the ring reset");
        settling_retries++;
        frame = push_frame(NODE_ID, 1, 4, reg_address(index), '0);
        ring_wait(frame);
      end
    endtask

    task test_ring_reset();
      bit [63:0] value;
      bit [63:0] old_value;
      bit [63:0] ignored;
      ring_frame frame;

      // Write cut before its access starts
      post(1, reg_address(REG_MATCH + 4), 64'h1111_2222_3333_4444, 4);
      settle();
      frame = push_frame(NODE_ID, 2, 4, reg_address(REG_MATCH + 4), 64'h5555_6666_7777_8888);
      ring_cycles(4);
      @(negedge ring_clk);
      #7.0;
      ring_reset_pulse(5);
      read_after_ring_reset(REG_MATCH + 4, frame);
      judge(frame);

      // Write cut after its access started: done once or not at all
      old_value = model.level[4] << 32 | model.care[4];
      frame = push_frame(NODE_ID, 2, 4, reg_address(REG_MATCH + 4), 64'h9999_AAAA_BBBB_CCCC);
      while (frame.start_time == FOREVER)
        @(negedge ring_clk);
      ring_cycles(2);
      #11.0;
      ring_reset_pulse(4);
      read_after_ring_reset(REG_MATCH + 4, frame);
      check_status(frame, DONE, "read after the ring reset");
      if (frame.rdata == 64'h9999_AAAA_BBBB_CCCC)
        void'(model.access(1, reg_address(REG_MATCH + 4), frame.rdata, value, ignored));
      else if (frame.rdata != old_value)
        fail($sformatf("register after a cut write %h, neither old %h nor new", frame.rdata, old_value));
      if (frame.rdata == old_value)
        $display("NOTE cut write not executed");
      else
        $display("NOTE cut write executed");

      // Words outside any frame pass on; decoding starts at the next header
      for (int k = 0; k < 6; k++) begin
        ring_word_t word;
        word.valid = 1;
        word.first = 0;
        word.data = (k == 0) ? 16'h0201 : 16'($urandom);
        word.frame = -1;
        word.role = ROLE_PASS;
        word.start = 0;
        ring_queue.push_back(word);
      end
      post(0, reg_address(REG_ID), '0, 4);
      settle();

      // Acquisition goes on through a ring reset
      setup_store_all();
      write_matcher(0, 32'h3F, 32'h3F, 32'h0);
      for (int lane = 0; lane < 8; lane++) begin
        write_map(lane, 8'hFE, map_to(0));
        write_map(lane, 8'hFF, map_to(lane == 7 ? 2 : 0));
      end
      write_state(2, 0, 0, 1, 1, 0);
      settle();
      ready_percent = 100;
      toggle_percent = 50;
      valid_percent = 100;
      arm();
      stream_budget = -1;
      stream_on = 1;
      cycles(150);
      frame = push_frame(NODE_ID, 1, 4, reg_address(REG_ID), '0);
      while (frame.start_time == FOREVER)
        @(negedge ring_clk);
      ring_cycles(1);
      #5.0;
      ring_reset_pulse(8);
      read_after_ring_reset(REG_ID, frame);
      judge(frame);
      cycles(150);
      stop_and_drain();

      // Ring reset in the middle of a drain
      arm();
      stream(200);
      ready_percent = 20;
      quiet();
      if (model.seq == ACQUIRING)
        send_command(CMD_STOP, DONE);
      cycles(30);
      ring_reset_pulse(3);
      read_after_ring_reset(REG_ID, frame);
      judge(frame);
      wait_drain();
      check_after_drain();
    endtask

    // Groups of all zeros store nothing; ch0 high stores its sample
    task setup_gap();
      write_matcher(0, 32'h1, 32'h1, 32'h0);
      quiet_matchers(1);
      for (int lane = 0; lane < 8; lane++) begin
        write_map(lane, 8'hFE, map_to(0));
        write_map(lane, 8'hFF, map_to(1));
      end
      write_state(0, 0, 0, 0, 0, 0);
      write_state(1, 0, 0, 1, 0, 0);
      write_start(0);
      settle();
    endtask

    // A stored, a gap longer than the delta field, then B, in a wrapped buffer
    task test_gap();
      longint gap;
      longint started;

      gap = MAX_DELTA + 2;
      void'($value$plusargs("gap=%d", gap));
      setup_gap();
      ready_percent = 100;
      arm();
      sparse_groups(300, 30);
      push_group(group_bits(8'h10, 8'h00, 8'h00));
      wait_slots();
      if (model.written <= DEPTH)
        fail("testbench: buffer not wrapped ahead of the gap");

      started = cycle;
      gap_left = gap;
      while (gap_left > 0)
        @(negedge clk);
      $display("NOTE gap of %0d groups took %0d cycles", gap, cycle - started);

      push_group(group_bits(8'h81, 8'h00, 8'h00));
      sparse_groups(5, 30);
      wait_slots();
      stop_and_drain();
      if (drained.size() != DEPTH)
        fail($sformatf("gap run drained %0d entries", drained.size()));
    endtask

    task test_random();
      bit [63:0] value;
      int        rounds;

      rounds = 5;
      for (int round = 0; round < rounds; round++) begin
        int active;
        int used;
        active = 1 + $urandom_range(3);
        used = 6 + $urandom_range(model.state_count - 6);
        random_matchers(active);
        random_maps(active, 30 + $urandom_range(50), used);
        for (int s = 0; s < model.state_count; s++)
          write_state(s, random_timeout(), $urandom_range(used - 1), $urandom_range(99) < 55,
                      $urandom_range(99) < 12, $urandom_range(99) < 5);
        write_start($urandom_range(used - 1));
        settle();
        for (int k = 0; k < 4; k++)
          post(0, reg_address(REG_STATE + $urandom_range(model.state_count - 1)), '0, 1 + $urandom_range(3));
        post(0, map_address($urandom_range(7), active_code(active, $urandom_range((1 << active) - 1))), '0, 4);
        post(0, reg_address(REG_MATCH + $urandom_range(15)), '0, 1 + $urandom_range(3));
        settle();

        ready_percent = ($urandom_range(2) == 0) ? 100 : 20 + $urandom_range(70);
        ready_burst = $urandom_range(1);
        toggle_percent = 5 + $urandom_range(40);
        valid_percent = 50 + $urandom_range(50);
        arm();

        stream(300 + $urandom_range(300));
        if (model.seq == ACQUIRING) begin
          quiet();
          read_register(REG_STATUS, value);
          read_register(REG_TRIG_TIME, value);
          read_register(REG_LAST_TIME, value);
          stream(300 + $urandom_range(300));
        end
        stop_and_drain();
      end
    endtask

    // Main sequence

    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      if (test_name == "gap")
        watchdog_ns = 4.0e8;
      log_state(0.0, 0.0, IDLE);

      // Both resets from time zero
      cycles(4);
      checks_on = 1;
      ring_cycles(2);
      ring_checks_on = 1;
      set_ring_reset(1);
      ring_cycles(3);
      ring_quiet = 0;
      @(negedge clk);
      #1.7;
      set_core_reset(1);
      reset_tail = 10;
      cycles(12);

      // N_STATES from ID
      begin
        ring_frame frame;
        frame = push_frame(NODE_ID, 1, 4, reg_address(REG_ID), '0);
        ring_wait(frame);
        if (frame.rdata[39:32] < 10 || frame.rdata[39:32] > 16)
          fail($sformatf("ID gives %0d states", frame.rdata[39:32]));
        else
          model.state_count = frame.rdata[39:32];
        judge(frame);
        $display("NOTE N_STATES %0d", model.state_count);
      end

      case (test_name)
        "workload":   test_workload();
        "directed":   test_directed();
        "wrap":       test_wrap();
        "drain":      test_drain();
        "ring":       test_ring();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "selftest":   test_self_test();
        "matchers":   test_matchers();
        "edges":      test_edge_terms();
        "random":     test_random();
        "gap":        test_gap();
        "abort_drain":   test_abort_drain();
        "read_frames":   test_read_frames();
        "request_reset": test_request_reset();
        "map_reset":     test_map_reset();
        default:      fail($sformatf("no test named %s", test_name));
      endcase

      cycles(20);
      if (trig_queue.size() > 0)
        fail("trigger still due at the end");
      if (drain_queue.size() > 0)
        fail("entries still due at the end");
      if (trig_seen > 0)
        $display("FIGURE trigger_latency_cycles %0d", trig_latency_max);
      if (settling_retries > 0)
        $display("NOTE %0d retries right after a ring reset", settling_retries);
      $display("NOTE %0d groups processed, %0d entries transferred, %0d cycles", groups_processed, transfers, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  endclass

  tseq_bench bench = new();

  always @(negedge clk) begin
    bench.core_step();
    smp_valid = bench.drive_valid;
    smp_data = bench.drive_data;
    cap_ready = bench.drive_ready;
  end

  always @(negedge ring_clk) begin
    bench.ring_step();
    ring_in_valid = bench.drive_word.valid;
    ring_in_first = bench.drive_word.first;
    ring_in_data = bench.drive_word.data;
  end

  always @(bench.resets_changed) begin
    rst_n = bench.core_reset_n;
    ring_rst_n = bench.ring_reset_n;
    test_mode = bench.test_mode_on;
  end

  initial bench.main();

  // Watchdog
  initial begin
    #1.0;
    while ($realtime < bench.watchdog_ns)
      #(bench.watchdog_ns - $realtime);
    bench.fail("watchdog");
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
