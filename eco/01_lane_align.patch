diff --git a/rtl/lane_align.sv b/rtl/lane_align.sv
index f256153..6b4b653 100644
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -14,12 +14,17 @@ module lane_align (
     output logic        ev_framing
 );
 
+    localparam logic [1:0] HOLD_LIMIT = 2'd2;
+
     logic all_ready;
     logic all_start;
     logic no_start;
     logic hunting;
     logic pass;
     logic discard;
+    logic hold;
+    logic drop;
+    logic [1:0] hold_count;
 
     assign all_ready = ~|lane_empty;
     assign all_start = &lane_start;
@@ -29,6 +34,8 @@ module lane_align (
     always_comb begin
         pass = 1'b0;
         discard = 1'b0;
+        hold = 1'b0;
+        drop = 1'b0;
         lane_pop = '0;
         if (lane_reset) begin
             lane_pop = ~lane_empty;
@@ -37,17 +44,35 @@ module lane_align (
                 lane_pop = 4'b1111;
                 pass = all_start || !hunting;
                 discard = !pass;
+            end else if (hold_count == HOLD_LIMIT) begin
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
+    // A start that the other lanes do not reach within two of their lane cycles is a lone start bit: its heads are dropped.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hold_count <= '0;
+        end else if (hold) begin
+            hold_count <= hold_count + 2'd1;
+        end else if (lane_reset || all_ready) begin
+            hold_count <= '0;
+        end
+    end
+
+    // After a core reset or a dropped start the lanes may be part way through a packet, so words are dropped until all four show a start.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             hunting <= 1'b1;
+        end else if (drop) begin
+            hunting <= 1'b1;
         end else if (pass && all_start) begin
             hunting <= 1'b0;
         end
