diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index cd20fb3..01ebcbd 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -100,13 +100,21 @@ module page_allocator (
 
     // choose the port 0 access: chase, push, link write
     logic do_fresh;
+    logic do_recycle;
     logic do_chase;
     logic do_push;
     logic do_link;
+    logic free_queue_full;
 
+    // A freed page that meets a refill goes straight to the prefetch, which saves both its push and a chase.
     assign do_fresh = fresh_left & ~prefetch_full;
-    assign do_chase = ~fresh_left & ~prefetch_full & (free_length != 10'd0) & ~chase_wait;
-    assign do_push = (free_count != 3'd0) & ~chase_wait & ~do_chase;
+    assign do_recycle = ~fresh_left & ~prefetch_full & (free_count != 3'd0);
+    assign do_chase = ~fresh_left & ~prefetch_full & (free_count == 3'd0) & (free_length != 10'd0) & ~chase_wait;
+
+    // Push only in a cycle that the writer leaves idle, so that a disable walk never delays link entries.
+    // Once three pages wait the push goes ahead of the writer, because a request frees without asking.
+    assign free_queue_full = free_count > 3'd2;
+    assign do_push = (free_count != 3'd0) & ~do_recycle & ~chase_wait & ((link_count == 3'd0) | free_queue_full);
     assign do_link = (link_count != 3'd0) & ~do_chase & ~do_push;
 
     always_comb begin
@@ -135,13 +143,21 @@ module page_allocator (
     logic [8:0] fill_page;
 
     assign kept = prefetch_count - taken;
-    assign fill_page = do_fresh ? fresh_next[8:0] : head_now;
+    always_comb begin
+        if (do_fresh) begin
+            fill_page = fresh_next[8:0];
+        end else if (do_recycle) begin
+            fill_page = free_queue[free_read];
+        end else begin
+            fill_page = head_now;
+        end
+    end
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             prefetch_count <= 2'd0;
         end else begin
-            prefetch_count <= kept + {1'b0, do_fresh | do_chase};
+            prefetch_count <= kept + {1'b0, do_fresh | do_recycle | do_chase};
         end
     end
 
@@ -149,10 +165,10 @@ module page_allocator (
         if (taken == 2'd1) begin
             prefetch0 <= prefetch1;
         end
-        if ((do_fresh || do_chase) && kept == 2'd0) begin
+        if ((do_fresh || do_recycle || do_chase) && kept == 2'd0) begin
             prefetch0 <= fill_page;
         end
-        if ((do_fresh || do_chase) && kept == 2'd1) begin
+        if ((do_fresh || do_recycle || do_chase) && kept == 2'd1) begin
             prefetch1 <= fill_page;
         end
     end
@@ -203,10 +219,10 @@ module page_allocator (
             if (free_push) begin
                 free_write <= free_write + 2'd1;
             end
-            if (do_push) begin
+            if (do_push || do_recycle) begin
                 free_read <= free_read + 2'd1;
             end
-            free_count <= free_count + {2'd0, free_push} - {2'd0, do_push};
+            free_count <= free_count + {2'd0, free_push} - {2'd0, do_push | do_recycle};
         end
     end
 
@@ -250,7 +266,7 @@ module page_allocator (
             alloc_free_pages <= 10'd512;
             alloc_reserved <= 10'd0;
         end else begin
-            alloc_free_pages <= alloc_free_pages + {9'd0, do_push} - {8'd0, taken};
+            alloc_free_pages <= alloc_free_pages + {9'd0, do_push | do_recycle} - {8'd0, taken};
             alloc_reserved <= alloc_reserved + (arr_take_gnt ? {7'd0, arr_reserve} : 10'd0) - {9'd0, wr_take_gnt};
         end
     end
