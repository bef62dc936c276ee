diff --git a/tb/ilv_ref_model.sv b/tb/ilv_ref_model.sv
index e366178..0184196 100644
--- a/tb/ilv_ref_model.sv
+++ b/tb/ilv_ref_model.sv
@@ -86,6 +86,10 @@ package ilv_ref_model_pkg;
     longint delivered;
     int dropped;
     longint dropped_total;
+    bit drop_tag_valid;
+    bit [8:0] drop_tag_options[$];
+    longint drop_tag_cycle;
+    bit [8:0] dropped_tags[$];
     int worst_request_latency;
     int worst_return_latency;
     int latency_samples;
@@ -104,11 +108,80 @@ package ilv_ref_model_pkg;
         lane_loads[lane].delete();
         accepted[lane] = 0;
       end
-      dropped = 0;
+      clear_dropped();
       max_lane_loads = 0;
       clear_latency();
     endfunction
 
+    // DROPPED and DROP_TAG after a clear that met no drop, and after a core reset
+    function void clear_dropped();
+      dropped = 0;
+      drop_tag_valid = 1'b0;
+      drop_tag_options.delete();
+    endfunction
+
+    // A clear that met drops, from the count read back after it. The first drop
+    // kept is that far back in handshake order, give or take the returns that
+    // the return buffers and lane arbiters can reorder (slack).
+    function void clear_met_drops(int kept, int slack);
+      int first;
+      dropped = kept;
+      drop_tag_valid = kept != 0;
+      drop_tag_options.delete();
+      drop_tag_cycle = -1;
+      if (kept == 0)
+        return;
+      first = dropped_tags.size() - kept;
+      for (int i = first - slack; i <= first + slack; i++)
+        if (i >= 0 && i < dropped_tags.size())
+          drop_tag_options.push_back(dropped_tags[i]);
+    endfunction
+
+    // Drops taken at one edge on different lanes reach the reorder buffer in
+    // one cycle, where the lowest lane wins. Two drops of that lane at the edge
+    // are taken one per cycle in arbiter order, so either tag may be kept.
+    function void note_drop(bit [8:0] tag, longint cycle);
+      dropped_tags.push_back(tag);
+      if (dropped_tags.size() > 4096)
+        void'(dropped_tags.pop_front());
+      if (!drop_tag_valid) begin
+        drop_tag_valid = 1'b1;
+        drop_tag_cycle = cycle;
+        drop_tag_options = '{tag};
+      end else if (cycle == drop_tag_cycle) begin
+        if (tag[8:7] < drop_tag_options[0][8:7])
+          drop_tag_options = '{tag};
+        else if (tag[8:7] == drop_tag_options[0][8:7])
+          drop_tag_options.push_back(tag);
+      end
+    endfunction
+
+    function string drop_tag_rule();
+      if (drop_tag_valid != (dropped != 0))
+        return $sformatf("model: DROP_TAG.VALID %0d with DROPPED %0d", drop_tag_valid, dropped);
+      return "";
+    endfunction
+
+    function string drop_tag_read(bit [31:0] value);
+      string expected;
+      if (value[15] != (dropped != 0))
+        return $sformatf("DROP_TAG reads %08h with DROPPED %0d", value, dropped);
+      if (value[31:16] != 16'd0 || value[14:9] != 6'd0)
+        return $sformatf("DROP_TAG reads %08h, with bits set outside TAG and VALID", value);
+      if (!drop_tag_valid) begin
+        if (value[8:0] != 9'd0)
+          return $sformatf("DROP_TAG reads %08h, TAG not 0 with VALID 0", value);
+        return "";
+      end
+      expected = "";
+      foreach (drop_tag_options[i]) begin
+        if (drop_tag_options[i] == value[8:0])
+          return "";
+        expected = {expected, $sformatf(" %03h", drop_tag_options[i])};
+      end
+      return $sformatf("DROP_TAG reads tag %03h, expected one of%s", value[8:0], expected);
+    endfunction
+
     function void clear_latency();
       worst_request_latency = 0;
       worst_return_latency = 0;
@@ -246,6 +319,7 @@ package ilv_ref_model_pkg;
         dropped_total++;
         if (dropped < 65535)
           dropped++;
+        note_drop(tag, cycle);
         return "";
       end
       lane_loads[lane][index].returned = 1'b1;
diff --git a/tb/shimmy_ilv_tb.sv b/tb/shimmy_ilv_tb.sv
index 2fbd690..58939ac 100644
--- a/tb/shimmy_ilv_tb.sv
+++ b/tb/shimmy_ilv_tb.sv
@@ -10,6 +10,8 @@ module shimmy_ilv_tb;
   localparam bit [5:0] REG_BIST_PASS = 6'h03;
   localparam bit [5:0] REG_DROPPED = 6'h04;
   localparam bit [5:0] REG_ID = 6'h05;
+  localparam bit [5:0] REG_DROP_TAG = 6'h06;
+  localparam int CLEAR_TRAIN = 6;
   localparam bit [31:0] ID_VALUE = 32'h5349_4c56;
 
   // Netlists rename the bank groups, so the fault names the SRAM by the part of
@@ -106,6 +108,7 @@ module shimmy_ilv_tb;
   bit reg_armed = 1'b0;
   logic reg_ack_last = 1'b0;
   logic reg_req_last = 1'b0;
+  logic [31:0] reg_rdata_last = '0;
   int acks_this_request = 0;
   bit bist_done_expected = 1'b0;
 
@@ -248,6 +251,11 @@ module shimmy_ilv_tb;
       fail($sformatf("unknown handshake output: req_ready %b load_valid %b mem_req_valid %b mem_rsp_ready %b",
                      req_ready, load_valid, mem_req_valid, mem_rsp_ready));
 
+    // DROP_TAG.VALID follows DROPPED in every cycle
+    message = model.drop_tag_rule();
+    if (message != "")
+      fail(message);
+
     // Nothing may be taken or offered while the core reset is asserted
     if (rst_n !== 1'b1) begin
       if (req_ready !== 4'd0 || load_valid !== 4'd0 || mem_req_valid !== 8'd0 || mem_rsp_ready !== 8'd0)
@@ -416,8 +424,12 @@ module shimmy_ilv_tb;
             fail("reg_ack rose twice for one reg_req");
           acks_this_request++;
         end
+        if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_rdata !== reg_rdata_last)
+          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high (address %02h)",
+                         reg_rdata_last, reg_rdata, reg_addr));
       end
       reg_ack_last = reg_ack;
+      reg_rdata_last = reg_rdata;
       reg_req_last = reg_req;
     end
   end
@@ -490,8 +502,18 @@ module shimmy_ilv_tb;
     check_register(REG_STATUS, status_value(1'b1), what);
   endtask
 
+  task automatic check_drop_tag(string what, output bit [31:0] value);
+    string message;
+    reg_access(1'b0, REG_DROP_TAG, 32'd0, value);
+    message = model.drop_tag_read(value);
+    if (message != "")
+      fail($sformatf("%s: %s", what, message));
+  endtask
+
   task automatic check_dropped(string what);
+    bit [31:0] unused;
     check_register(REG_DROPPED, 32'(model.dropped), what);
+    check_drop_tag(what, unused);
   endtask
 
   // Writes CTRL; a change of mode is predicted to take effect at the drain
@@ -941,9 +963,47 @@ module shimmy_ilv_tb;
     wait_drained(4000);
     check_status("after register resets");
     check_dropped("after register resets");
+
+    // Register reset while reg_ack is high, before reg_req falls
+    reg_start(1'b0, REG_ID, 32'd0);
+    reg_wait_ack(value);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    wait_reg_cycles(3);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    check_register(REG_ID, ID_VALUE, "ID after a register reset with reg_ack high");
+  endtask
+
+  // Cycles in which req_ready is low, from the first after reg_req rises
+  task automatic count_closed(output int closed);
+    closed = 0;
+    wait (reg_req === 1'b1);
+    do
+      @(posedge clk);
+    while (req_ready[0] === 1'b1);
+    do begin
+      @(posedge clk);
+      closed++;
+    end while (req_ready[0] === 1'b0 && closed < 5000);
+  endtask
+
+  // Writes CTRL with the slice empty and counts the cycles in which req_ready is low
+  task automatic timed_switch(bit eight, output int closed);
+    fork
+      write_mode(eight);
+      count_closed(closed);
+    join
   endtask
 
   task automatic run_mode_switch();
+    int wake_after_reset;
+    int wake_after_switch;
+    int wake_after_read;
+    int close_after_switch;
+    int close_after_read;
+
     set_lanes(10, 90);
     set_channels(10, 40, 1'b1, 90, 10);
     for (int step = 0; step < 3; step++) begin
@@ -975,9 +1035,32 @@ module shimmy_ilv_tb;
       wait_drained(500);
     end
     check_status("after late requests");
+
+    // With the slice empty, a switch keeps the port closed for a number of
+    // cycles set by the sequence alone: the same as the first access after a
+    // core reset, right after another switch, and after a read
+    core_reset_pulse(4);
+    wait_cycles(4);
+    timed_switch(1'b1, wake_after_reset);
+    timed_switch(1'b0, close_after_switch);
+    timed_switch(1'b1, wake_after_switch);
+    check_status("switches back to back");
+    timed_switch(1'b0, close_after_read);
+    check_status("switch to four banks after a read");
+    timed_switch(1'b1, wake_after_read);
+    $display("port closed for %0d, %0d and %0d cycles going to eight banks (after a core reset, a switch, a read), %0d and %0d going to four (after a switch, a read)",
+             wake_after_reset, wake_after_switch, wake_after_read, close_after_switch, close_after_read);
+    if (wake_after_reset != wake_after_read || wake_after_switch != wake_after_read)
+      fail($sformatf("switch to eight banks closed the port for %0d, %0d and %0d cycles after a core reset, a switch and a read",
+                     wake_after_reset, wake_after_switch, wake_after_read));
+    if (close_after_switch != close_after_read)
+      fail($sformatf("switch to four banks closed the port for %0d and %0d cycles after a switch and a read",
+                     close_after_switch, close_after_read));
   endtask
 
   task automatic run_bist_fault();
+    int closed;
+
     set_lanes(0, 100);
     set_channels(5, 20, 1'b1, 100, 0);
     check_register(REG_BIST_PASS, 32'd0, "BIST pass bits after reset");
@@ -999,8 +1082,15 @@ module shimmy_ilv_tb;
     run_bist();
     check_register(REG_BIST_PASS, 32'h0000_0000, "BIST in eight-bank mode, every SRAM stuck");
 
+    // March C- takes one cycle for each of its 10 operations on each of 128 words
     ilv_fault_pkg::stuck_instance = "";
-    run_bist();
+    fork
+      run_bist();
+      count_closed(closed);
+    join
+    $display("port closed for %0d cycles by a BIST run with the slice empty", closed);
+    if (closed < 10 * 128)
+      fail($sformatf("BIST run closed the port for %0d cycles, fewer than its 1280 operations", closed));
     check_register(REG_BIST_PASS, 32'h0000_0fff, "clean BIST in eight-bank mode");
     add_random_traffic(60, 20, 0, 0);
     wait_drained(3000);
@@ -1073,7 +1163,7 @@ module shimmy_ilv_tb;
       fail($sformatf("bench counted %0d dropped returns, expected 4", model.dropped));
     check_dropped("returns of delivered and idle tags");
     reg_access(1'b1, REG_DROPPED, 32'hffff_ffff, unused);
-    model.dropped = 0;
+    model.clear_dropped();
     check_dropped("DROPPED after a write");
 
     // Register map
@@ -1106,6 +1196,193 @@ module shimmy_ilv_tb;
     add_random_traffic(40, 20, 0, 0);
     wait_drained(2000);
     check_dropped("after stale returns on every lane");
+
+    drop_tag_resets();
+    drop_tag_lanes();
+    drop_tag_channel_order();
+    drop_tag_clear_edges();
+    slots_delivered_alone();
+  endtask
+
+  // Each lane takes returns from channels 1 and 5 at one edge after channel 1
+  // served it before channel 5 did, so channel 1's return drops first and
+  // DROP_TAG holds its tag. Channel 5 serves the lane from its second entry,
+  // with its first holding a return for the next lane.
+  task automatic drop_tag_channel_order();
+    bit [31:0] unused;
+    bit [8:0] first;
+    int other;
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      other = (lane + 1) % LANES;
+      channel_inject[1].push_back('{due: 0, tag: {2'(lane), 7'd100}, data: 64'h0bad_0bad_0bad_0bad});
+      wait_cycles(30);
+      channel_inject[5].push_back('{due: 0, tag: {2'(other), 7'd101}, data: 64'h0bad_0bad_0bad_0bad});
+      channel_inject[5].push_back('{due: 0, tag: {2'(lane), 7'd102}, data: 64'h0bad_0bad_0bad_0bad});
+      wait_cycles(30);
+
+      reg_access(1'b1, REG_DROPPED, 32'd1, unused);
+      model.clear_dropped();
+      first = {2'(lane), 7'd103};
+      channel_inject[1].push_back('{due: 0, tag: first, data: 64'h0bad_0bad_0bad_0bad});
+      channel_inject[5].push_back('{due: 0, tag: {2'(lane), 7'd104}, data: 64'h0bad_0bad_0bad_0bad});
+      wait_cycles(30);
+      check_dropped($sformatf("lane %0d, channels 1 and 5 at one edge", lane));
+      check_register(REG_DROP_TAG, {16'd0, 1'b1, 6'd0, first},
+                     $sformatf("lane %0d, channel 1 served less recently than channel 5", lane));
+    end
+  endtask
+
+  // Loads sent one at a time, so that every slot of every lane is last
+  // delivered straight from its return with nothing else in flight. A stale
+  // return to each of those slots must then drop.
+  task automatic slots_delivered_alone();
+    bit [31:0] unused;
+
+    set_lanes(0, 100);
+    set_channels(2, 2, 1'b0, 100, 0);
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        lane_stream[lane].push_back(random_address());
+      wait_drained(100);
+    end
+    reg_access(1'b1, REG_DROPPED, 32'd1, unused);
+    model.clear_dropped();
+    for (int slot = 0; slot < SLOTS; slot++)
+      for (int lane = 0; lane < LANES; lane++)
+        channel_inject[(slot + lane) % BANKS].push_back('{due: 0, tag: {2'(lane), 7'(slot)}, data: 64'h0bad_0bad_0bad_0bad});
+    wait_cycles(200);
+    if (model.dropped != LANES * SLOTS)
+      fail($sformatf("bench counted %0d dropped returns after single loads, expected 512", model.dropped));
+    check_dropped("stale returns after single loads on every slot");
+  endtask
+
+  // DROP_TAG holds through a register reset in traffic, and a core reset in
+  // traffic clears it before the first register access after it
+  task automatic drop_tag_resets();
+    bit [31:0] value;
+    bit [31:0] held;
+
+    reg_access(1'b1, REG_DROPPED, 32'd1, value);
+    model.clear_dropped();
+    channel_inject[1].push_back('{due: 0, tag: {2'd2, 7'd77}, data: 64'h0bad_0bad_0bad_0bad});
+    wait_cycles(30);
+    check_dropped("one drop before the resets");
+    check_drop_tag("one drop before the resets", held);
+
+    // Register reset alone, with loads in flight
+    set_lanes(10, 90);
+    set_channels(20, 60, 1'b1, 90, 10);
+    add_random_traffic(150, 20, 0, 0);
+    wait_cycles(60);
+    reg_reset_then_read(REG_DROP_TAG, value);
+    $display("DROP_TAG reads %08h after a register reset in traffic, %08h before it", value, held);
+    if (value !== held)
+      fail($sformatf("DROP_TAG read after a register reset in traffic: %08h, expected %08h", value, held));
+    wait_drained(4000);
+    check_dropped("after a register reset in traffic");
+
+    // Core reset alone, with loads in flight, then a read in the first reg_clk cycle
+    add_random_traffic(300, 20, 0, 0);
+    wait_cycles(250);
+    if (model.outstanding() < 100)
+      fail($sformatf("only %0d loads outstanding before the core reset", model.outstanding()));
+    set_lanes(0, 80);
+    core_reset_pulse(6);
+    check_drop_tag("first read after a core reset in traffic", value);
+    $display("DROP_TAG reads %08h in the first access after a core reset in traffic", value);
+    wait_drained(5000);
+    check_dropped("after a core reset in traffic");
+    write_mode(1'b1);
+  endtask
+
+  // Three lanes drop at one edge, the lowest of them on the highest channel;
+  // later drops and a write leave the tag as it is
+  task automatic drop_tag_lanes();
+    bit [31:0] unused;
+    bit [31:0] value;
+
+    // No gaps, so that returns pushed together are offered at one edge
+    set_channels(10, 10, 1'b0, 100, 0);
+    reg_access(1'b1, REG_DROPPED, 32'd1, unused);
+    model.clear_dropped();
+    channel_inject[0].push_back('{due: 0, tag: {2'd3, 7'd9}, data: 64'h0bad_0bad_0bad_0bad});
+    channel_inject[1].push_back('{due: 0, tag: {2'd2, 7'd9}, data: 64'h0bad_0bad_0bad_0bad});
+    channel_inject[3].push_back('{due: 0, tag: {2'd1, 7'd9}, data: 64'h0bad_0bad_0bad_0bad});
+    wait_cycles(30);
+    check_dropped("three lanes dropping at one edge");
+    check_drop_tag("three lanes dropping at one edge", value);
+    $display("DROP_TAG reads %08h after lanes 3, 2 and 1 dropped at one edge", value);
+
+    channel_inject[2].push_back('{due: 0, tag: {2'd0, 7'd9}, data: 64'h0bad_0bad_0bad_0bad});
+    channel_inject[1].push_back('{due: 0, tag: {2'd1, 7'd10}, data: 64'h0bad_0bad_0bad_0bad});
+    wait_cycles(30);
+    check_dropped("lanes 0 and 1 dropping after the first");
+    reg_access(1'b1, REG_DROP_TAG, 32'hffff_ffff, unused);
+    check_dropped("DROP_TAG after a write to it");
+
+    // One drop per lane after a clear, with every slot bit at 0 and at 1
+    for (int lane = 0; lane < LANES; lane++)
+      for (int pattern = 0; pattern < 2; pattern++) begin
+        reg_access(1'b1, REG_DROPPED, 32'd1, unused);
+        model.clear_dropped();
+        channel_inject[lane].push_back('{due: 0, tag: {2'(lane), pattern == 0 ? 7'h55 : 7'h2a},
+                                         data: 64'h0bad_0bad_0bad_0bad});
+        wait_cycles(30);
+        check_register(REG_DROPPED, 32'd1, "one drop after a clear");
+        check_drop_tag($sformatf("lane %0d alone", lane), value);
+        $display("DROP_TAG reads %08h after one drop on lane %0d", value, lane);
+      end
+  endtask
+
+  // At each offset from the start of a clearing write, channel 2 returns a train
+  // of unowed tags on one cycle after another, for lanes 1, 2 and 3 in turn, so
+  // the drops come in consecutive cycles. Where the clear keeps part of the
+  // train, its first kept drop came in the very cycle in which the clear took
+  // effect, and DROP_TAG must hold that tag and not the one from before the clear.
+  task automatic drop_tag_clear_edges();
+    bit [31:0] unused;
+    bit [31:0] value;
+    int kept_none;
+    int kept_part;
+    int kept_all;
+
+    kept_none = 0;
+    kept_part = 0;
+    kept_all = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      channel_inject[3].push_back('{due: 0, tag: {2'd3, 7'(offset)}, data: 64'h0bad_0bad_0bad_0bad});
+      wait_cycles(30);
+      fork
+        reg_access(1'b1, REG_DROPPED, 32'd0, unused);
+        begin
+          wait (reg_req === 1'b1);
+          repeat (offset) @(posedge clk);
+          for (int i = 0; i < CLEAR_TRAIN; i++)
+            channel_inject[2].push_back('{due: 0, tag: {2'(1 + i % 3), 7'(32 + 16 * i + offset)},
+                                          data: 64'h0bad_0bad_0bad_0bad});
+        end
+      join
+      wait_cycles(30);
+
+      reg_access(1'b0, REG_DROPPED, 32'd0, value);
+      if (value > CLEAR_TRAIN) begin
+        fail($sformatf("DROPPED reads %0d after a clear met by %0d drops", value, CLEAR_TRAIN));
+        value = CLEAR_TRAIN;
+      end
+      if (value == 0)
+        kept_none++;
+      else if (value == CLEAR_TRAIN)
+        kept_all++;
+      else
+        kept_part++;
+      model.clear_met_drops(int'(value), 0);
+      check_drop_tag($sformatf("clear met by drops at offset %0d", offset), value);
+    end
+    $display("DROP_TAG after a clear met by a train of %0d drops: %0d offsets kept none, %0d part, %0d all",
+             CLEAR_TRAIN, kept_none, kept_part, kept_all);
+    if (kept_part == 0)
+      fail("no offset put a drop in the cycle in which the clear took effect");
   endtask
 
   // Unowed returns spread over every channel and lane, none of them owed
@@ -1121,6 +1398,7 @@ module shimmy_ilv_tb;
     longint total_at_request;
     longint total_at_ack;
     longint start;
+    bit [31:0] first_tag;
 
     max_cycles = 40000;
     set_lanes(0, 100);
@@ -1133,6 +1411,7 @@ module shimmy_ilv_tb;
     wait_drained(20000);
     $display("%.2f returns dropped per cycle", real'(model.dropped_total) / real'(cycle - start));
     check_dropped("65,000 dropped returns");
+    check_drop_tag("65,000 dropped returns", first_tag);
 
     // Across the limit with several drops in a cycle, then well beyond it
     add_unowed_returns(1500);
@@ -1140,13 +1419,17 @@ module shimmy_ilv_tb;
     if (model.dropped != 65535)
       fail($sformatf("bench counted %0d dropped returns, expected to saturate at 65535", model.dropped));
     check_dropped("66,500 dropped returns");
+    check_register(REG_DROP_TAG, first_tag, "DROP_TAG at saturation");
+    $display("DROP_TAG reads %08h after 65,000 drops and at saturation", first_tag);
 
     // Saturated, a read while more returns are dropped
     add_unowed_returns(2000);
     wait_cycles(100);
     check_dropped("read while saturated and dropping");
+    check_register(REG_DROP_TAG, first_tag, "DROP_TAG read while saturated and dropping");
     wait_drained(2000);
     check_dropped("saturated after 68,500 dropped returns");
+    check_register(REG_DROP_TAG, first_tag, "DROP_TAG saturated after 68,500 dropped returns");
 
     // A clearing write while returns are dropped: the count restarts from the
     // cycle in which the write takes effect, somewhere between the request
@@ -1171,11 +1454,13 @@ module shimmy_ilv_tb;
     if (value < 32'(model.dropped_total - total_at_ack) || value > 32'(model.dropped_total - total_at_request))
       fail($sformatf("DROPPED reads %0d after a clear in traffic, expected %0d to %0d",
                      value, model.dropped_total - total_at_ack, model.dropped_total - total_at_request));
-    model.dropped = int'(value);
+    model.clear_met_drops(int'(value), 32);
+    check_drop_tag("after a clear during drops", value);
+    $display("DROP_TAG reads %08h after a clear during drops", value);
 
     // A clearing write in a quiet cycle
     reg_access(1'b1, REG_DROPPED, 32'd1, unused);
-    model.dropped = 0;
+    model.clear_dropped();
     check_dropped("clear with no drops");
 
     // Core reset clears the count too
