diff -ruN a/rtl/tseq_state.sv b/rtl/tseq_state.sv
--- a/rtl/tseq_state.sv
+++ b/rtl/tseq_state.sv
@@ -1,7 +1,8 @@
 // Sequencer state loop. The state register selects, in every lane, the
 // prefix map entry of the group's start state, which gives the state after
 // each sample. The per-sample actions, the timeout and the next start state
-// follow in the same cycle, and the trigger register one cycle later.
+// follow in the same cycle, and the trigger register one cycle later; it
+// holds each trigger on the north pins for two cycles.
 
 module tseq_state #(
   parameter int N_STATES = 16
@@ -288,14 +289,24 @@
     grp_ts <= ts;
   end
 
-  // Trigger register at the north pins
+  // Trigger register at the north pins. Each trigger holds trig_out high for
+  // two cycles and trig_sample at its position in both; trig_hold marks the
+  // second cycle. Two triggers are never closer than two cycles (see the
+  // interface description, trigger outputs), so a pulse is never cut short.
+  logic trig_hold;
+  logic trig_first;
+
+  assign trig_first = trig_out & ~trig_hold;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trig_out <= 1'b0;
       trig_sample <= 3'd0;
+      trig_hold <= 1'b0;
     end else begin
-      trig_out <= grp_trig;
-      trig_sample <= grp_trig_pos;
+      trig_out <= grp_trig | trig_first;
+      trig_sample <= trig_first ? trig_sample : grp_trig_pos;
+      trig_hold <= trig_first;
     end
   end
 
diff -ruN a/tb/tseq_tb.sv b/tb/tseq_tb.sv
--- a/tb/tseq_tb.sv
+++ b/tb/tseq_tb.sv
@@ -12,6 +12,7 @@
   localparam int      ROLE_DATA   = 2;
   localparam realtime FOREVER     = 1.0e15;
   localparam int      LATENCY     = 8;
+  localparam int      PULSE       = 2;
 
   // Clocks and resets
   logic clk        = 0;
@@ -235,6 +236,8 @@
     trig_expect_t trig_queue [$];
     int           trig_seen = 0;
     int           trig_latency_max = 0;
+    int           pulse_cycle = 0;
+    bit [2:0]     pulse_position = '0;
 
     entry_queue_t drain_queue;
     entry_queue_t drained;
@@ -260,10 +263,27 @@
       drive_sample();
     endfunction
 
+    // Every trigger holds trig_out high for PULSE cycles, the first one
+    // LATENCY cycles after its group, with its position on trig_sample
     function void check_trigger();
-      if (trig_out === 1'b1) begin
+      bit due;
+
+      // A pulse must end before the next one starts, or the two merge
+      due = trig_queue.size() > 0 && cycle - trig_queue[0].cycle == LATENCY;
+      if (due && pulse_cycle > 0 && pulse_cycle < PULSE)
+        fail($sformatf("trigger at sample %0d due in cycle %0d of the previous pulse", trig_queue[0].position, pulse_cycle + 1));
+
+      if (trig_out === 1'b1 && pulse_cycle > 0 && pulse_cycle < PULSE) begin
+        pulse_cycle++;
+        if (trig_sample !== pulse_position)
+          fail($sformatf("trig_sample %0d in cycle %0d of the pulse, expected %0d", trig_sample, pulse_cycle, pulse_position));
+      end else if (trig_out === 1'b1) begin
         if (trig_queue.size() == 0) begin
-          fail($sformatf("trig_out high with no trigger due (trig_sample %0d)", trig_sample));
+          if (pulse_cycle == PULSE)
+            fail($sformatf("trig_out high for more than %0d cycles (trig_sample %0d)", PULSE, trig_sample));
+          else
+            fail($sformatf("trig_out high with no trigger due (trig_sample %0d)", trig_sample));
+          pulse_position = trig_sample;
         end else begin
           int latency;
           latency = int'(cycle - trig_queue[0].cycle);
@@ -274,14 +294,19 @@
             fail($sformatf("trigger latency %0d cycles, expected %0d", latency, LATENCY));
           if (trig_sample !== trig_queue[0].position)
             fail($sformatf("trig_sample %0d, expected %0d", trig_sample, trig_queue[0].position));
+          pulse_position = trig_queue[0].position;
           void'(trig_queue.pop_front());
         end
+        pulse_cycle = 1;
       end else begin
         if (trig_out !== 1'b0)
           fail("trig_out unknown");
+        if (pulse_cycle > 0 && pulse_cycle < PULSE)
+          fail($sformatf("trig_out high for %0d cycle, expected %0d (trigger at sample %0d)", pulse_cycle, PULSE, pulse_position));
+        pulse_cycle = 0;
         if (trig_sample !== 3'd0)
           fail($sformatf("trig_sample %0d while trig_out is low", trig_sample));
-        if (trig_queue.size() > 0 && cycle - trig_queue[0].cycle == LATENCY)
+        if (due)
           fail($sformatf("trig_out low at latency %0d (trigger at sample %0d)", LATENCY, trig_queue[0].position));
         if (trig_queue.size() > 0 && cycle - trig_queue[0].cycle > LATENCY + 16) begin
           fail("trigger never came");
@@ -1130,6 +1155,20 @@
       valid_percent = 70;
       stream(400);
       stop_and_drain();
+
+      // A trigger at each sample position, in the group just ahead of a stop
+      setup_edges(1);
+      for (int position = 0; position < 8; position++) begin
+        arm();
+        push_group(group_bits(8'h00, 8'h00, 8'h00));
+        push_group(group_bits(8'h01 << position, 8'h00, 8'h00));
+        push_group(group_bits(8'h00, 8'h01, 8'h00));
+        wait_slots();
+        if (!model.triggered || model.trig_pos != position || model.seq == ACQUIRING)
+          fail($sformatf("testbench: trigger at sample %0d and a stop expected", position));
+        wait_drain();
+        check_after_drain();
+      end
     endtask
 
     // Event 0 stores, event 1 triggers; the rest match always
@@ -1819,6 +1858,7 @@
       core_in_reset = 1;
       model.core_reset();
       trig_queue.delete();
+      pulse_cycle = 0;
       drain_queue.delete();
       drain_active = 0;
       link_limit = -1;
@@ -1827,8 +1867,8 @@
       #0.5;
       if (cap_valid !== 1'b0)
         fail("cap_valid still high in core reset");
-      if (trig_out !== 1'b0)
-        fail("trig_out high in core reset");
+      if (trig_out !== 1'b0 || trig_sample !== 3'd0)
+        fail($sformatf("trig_out %b, trig_sample %0d in core reset", trig_out, trig_sample));
     endtask
 
     // Core reset between clock edges
@@ -1999,6 +2039,47 @@
       test_request_reset();
       test_map_reset();
       test_acquiring_reset();
+      test_pulse_reset();
+    endtask
+
+    // Core reset in each cycle of a trigger pulse; both outputs fall with
+    // rst_n, and the rest of the pulse never comes
+    task test_pulse_reset();
+      for (int cut = 1; cut <= PULSE; cut++) begin
+        int      position;
+        longint  limit;
+
+        position = 2 * cut + 1;
+        if (model.maps_lost)
+          load_maps(map_to(0));
+        write_matcher(0, 32'h1, 32'h1, 32'h0);
+        quiet_matchers(1);
+        for (int lane = 0; lane < 8; lane++) begin
+          write_map(lane, 8'hFE, map_to(0));
+          write_map(lane, 8'hFF, map_to(1));
+        end
+        write_state(0, 0, 0, 0, 0, 0);
+        write_state(1, 0, 0, 1, 1, 0);
+        write_start(0);
+        settle();
+        arm();
+        push_group(group_bits(8'h00, 8'h00, 8'h00));
+        push_group(group_bits(8'h01 << position, 8'h00, 8'h00));
+
+        // Just after the check of the pulse's cycle, well before the next rising edge
+        limit = cycle + 40;
+        while (pulse_cycle != cut && cycle < limit) begin
+          @(negedge clk);
+          #0.1;
+        end
+        #1.2;
+        if (trig_out !== 1'b1 || trig_sample !== 3'(position) || pulse_cycle != cut)
+          fail($sformatf("testbench: no pulse in its cycle %0d for the core reset", cut));
+        core_reset_now();
+        cycles(3);
+        core_reset_release(1.3);
+        cycles(20);
+      end
     endtask
 
     // Arm met by a short core reset after the core ran it and before the
@@ -2376,6 +2457,8 @@
       void'($urandom(seed));
       if (test_name == "gap")
         watchdog_ns = 4.0e8;
+      if (test_name == "core_reset")
+        watchdog_ns = 7.0e6;
       log_state(0.0, 0.0, IDLE);
 
       // Both resets from time zero
