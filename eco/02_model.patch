Reference model of release 2.3: ID revision 0x02 and the lane FIFO full flag STATUS[2] as the
interface fixes it at the pins, 0 or 1, or left open.

--- a/model/jbm_model.py
+++ b/model/jbm_model.py
@@ -7,7 +7,13 @@
 PAGE_BYTES = 16
 HELD_LANE_LIMIT = 3
 SILENCE_LIMIT = 4
-ID_VALUE = 0x4A424D01
+ID_VALUE = 0x4A424D02
+# lane FIFO full flag: the margin N in lane cycles, and the start bit errors allowed in any eight lane cycles
+FULL_MARGIN = 12
+START_ERROR_SPAN = 8
+START_ERRORS_MOST = 2
+RESET_LANE_CYCLES = 8
+RESET_CORE_CYCLES = 12
 CONTROL_RESET = 0xFF | (8 << 8) | (2 << 16) | (4 << 20) | (10 << 24)
 
 ADDRESS = {
@@ -119,8 +125,9 @@
 class Model:
     """Transaction-level behaviour of the block as seen at its ports."""
 
-    def __init__(self):
+    def __init__(self, lanes_at_core_period=False):
         self.lane_reset_seen = False
+        self.lanes_at_core_period = lanes_at_core_period
         self.core_reset(stale_words=0)
 
     # resets
@@ -146,8 +153,18 @@
         # next control word, and whether each is counted as FRAMING is open.
         self.discarding = True
         self.counters["FRAMING"][1] += stale_words
+        # A core reset alone leaves a lane FIFO that filled as it is, and the core can see it full again.
+        self.fifo_may_be_full = getattr(self, "fifo_may_be_full", False)
+        self.full = None if self.fifo_may_be_full else 0
+        self.full_reason = "a core reset alone after a lane FIFO filled" if self.fifo_may_be_full else None
+        self.start_pins()
 
     def lane_reset(self):
+        # A lane FIFO that filled may still be seen full until the core has emptied it in the lane reset.
+        if self.full != 0:
+            self.full = None
+            self.full_reason = "a lane reset is clearing STATUS[2]"
+        self.start_pins()
         for lane in self.lanes:
             lane.clear()
         self.held = False
@@ -158,6 +175,69 @@
         self.skipping = False
         self.packet = None
 
+    def lane_reset_release(self, lane_cycles, core_cycles):
+        """rx_rst_n released after the given time asserted, with every lane clock running."""
+        long_enough = lane_cycles >= RESET_LANE_CYCLES and core_cycles >= RESET_CORE_CYCLES
+        if self.fifo_may_be_full and not long_enough:
+            self.unpromised("a lane reset shorter than 8 lane cycles and 12 core cycles after a lane FIFO filled")
+            return
+        self.full = 0
+        self.full_reason = None
+        self.fifo_may_be_full = False
+        self.start_pins()
+
+    # lane FIFO full flag, from the lane cycles at the pins
+
+    def start_pins(self):
+        self.pin_cycle = 0
+        self.start_errors = collections.deque()
+        self.silent = [[0] * 4 for _ in range(4)]
+
+    def unpromised(self, reason):
+        if self.full == 0:
+            self.full = None
+            self.full_reason = reason
+
+    def set_full(self, reason):
+        self.full = 1
+        self.full_reason = reason
+        self.fifo_may_be_full = True
+
+    def pins(self, valid, starts=0):
+        """One lane cycle at the pins, with the valid bit set on the lanes of valid and the start bits of starts."""
+        self.pin_cycle += 1
+        for lane in range(4):
+            for other in range(4):
+                if not valid >> lane & 1 and valid >> other & 1:
+                    self.silent[lane][other] += 1
+                    if self.silent[lane][other] >= FULL_MARGIN:
+                        self.set_full("lane %d gave no valid lane cycle for %d lane cycles while lane %d received"
+                                      % (lane, FULL_MARGIN, other))
+                else:
+                    self.silent[lane][other] = 0
+        if valid not in (0, 0xF):
+            self.unpromised("the valid bit differed between lanes")
+            return
+        if valid and starts & 0xF not in (0, 0xF):
+            self.start_errors.append(self.pin_cycle)
+            while self.start_errors[0] <= self.pin_cycle - START_ERROR_SPAN:
+                self.start_errors.popleft()
+            if self.lanes_at_core_period:
+                self.unpromised("a start bit error with the lane clocks at the core period")
+            elif len(self.start_errors) > START_ERRORS_MOST:
+                self.unpromised("%d start bit errors in %d lane cycles" % (len(self.start_errors), START_ERROR_SPAN))
+
+    def pins_idle(self, count):
+        for _ in range(count):
+            self.pins(0)
+
+    def core_clock_stop(self, valid_cycles):
+        """core_clk held while the lanes carry the given number of valid lane cycles."""
+        if valid_cycles >= FULL_MARGIN:
+            self.set_full("core_clk stopped for %d valid lane cycles" % valid_cycles)
+        else:
+            self.unpromised("core_clk stopped for %d valid lane cycles, fewer than %d" % (valid_cycles, FULL_MARGIN))
+
     # configuration fields
 
     @property
@@ -551,7 +631,9 @@
         if address == ADDRESS["PAGES"]:
             return self.free, 0x03FF03FF
         if address == ADDRESS["STATUS"]:
-            return int(self.lane_reset_seen), 0x3
+            if self.full is None:
+                return int(self.lane_reset_seen), 0x3
+            return int(self.lane_reset_seen) | self.full << 2, 0x7
         if CIRCUIT_BASE <= address < CIRCUIT_BASE + CIRCUITS:
             circuit = self.circuits[address - CIRCUIT_BASE]
             value = int(circuit.enabled) | (int(circuit.arrival_active) << 1) | (int(circuit.playout_active) << 2)
