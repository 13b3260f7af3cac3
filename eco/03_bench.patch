diff --git a/tb/README.rst b/tb/README.rst
index 790cb7f..9e3ddf7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,16 +5,19 @@ The testbench drives every port of butare_jbm as Butare-JBM interface
 describes it and checks each answer against the Python reference model
 (model/jbm_model.py). The model does not run beside the simulation. Instead,
 tb/make_cases.py plays each run through the model ahead of time and writes the
-stimulus and the expected answers into tests/cases/NAME.hex, which the
-testbench reads with $readmemh. Run ``make cases`` after you change the model or a case,
-and commit the .hex files together with the scripts that wrote them.
+stimulus and the expected answers into NAME.hex. For release 1.2 the
+testbench, the model and the scripts are patched in a copy, and ``make
+eco-sources`` writes the .hex files of every run into
+build/eco1/src/tests/cases, where the testbench reads them with $readmemh. You
+therefore run the testbench from the project's root, as ``make eco-bench``
+does.
 
 Runs
 ----
 
 You select a run with ``+test=NAME``. The core clock takes its period from
-``+period_ns``. The lanes run at 16 ns, except in linerate, where they run at
-the core period.
+``+period_ns``. The lanes run at 16 ns, except in linerate and disable_walk,
+where they run at the core period.
 
 .. list-table::
    :header-rows: 1
@@ -77,14 +80,49 @@ the core period.
      - Sustained traffic on 128 circuits at the nominal clocks, with circuits
        disabled and enabled again in mid-traffic
      - 0 1 0 2
+   * - lone_start
+     - A lone start bit on each lane in mid-packet, in the last word before a
+       control word and in the first word after it, each followed by
+       back-to-back packets of equal length (4, 6 and 2 words), a control word
+       that lacks the start bit on one lane and one that has it on one lane
+       only, start bits in lane cycles whose valid bit is 0, and a lone start
+       bit among payload words after rx_rst_n and in the hunt after
+       core_rst_n. FRAMING, TRUNCATED and ACCEPTED are read after each case,
+       and every byte is played
+     - 0 1 2 3
+   * - read_after_request
+     - Reads of CIRCUIT[c] with cfg_req raised 0 to 4 cycles after an accepted
+       request for another circuit whose word differs, after one request and
+       after two requests four cycles apart
+     - 0 2 1 3
+   * - disable_walk
+     - The disable of a circuit holding 200 pages while 3-word packets arrive
+       at line rate, each opening a page from the free list, and a one-word
+       circuit is played every four cycles. No packet may overflow, the
+       disable is acknowledged within its bound, and every page is accounted
+       for
+     - 0 0 0 0
 
-``make bench`` builds the testbench with the simulator and runs each entry
-of its plusargs in design.json. ``make bench-selftest`` runs a case whose
-expected answers were altered and passes only if the testbench fails it.
+``make eco-bench`` builds the patched testbench with the simulator and runs
+each entry of the plusargs in eco/design.json. ``make bench`` does the same
+for release 1.1's testbench and cases in tb/ and tests/cases, with the
+plusargs in design.json. ``make bench-selftest`` runs a case whose expected
+answers were altered and passes only if the testbench fails it.
 ``make xcheck`` runs the short four-state simulation of tb/xcheck_tb.sv, which
 fails if pl_valid, pl_underrun or cfg_ack is unknown after reset, and
 ``make xcheck-selftest`` shows it failing on tests/cases/xcheck_unreset.sv.
 
+``tests/faults/`` holds deliberate faults of the design, each a patch that
+``make eco-sources`` can apply after the patches in eco/. With
+
+.. code-block:: sh
+
+   make eco-bench ECO_PATCHES="$(echo eco/*.patch) tests/faults/y8_read_without_valid.patch"
+
+the register port takes a circuit word without waiting for its turn on the
+circuit table, and read_after_request must fail. A plain ``make eco-bench``
+then builds the copy without the fault again.
+
 What the bench checks
 ---------------------
 
@@ -141,3 +179,12 @@ keeps it low for the packet's lane cycles and eight more, so every lane FIFO
 has taken what it can before the core pops again. The lanes then stay idle for
 eight lane cycles, since a word that arrives before the core has made room is
 lost too.
+
+The disable in the disable_walk run is written after the 32nd packet of a
+burst of 240, which lasts about 960 cycles, so the walk of 200 pages (at least
+800 cycles) runs inside the burst. The free list holds a page for every packet
+of the burst before the walk frees any, so no packet depends on the pace of
+the walk for its page. The burst, the walk and the pages that playout frees
+(one every eight requests of the one-word circuit) together ask more of
+u_link port 0 than the burst and the walk alone, so keep a request every four
+cycles inside the burst after any change of the bench's timing.
diff --git a/tb/butare_jbm_tb.sv b/tb/butare_jbm_tb.sv
index 0fc0f33..8f4789d 100644
--- a/tb/butare_jbm_tb.sv
+++ b/tb/butare_jbm_tb.sv
@@ -266,7 +266,7 @@ module butare_jbm_tb;
         lane_clock[lane] = 1'b1;
         #(lane_quarter_ps * 1.0e-3);
         lane_data[lane] = entry[8 * lane +: 4];
-        lane_control[lane] = entry[36] & entry[32 + lane];
+        lane_control[lane] = entry[32 + lane];
         #((lane_high_ps - lane_quarter_ps) * 1.0e-3);
         lane_clock[lane] = 1'b0;
         #((lane_low_ps - lane_quarter_ps) * 1.0e-3);
@@ -562,7 +562,7 @@ module butare_jbm_tb;
         push_packet(command);
       end
       OP_LANE_WORD: begin
-        lane_queue.push_back({1'b0, 1'b1, command[35:32], command[31:0]});
+        lane_queue.push_back({1'b0, !command[36], command[35:32], command[31:0]});
       end
       OP_LANE_IDLE: begin
         repeat (command[15:0]) lane_queue.push_back('0);
@@ -759,7 +759,7 @@ module butare_jbm_tb;
     end
     core_high_ps = int'(period_ns * 500.0);
     core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
-    script_path = {"tests/cases/", test_name, ".hex"};
+    script_path = {"build/eco1/src/tests/cases/", test_name, ".hex"};
     $readmemh(script_path, script);
     if (script[0][63:56] != OP_CONFIG || script[1][63:56] != OP_WATCHDOG) begin
       $display("ERROR: %s does not start with the run settings", script_path);
diff --git a/tb/make_cases.py b/tb/make_cases.py
index 4e676b4..6dc8738 100644
--- a/tb/make_cases.py
+++ b/tb/make_cases.py
@@ -6,6 +6,7 @@ import random
 import sys
 
 from script import ADDRESS, CIRCUIT_BASE, COUNTERS, FRAME_SETTLE, SETTLE, Script, ScheduleError
+from jbm_model import control_word, payload_word
 
 HEADER = "generated by tb/make_cases.py from the reference model in model/jbm_model.py; do not edit"
 
@@ -1139,6 +1140,278 @@ def workload(folder):
     return script.finish(folder, HEADER)
 
 
+def packet_cycles(circuit, length, sequence_numbers):
+    """Lane cycles (word, start mask) of back-to-back packets of one circuit."""
+    cycles = []
+    for sequence_number in sequence_numbers:
+        cycles.append((control_word(circuit, sequence_number, length), 0xF))
+        cycles.extend((payload_word(circuit, sequence_number, index), 0) for index in range(length))
+    return cycles
+
+
+def stored_bytes(script, circuit):
+    data = []
+    for page in script.model.circuits[circuit].chain():
+        data.extend(page.data)
+    return data
+
+
+def expected_bytes(circuit, length, sequence_numbers):
+    data = []
+    for sequence_number in sequence_numbers:
+        for index in range(length):
+            word = payload_word(circuit, sequence_number, index)
+            data.extend((word >> (8 * shift)) & 0xFF for shift in range(4))
+    return data
+
+
+def counter_lows(script):
+    return {name: script.model.counter_range(name)[0] for name in COUNTERS}
+
+
+def check_alignment(script, circuit, before, framing, lost, sent, length):
+    """Hold the model to the interface: FRAMING, the packets lost, and no byte of another lane cycle in those kept."""
+    after = counter_lows(script)
+    change = {name: after[name] - before[name] for name in COUNTERS}
+    kept = [number for number in sent if number not in lost]
+    problems = []
+    if change["FRAMING"] != framing:
+        problems.append("FRAMING %d, not %d" % (change["FRAMING"], framing))
+    if change["ACCEPTED"] != len(kept):
+        problems.append("ACCEPTED %d, not %d" % (change["ACCEPTED"], len(kept)))
+    if change["TRUNCATED"] + change["MALFORMED"] > len(lost):
+        problems.append("TRUNCATED %d and MALFORMED %d for %d lost packets"
+                        % (change["TRUNCATED"], change["MALFORMED"], len(lost)))
+    if stored_bytes(script, circuit) != expected_bytes(circuit, length, kept):
+        problems.append("mixed or missing bytes in the packets kept")
+    if problems:
+        raise ScheduleError("lone_start: circuit %d: %s" % (circuit, ", ".join(problems)))
+
+
+def start_bit_case(script, circuit, lanes, length, distance, packets=6, hit=2):
+    """Back-to-back packets of one circuit with the start bit of some lanes flipped in one lane cycle.
+
+    distance counts the lane words from the flipped cycle to the control word of packet hit. At distance 1 to
+    length the flipped lanes carry a lone start bit, and at distance length + 1 the control word of packet
+    hit - 1 lacks the start bit on those lanes.
+    """
+    script.enable(circuit, length)
+    sequence_numbers = list(range(packets))
+    cycles = packet_cycles(circuit, length, sequence_numbers)
+    index = hit * (length + 1) - distance
+    word, mask = cycles[index]
+    cycles[index] = (word, mask ^ lanes)
+    before = counter_lows(script)
+    for word, mask in cycles:
+        script.lane_word(word, mask)
+    script.drain()
+    if distance > length:
+        framing, lost = length + 2, [hit - 1]
+    elif distance >= 2:
+        framing, lost = distance + 1, [hit - 1]
+    elif length >= 2:
+        framing, lost = length + 3, [hit - 1, hit]
+    else:
+        raise ScheduleError("lone_start: a lone start bit ahead of one-word packets leaves its lane behind")
+    check_alignment(script, circuit, before, framing, lost, sequence_numbers, length)
+    script.read_counters(["FRAMING", "TRUNCATED", "MALFORMED", "ACCEPTED"])
+
+
+def hunt_case(script, circuit, lane, stray, distance, packets=4):
+    """Payload words outside any packet with a lone start bit among them, then packets of one circuit.
+
+    The lone start bit is on word stray of the payload words, distance words ahead of the first control word.
+    """
+    length = 4
+    script.enable(circuit, length)
+    before = counter_lows(script)
+    for index in range(stray + distance):
+        script.lane_word(payload_word(circuit, 999, index), 1 << lane if index == stray else 0)
+    sequence_numbers = list(range(packets))
+    for word, mask in packet_cycles(circuit, length, sequence_numbers):
+        script.lane_word(word, mask)
+    script.drain()
+    return before, sequence_numbers
+
+
+def lone_start(folder):
+    script = Script("lone_start", phases=(0, 1, 2, 3))
+    script.start(control=dict(idle=0x6B, guard=2, hysteresis=2, gap=4, shift=6))
+    circuits = []
+
+    script.note("start bits in lane cycles whose valid bit is 0 are ignored")
+    number = 60
+    script.enable(number, 4)
+    before = counter_lows(script)
+    for index, (word, mask) in enumerate(packet_cycles(number, 4, range(3))):
+        script.lane_word(word, mask)
+        if index == 2:
+            script.lane_word(0x5AC3A537, start_mask=0x4, valid=False)
+        if index == 7:
+            script.lane_word(control_word(number, 40, 4), start_mask=0xF, valid=False)
+    script.drain()
+    check_alignment(script, number, before, 0, [], range(3), 4)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"])
+    circuits.append(number)
+
+    # lone start bits on each lane
+    cases = []
+    for lane, length, middle in ((0, 4, 2), (1, 6, 4), (2, 4, 3), (3, 6, 2)):
+        cases.append((1 << lane, length, middle, "lone start bit on lane %d in mid-packet" % lane))
+        cases.append((1 << lane, length, 1, "lone start bit on lane %d just before a control word" % lane))
+        cases.append((1 << lane, length, length, "lone start bit on lane %d just after a control word" % lane))
+    cases.append((0x2, 2, 1, "lone start bit on lane 1 between packets of two words"))
+    cases.append((0x4, 2, 2, "lone start bit on lane 2 after the control word of a two-word packet"))
+    cases.append((0x1, 4, 5, "control word without the start bit on lane 0"))
+    cases.append((0xE, 5, 6, "control word with the start bit on lane 0 alone"))
+    for lanes, length, distance, text in cases:
+        number = 61 + len(circuits)
+        if distance > length:
+            script.note("%s (L = %d)" % (text, length))
+        else:
+            script.note("%s (j = %d, L = %d)" % (text, distance, length))
+        start_bit_case(script, number, lanes, length, distance)
+        circuits.append(number)
+
+    script.note("lone start bit on lane 2 among payload words after rx_rst_n")
+    script.lane_reset_on()
+    script.drain(4)
+    script.lane_reset_off(release_lanes=False)
+    # Skewed lanes leave the lane reset on their own clocks.
+    script.lane_idle(4)
+    number = 90
+    stray = 2
+    before, sequence_numbers = hunt_case(script, number, 2, stray, 4)
+    check_alignment(script, number, before, stray + 4 + 1, [], sequence_numbers, 4)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"])
+    circuits.append(number)
+
+    script.note("play every byte of every circuit")
+    remaining = max(script.model.circuits[number].buffered_bytes() for number in circuits)
+    script.play(circuits, remaining + 12)
+    script.read_counters()
+    script.close()
+
+    script.note("lone start bit on lane 0 while the lanes hunt after core_rst_n")
+    stray = 3
+    script.core_reset(20)
+    script.control(idle=0x6B, guard=2, hysteresis=2, gap=4, shift=6)
+    number = 91
+    before, sequence_numbers = hunt_case(script, number, 0, stray, 5)
+    # The model leaves the words after a core reset out of FRAMING, and the interface counts each one of the hunt.
+    script.model.count("FRAMING", stray)
+    check_alignment(script, number, before, stray + 5 + 1, [], sequence_numbers, 4)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"])
+    script.play([number], 80)
+    script.close()
+    return script.finish(folder, HEADER)
+
+
+def read_after_request(folder):
+    script = Script("read_after_request", phases=(0, 2, 1, 3))
+    script.start(control=dict(idle=0x4D, guard=2, hysteresis=2, gap=4, shift=6))
+    active, stored, pending, waiting = 20, 21, 22, 23
+
+    script.note("four circuits with different CIRCUIT words")
+    script.enable(active, 5)
+    script.write(CIRCUIT_BASE + stored, 12 << 4)
+    script.enable(pending, 2)
+    script.enable(waiting, 9)
+    script.batch([(active, sequence_number) for sequence_number in range(4)] + [(pending, 40), (pending, 41)])
+    script.play([active, pending], 8)
+    script.batch([(pending, 900)])
+    for number in (active, stored, pending, waiting):
+        script.read_circuit(number)
+    if not script.model.circuits[pending].restart_pending:
+        raise ScheduleError("read_after_request: circuit %d has no re-synchronization pending" % pending)
+
+    pairs = [(stored, active), (active, pending), (pending, active), (waiting, active), (active, waiting),
+             (stored, pending), (pending, waiting)]
+    for read, requested in pairs:
+        first, first_mask = script.model.read(CIRCUIT_BASE + read)
+        second, second_mask = script.model.read(CIRCUIT_BASE + requested)
+        if not (first ^ second) & first_mask & second_mask:
+            raise ScheduleError("read_after_request: circuits %d and %d read alike" % (read, requested))
+
+    script.note("read a circuit with cfg_req raised 0 to 4 cycles after an accepted request for another")
+    for read, requested in pairs:
+        for offset in range(5):
+            script.read_after_request(read, requested, offset)
+
+    script.note("the same with the read beside the second of two requests four cycles apart")
+    for read, requested in pairs:
+        for offset in range(5):
+            script.read_after_request(read, requested, offset, previous=requested)
+    script.read_counters(["SPACING", "UNDERRUN", "REPEATS", "DROPS"])
+    for number in (active, stored, pending, waiting):
+        script.read_circuit(number)
+    script.close()
+    return script.finish(folder, HEADER)
+
+
+def disable_walk(folder):
+    script = Script("disable_walk", lane_at_core_period=True)
+    script.start(control=dict(idle=0x2E, guard=2, hysteresis=2, gap=4, shift=10))
+    walked, player, filler = 100, 101, 102
+    burst = list(range(16))
+    script.enable(filler, 16)
+    script.enable(walked, 16)
+    script.enable(player, 1)
+    for number in burst:
+        script.enable(number, 3)
+
+    script.note("use up the never-used pages, so that every later page comes from the free list")
+    script.batch([(filler, sequence_number) for sequence_number in range(68)])
+    script.disable(filler)
+    script.batch([(walked, sequence_number) for sequence_number in range(50)])
+    # Each one-word packet skips a sequence number and opens a page, which playout frees after eight requests.
+    for sequence_number in range(0, 80, 2):
+        script.packet(player, sequence_number)
+        script.lane_idle(3)
+    script.drain()
+    script.batch([(number, 0) for number in burst])
+    script.read(ADDRESS["PAGES"])
+    script.read_circuit(walked)
+    chain = len(script.model.circuits[walked].chain())
+    free = script.model.free
+    print("  disable_walk: %d pages on the walked chain, %d free" % (chain, free))
+
+    script.note("start playout of the one-word circuit")
+    script.frames(4)
+    while script.model.circuits[player].starting:
+        script.play([player], 1)
+
+    # Each 3-word packet skips a sequence number, so it opens a page and needs a chase, a tail entry and a commit.
+    packets = [(number, 2 * step) for step in range(1, 16) for number in burst]
+    if len(packets) > free:
+        raise ScheduleError("disable_walk: the free list holds %d pages for %d packets" % (free, len(packets)))
+    script.note("disable a chain of %d pages beside 3-word packets at line rate, each opening a page" % chain)
+    index = 0
+    while index < len(packets):
+        while index < len(packets) and script.lane_backlog() < 12:
+            script.packet(*packets[index])
+            index += 1
+            if index == 32:
+                script.write_start(CIRCUIT_BASE + walked, 0)
+        script.request(player)
+        script.wait(3)
+    script.write_finish()
+    script.drain()
+    script.read_counters(["OVERFLOW", "NOPAGE", "ACCEPTED", "LOST", "TRUNCATED", "FRAMING", "UNDERRUN"])
+    script.read(ADDRESS["PAGES"])
+    script.read(ADDRESS["STATUS"])
+    for number in (walked, player, burst[0], burst[-1]):
+        script.read_circuit(number)
+
+    script.note("play every byte of four of the 3-word circuits and of the one-word circuit")
+    players = burst[::5] + [player]
+    remaining = max(script.model.circuits[number].buffered_bytes() for number in players)
+    script.play(players, remaining + 8)
+    script.read_counters(["UNDERRUN", "REPEATS", "DROPS"])
+    script.close()
+    return script.finish(folder, HEADER)
+
+
 def selftest(folder):
     """A short run with one expected byte altered, which the bench must catch."""
     script = Script("selftest_wrong_answer")
@@ -1161,6 +1434,9 @@ RUNS = {
     "circuits": circuits,
     "linerate": linerate,
     "workload": workload,
+    "lone_start": lone_start,
+    "read_after_request": read_after_request,
+    "disable_walk": disable_walk,
     "selftest_wrong_answer": selftest,
 }
 
diff --git a/tb/script.py b/tb/script.py
index b198211..16f3364 100644
--- a/tb/script.py
+++ b/tb/script.py
@@ -300,10 +300,12 @@ class Script:
         if self.lane_entries is not None:
             self.lane_entries += count
 
-    def lane_word(self, word, start_mask=0):
-        self.emit(LANE_WORD, word | (start_mask << 32))
-        self.model.lane_cycle(word, start_mask)
-        self.count_lane_entries(1)
+    def lane_word(self, word, start_mask=0, valid=True):
+        """One lane cycle; with valid False the lanes carry the word and start bits with the valid bit at 0."""
+        self.emit(LANE_WORD, word | (start_mask << 32) | (int(not valid) << 36))
+        if valid:
+            self.model.lane_cycle(word, start_mask)
+            self.count_lane_entries(1)
         if not self.lanes_held:
             first, low, high = self.push_lane_cycles(1)
             self.pending.append({"circuit": -1, "first": first, "last_low": low, "last_high": high})
@@ -486,6 +488,28 @@ class Script:
         self.advance(2, ACCESS_CYCLES + RELEASE_CYCLES)
         self.rebase()
 
+    def read_after_request(self, circuit, requested, offset, previous=None):
+        """Read CIRCUIT[circuit] with cfg_req raised offset cycles after an accepted request for another circuit.
+
+        Offset 0 raises cfg_req in the request's own cycle. A previous circuit is requested four cycles earlier.
+        The read is checked against the model's value before the request, which leaves every circuit but the
+        requested one as it was.
+        """
+        if circuit == requested or self.pending:
+            raise ScheduleError("%s: read of circuit %d beside a request for %d" % (self.name, circuit, requested))
+        if self.now - self.last_request < 4:
+            self.wait(4 - (self.now - self.last_request))
+        if previous is not None:
+            self.request(previous)
+            self.wait(3)
+        value, mask = self.model.read(CIRCUIT_BASE + circuit)
+        if offset == 0:
+            self.request(requested, same_cycle=True)
+        else:
+            self.request(requested)
+            self.wait(offset - 1)
+        self.read(CIRCUIT_BASE + circuit, value, mask)
+
     def read_counter(self, name):
         self.require_quiet("read of %s" % name)
         low, high = self.model.counter_range(name)
