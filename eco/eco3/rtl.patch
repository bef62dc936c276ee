--- a/rtl/ilv_csr.v
+++ b/rtl/ilv_csr.v
@@ -1,6 +1,7 @@
 // Control and status registers of the core, with the mode and BIST sequencer.
-// A register access arrives as a four-phase handshake from the register port
-// and is taken once the synchronized request is high. Reads and most writes
+// A register access arrives as a four-phase handshake from the register port,
+// which holds the access until it next forwards one, and is taken once the
+// synchronized request is high. Reads and most writes
 // are answered at once. A write that changes the bank mode, and a BIST start,
 // first stop new requests and wait until every outstanding load has been
 // delivered, then switch the region or run BIST before they acknowledge.
@@ -9,12 +10,10 @@ module ilv_csr (
     input             rst,
 
     input             port_req,
-    input             reg_write,
-    input      [5:0]  reg_addr,
+    input             port_write,
+    input      [5:0]  port_addr,
     // every writable field is bit 0
-    /* verilator lint_off UNUSEDSIGNAL */
-    input      [31:0] reg_wdata,
-    /* verilator lint_on UNUSEDSIGNAL */
+    input             port_wdata,
     output reg        core_ack,
     output reg        core_busy,
     output reg        core_restart,
@@ -76,9 +75,9 @@ module ilv_csr (
 
     always @(posedge clk) begin
         if (state == IDLE) begin
-            write_q <= reg_write;
-            addr_q <= reg_addr;
-            wdata_q <= reg_wdata[0];
+            write_q <= port_write;
+            addr_q <= port_addr;
+            wdata_q <= port_wdata;
         end
     end
 
--- a/rtl/ilv_reg_port.v
+++ b/rtl/ilv_reg_port.v
@@ -3,15 +3,25 @@
 // restart levels, seen through synchronizers, are all low, so an access that
 // was cut off by a register reset is never answered for a later one. When the
 // core is reset before it acknowledged, the request is withdrawn and sent again.
+// The access itself (write, address and the written bit) is held in registers
+// loaded at the forward and unchanged until the port is idle with the core
+// quiet, so the core takes the forwarded access even when a register reset
+// ends the master's hold while the request is still on its way.
 module ilv_reg_port (
     input             clk,
     input             rst,
 
     input             reg_req,
+    input             reg_write,
+    input      [5:0]  reg_addr,
+    input             reg_wdata,
     output reg        reg_ack,
     output reg [31:0] reg_rdata,
 
     output reg        port_req,
+    output reg        port_write,
+    output reg [5:0]  port_addr,
+    output reg        port_wdata,
     input             core_ack,
     input             core_busy,
     input             core_restart,
@@ -74,6 +84,17 @@ module ilv_reg_port (
         end
     end
 
+    // Access hold, loaded whenever the request could rise. The reset is left out of the load
+    // condition and out of the registers: its assertion reaches the flip-flops at different
+    // times, and the core may still capture the access after the reset has withdrawn it.
+    always @(posedge clk) begin
+        if (state == IDLE && reg_req && core_quiet) begin
+            port_write <= reg_write;
+            port_addr <= reg_addr;
+            port_wdata <= reg_wdata;
+        end
+    end
+
     // read data capture
     always @(posedge clk) begin
         if (rst) begin
--- a/rtl/shimmy_ilv.v
+++ b/rtl/shimmy_ilv.v
@@ -71,6 +71,9 @@ module shimmy_ilv #(
 
     // register port and control
     wire        port_req;
+    wire        port_write;
+    wire [5:0]  port_addr;
+    wire        port_wdata;
     wire        core_ack;
     wire        core_busy;
     wire        core_restart;
@@ -81,9 +84,15 @@ module shimmy_ilv #(
         .clk          (reg_clk),
         .rst          (reg_rst),
         .reg_req      (reg_req),
+        .reg_write    (reg_write),
+        .reg_addr     (reg_addr),
+        .reg_wdata    (reg_wdata[0]),
         .reg_ack      (port_ack),
         .reg_rdata    (reg_rdata),
         .port_req     (port_req),
+        .port_write   (port_write),
+        .port_addr    (port_addr),
+        .port_wdata   (port_wdata),
         .core_ack     (core_ack),
         .core_busy    (core_busy),
         .core_restart (core_restart),
@@ -110,9 +119,9 @@ module shimmy_ilv #(
         .clk                 (clk),
         .rst                 (rst),
         .port_req            (port_req),
-        .reg_write           (reg_write),
-        .reg_addr            (reg_addr),
-        .reg_wdata           (reg_wdata),
+        .port_write          (port_write),
+        .port_addr           (port_addr),
+        .port_wdata          (port_wdata),
         .core_ack            (core_ack),
         .core_busy           (core_busy),
         .core_restart        (core_restart),
