diff --git a/model/jbm_model.py b/model/jbm_model.py
index 7b87134..67b20a2 100644
--- a/model/jbm_model.py
+++ b/model/jbm_model.py
@@ -135,6 +135,10 @@ class Model:
         self.circuits = [Circuit() for _ in range(CIRCUITS)]
         self.last_served = None
         self.lanes = [collections.deque() for _ in range(4)]
+        self.held = False
+        self.held_lanes = 0
+        self.extra = 0
+        self.hunting = False
         self.remaining = 0
         self.skipping = False
         self.packet = None
@@ -146,6 +150,8 @@ class Model:
     def lane_reset(self):
         for lane in self.lanes:
             lane.clear()
+        self.held = False
+        self.extra = 0
         if self.remaining > 0 and not self.skipping:
             self.count("TRUNCATED")
         self.remaining = 0
@@ -207,23 +213,61 @@ class Model:
         for lane in range(4):
             self.lanes[lane].append(((start_mask >> lane) & 1, (word >> (8 * lane)) & 0xFF))
         while all(self.lanes):
-            starts = [lane[0][0] for lane in self.lanes]
-            if all(starts) or not any(starts):
+            starts = sum(lane[0][0] << index for index, lane in enumerate(self.lanes))
+            if starts in (0, 0xF):
                 value = 0
                 for lane in range(4):
                     value |= self.lanes[lane].popleft()[1] << (8 * lane)
-                self.parse(bool(starts[0]), value)
+                if starts and self.held:
+                    # A control word joined after a hold realigns the lanes, but its packet is discarded.
+                    self.held = False
+                    self.hunting = True
+                    self.count("FRAMING")
+                elif starts:
+                    self.hunting = False
+                    self.extra = 0
+                    self.parse(True, value)
+                elif self.hunting:
+                    self.count("FRAMING")
+                else:
+                    self.parse(False, value)
+                continue
+            if self.held:
+                pops = self.held_lanes
+                self.held = False
+                self.hunting = True
+            elif self.balanced(~starts & 0xF):
+                pops = ~starts & 0xF
+                self.held = True
+                self.held_lanes = starts
+            elif self.balanced(starts):
+                pops = starts
+                self.hunting = True
             else:
-                for lane in range(4):
-                    if not starts[lane]:
-                        self.lanes[lane].popleft()
-                self.count("FRAMING")
+                pops = 0xF
+                self.hunting = True
+            for lane in range(4):
+                if pops >> lane & 1:
+                    self.lanes[lane].popleft()
+            self.extra = self.popped(pops)
+            self.count("FRAMING")
         # A lane held further ahead can fill its FIFO, whose sides see each other's pointers two edges late,
         # and which lane cycles it then loses is not fixed.
         lead = max(len(lane) for lane in self.lanes)
         if lead > HELD_LANE_LIMIT:
             raise ValueError("a held lane is %d lane cycles ahead of the others" % lead)
 
+    def popped(self, pops):
+        # Lanes that popped one word more than the others since the four last showed a start together
+        counts = [(self.extra >> lane & 1) + (pops >> lane & 1) for lane in range(4)]
+        if min(counts) > 0:
+            counts = [count - 1 for count in counts]
+        return sum(count << lane for lane, count in enumerate(counts))
+
+    def balanced(self, pops):
+        counts = [(self.extra >> lane & 1) + (pops >> lane & 1) for lane in range(4)]
+        return max(counts) - min(counts) <= 1
+
     def parse(self, start, word):
         if self.discarding:
             if not start:
