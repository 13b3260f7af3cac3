--- a/rtl/butare_jbm.sv
+++ b/rtl/butare_jbm.sv
@@ -78,6 +78,7 @@
     logic [3:0]  lane_write_valid;
     logic [8:0]  lane_write_entry [4];
     logic [3:0]  lane_empty;
+    logic [3:0]  lane_full;
     logic [3:0]  lane_pop;
     logic [8:0]  lane_head [4];
     logic [3:0]  lane_start;
@@ -133,6 +134,7 @@
             .read_rst_n  (lane_read_rst_n),
             .pop         (lane_pop[lane]),
             .empty       (lane_empty[lane]),
+            .full_seen   (lane_full[lane]),
             .head        (lane_head[lane])
         );
 
@@ -587,6 +589,7 @@
         .alloc_free_pages      (alloc_free_pages),
         .alloc_reserved        (alloc_reserved),
         .lane_reset            (lane_reset),
+        .lane_full             (|lane_full),
         .ev_framing_align      (ev_framing_align),
         .ev_framing_parse      (ev_framing_parse),
         .ev_truncated          (ev_truncated),
--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -9,6 +9,7 @@
     input  logic       read_rst_n,
     input  logic       pop,
     output logic       empty,
+    output logic       full_seen,
     output logic [8:0] head
 );
 
@@ -65,6 +66,7 @@
     );
 
     assign empty = read_gray == write_gray_synced;
+    assign full_seen = write_gray_synced == {~read_gray[3:2], read_gray[1:0]};
     assign read_pointer_next = read_pointer + 4'd1;
 
     always_ff @(posedge read_clk or negedge read_rst_n) begin
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -37,6 +37,7 @@
     input  logic [9:0]  alloc_free_pages,
     input  logic [9:0]  alloc_reserved,
     input  logic        lane_reset,
+    input  logic        lane_full,
     input  logic        ev_framing_align,
     input  logic        ev_framing_parse,
     input  logic        ev_truncated,
@@ -59,7 +60,7 @@
 
     // The low byte of ID is the revision, which comes from tie cells rather than a constant.
     localparam logic [23:0] ID_DESIGN = 24'h4A424D;
-    localparam logic [7:0] ID_REVISION = 8'h01;
+    localparam logic [7:0] ID_REVISION = 8'h02;
 
     // counter order from address 0x010
     localparam int ACCEPTED = 0;
@@ -105,6 +106,7 @@
     logic [3:0]  step [COUNTERS];
     logic [31:0] counter [COUNTERS];
     logic [7:0]  revision;
+    logic        lane_full_seen;
 
     revision_tie #(
         .REVISION (ID_REVISION)
@@ -140,7 +142,7 @@
         end else if (address == 12'h002) begin
             local_read = {6'd0, alloc_reserved, 6'd0, alloc_free_pages};
         end else if (address == 12'h003) begin
-            local_read = {30'd0, walk_busy, lane_reset};
+            local_read = {29'd0, lane_full_seen, walk_busy, lane_reset};
         end
     end
 
@@ -221,6 +223,17 @@
         end
     end
 
+    // Set the lane FIFO full flag in every cycle that sees a lane FIFO full, and clear it in a lane reset once none is.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lane_full_seen <= 1'b0;
+        end else if (lane_full) begin
+            lane_full_seen <= 1'b1;
+        end else if (lane_reset) begin
+            lane_full_seen <= 1'b0;
+        end
+    end
+
     // latch the table write
     always_ff @(posedge clk) begin
         if (state == DECIDE) begin
