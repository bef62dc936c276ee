--- a/tb/shimmy_ilv_tb.sv
+++ b/tb/shimmy_ilv_tb.sv
@@ -968,6 +968,102 @@
     reg_finish();
   endtask
 
+  // A register reset that cuts off a write delay core cycles and 0.1 ns after the port forwards it,
+  // at the second reg_clk edge after reg_req rises. The master's own reset drops reg_req and clears
+  // its address at that instant, so the port's inputs then read as a write of CTRL.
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
+  // Neither cut write may change the mode or the clamps. The core captures the access two to three
+  // cycles after the forward, so the sweep covers those cycles and one more. A point that fails
+  // leaves the model on the mode read back and the error is raised once at the end, so that the
+  // log shows every point.
+  task automatic cut_write_sweep();
+    bit [31:0] status;
+    bit [31:0] expected;
+    string point;
+    string missed;
+    int misses;
+    int opened;
+    int edges;
+    int after;
+    logic [3:0] valid_seen;
+    logic [3:0] ready_seen;
+    logic [127:0] row_seen;
+    logic [35:0] tag_seen;
+
+    missed = "";
+    misses = 0;
+    for (int delay = 0; delay <= 3; delay++) begin
+      point = $sformatf("reset 0.1 ns + %0d clk after the forward", delay);
+
+      // DROPPED clear in eight banks
+      write_mode(1'b1);
+      cut_write(REG_DROPPED, 32'd0, delay, status);
+      $display("cut DROPPED clear in eight banks, %s: STATUS %08h", point, status);
+      if (status !== status_value(1'b1)) begin
+        missed = {missed, misses == 0 ? "" : ", ",
+                  $sformatf("DROPPED clear at %0d clk (STATUS %08h, expected %08h)", delay, status, status_value(1'b1))};
+        misses++;
+        model.eight_banks = status[0];
+      end
+
+      // BIST start in four banks, with the clamps watched here in place of the core checks
+      write_mode(1'b0);
+      switch_busy = 1'b1;
+      opened = 0;
+      fork
+        cut_write(REG_BIST, 32'd1, delay, status);
+        begin
+          wait (reg_rst_n === 1'b0);
+          edges = 0;
+          after = 0;
+          while (after < 50) begin
+            @(posedge clk);
+            edges++;
+            if (reg_rst_n === 1'b1)
+              after++;
+            if (opened == 0 && (mem_req_valid[7:4] !== 4'd0 || mem_rsp_ready[7:4] !== 4'd0 || !region_rows_clamped())) begin
+              opened = edges;
+              valid_seen = mem_req_valid[7:4];
+              ready_seen = mem_rsp_ready[7:4];
+              row_seen = mem_req_row[255:128];
+              tag_seen = mem_req_tag[71:36];
+            end
+          end
+        end
+      join
+
+      // The cut start may or may not have run BIST, which sets BIST_DONE
+      expected = status_value(1'b1);
+      expected[3] = expected[3] | status[3];
+      if (opened == 0)
+        $display("cut BIST start in four banks, %s: STATUS %08h, channels 7..4 clamped", point, status);
+      else
+        $display("cut BIST start in four banks, %s: STATUS %08h, channels 7..4 not clamped at clk edge %0d after reg_rst_n fell, mem_req_valid %b mem_rsp_ready %b row %h tag %h",
+                 point, status, opened, valid_seen, ready_seen, row_seen, tag_seen);
+      if (opened != 0 || status !== expected) begin
+        missed = {missed, misses == 0 ? "" : ", ",
+                  $sformatf("BIST start at %0d clk (STATUS %08h, expected %08h, clamps %s)", delay, status, expected,
+                            opened == 0 ? "closed" : "opened")};
+        misses++;
+      end
+      model.eight_banks = status[0];
+      bist_done_expected = status[3];
+      switch_busy = 1'b0;
+    end
+    if (misses != 0)
+      fail($sformatf("register reset 0.1 ns + 0 to 3 clk after a forward changed the mode or the clamps at %0d of 8 points: %s",
+                     misses, missed));
+  endtask
+
   task automatic run_reg_reset();
     bit [31:0] value;
 
@@ -1031,6 +1127,9 @@
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
     check_register(REG_ID, ID_VALUE, "ID after a register reset with reg_ack high");
+
+    // Register resets that cut off a write just after its forward
+    cut_write_sweep();
   endtask
 
   // Cycles in which req_ready is low, from the first after reg_req rises
