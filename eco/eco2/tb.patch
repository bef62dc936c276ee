--- a/tb/ilv_ref_model.sv
+++ b/tb/ilv_ref_model.sv
@@ -7,6 +7,10 @@
   localparam int SKID_ENTRIES = 2;
   localparam int OUTPUT_ENTRIES = 2;
 
+  // REVISION, from release 1.3
+  localparam bit [5:0] REVISION_ADDRESS = 6'h07;
+  localparam bit [31:0] REVISION = 32'h0000_0001;
+
   // Address mapping
 
   function automatic bit [2:0] residue_eight(bit [47:0] addr);
--- a/tb/shimmy_ilv_tb.sv
+++ b/tb/shimmy_ilv_tb.sv
@@ -191,6 +191,7 @@
   bit lane_hold[LANES] = '{default: 1'b0};
   int load_ready_pct[LANES] = '{default: 100};
   bit load_block[LANES] = '{default: 1'b0};
+  bit load_keep_last[LANES] = '{default: 1'b0};
 
   typedef struct {
     longint due;
@@ -226,6 +227,56 @@
     request_waiting = '0;
   endtask
 
+  // Clamp edges at the ports. The closed clamps hold every output of channels 4 to 7 at 0. While
+  // they are open and no request is offered, the row and tag outputs of those channels are
+  // undefined. They show an earlier request there, and the hold-off test first fills every
+  // channel's output entries so that they never read all 0. In a switch to four banks, once the
+  // slice has drained, the edge C at which the clamps close is therefore the last edge whose cycle
+  // still shows a row or tag that is not 0. In a switch to eight banks the first cycle that shows
+  // one is the one after the edge O at which they open. The drain edge D is not seen at the ports,
+  // so the test checks the cycles that end at C and at O + 1, where the ready must be low.
+  bit watch_clamps = 1'b0;
+  bit region_shown_last = 1'b0;
+  bit [3:0] rsp_ready_last = '0;
+  int clamp_edges_seen = 0;
+  int unowed_taken = 0;
+  bit count_bist_takes = 1'b0;
+  int bist_takes = 0;
+
+  function automatic bit region_rows_clamped();
+    return mem_req_row[255:128] === 128'd0 && mem_req_tag[71:36] === 36'd0;
+  endfunction
+
+  task automatic watch_clamp_edges();
+    bit shown;
+    shown = !region_rows_clamped();
+    if (switch_busy && !model.target_mode() && req_ready == 4'd0 && model.outstanding() == 0 && region_shown_last && !shown) begin
+      clamp_edges_seen++;
+      if (rsp_ready_last != 4'd0)
+        fail($sformatf("mem_rsp_ready %b on channels 7..4 in the cycle before the clamps close (edge C = cycle %0d)",
+                       rsp_ready_last, cycle - 1));
+    end
+    if (switch_busy && !model.target_mode() && clamp_edges_seen > 0 && !shown &&
+        (mem_rsp_ready[7:4] != 4'd0 || mem_req_valid[7:4] != 4'd0))
+      fail($sformatf("mem_rsp_ready %b mem_req_valid %b on channels 7..4 after the clamps closed",
+                     mem_rsp_ready[7:4], mem_req_valid[7:4]));
+    if (switch_busy && model.target_mode() && !region_shown_last && shown) begin
+      clamp_edges_seen++;
+      if (mem_rsp_ready[7:4] != 4'd0 || rsp_ready_last != 4'd0)
+        fail($sformatf("mem_rsp_ready %b on channels 7..4 in the cycle after the clamps open, %b before (edge O = cycle %0d)",
+                       mem_rsp_ready[7:4], rsp_ready_last, cycle - 1));
+    end
+    region_shown_last = shown;
+    rsp_ready_last = mem_rsp_ready[7:4];
+
+    for (int channel = 4; channel < BANKS; channel++)
+      if (rsp_taken[channel] && mem_rsp_tag[channel*9 + 8] == 1'b1) begin
+        unowed_taken++;
+        if (count_bist_takes)
+          bist_takes++;
+      end
+  endtask
+
   // Core-domain checks, at every rising clk edge
   task automatic core_sample();
     string message;
@@ -336,6 +387,11 @@
     // Closed clamps hold the switched channels at zero
     if (!model.eight_banks && !switch_busy && (mem_req_valid[7:4] != 4'd0 || mem_rsp_ready[7:4] != 4'd0))
       fail($sformatf("four-bank mode: mem_req_valid %b mem_rsp_ready %b on channels 7..4", mem_req_valid[7:4], mem_rsp_ready[7:4]));
+    if (!model.eight_banks && !switch_busy && !region_rows_clamped())
+      fail($sformatf("four-bank mode: mem_req_row %h mem_req_tag %h on channels 7..4", mem_req_row[255:128], mem_req_tag[71:36]));
+
+    if (watch_clamps)
+      watch_clamp_edges();
   endtask
 
   // Core-domain stimulus, at every falling clk edge
@@ -352,7 +408,8 @@
         req_valid[lane] = 1'b1;
         req_addr[lane*48 +: 48] = lane_stream[lane][0];
       end
-      load_ready[lane] = !load_block[lane] && engine_chance(load_ready_pct[lane]);
+      load_ready[lane] = !load_block[lane] && !(load_keep_last[lane] && model.lane_outstanding(lane) <= 1) &&
+                         engine_chance(load_ready_pct[lane]);
     end
 
     for (int channel = 0; channel < BANKS; channel++) begin
@@ -1171,8 +1228,11 @@
     reg_access(1'b1, REG_ID, 32'h0, unused);
     check_register(REG_ID, ID_VALUE, "ID after a write");
     check_register(REG_BIST, 32'd0, "BIST register");
-    reg_access(1'b1, 6'h07, 32'h0, unused);
-    check_register(6'h07, 32'd0, "unmapped register");
+    check_register(REVISION_ADDRESS, REVISION, "REVISION");
+    reg_access(1'b1, REVISION_ADDRESS, 32'h0, unused);
+    check_register(REVISION_ADDRESS, REVISION, "REVISION after a write");
+    reg_access(1'b1, 6'h08, 32'h0, unused);
+    check_register(6'h08, 32'd0, "unmapped register");
     check_register(6'h3f, 32'd0, "unmapped register");
     check_register(REG_CTRL, 32'd1, "CTRL");
     write_mode(1'b1);
@@ -1473,6 +1533,187 @@
     check_status("after a core reset");
   endtask
 
+  // Hold-off around the clamp changes. Only lanes 0 and 1 carry loads, and lanes 2 and 3 stay
+  // idle for the whole test, so every tag of theirs is unowed and none of their slots is reused
+  // while such a return waits, even through four-bank mode.
+  localparam int TRAIN = 16;
+
+  task automatic add_holdoff_traffic(int count);
+    for (int lane = 0; lane < 2; lane++)
+      for (int i = 0; i < count; i++)
+        lane_stream[lane].push_back(traffic_address(20, 0, 0));
+  endtask
+
+  // Unowed returns offered back to back on one channel, for lane 2 or 3
+  task automatic unowed_train(int channel);
+    for (int i = 0; i < TRAIN; i++)
+      channel_inject[channel].push_back('{due: 0, tag: {2'(2 + channel % 2), 7'(stimulus_random())},
+                                          data: {stimulus_random(), stimulus_random()}});
+  endtask
+
+  function automatic bit last_loads_waiting();
+    for (int lane = 0; lane < 2; lane++)
+      if (model.lane_outstanding(lane) != 1 || !model.lane_loads[lane][0].returned || load_valid[lane] !== 1'b1)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic int unowed_waiting();
+    int waiting;
+    waiting = 0;
+    for (int channel = 4; channel < BANKS; channel++)
+      waiting += channel_inject[channel].size() + int'(mem_rsp_valid[channel]);
+    return waiting;
+  endfunction
+
+  // A switch (kind 0 to four banks, 1 to eight) or a BIST run (kind 2) under traffic. Lanes 0
+  // and 1 keep their last load until step 0, so the slice drains at a known edge, and each
+  // train's first return can be taken that many steps after the last load is delivered. Steps
+  // may be negative.
+  task automatic holdoff_access(int kind, int channel_a, int offset_a, int channel_b, int offset_b);
+    int first;
+    int last;
+    int waited;
+
+    clamp_edges_seen = 0;
+    load_keep_last[0] = 1'b1;
+    load_keep_last[1] = 1'b1;
+    fork
+      begin
+        if (kind == 2)
+          run_bist();
+        else
+          write_mode(kind == 1);
+        count_bist_takes = 1'b0;
+      end
+      begin
+        wait (reg_req === 1'b1);
+        waited = 0;
+        do begin
+          @(posedge clk);
+          waited++;
+        end while ((req_ready != 4'd0 || !last_loads_waiting()) && waited < 5000);
+        if (waited >= 5000)
+          fail("request port not closed with only the kept loads waiting");
+        wait_cycles(4);
+        first = offset_a < offset_b ? offset_a : offset_b;
+        first = first < 0 ? first : 0;
+        last = offset_a > offset_b ? offset_a : offset_b;
+        for (int step = first; step <= last; step++) begin
+          if (step == 0) begin
+            load_keep_last[0] = 1'b0;
+            load_keep_last[1] = 1'b0;
+            count_bist_takes = kind == 2;
+          end
+          if (step == offset_a)
+            unowed_train(channel_a);
+          if (step == offset_b)
+            unowed_train(channel_b);
+          @(posedge clk);
+        end
+      end
+    join
+    if (kind != 2 && clamp_edges_seen != 1)
+      fail($sformatf("switch to %0d banks: clamp change seen %0d times at the ports, expected once",
+                     kind == 1 ? 8 : 4, clamp_edges_seen));
+  endtask
+
+  // DROPPED and DROP_TAG against every unowed return taken so far
+  task automatic check_holdoff_drops(string what);
+    if (model.dropped != unowed_taken)
+      fail($sformatf("%s: model counts %0d drops, %0d unowed returns were taken", what, model.dropped, unowed_taken));
+    check_dropped(what);
+  endtask
+
+  task automatic wait_unowed_taken(string what);
+    int waited;
+    waited = 0;
+    while (unowed_waiting() != 0 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (unowed_waiting() != 0)
+      fail($sformatf("%s: %0d unowed returns on channels 7..4 not taken in eight-bank mode", what, unowed_waiting()));
+    wait_cycles(10);
+  endtask
+
+  task automatic run_holdoff();
+    bit [31:0] unused;
+    int channel;
+    int other;
+    int kept;
+    int switches;
+
+    max_cycles = 150000;
+    set_lanes(0, 100);
+    set_channels(5, 30, 1'b1, 90, 10);
+    for (channel = 4; channel < BANKS; channel++)
+      channel_gap_pct[channel] = 0;
+    reg_access(1'b1, REG_DROPPED, 32'd1, unused);
+    model.clear_dropped();
+    kept = 0;
+    switches = 0;
+
+    // The first switch is not watched, since the region's rows are not yet set by any request.
+    // Channels 7..4 then hold their requests until all three output entries are full.
+    write_mode(1'b1);
+    for (channel = 4; channel < BANKS; channel++)
+      channel_ready_block[channel] = 1'b1;
+    add_holdoff_traffic(60);
+    wait_cycles(150);
+    for (channel = 4; channel < BANKS; channel++)
+      channel_ready_block[channel] = 1'b0;
+    wait_cycles(100);
+    watch_clamps = 1'b1;
+
+    // Offsets sweep from before the drain to after the clamps change, closing and opening
+    for (int round = 0; round < 12; round++) begin
+      channel = 4 + round % 4;
+      other = 4 + (round + 1) % 4;
+
+      add_holdoff_traffic(60);
+      wait_cycles(40);
+      holdoff_access(0, channel, round - 4, other, round + 8);
+      switches++;
+      kept += unowed_waiting();
+      check_holdoff_drops($sformatf("round %0d, after the switch to four banks", round));
+
+      if (round % 4 == 2) begin
+        add_holdoff_traffic(30);
+        wait_cycles(30);
+        holdoff_access(2, other, round - 6, channel, round);
+        kept += 2 * TRAIN;
+        check_holdoff_drops($sformatf("round %0d, after BIST in four-bank mode", round));
+      end
+
+      add_holdoff_traffic(60);
+      wait_cycles(40);
+      holdoff_access(1, channel, 8 + round, other, 20 + round);
+      switches++;
+      wait_unowed_taken($sformatf("round %0d, eight banks", round));
+      check_holdoff_drops($sformatf("round %0d, after the switch to eight banks", round));
+
+      if (round % 4 == 0) begin
+        bist_takes = 0;
+        add_holdoff_traffic(30);
+        wait_cycles(30);
+        holdoff_access(2, other, round / 4, channel, round / 4 + 6);
+        if (bist_takes == 0)
+          fail($sformatf("round %0d: no unowed return taken on channels 7..4 during a BIST run in eight-bank mode", round));
+        wait_unowed_taken($sformatf("round %0d, BIST in eight-bank mode", round));
+        check_holdoff_drops($sformatf("round %0d, after BIST in eight-bank mode", round));
+      end
+    end
+
+    wait_drained(4000);
+    check_holdoff_drops("end of the hold-off test");
+    check_status("end of the hold-off test");
+    $display("hold-off: %0d switches, %0d unowed returns taken on channels 7..4, %0d kept through four-bank mode",
+             switches, unowed_taken, kept);
+    if (kept == 0)
+      fail("no unowed return was still waiting when the clamps closed");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1497,11 +1738,15 @@
       "backpressure": run_backpressure();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
-      "mode_switch": run_mode_switch();
+      "mode_switch": begin
+        run_mode_switch();
+        run_holdoff();
+      end
       "bist_fault": run_bist_fault();
       "bist_busy": run_bist_busy();
       "unsolicited": run_unsolicited();
       "dropped_saturation": run_dropped_saturation();
+      "holdoff": run_holdoff();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
