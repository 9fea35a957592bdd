// Reference model of the trigger sequencer

package tseq_model_pkg;

  localparam int     STATE_COUNT = 16;
  localparam int     DEPTH       = 256;
  localparam longint MAX_DELTA   = 64'd16777215;
  localparam bit [31:0] ID_VALUE = 32'h54534551;

  // Self-test cycles, counted from the cycle in which the start is executed:
  // the last operation, and the cycle that sets done or aborted
  localparam int TEST_LAST_OP = 5122;
  localparam int TEST_END     = 5127;

  // Sequencer states
  localparam int IDLE      = 0;
  localparam int ACQUIRING = 1;
  localparam int FLUSHING  = 2;
  localparam int DRAINING  = 3;
  localparam int TESTING   = 4;

  // Status codes
  localparam int DONE    = 1;
  localparam int REFUSED = 2;
  localparam int RETRY   = 3;
  localparam int ERROR   = 4;

  // Register indexes
  localparam bit [7:0] REG_ID        = 8'h00;
  localparam bit [7:0] REG_COMMAND   = 8'h01;
  localparam bit [7:0] REG_STATUS    = 8'h02;
  localparam bit [7:0] REG_TRIG_TIME = 8'h03;
  localparam bit [7:0] REG_LAST_TIME = 8'h04;
  localparam bit [7:0] REG_START     = 8'h05;
  localparam bit [7:0] REG_MATCH     = 8'h10;
  localparam bit [7:0] REG_STATE     = 8'h40;

  // Command bits
  localparam bit [63:0] CMD_ARM   = 64'h1;
  localparam bit [63:0] CMD_STOP  = 64'h2;
  localparam bit [63:0] CMD_ABORT = 64'h4;
  localparam bit [63:0] CMD_TEST  = 64'h8;

  typedef bit [287:0] entry_queue_t [$];
  typedef longint     time_queue_t [$];

  typedef struct packed {
    bit            processed;
    bit [3:0]      start;
    bit [7:0][7:0] events;
    bit [7:0][3:0] states;
    bit [7:0]      mask;
    bit            trigger;
    bit [2:0]      trigger_pos;
    bit            stop;
    bit [2:0]      stop_pos;
    bit [3:0]      next_start;
    bit            marker;
    bit            entry;
    longint        group;
  } group_result_t;

  class tseq_model;

    // N_STATES of the design, read from ID
    int state_count = STATE_COUNT;

    // Configuration registers
    bit [31:0] care      [8];
    bit [31:0] level     [8];
    bit [31:0] edge_mask [8];
    bit [23:0] timeout   [STATE_COUNT];
    bit [3:0]  target    [STATE_COUNT];
    bit        store     [STATE_COUNT];
    bit        trigger   [STATE_COUNT];
    bit        stop      [STATE_COUNT];
    bit [3:0]  start;

    // Maps, known only where written since the last self-test or core reset
    bit [63:0] map_word  [8][256];
    bit        map_known [8][256];
    bit        map_unknown_used;

    // Set by a core reset until every map word has been written again
    bit        maps_lost;
    bit        map_rewritten [8][256];
    int        rewritten;

    // Sequencer
    int        seq;
    bit [31:0] previous;
    bit [3:0]  current;
    bit [23:0] dwell;
    longint    group;
    bit        triggered;
    bit [47:0] trig_time;
    bit [2:0]  trig_pos;
    bit        trig_has_entry;
    bit        trig_stored;
    longint    trig_serial;

    // Capture buffer; arm restarts the write pointer at index 0
    bit [287:0] buffer [DEPTH];
    longint     buffer_group [DEPTH];
    longint     written;
    longint     last_group;
    bit [47:0]  last_time;
    bit         last_time_known;

    // Self-test flags
    bit        test_done;
    bit        test_done_known;
    bit        test_aborted;
    bit [12:0] test_fail;

    // At power-up the testbench writes only the map words that it uses
    function new();
      core_reset();
      maps_lost = 0;
    endfunction

    // The macros hold random words after a core reset. Our copies get other
    // random words, so that processing with a map that was not written again
    // differs from the design as well as being flagged.
    function void forget_maps();
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < 256; entry++) begin
          map_word[lane][entry] = {$urandom, $urandom};
          map_known[lane][entry] = 0;
          map_rewritten[lane][entry] = 0;
        end
      maps_lost = 1;
      rewritten = 0;
    endfunction

    function void core_reset();
      forget_maps();
      for (int m = 0; m < 8; m++) begin
        care[m] = '0;
        level[m] = '0;
        edge_mask[m] = '0;
      end
      for (int s = 0; s < STATE_COUNT; s++) begin
        timeout[s] = '0;
        target[s] = '0;
        store[s] = 0;
        trigger[s] = 0;
        stop[s] = 0;
      end
      start = '0;
      seq = IDLE;
      previous = '0;
      current = '0;
      dwell = '0;
      group = 0;
      triggered = 0;
      trig_time = '0;
      trig_pos = '0;
      trig_has_entry = 0;
      trig_stored = 0;
      trig_serial = 0;
      written = 0;
      last_group = 0;
      last_time = '0;
      last_time_known = 1;
      test_done = 0;
      test_done_known = 1;
      test_aborted = 0;
      test_fail = '0;
    endfunction

    function void arm();
      seq = ACQUIRING;
      current = start;
      dwell = '0;
      group = 0;
      triggered = 0;
      trig_time = '0;
      trig_pos = '0;
      trig_has_entry = 0;
      trig_stored = 0;
      trig_serial = 0;
      written = 0;
      last_group = 0;
      last_time_known = 0;
    endfunction

    function bit [7:0] event_code(bit [31:0] x, bit [31:0] prior);
      bit [7:0] code;
      for (int m = 0; m < 8; m++) begin
        bit [31:0] hit;
        hit = ~care[m] | (~(x ^ level[m]) & (~edge_mask[m] | (x ^ prior)));
        code[m] = &hit;
      end
      return code;
    endfunction

    function void write_entry(bit [287:0] entry);
      buffer[written % DEPTH] = entry;
      buffer_group[written % DEPTH] = group;
      written++;
    endfunction

    // One valid group at the west pins
    function group_result_t process(bit [255:0] data);
      group_result_t result;
      bit [31:0] prior;
      bit [3:0]  state;
      int        stop_at;

      result = '0;
      result.group = group;

      if (seq == ACQUIRING) begin
        result.processed = 1;
        result.start = current;

        // States after each sample
        prior = previous;
        state = current;
        for (int i = 0; i < 8; i++) begin
          bit [31:0] x;
          bit [7:0]  code;
          x = data[32*i +: 32];
          code = event_code(x, prior);
          if (!map_known[i][code])
            map_unknown_used = 1;
          state = map_word[i][code][4*state +: 4];
          result.events[i] = code;
          result.states[i] = state;
          prior = x;
        end

        // Actions
        stop_at = 8;
        for (int i = 7; i >= 0; i--)
          if (stop[result.states[i]])
            stop_at = i;
        for (int i = 0; i < 8; i++)
          if (i <= stop_at && store[result.states[i]])
            result.mask[i] = 1;
        if (!triggered)
          for (int i = 0; i < 8; i++)
            if (i <= stop_at && trigger[result.states[i]] && !result.trigger) begin
              result.trigger = 1;
              result.trigger_pos = 3'(i);
            end
        if (stop_at < 8) begin
          result.stop = 1;
          result.stop_pos = 3'(stop_at);
        end

        // Timeout
        if (state == current) begin
          dwell = dwell + 1;
          if (timeout[current] != 0 && dwell == timeout[current]) begin
            current = target[current];
            dwell = '0;
          end
        end else begin
          current = state;
          dwell = '0;
        end
        result.next_start = current;

        // Capture
        if (result.mask != 0) begin
          if (group - last_group > MAX_DELTA) begin
            write_entry({8'h00, 24'h0, 160'h0, 48'(group * 8), 48'(last_group * 8)});
            result.marker = 1;
          end
          if (result.trigger) begin
            trig_has_entry = 1;
            trig_serial = written;
          end
          write_entry({result.mask, (result.marker ? 24'h0 : 24'(group - last_group)), data});
          result.entry = 1;
          last_group = group;
          last_time = 48'(group * 8);
          last_time_known = 1;
        end

        if (result.trigger) begin
          triggered = 1;
          trig_pos = result.trigger_pos;
          trig_time = 48'(group * 8 + longint'(result.trigger_pos));
          trig_stored = result.mask[result.trigger_pos];
        end

        group++;
        if (result.stop)
          seq = DRAINING;
      end

      previous = data[255:224];
      return result;
    endfunction

    function int entry_count();
      return (written > DEPTH) ? DEPTH : int'(written);
    endfunction

    // Entries in drain order, oldest first
    function entry_queue_t drain_list();
      entry_queue_t entries;
      int count;
      count = entry_count();
      for (int k = 0; k < count; k++)
        entries.push_back(buffer[(written - count + k) % DEPTH]);
      return entries;
    endfunction

    // Group timestamp of each entry in drain order
    function time_queue_t drain_times();
      time_queue_t times;
      int count;
      count = entry_count();
      for (int k = 0; k < count; k++)
        times.push_back(buffer_group[(written - count + k) % DEPTH] * 8);
      return times;
    endfunction

    function bit trig_lost();
      if (!triggered)
        return 0;
      if (!trig_stored)
        return 1;
      return (written - trig_serial - 1) >= DEPTH;
    endfunction

    function void status(output bit [63:0] value, output bit [63:0] care_bits);
      value = '0;
      care_bits = '1;
      value[2:0] = 3'(seq);
      value[3] = triggered;
      value[4] = trig_lost();
      value[8] = test_done;
      care_bits[8] = test_done_known;
      value[9] = test_aborted;
      value[28:16] = test_fail;
      value[40:32] = 9'(entry_count());
      // Trigger entry is checked on its own
      care_bits[55:48] = '0;
    endfunction

    // Trigger entry field; not defined when the trigger's group stored nothing
    function bit trig_entry_ok(bit [7:0] seen);
      if (!triggered)
        return seen == 0;
      if (!trig_has_entry)
        return 1;
      return seen == 8'(trig_serial % DEPTH);
    endfunction

    function bit [63:0] state_register(int s);
      bit [63:0] value;
      value = '0;
      value[23:0] = timeout[s];
      value[27:24] = target[s];
      value[32] = store[s];
      value[33] = trigger[s];
      value[34] = stop[s];
      return value;
    endfunction

    // Register read value and the bits that are checked
    function bit read_register(bit [7:0] index, output bit [63:0] value, output bit [63:0] care_bits);
      value = '0;
      care_bits = '1;
      if (index == REG_ID) begin
        value[31:0] = ID_VALUE;
        value[39:32] = 8'(state_count);
      end else if (index == REG_COMMAND) begin
        value = '0;
      end else if (index == REG_STATUS) begin
        status(value, care_bits);
      end else if (index == REG_TRIG_TIME) begin
        value[47:0] = trig_time;
        value[50:48] = trig_pos;
      end else if (index == REG_LAST_TIME) begin
        value[47:0] = last_time;
        // Not defined from arm until the first entry
        if (!last_time_known)
          care_bits = '0;
      end else if (index == REG_START) begin
        value[3:0] = start;
      end else if (index >= REG_MATCH && index < REG_MATCH + 16) begin
        int m;
        m = (index - REG_MATCH) / 2;
        if (index[0] == 0)
          value = {level[m], care[m]};
        else
          value[31:0] = edge_mask[m];
      end else if (index >= REG_STATE && index < REG_STATE + state_count) begin
        value = state_register(index - REG_STATE);
      end else begin
        return 0;
      end
      return 1;
    endfunction

    function bit writable(bit [7:0] index);
      return index == REG_START
          || (index >= REG_MATCH && index < REG_MATCH + 16)
          || (index >= REG_STATE && index < REG_STATE + state_count);
    endfunction

    function void write_register(bit [7:0] index, bit [63:0] data);
      if (index == REG_START) begin
        start = data[3:0];
      end else if (index >= REG_MATCH && index < REG_MATCH + 16) begin
        int m;
        m = (index - REG_MATCH) / 2;
        if (index[0] == 0) begin
          care[m] = data[31:0];
          level[m] = data[63:32];
        end else begin
          edge_mask[m] = data[31:0];
        end
      end else begin
        int s;
        s = index - REG_STATE;
        timeout[s] = data[23:0];
        target[s] = data[27:24];
        store[s] = data[32];
        trigger[s] = data[33];
        stop[s] = data[34];
      end
    endfunction

    function void start_test();
      seq = TESTING;
      test_done = 0;
      test_done_known = 1;
      test_aborted = 0;
      test_fail = '0;
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < 256; entry++)
          map_known[lane][entry] = 0;
    endfunction

    function void finish_test();
      seq = IDLE;
      test_done = 1;
      test_done_known = 1;
    endfunction

    // Abort executed the given number of cycles after the self-test start
    function void abort_test_at(longint cycles_after);
      if (cycles_after > TEST_LAST_OP) begin
        finish_test();
        return;
      end
      seq = IDLE;
      test_done = 0;
      test_done_known = 1;
      test_aborted = 1;
    endfunction

    function void drain_finished();
      seq = IDLE;
    endfunction

    // One ring access as the core executes it in the present state
    function int access(bit write, bit [15:0] address, bit [63:0] data,
                        output bit [63:0] rdata, output bit [63:0] rcare);
      rdata = '0;
      rcare = '1;

      // Map words
      if (address[15]) begin
        int lane;
        int entry;
        if (address[14:11] != 0)
          return ERROR;
        lane = address[10:8];
        entry = address[7:0];
        if (seq != IDLE)
          return REFUSED;
        if (write) begin
          map_word[lane][entry] = data;
          map_known[lane][entry] = 1;
          if (!map_rewritten[lane][entry]) begin
            map_rewritten[lane][entry] = 1;
            rewritten++;
            if (rewritten == 8 * 256)
              maps_lost = 0;
          end
        end else begin
          rdata = map_word[lane][entry];
          if (!map_known[lane][entry])
            rcare = '0;
        end
        return DONE;
      end

      // Registers
      if (address[14:8] != 0)
        return ERROR;
      if (!write) begin
        if (!read_register(address[7:0], rdata, rcare))
          return ERROR;
        return DONE;
      end
      if (address[7:0] == REG_COMMAND)
        return command(data);
      if (!writable(address[7:0]))
        return ERROR;
      if (seq != IDLE)
        return REFUSED;
      write_register(address[7:0], data);
      return DONE;
    endfunction

    function int command(bit [63:0] data);
      if (data != CMD_ARM && data != CMD_STOP && data != CMD_ABORT && data != CMD_TEST)
        return ERROR;
      if (data == CMD_ARM) begin
        if (seq != IDLE)
          return REFUSED;
        arm();
      end else if (data == CMD_STOP) begin
        if (seq == ACQUIRING)
          seq = DRAINING;
      end else if (data == CMD_ABORT) begin
        if (seq == TESTING) begin
          test_aborted = 1;
          test_done_known = 0;
        end
        seq = IDLE;
      end else begin
        if (seq != IDLE)
          return REFUSED;
        start_test();
      end
      return DONE;
    endfunction

  endclass

endpackage
