diff --git a/rtl/lane_align.sv b/rtl/lane_align.sv
index f256153..ca7039c 100644
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -20,6 +20,9 @@ module lane_align (
     logic hunting;
     logic pass;
     logic discard;
+    logic hold;
+    logic drop;
+    logic held;
 
     assign all_ready = ~|lane_empty;
     assign all_start = &lane_start;
@@ -29,6 +32,8 @@ module lane_align (
     always_comb begin
         pass = 1'b0;
         discard = 1'b0;
+        hold = 1'b0;
+        drop = 1'b0;
         lane_pop = '0;
         if (lane_reset) begin
             lane_pop = ~lane_empty;
@@ -37,16 +42,34 @@ module lane_align (
                 lane_pop = 4'b1111;
                 pass = all_start || !hunting;
                 discard = !pass;
+            end else if (held) begin
+                lane_pop = lane_start;
+                discard = 1'b1;
+                drop = 1'b1;
             end else begin
                 lane_pop = ~lane_start;
                 discard = 1'b1;
+                hold = 1'b1;
             end
         end
     end
 
-    // After a core reset the lanes may be part way through a packet, so words are dropped until all four show a start.
+    // A start that the other lanes do not show by their next lane cycle is a lone start bit, and its heads are dropped.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            held <= 1'b0;
+        end else if (hold) begin
+            held <= 1'b1;
+        end else if (lane_reset || all_ready) begin
+            held <= 1'b0;
+        end
+    end
+
+    // After a core reset or a dropped start the lanes may be part way through a packet, so words are dropped until all four show a start.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hunting <= 1'b1;
+        end else if (drop) begin
             hunting <= 1'b1;
         end else if (pass && all_start) begin
             hunting <= 1'b0;
