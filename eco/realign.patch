diff -ruN base/rtl/sic_top.sv src/rtl/sic_top.sv
--- base/rtl/sic_top.sv	2026-12-26 01:29:05.080711481 +0000
+++ src/rtl/sic_top.sv	2026-12-26 01:29:05.224042536 +0000
@@ -215,7 +215,7 @@
   assign status = {14'd0, status_est_frame, status_realign};
 
   ring_node #(
-    .ID       (16'h5C11),
+    .ID       (16'h5C12),
     .RW_RESET (16'h0010),
     .RW_MASK  (16'hFFFF)
   ) u_ring_node (
diff -ruN base/rtl/top_launch.sv src/rtl/top_launch.sv
--- base/rtl/top_launch.sv	2026-12-26 01:29:05.080993389 +0000
+++ src/rtl/top_launch.sv	2026-12-26 01:29:05.223790763 +0000
@@ -61,6 +61,7 @@
 
   // alignment
   logic            realign;
+  logic            launched;
   logic [3:0]      flush_ignore;
   logic            all_usable;
   logic            tags_equal;
@@ -235,7 +236,9 @@
             end
           end else if (all_usable && (!tags_equal || any_flushed)) begin
             realign <= 1'b1;
-            status_realign <= 1'b1;
+            if (launched) begin
+              status_realign <= 1'b1;
+            end
           end else if (table_read && table_grant) begin
             state <= READ;
           end
@@ -271,6 +274,16 @@
     end
   end
 
+  // Note the first launch after a core reset, because the realignment that leads to it is
+  // expected and does not set REALIGN
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      launched <= 1'b0;
+    end else if (fire) begin
+      launched <= 1'b1;
+    end
+  end
+
   // Launch fields, shared by the four nodes
   always_ff @(posedge clk) begin
     if (state == READ) begin
