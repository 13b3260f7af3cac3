diff --git a/model/jbm_model.py b/model/jbm_model.py
index 7b87134..8bf6726 100644
--- a/model/jbm_model.py
+++ b/model/jbm_model.py
@@ -6,6 +6,7 @@ PAGES = 512
 CIRCUITS = 256
 PAGE_BYTES = 16
 HELD_LANE_LIMIT = 3
+HOLD_LIMIT = 1
 SILENCE_LIMIT = 4
 ID_VALUE = 0x4A424D01
 CONTROL_RESET = 0xFF | (8 << 8) | (2 << 16) | (4 << 20) | (10 << 24)
@@ -135,6 +136,8 @@ class Model:
         self.circuits = [Circuit() for _ in range(CIRCUITS)]
         self.last_served = None
         self.lanes = [collections.deque() for _ in range(4)]
+        self.hold_count = 0
+        self.hunting = False
         self.remaining = 0
         self.skipping = False
         self.packet = None
@@ -146,6 +149,7 @@ class Model:
     def lane_reset(self):
         for lane in self.lanes:
             lane.clear()
+        self.hold_count = 0
         if self.remaining > 0 and not self.skipping:
             self.count("TRUNCATED")
         self.remaining = 0
@@ -212,12 +216,27 @@ class Model:
                 value = 0
                 for lane in range(4):
                     value |= self.lanes[lane].popleft()[1] << (8 * lane)
+                self.hold_count = 0
+                if all(starts):
+                    self.hunting = False
+                elif self.hunting:
+                    self.count("FRAMING")
+                    continue
                 self.parse(bool(starts[0]), value)
+            elif self.hold_count == HOLD_LIMIT:
+                # The other lanes did not reach the start in time: drop it as a lone start bit and hunt.
+                for lane in range(4):
+                    if starts[lane]:
+                        self.lanes[lane].popleft()
+                self.count("FRAMING")
+                self.hold_count = 0
+                self.hunting = True
             else:
                 for lane in range(4):
                     if not starts[lane]:
                         self.lanes[lane].popleft()
                 self.count("FRAMING")
+                self.hold_count += 1
         # A lane held further ahead can fill its FIFO, whose sides see each other's pointers two edges late,
         # and which lane cycles it then loses is not fixed.
         lead = max(len(lane) for lane in self.lanes)
