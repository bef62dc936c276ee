--- a/rtl/ilv_bank.v
+++ b/rtl/ilv_bank.v
@@ -9,6 +9,7 @@
     input  wire                       clk,
     input  wire                       rst,
     input  wire                       test_enable,
+    input  wire                       return_hold,
 
     input  wire                       in_valid,
     input  wire [31:0]                in_row,
@@ -73,6 +74,7 @@
     ) u_rbuf (
         .clk           (clk),
         .rst           (rst),
+        .return_hold   (return_hold),
         .mem_rsp_valid (mem_rsp_valid),
         .mem_rsp_ready (mem_rsp_ready),
         .mem_rsp_data  (mem_rsp_data),
--- a/rtl/ilv_bank_group.v
+++ b/rtl/ilv_bank_group.v
@@ -6,6 +6,7 @@
     input  wire                         clk,
     input  wire                         rst,
     input  wire                         test_enable,
+    input  wire                         return_hold,
 
     input  wire [3:0]                   in_valid,
     input  wire [4*32-1:0]              in_row,
@@ -55,6 +56,7 @@
                 .clk           (clk),
                 .rst           (rst),
                 .test_enable   (test_enable),
+                .return_hold   (return_hold),
                 .in_valid      (in_valid[i]),
                 .in_row        (in_row[i*32 +: 32]),
                 .in_tag        (in_tag[i*9 +: 9]),
--- a/rtl/ilv_csr.v
+++ b/rtl/ilv_csr.v
@@ -33,7 +33,10 @@
     output reg        region_clock_enable,
     output reg        region_reset,
     output reg        bist_start,
-    output reg        queue_flush
+    output reg        queue_flush,
+
+    input             region_returns_idle,
+    output reg        return_hold
 );
 
     localparam ADDR_CTRL      = 6'h00;
@@ -43,6 +46,7 @@
     localparam ADDR_DROPPED   = 6'h04;
     localparam ADDR_ID        = 6'h05;
     localparam ADDR_DROP_TAG  = 6'h06;
+    localparam ADDR_REVISION  = 6'h07;
 
     localparam IDLE      = 4'd0;
     localparam EXECUTE   = 4'd1;
@@ -123,6 +127,7 @@
             ADDR_DROPPED:   read_value = {16'd0, dropped_count};
             ADDR_ID:        read_value = 32'h5349_4c56;
             ADDR_DROP_TAG:  read_value = {16'd0, drop_tag_valid, 6'd0, drop_tag & {9{drop_tag_valid}}};
+            ADDR_REVISION:  read_value = 32'h0000_0001;
             default:        read_value = 32'd0;
         endcase
     end
@@ -133,6 +138,22 @@
     reg        run_bist;
     reg  [3:0] count;
 
+    // Returns of channels 4 to 7 are held off once the slice has drained for a close, until the
+    // clamps have closed. The return buffers see the hold a cycle later. The clamps close only
+    // in a cycle after one in which the buffers already held off and the region's return entries
+    // were empty, so that none is taken or waiting around the change, on which the clamp
+    // register's two-cycle paths rest. The empty condition is registered by the clamps because
+    // it comes from the far side of the block.
+    reg        return_hold_seen;
+    reg        close_ready;
+    wire       closing = eight_banks & ~run_bist;
+
+    always @(posedge clk) begin
+        return_hold <= ~rst & (state == DRAIN) & (return_hold | (lanes_idle & rob_empty & closing));
+        return_hold_seen <= return_hold;
+        close_ready <= return_hold_seen & region_returns_idle;
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             state <= IDLE;
@@ -187,8 +208,10 @@
                             bist_start <= 1'b1;
                             state <= BIST_GO;
                         end else if (eight_banks) begin
-                            clamp_open <= 1'b0;
-                            state <= CLOSE;
+                            if (close_ready) begin
+                                clamp_open <= 1'b0;
+                                state <= CLOSE;
+                            end
                         end else begin
                             region_clock_enable <= 1'b1;
                             count <= 4'd15;
--- a/rtl/ilv_return_buffer.v
+++ b/rtl/ilv_return_buffer.v
@@ -7,6 +7,7 @@
 ) (
     input  wire                clk,
     input  wire                rst,
+    input  wire                return_hold,
 
     input  wire                mem_rsp_valid,
     output wire                mem_rsp_ready,
@@ -38,7 +39,7 @@
             ready_q <= 1'b0;
         end else begin
             valid <= valid_next;
-            ready_q <= ~&valid_next;
+            ready_q <= ~&valid_next & ~return_hold;
         end
     end
 
--- a/rtl/shimmy_ilv.v
+++ b/rtl/shimmy_ilv.v
@@ -103,6 +103,8 @@
     wire        region_reset;
     wire        bist_start;
     wire        queue_flush;
+    wire        return_hold;
+    wire        region_returns_idle;
 
     ilv_csr u_csr (
         .clk                 (clk),
@@ -127,7 +129,9 @@
         .region_clock_enable (region_clock_enable),
         .region_reset        (region_reset),
         .bist_start          (bist_start),
-        .queue_flush         (queue_flush)
+        .queue_flush         (queue_flush),
+        .region_returns_idle (region_returns_idle),
+        .return_hold         (return_hold)
     );
 
     // BIST broadcast
@@ -251,6 +255,7 @@
         .clk           (clk),
         .rst           (rst),
         .test_enable   (scan_en),
+        .return_hold   (1'b0),
         .in_valid      (bank_valid[3:0]),
         .in_row        (bank_row[4*32-1:0]),
         .in_tag        (bank_tag[4*9-1:0]),
@@ -313,6 +318,7 @@
         .clk           (region_clk),
         .rst           (region_rst),
         .test_enable   (scan_en),
+        .return_hold   (return_hold),
         .in_valid      (bank_valid[7:4]),
         .in_row        (bank_row[8*32-1:4*32]),
         .in_tag        (bank_tag[8*9-1:4*9]),
@@ -366,6 +372,7 @@
     );
 
     assign credit_return[7:4] = iso_credit_return;
+    assign region_returns_idle = ~|entry_valid[8*D-1:4*D];
 
     // return crossbar
     wire [3:0]     ret_valid;
