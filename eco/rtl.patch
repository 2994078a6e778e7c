diff --git a/rtl/csr.v b/rtl/csr.v
index 9104efa..0d0ab70 100644
--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -44,7 +44,7 @@ module csr #(
     localparam [2:0] WRITE_ACCEPT = 3'd3;
     localparam [2:0] WRITE_RESP   = 3'd4;
 
-    localparam [31:0] ID_VALUE = 32'h434D0100 | LANES;
+    localparam [31:0] ID_VALUE = 32'h434D0200 | LANES;
 
     // slave state, axil_clk
     reg  [2:0]  state;
@@ -63,6 +63,7 @@ module csr #(
 
     // clk-domain registers
     reg  [3:0]  error_q;
+    reg         error_more_q;
     reg  [31:0] error_tag_q;
     reg  [31:0] job_count_q;
     reg  [31:0] unit_count_q;
@@ -89,7 +90,7 @@ module csr #(
             3'd0: read_value = ID_VALUE;
             3'd1: read_value = {30'd0, control_q};
             3'd2: read_value = {20'd0, cache_credits, 7'd0, busy};
-            3'd3: read_value = {28'd0, error_q};
+            3'd3: read_value = {27'd0, error_more_q, error_q};
             3'd4: read_value = {28'd0, irq_enable_q};
             3'd5: read_value = job_count_q;
             3'd6: read_value = unit_count_q;
@@ -269,6 +270,7 @@ module csr #(
     wire [3:0] error_set = {blend_error, check_error};
     wire       clear_now = clear_pulse && !clear_seen;
     wire [3:0] error_kept = clear_now ? (error_q & ~clear_mask) : error_q;
+    wire [3:0] error_next = error_kept | error_set;
     wire       error_change = clear_now || (error_set != 4'd0);
     wire       tag_load = (error_set != 4'd0) && (error_q == 4'd0);
     wire       error_clk;
@@ -294,6 +296,14 @@ module csr #(
             error_q <= error_kept | error_set;
     end
 
+    // ERROR bit 4 (more)
+    always @(posedge clk) begin
+        if (reset)
+            error_more_q <= 1'b0;
+        else
+            error_more_q <= (error_next != 4'd0) && (error_more_q || ((error_set != 4'd0) && (error_q != 4'd0)));
+    end
+
     wire error_tag_clk;
 
     clock_gate u_error_tag_gate (
