diff --git a/rtl/top/frame_regen.sv b/rtl/top/frame_regen.sv
index 1549af6..e6274c5 100644
--- a/rtl/top/frame_regen.sv
+++ b/rtl/top/frame_regen.sv
@@ -22,7 +22,10 @@ module frame_regen (
 
     output logic        in_sync,
     output logic [7:0]  sync_losses,
-    output logic [15:0] crc_errors
+    output logic [15:0] crc_errors,
+
+    input  logic        sync_lost_clear,
+    output logic        sync_lost_flag
 );
 
     localparam int          CANDIDATES = 16;
@@ -253,6 +256,20 @@ module frame_regen (
         end
     end
 
+    // Sticky sync-loss flag (release 1.1): set by every loss of sync, the
+    // event that the loss counter counts, also once that counter has
+    // saturated; cleared by the host, and a loss in the clearing cycle wins.
+    // Only the core reset clears it; the enable falling does not.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sync_lost_flag <= 1'b0;
+        end else if (sync_lost) begin
+            sync_lost_flag <= 1'b1;
+        end else if (sync_lost_clear) begin
+            sync_lost_flag <= 1'b0;
+        end
+    end
+
     // payload words, first nibble in the high bits
     clock_gate u_cg_pack (
         .clk         (clk),
diff --git a/rtl/top/itacare.sv b/rtl/top/itacare.sv
index dbeae71..9c62ae1 100644
--- a/rtl/top/itacare.sv
+++ b/rtl/top/itacare.sv
@@ -106,6 +106,8 @@ module itacare (
     logic [7:0]       mbist_fails;
 
     logic [3:0]       frame_in_sync;
+    logic [3:0]       frame_sync_lost;
+    logic [3:0]       frame_sync_lost_clear;
     logic [3:0][7:0]  frame_losses;
     logic [3:0][15:0] frame_crc_errors;
     logic [3:0]       jb_wr_req;
@@ -342,6 +344,8 @@ module itacare (
         .mbist_fail       (mbist_fail),
         .mbist_fails      (mbist_fails),
         .frame_in_sync    (frame_in_sync[3:2]),
+        .frame_sync_lost  (frame_sync_lost[3:2]),
+        .frame_sync_lost_clear (frame_sync_lost_clear[3:2]),
         .frame_losses     (frame_losses[3:2]),
         .frame_crc_errors (frame_crc_errors[3:2]),
         .jb_fill          (jb_fill[3:2]),
@@ -373,6 +377,8 @@ module itacare (
         .loop_phase       (loop_phase),
         .loop_freq        (loop_freq),
         .frame_in_sync    (frame_in_sync[1:0]),
+        .frame_sync_lost  (frame_sync_lost[1:0]),
+        .frame_sync_lost_clear (frame_sync_lost_clear[1:0]),
         .frame_losses     (frame_losses[1:0]),
         .frame_crc_errors (frame_crc_errors[1:0]),
         .jb_fill          (jb_fill[1:0]),
@@ -425,7 +431,9 @@ module itacare (
         .rd_data       (jb_rd_data[0]),
         .in_sync       (frame_in_sync[0]),
         .sync_losses   (frame_losses[0]),
-        .crc_errors    (frame_crc_errors[0])
+        .crc_errors    (frame_crc_errors[0]),
+        .sync_lost_clear (frame_sync_lost_clear[0]),
+        .sync_lost_flag  (frame_sync_lost[0])
     );
 
     jitter_buffer u_jb0 (
@@ -473,7 +481,9 @@ module itacare (
         .rd_data       (jb_rd_data[1]),
         .in_sync       (frame_in_sync[1]),
         .sync_losses   (frame_losses[1]),
-        .crc_errors    (frame_crc_errors[1])
+        .crc_errors    (frame_crc_errors[1]),
+        .sync_lost_clear (frame_sync_lost_clear[1]),
+        .sync_lost_flag  (frame_sync_lost[1])
     );
 
     jitter_buffer u_jb1 (
@@ -521,7 +531,9 @@ module itacare (
         .rd_data       (jb_rd_data[2]),
         .in_sync       (frame_in_sync[2]),
         .sync_losses   (frame_losses[2]),
-        .crc_errors    (frame_crc_errors[2])
+        .crc_errors    (frame_crc_errors[2]),
+        .sync_lost_clear (frame_sync_lost_clear[2]),
+        .sync_lost_flag  (frame_sync_lost[2])
     );
 
     jitter_buffer u_jb2 (
@@ -569,7 +581,9 @@ module itacare (
         .rd_data       (jb_rd_data[3]),
         .in_sync       (frame_in_sync[3]),
         .sync_losses   (frame_losses[3]),
-        .crc_errors    (frame_crc_errors[3])
+        .crc_errors    (frame_crc_errors[3]),
+        .sync_lost_clear (frame_sync_lost_clear[3]),
+        .sync_lost_flag  (frame_sync_lost[3])
     );
 
     jitter_buffer u_jb3 (
diff --git a/rtl/top/reg_bus_stage.sv b/rtl/top/reg_bus_stage.sv
index 25c7b96..3999b4d 100644
--- a/rtl/top/reg_bus_stage.sv
+++ b/rtl/top/reg_bus_stage.sv
@@ -29,6 +29,8 @@ module reg_bus_stage (
     input  logic [23:0]      loop_phase,
     input  logic [23:0]      loop_freq,
     input  logic [1:0]       frame_in_sync,
+    input  logic [1:0]       frame_sync_lost,
+    output logic [1:0]       frame_sync_lost_clear,
     input  logic [1:0][7:0]  frame_losses,
     input  logic [1:0][15:0] frame_crc_errors,
     input  logic [1:0][8:0]  jb_fill,
@@ -102,12 +104,18 @@ module reg_bus_stage (
     // Status of pair 0
     // -------------------------------------------------------------------------
 
+    // A write of FRAME_STATUS[0] or [1] arrives as a status access and is
+    // acknowledged as one; bit 1 of its data clears that direction's sticky
+    // sync-loss flag (release 1.1).
+    assign frame_sync_lost_clear[0] = status_read && reg_we && (reg_addr[3:0] == 4'h8) && reg_wdata[1];
+    assign frame_sync_lost_clear[1] = status_read && reg_we && (reg_addr[3:0] == 4'h9) && reg_wdata[1];
+
     always_comb begin
         case (reg_addr[3:0])
             4'h4:    status_data = {8'd0, loop_phase};
             4'h5:    status_data = {8'd0, loop_freq};
-            4'h8:    status_data = {frame_crc_errors[0], frame_losses[0], 7'd0, frame_in_sync[0]};
-            4'h9:    status_data = {frame_crc_errors[1], frame_losses[1], 7'd0, frame_in_sync[1]};
+            4'h8:    status_data = {frame_crc_errors[0], frame_losses[0], 6'd0, frame_sync_lost[0], frame_in_sync[0]};
+            4'h9:    status_data = {frame_crc_errors[1], frame_losses[1], 6'd0, frame_sync_lost[1], frame_in_sync[1]};
             4'hC:    status_data = {4'd0, jb_underflows[0], jb_overflows[0], 3'd0, jb_fill[0]};
             4'hD:    status_data = {4'd0, jb_underflows[1], jb_overflows[1], 3'd0, jb_fill[1]};
             default: status_data = '0;
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index bea74a7..b996797 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -43,6 +43,8 @@ module reg_file (
     input  logic [7:0]       mbist_fails,
 
     input  logic [3:2]       frame_in_sync,
+    input  logic [3:2]       frame_sync_lost,
+    output logic [3:2]       frame_sync_lost_clear,
     input  logic [3:2][7:0]  frame_losses,
     input  logic [3:2][15:0] frame_crc_errors,
     input  logic [3:2][8:0]  jb_fill,
@@ -63,6 +65,7 @@ module reg_file (
     logic [3:0]  level;
     logic [11:0] offset;
     logic        northeast_status;
+    logic        northeast_write;
     logic        status_access;
     logic        top_access;
     logic        none_access;
@@ -94,7 +97,12 @@ module reg_file (
                               (offset == 12'h008) || (offset == 12'h009) ||
                               (offset == 12'h00C) || (offset == 12'h00D);
 
-    assign status_access = bus_req && (level == 4'd0) && !bus_we && northeast_status;
+    // Writes of FRAME_STATUS[0] and [1] go there too, since the sticky
+    // sync-loss flags of those directions sit beside their regenerators
+    // (release 1.1); the northeast stage acknowledges them.
+    assign northeast_write = (offset == 12'h008) || (offset == 12'h009);
+
+    assign status_access = bus_req && (level == 4'd0) && (bus_we ? northeast_write : northeast_status);
     assign top_access    = bus_req && (level == 4'd0) && !status_access;
     assign ne_access     = bus_req && (level == 4'd1 || level == 4'd3 || status_access);
     assign sw_access     = bus_req && (level == 4'd2 || level == 4'd4);
@@ -141,6 +149,11 @@ module reg_file (
         end
     end
 
+    // Bit 1 of a FRAME_STATUS[2] or [3] write clears that direction's sticky
+    // sync-loss flag (release 1.1).
+    assign frame_sync_lost_clear[2] = top_write && (offset == 12'h00A) && bus_wdata[1];
+    assign frame_sync_lost_clear[3] = top_write && (offset == 12'h00B) && bus_wdata[1];
+
     // -------------------------------------------------------------------------
     // Partition register bus
     // -------------------------------------------------------------------------
@@ -240,8 +253,8 @@ module reg_file (
             ADDR_MBIST:     top_rdata = {20'd0, mbist_fails, mbist_fail, mbist_done, mbist_busy, 1'b0};
             ADDR_LOOP_GAIN: top_rdata = {10'd0, loop_limit, 6'd0, loop_ki, loop_kp};
             ADDR_JB_START:  top_rdata = {23'd0, jb_start};
-            12'h00A:        top_rdata = {frame_crc_errors[2], frame_losses[2], 7'd0, frame_in_sync[2]};
-            12'h00B:        top_rdata = {frame_crc_errors[3], frame_losses[3], 7'd0, frame_in_sync[3]};
+            12'h00A:        top_rdata = {frame_crc_errors[2], frame_losses[2], 6'd0, frame_sync_lost[2], frame_in_sync[2]};
+            12'h00B:        top_rdata = {frame_crc_errors[3], frame_losses[3], 6'd0, frame_sync_lost[3], frame_in_sync[3]};
             12'h00E:        top_rdata = {4'd0, jb_underflows[2], jb_overflows[2], 3'd0, jb_fill[2]};
             12'h00F:        top_rdata = {4'd0, jb_underflows[3], jb_overflows[3], 3'd0, jb_fill[3]};
             default:        top_rdata = '0;
