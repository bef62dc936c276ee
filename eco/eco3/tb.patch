--- a/tb/shimmy_ilv_tb.sv
+++ b/tb/shimmy_ilv_tb.sv
@@ -968,6 +968,157 @@
     reg_finish();
   endtask
 
+  // A register reset that cuts off a write delay core cycles and 0.1 ns after the port forwards it.
+  // The write starts as soon as the access before it has finished, and the port waits for the core
+  // to settle from that one, so the forward falls at the second reg_clk edge after reg_req rises.
+  // The master's own reset drops reg_req and clears its address at that instant, so the port's
+  // inputs then read as a write of CTRL.
+  task automatic cut_write(bit [5:0] addr, bit [31:0] data, int delay, output bit [31:0] status);
+    reg_start(1'b1, addr, data);
+    wait_reg_cycles(2);
+    #(0.1 + delay * period_ns);
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_addr = 6'd0;
+    reg_reset_then_read(REG_STATUS, status);
+  endtask
+
+  // Core side of a cut write, until 50 clk edges after reg_rst_n rises: whether the request lanes
+  // were open when it fell, and the first edges at which they close and the switched channels leave
+  // their clamped values
+  task automatic watch_cut(output bit open_at_cut, output int stopped, output int opened, output string region);
+    int edges;
+    int after;
+
+    wait (reg_rst_n === 1'b0);
+    open_at_cut = req_ready === 4'hf;
+    stopped = 0;
+    opened = 0;
+    region = "";
+    edges = 0;
+    after = 0;
+    while (after < 50) begin
+      @(posedge clk);
+      edges++;
+      if (reg_rst_n === 1'b1)
+        after++;
+      if (stopped == 0 && req_ready !== 4'hf)
+        stopped = edges;
+      if (opened == 0 && (mem_req_valid[7:4] !== 4'd0 || mem_rsp_ready[7:4] !== 4'd0 || !region_rows_clamped())) begin
+        opened = edges;
+        region = $sformatf("mem_req_valid %b mem_rsp_ready %b row %h tag %h", mem_req_valid[7:4], mem_rsp_ready[7:4],
+                           mem_req_row[255:128], mem_req_tag[71:36]);
+      end
+    end
+  endtask
+
+  // Neither cut write may change the mode or the clamps, nor run the access before it again. The
+  // core captures the access two to three cycles after the forward, so the sweep covers those
+  // cycles and one more. Each cut follows an access whose second run the ports would show: a BIST
+  // start stops the requests, and a DROPPED clear undoes the drops counted since. A point that
+  // fails leaves the model on what was read back and the error is raised once at the end, so that
+  // the log shows every point.
+  task automatic cut_write_sweep();
+    bit [31:0] status;
+    bit [31:0] expected;
+    bit [31:0] value;
+    string point;
+    string missed;
+    string region;
+    string requests;
+    int misses;
+    int reached;
+    int stopped;
+    int opened;
+    bit open_at_cut;
+
+    missed = "";
+    misses = 0;
+    reached = 0;
+    for (int delay = 0; delay <= 3; delay++) begin
+      point = $sformatf("reset 0.1 ns + %0d clk after the forward", delay);
+
+      // DROPPED clear in eight banks, after a BIST start
+      write_mode(1'b1);
+      run_bist();
+      fork
+        cut_write(REG_DROPPED, 32'd0, delay, status);
+        watch_cut(open_at_cut, stopped, opened, region);
+      join
+      requests = stopped == 0 ? "open" : $sformatf("stopped at clk edge %0d after reg_rst_n fell", stopped);
+      $display("cut DROPPED clear in eight banks, %s: STATUS %08h, requests %s", point, status, requests);
+      if (status !== status_value(1'b1) || stopped != 0) begin
+        missed = {missed, misses == 0 ? "" : ", ",
+                  $sformatf("DROPPED clear at %0d clk (STATUS %08h, expected %08h, requests %s)", delay, status,
+                            status_value(1'b1), requests)};
+        misses++;
+        model.eight_banks = status[0];
+      end
+
+      // BIST start in four banks, after a DROPPED clear and three drops that follow its acknowledge,
+      // with the clamps watched here in place of the core checks
+      write_mode(1'b0);
+      fork
+        reg_access(1'b1, REG_DROPPED, 32'd0, value);
+        begin
+          wait (reg_ack === 1'b1);
+          model.clear_dropped();
+          for (int lane = 0; lane < 3; lane++)
+            channel_inject[lane].push_back('{due: 0, tag: {2'(lane), 7'(delay)}, data: 64'h0bad_0bad_0bad_0bad});
+        end
+      join
+      if (model.dropped != 3)
+        fail($sformatf("bench counted %0d dropped returns before the cut BIST start, expected 3", model.dropped));
+      switch_busy = 1'b1;
+      fork
+        cut_write(REG_BIST, 32'd1, delay, status);
+        watch_cut(open_at_cut, stopped, opened, region);
+      join
+      reg_access(1'b0, REG_DROPPED, 32'd0, value);
+
+      // The cut start may or may not have run BIST, which sets BIST_DONE
+      expected = status_value(1'b1);
+      expected[3] = expected[3] | status[3];
+      if (opened == 0)
+        $display("cut BIST start in four banks, %s: STATUS %08h, DROPPED %0d, channels 7..4 clamped", point, status, value);
+      else
+        $display("cut BIST start in four banks, %s: STATUS %08h, DROPPED %0d, channels 7..4 not clamped at clk edge %0d after reg_rst_n fell, %s",
+                 point, status, value, opened, region);
+      if (opened != 0 || status !== expected || value != 32'(model.dropped)) begin
+        missed = {missed, misses == 0 ? "" : ", ",
+                  $sformatf("BIST start at %0d clk (STATUS %08h, expected %08h, clamps %s, DROPPED %0d, expected %0d)", delay,
+                            status, expected, opened == 0 ? "closed" : "opened", value, model.dropped)};
+        misses++;
+      end
+      model.eight_banks = status[0];
+      bist_done_expected = status[3];
+      if (value == 32'd0)
+        model.clear_dropped();
+      switch_busy = 1'b0;
+
+      // Requests open when reg_rst_n fell and stopped after it
+      if (open_at_cut && stopped != 0)
+        reached++;
+      if (!open_at_cut)
+        $display("cut BIST start in four banks, %s: requests already stopped when reg_rst_n fell", point);
+      else if (stopped == 0)
+        $display("cut BIST start in four banks, %s: requests open until 50 clk after reg_rst_n rose", point);
+      else
+        $display("cut BIST start in four banks, %s: requests open when reg_rst_n fell, stopped at clk edge %0d after it",
+                 point, stopped);
+    end
+
+    // The forward is not seen at the ports. A cut start that stops the requests after reg_rst_n
+    // falls, with them still open when it fell, shows that the reset landed between the forward and
+    // the core's response to the access.
+    $display("cut BIST start reached the core after reg_rst_n fell at %0d of 4 points", reached);
+    if (reached == 0)
+      fail("no cut BIST start stopped the requests after reg_rst_n fell, so the sweep misses the forward");
+    if (misses != 0)
+      fail($sformatf("register reset 0.1 ns + 0 to 3 clk after a forward changed the mode or the clamps, or ran the access before it again, at %0d of 8 points: %s",
+                     misses, missed));
+  endtask
+
   task automatic run_reg_reset();
     bit [31:0] value;
 
@@ -1031,6 +1182,9 @@
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
     check_register(REG_ID, ID_VALUE, "ID after a register reset with reg_ack high");
+
+    // Register resets that cut off a write just after its forward
+    cut_write_sweep();
   endtask
 
   // Cycles in which req_ready is low, from the first after reg_req rises
