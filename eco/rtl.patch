--- a/rtl/ilv_csr.v
+++ b/rtl/ilv_csr.v
@@ -25,6 +25,7 @@
     input             bist_done,
     input      [11:0] bist_pass,
     input      [3:0]  dropped,
+    input      [27:0] dropped_slot,
 
     output reg        accept,
     output reg        eight_banks,
@@ -41,6 +42,7 @@
     localparam ADDR_BIST_PASS = 6'h03;
     localparam ADDR_DROPPED   = 6'h04;
     localparam ADDR_ID        = 6'h05;
+    localparam ADDR_DROP_TAG  = 6'h06;
 
     localparam IDLE      = 4'd0;
     localparam EXECUTE   = 4'd1;
@@ -94,6 +96,22 @@
         end
     end
 
+    // Tag {lane, slot} of the first return dropped since DROPPED was cleared. It is valid
+    // exactly while DROPPED is not zero, and is taken from the lowest dropping lane whenever
+    // the count leaves zero or a clear takes effect together with a drop.
+    reg  [8:0]  drop_tag;
+    wire        drop_tag_valid = |dropped_count;
+    wire [8:0]  drop_tag_now = dropped[0] ? {2'd0, dropped_slot[6:0]}
+                             : dropped[1] ? {2'd1, dropped_slot[13:7]}
+                             : dropped[2] ? {2'd2, dropped_slot[20:14]}
+                             :              {2'd3, dropped_slot[27:21]};
+
+    always @(posedge clk) begin
+        if ((dropped_write || !drop_tag_valid) && (|dropped)) begin
+            drop_tag <= drop_tag_now;
+        end
+    end
+
     // read data
     reg [31:0] read_value;
 
@@ -104,6 +122,7 @@
             ADDR_BIST_PASS: read_value = {20'd0, bist_pass};
             ADDR_DROPPED:   read_value = {16'd0, dropped_count};
             ADDR_ID:        read_value = 32'h5349_4c56;
+            ADDR_DROP_TAG:  read_value = {16'd0, drop_tag_valid, 6'd0, drop_tag & {9{drop_tag_valid}}};
             default:        read_value = 32'd0;
         endcase
     end
--- a/rtl/ilv_rob_lane.v
+++ b/rtl/ilv_rob_lane.v
@@ -26,6 +26,7 @@
     output wire [63:0] load_data,
 
     output reg         dropped,
+    output reg  [6:0]  dropped_slot,
     output wire        empty,
 
     input  wire        bist_active,
@@ -102,6 +103,11 @@
         end
     end
 
+    // Slot of the return on the lane bus in the cycle before, read only while dropped is high
+    always @(posedge clk) begin
+        dropped_slot <= ret_slot;
+    end
+
     assign slot_available = ~outstanding[7];
     assign alloc_slot = tail;
     assign empty = (outstanding == 8'd0) & ~read_busy & ~out_full[0];
--- a/rtl/shimmy_ilv.v
+++ b/rtl/shimmy_ilv.v
@@ -95,6 +95,7 @@
     wire        bist_done;
     wire [11:0] bist_pass;
     wire [3:0]  dropped;
+    wire [27:0] dropped_slot;
     wire        accept;
     wire        eight_banks;
     wire        clamp_open;
@@ -119,6 +120,7 @@
         .bist_done           (bist_done),
         .bist_pass           (bist_pass),
         .dropped             (dropped),
+        .dropped_slot        (dropped_slot),
         .accept              (accept),
         .eight_banks         (eight_banks),
         .clamp_open          (clamp_open),
@@ -411,6 +413,7 @@
                 .load_valid     (rob_load_valid[l]),
                 .load_data      (load_data[l*64 +: 64]),
                 .dropped        (dropped[l]),
+                .dropped_slot   (dropped_slot[l*7 +: 7]),
                 .empty          (lane_empty[l]),
                 .bist_pass      (bist_pass[8 + l])
             );
