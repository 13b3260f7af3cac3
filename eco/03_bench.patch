Testbench of release 2.3: the cases carry the model's ID, every STATUS read judges bit 2 where the
interface fixes it and says where it does not, the resets run stops each lane's valid bit in turn,
and the testbench reads the cases that lie beside its own folder.

--- a/tb/butare_jbm_tb.sv
+++ b/tb/butare_jbm_tb.sv
@@ -155,6 +155,19 @@
   bit cfg_busy;
   bit background_busy;
 
+  // The cases lie in tests/cases beside the folder of this file, so that a patched copy of the testbench reads
+  // its own cases while it runs from the project's root.
+  function automatic string cases_folder(input string source);
+    int slash;
+    slash = -1;
+    for (int index = 0; index < source.len(); index++) begin
+      if (source[index] == "/") begin
+        slash = index;
+      end
+    end
+    return {slash < 0 ? "" : source.substr(0, slash), "../tests/cases/"};
+  endfunction
+
   // reporting
 
   task automatic finish_run();
@@ -651,8 +664,8 @@
         next_cycle();
         complete_access(1'b0, 12'h000, 6, read_data);
         reads_checked++;
-        if (read_data !== 32'h4A424D01) begin
-          fail($sformatf("read of ID held across a core reset gives %08x", read_data));
+        if (read_data !== command[47:16]) begin
+          fail($sformatf("read of ID held across a core reset: expected %08x, seen %08x", command[47:16], read_data));
         end
       end
       OP_LANE_RESET_ON: begin
@@ -770,7 +783,8 @@
     end
     core_high_ps = int'(period_ns * 500.0);
     core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
-    script_path = {"tests/cases/", test_name, ".hex"};
+    script_path = {cases_folder(`__FILE__), test_name, ".hex"};
+    $display("bench: reading %s", script_path);
     $readmemh(script_path, script);
     if (script[0][63:56] != OP_CONFIG || script[1][63:56] != OP_WATCHDOG) begin
       $display("ERROR: %s does not start with the run settings", script_path);
--- a/tb/script.py
+++ b/tb/script.py
@@ -69,7 +69,7 @@
                  watchdog=400000, lane_at_core_period=False):
         self.name = name
         self.words = []
-        self.model = Model()
+        self.model = Model(lanes_at_core_period=lane_at_core_period)
         self.core_ns = core_ns
         self.lane_ns = core_ns if lane_at_core_period else lane_ns
         self.ratio = self.lane_ns / core_ns
@@ -88,6 +88,9 @@
         self.checked_requests = 0
         self.overflow_sent = 0
         self.open_write = None
+        self.lane_reset_start = None
+        # STATUS reads by their expected bit 2: 0, 1, or not judged
+        self.status_reads = {0: 0, 1: 0, None: 0}
         # Lane cycles written into each lane FIFO since both resets, while that count is known.
         self.lane_entries = 0
         self.marks = {}
@@ -120,6 +123,8 @@
         counted = ", ".join("%s %d" % (name, low) if low == high else "%s %d-%d" % (name, low, high)
                             for name, (low, high) in self.model.counters.items() if high)
         print("  %s: %d cycles or more; %s" % (self.name, self.now, counted))
+        print("  %s: STATUS[2] read as 0 %d times and as 1 %d times, not judged %d times"
+              % (self.name, self.status_reads[0], self.status_reads[1], self.status_reads[None]))
         path = os.path.join(folder, self.name + ".hex")
         with open(path, "w") as out:
             out.write("// %s\n" % header)
@@ -277,6 +282,7 @@
             return
         arrivals = len(self.model.arrivals)
         for word, start_mask in cycles:
+            self.model.pins(0xF, start_mask)
             self.model.lane_cycle(word, start_mask)
         self.count_lane_entries(len(cycles))
         arrival = self.model.arrivals[-1] if len(self.model.arrivals) > arrivals else None
@@ -291,6 +297,7 @@
         """Give the model the packets that were queued while the lanes were held, now that they are sent."""
         for circuit, cycles in self.held:
             for word, start_mask in cycles:
+                self.model.pins(0xF, start_mask)
                 self.model.lane_cycle(word, start_mask)
             self.count_lane_entries(len(cycles))
             first, low, high = self.push_lane_cycles(len(cycles))
@@ -310,6 +317,7 @@
         """
         lanes = lanes if valid else 0
         self.emit(LANE_WORD, word | (start_mask << 32) | ((~lanes & 0xF) << 36))
+        self.model.pins(lanes, start_mask)
         if model:
             self.model_word(word, start_mask, lanes)
         if lanes == 0xF:
@@ -333,12 +341,15 @@
 
     def lane_idle(self, count):
         self.emit(LANE_IDLE, count)
+        self.model.pins_idle(count)
         if not self.lanes_held:
             self.push_lane_cycles(count)
 
     def drain(self, extra=SETTLE + 10):
         """Wait until the lanes are empty, then extra cycles."""
         self.emit(LANE_DRAIN, extra)
+        # The lanes stay idle for at least three lane cycles at the end.
+        self.model.pins_idle(3)
         finish = max(self.now + self.slack, self.lane_free[1] + 4 * self.ratio) + extra
         self.slack = 0
         self.now = int(math.ceil(finish))
@@ -386,6 +397,10 @@
         self.emit(CORE_HOLD, len(cycles) + 8)
         # Keep the lanes idle until the core has made room, or the next words are lost too.
         self.emit(LANE_IDLE, LANE_FIFO_ENTRIES)
+        for _, start_mask in cycles:
+            self.model.pins(0xF, start_mask)
+        self.model.core_clock_stop(len(cycles))
+        self.model.pins_idle(LANE_FIFO_ENTRIES)
         kept = cycles[:LANE_FIFO_ENTRIES]
         arrivals = len(self.model.arrivals)
         for word, start_mask in kept:
@@ -417,6 +432,9 @@
             sequence = expected + index
             control = control_word(circuit, sequence, length)
             self.emit(PACKET, control | (length << 32))
+            self.model.pins(0xF, 0xF)
+            for _ in range(length):
+                self.model.pins(0xF)
             self.push_lane_cycles(length + 1)
             self.count_lane_entries(length + 1)
         pages = -(-count * length // 4) + count
@@ -455,6 +473,32 @@
         self.pending = [packet for packet in self.pending if packet["circuit"] != circuit]
         self.advance(2, limit + RELEASE_CYCLES)
 
+    def disable_garbled(self, circuit, packets):
+        """Disable a circuit whose packets the lanes may have garbled, so that any of them may have been accepted.
+
+        The model holds none of them. Each accepted packet holds at most two pages, and the write is acknowledged
+        once they are all free again.
+        """
+        self.require_quiet("disable of circuit %d" % circuit)
+        limit = 4 * 2 * packets + 100
+        self.emit(WRITE, (CIRCUIT_BASE + circuit) << 32 | (limit << 44))
+        self.model.write(CIRCUIT_BASE + circuit, 0)
+        self.enabled.discard(circuit)
+        self.advance(2, limit + RELEASE_CYCLES)
+        self.rebase()
+
+    def open_counts(self, packets, words):
+        """Widen the counts that garbled packets of one circuit can change, as Packet checks leave them open.
+
+        packets is the number of control words sent and words the number of lane cycles, and a lane reset may
+        truncate one more packet.
+        """
+        model = self.model
+        for name, most in (("ACCEPTED", packets), ("LOST", model.gap_limit * packets), ("LATE", packets),
+                           ("DUPLICATE", packets), ("RESYNC", packets), ("OVERFLOW", packets),
+                           ("TRUNCATED", packets + 1), ("FRAMING", 5 * words)):
+            model.counters[name][1] += most
+
     # registers
 
     def write(self, address, data):
@@ -516,6 +560,11 @@
             if address not in (ADDRESS["ID"], ADDRESS["CONTROL"]):
                 self.require_quiet("read of 0x%03x" % address)
             value, mask = self.model.read(address)
+            # The bench says where the interface leaves the flag open.
+            if address == ADDRESS["STATUS"] and self.model.full is None:
+                self.note("STATUS[2] not judged: %s since the last reset" % self.model.full_reason)
+        if address == ADDRESS["STATUS"]:
+            self.status_reads[value >> 2 & 1 if mask & 0x4 else None] += 1
         self.emit(READ, (value & 0xFFFFFFFF) | (address << 32))
         self.emit(READ_MASK, 0xFFFFFFFF if mask is None else mask)
         self.advance(2, ACCESS_CYCLES + RELEASE_CYCLES)
@@ -595,7 +644,7 @@
         """Raise a register read of ID during a core reset; the block must serve it once it leaves reset."""
         if self.now - self.last_request < 8:
             self.wait(8 - (self.now - self.last_request))
-        self.emit(RESET_REQUEST, cycles)
+        self.emit(RESET_REQUEST, cycles | (jbm_model.ID_VALUE << 16))
         self.lane_entries = None
         self.model.core_reset(0)
         self.enabled = set()
@@ -606,6 +655,7 @@
     def lane_reset_on(self):
         self.emit(LANE_RESET_ON)
         self.lane_entries = None
+        self.lane_reset_start = self.now + self.slack
         self.model.lane_reset()
         # A packet still being sent is truncated and never committed.
         self.pending = [packet for packet in self.pending if packet.get("complete") and packet["last_high"] < self.now]
@@ -613,6 +663,8 @@
 
     def lane_reset_off(self, release_lanes=True):
         self.emit(LANE_RESET_OFF, int(release_lanes) << 16)
+        asserted = self.now - self.lane_reset_start
+        self.model.lane_reset_release(asserted / self.ratio, asserted)
         if release_lanes:
             self.lanes_held = False
             self.lane_free = (self.now, self.now + self.slack + 3 * self.ratio)
--- a/tb/make_cases.py
+++ b/tb/make_cases.py
@@ -6,7 +6,7 @@
 import sys
 
 from script import ADDRESS, CIRCUIT_BASE, COUNTERS, FRAME_SETTLE, SETTLE, Script, ScheduleError
-from jbm_model import control_word, payload_word
+from jbm_model import FULL_MARGIN, control_word, payload_word
 
 HEADER = "generated by tb/make_cases.py from the reference model in model/jbm_model.py; do not edit"
 
@@ -782,6 +782,8 @@
     script.read_circuit(33)
     script.read_counters(["ACCEPTED", "DISABLED"])
 
+    lane_stalls(script)
+
     script.note("core reset alone in mid-traffic, with a register request held across it")
     script.packet(32, 200, words=10)
     script.wait(6)
@@ -815,6 +817,103 @@
     return script.finish(folder, HEADER)
 
 
+def lane_stalls(script):
+    """Each lane in turn gives no valid lane cycle for 16 lane cycles while the other three receive.
+
+    Circuit 44 gets packets just before each stall and after each lane reset, and plays every byte. The
+    traffic during the stall belongs to circuit 45 alone, so every control word that the lanes can join names
+    it and carries its length. Its packets may then be discarded, truncated or accepted with bytes of other
+    lane cycles, so the model is not given them, the counts that they can change are left open, and the
+    circuit is disabled after the lane reset, which must give back every page that it took. Then each lane
+    in turn receives alone, twice, so that only its own FIFO fills.
+    """
+    played, garbled, length = 44, 45, 4
+    stall_start, stall_cycles = 7, 16
+    script.enable(played, length)
+    script.batch([(played, 0), (played, 1)])
+    sequence_number = 2
+    script.play([played], 12)
+    script.read(ADDRESS["STATUS"])
+
+    def send(cycles, valid):
+        """Send garbled lane cycles with the valid lanes of each, and read STATUS as the lane cycle after the
+        12th of the stall begins."""
+        silent = 0
+        for index, (word, mask) in enumerate(cycles):
+            script.lane_word(word, mask, lanes=valid(index), model=False)
+            silent = silent + 1 if valid(index) != 0xF else 0
+            if silent == FULL_MARGIN:
+                script.lane_mark(6)
+                value, mask_bits = script.model.read(ADDRESS["STATUS"])
+        script.lane_wait(6)
+        script.note("STATUS read as the lane cycle after the %dth of the stall begins" % FULL_MARGIN)
+        script.read(ADDRESS["STATUS"], value, mask_bits)
+
+    def clear(packets, words):
+        """Assert rx_rst_n as software does on STATUS[2], then disable the garbled circuit."""
+        script.open_counts(packets, words)
+        script.note("rx_rst_n for 40 core cycles clears STATUS[2]")
+        script.lane_reset_on()
+        script.wait(40)
+        script.lane_reset_off(release_lanes=False)
+        script.wait(8)
+        script.read(ADDRESS["STATUS"])
+        script.disable_garbled(garbled, packets)
+        script.read(ADDRESS["PAGES"])
+
+    for lane in range(4):
+        script.note("lane %d gives no valid lane cycle for %d lane cycles while the others receive"
+                    % (lane, stall_cycles))
+        script.enable(garbled, length)
+        script.packet(played, sequence_number)
+        script.packet(played, sequence_number + 1)
+        sequence_number += 2
+        cycles = packet_cycles(garbled, length, range(8))
+        send(cycles, lambda index: 0xF & ~(1 << lane) if stall_start <= index < stall_start + stall_cycles else 0xF)
+        script.drain()
+        script.read(ADDRESS["STATUS"])
+
+        script.note("STATUS[2] stays set through playout, register reads and more traffic")
+        script.play([played], 6)
+        script.read(ADDRESS["ID"])
+        script.read_circuit(played)
+        script.read(ADDRESS["STATUS"])
+        more = packet_cycles(garbled, length, range(8, 12))
+        for word, mask in more:
+            script.lane_word(word, mask, model=False)
+        script.drain()
+        script.read(ADDRESS["CONTROL"])
+        script.read(ADDRESS["STATUS"])
+        clear((len(cycles) + len(more)) // (length + 1), len(cycles) + len(more))
+
+        script.note("packets after the lane reset are received")
+        script.batch([(played, sequence_number), (played, sequence_number + 1)])
+        sequence_number += 2
+        script.read(ADDRESS["STATUS"])
+        script.read_counters(show=True)
+        script.read_circuit(played)
+        script.play([played], 24)
+
+    # One word outside a packet on all four lanes moves every lane FIFO on by one entry, so that the eight cases
+    # fill a FIFO from eight different read pointers.
+    for case in range(8):
+        lane = case % 4
+        script.note("lane %d alone receives for %d lane cycles" % (lane, stall_cycles))
+        script.enable(garbled, length)
+        script.lane_word(payload_word(garbled, 999, case))
+        cycles = packet_cycles(garbled, length, range(4))[:stall_cycles]
+        send(cycles, lambda index: 1 << lane)
+        script.drain()
+        script.read(ADDRESS["STATUS"])
+        clear(-(-len(cycles) // (length + 1)), len(cycles))
+
+    script.note("play every byte of circuit %d" % played)
+    play_out(script, [played])
+    script.read_counters(["UNDERRUN", "REPEATS", "DROPS"])
+    script.disable(played)
+    script.read(ADDRESS["PAGES"])
+
+
 def circuits(folder):
     script = Script("circuits", phases=(0, 4, 2, 1), watchdog=200000)
     script.start(control=dict(idle=0x99, guard=8, hysteresis=2, gap=4, shift=10))
@@ -1364,6 +1463,9 @@
                                flips={(0, length): 1 << lane, (1, 0): 1 << lane}, idle={(1, 0): 4})
             number += 1
 
+    # Two start bit errors close together leave the core's view of a lane FIFO at six at most.
+    script.read(ADDRESS["STATUS"])
+
     # lanes one word apart
     length = 4
     for lanes, text in ((0x1, "lane 0 loses the valid bit of a control word and leads"), (0xE, "lanes 1 to 3 lose the valid bit of a control word and lead")):
