diff --git a/tb/README.rst b/tb/README.rst
index 790cb7f..7dd093c 100644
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
@@ -77,14 +80,56 @@ the core period.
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
+       core_rst_n. Then a lone start bit before a one-word packet, two lone
+       start bits three lane cycles apart, a lone start bit and a missing one
+       on the same lane in adjacent lane cycles (each lane, 4- and 16-word
+       packets), lanes one word apart after a valid bit lost on one or three
+       lanes in a control word or a payload word, a valid bit set on one lane
+       in an idle lane cycle with the start bit at 0 and at 1, core_rst_n in
+       the hunt after a realignment, and core_rst_n while a lone start bit is
+       held. FRAMING, TRUNCATED and ACCEPTED are read after each case, and
+       every byte is played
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
 
@@ -119,9 +164,12 @@ disable is written or dropped, and FRAMING after a core reset.
 
 The burst FIFO fills only while the payload writer lags, which no rule of the
 interface fixes. The traffic of the full burst FIFO in the linerate run was
-found by trying seeds in the simulator against the frozen RTL, and it fills
-the FIFO to the entry under test (entry 13) only with the bench's present
-timing. The run requires at least one packet to overflow, but a change of the
+found by trying seeds in the simulator against the RTL of release 1.2, whose
+page allocator no longer lets a disable walk delay the writer. The requests
+during the fill go to a playing circuit, so that their context write-backs
+delay the commits of first packets. The traffic fills the FIFO once, at the
+entry under test (entry 13), and only with the bench's present timing. The
+run requires at least one packet to overflow, but a change of the
 bench's timing can still leave the FIFO short of full without a failure, so
 rerun the mutants check after any such change.
 
@@ -141,3 +189,28 @@ keeps it low for the packet's lane cycles and eight more, so every lane FIFO
 has taken what it can before the core pops again. The lanes then stay idle for
 eight lane cycles, since a word that arrives before the core has made room is
 lost too.
+
+The reference model takes a lane cycle on all four lanes and empties its lane
+queues in a core reset. For a lane cycle whose valid bit is set on some lanes
+only, tb/make_cases.py puts the word straight into those lanes' queues. After
+the core reset that meets a held start bit, it gives lane 0 back the word
+that the interface says the lane keeps, since the four lanes are popped
+together in reset and come out one word apart.
+
+The lone_start run times its last two core resets from a marked lane word,
+because their outcome depends on where the aligner stands when core_rst_n
+falls. The first must come after the lanes have realigned, and the second
+while lane 0's start bit is held and until the next word has been popped in
+reset. Idle lane cycles keep the second span open. With the bench's present
+timing the cases pass with core_rst_n from 5 to 14 cycles after the marked
+word reaches lane 0 (the run uses 12 and 10), so repeat that sweep after any
+change of the bench's timing.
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
index 0fc0f33..0317313 100644
--- a/tb/butare_jbm_tb.sv
+++ b/tb/butare_jbm_tb.sv
@@ -36,6 +36,7 @@ module butare_jbm_tb;
   localparam logic [7:0] OP_WRITE_FINISH = 8'h1C;
   localparam logic [7:0] OP_POLL = 8'h1D;
   localparam logic [7:0] OP_WRITE_RELEASE = 8'h1E;
+  localparam logic [7:0] OP_LANE_WAIT = 8'h1F;
 
   // design ports
   logic core_clk;
@@ -135,9 +136,9 @@ module butare_jbm_tb;
   } answer_t;
   answer_t answers[$];
 
-  // lane traffic: {mark, valid, start mask, word}
-  logic [37:0] lane_queue[$];
-  logic [36:0] line [LINE_WORDS];
+  // lane traffic: {mark, valid mask, start mask, word}
+  logic [40:0] lane_queue[$];
+  logic [39:0] line [LINE_WORDS];
   longint master_cycle;
   bit lane_hold;
   longint words_sent;
@@ -210,20 +211,20 @@ module butare_jbm_tb;
 
   // lane master: fills the line entry of the next lane cycle at each lane period
   task automatic fill_line(input longint number);
-    logic [37:0] entry;
+    logic [40:0] entry;
     line[int'(number % LINE_WORDS)] = '0;
     if (lane_hold) begin
       return;
     end
     while (lane_queue.size() != 0) begin
       entry = lane_queue.pop_front();
-      if (entry[37]) begin
+      if (entry[40]) begin
         lane_mark_cycle[entry[2:0]] = number;
         lane_mark_words[entry[2:0]] = words_sent;
         lane_mark_packets[entry[2:0]] = packets_sent;
       end else begin
-        line[int'(number % LINE_WORDS)] = entry[36:0];
-        if (entry[36]) begin
+        line[int'(number % LINE_WORDS)] = entry[39:0];
+        if (entry[39:36] == 4'hF) begin
           words_sent++;
           if (entry[35:32] == 4'hF) begin
             packets_sent++;
@@ -251,7 +252,7 @@ module butare_jbm_tb;
   for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
     initial begin
       longint number;
-      logic [36:0] entry;
+      logic [39:0] entry;
       lane_clock[lane] = 1'b0;
       lane_data[lane] = 4'h0;
       lane_control[lane] = 1'b0;
@@ -261,12 +262,12 @@ module butare_jbm_tb;
       forever begin
         entry = line[int'(number % LINE_WORDS)];
         lane_data[lane] = entry[8 * lane + 4 +: 4];
-        lane_control[lane] = entry[36];
+        lane_control[lane] = entry[36 + lane];
         #(lane_quarter_ps * 1.0e-3);
         lane_clock[lane] = 1'b1;
         #(lane_quarter_ps * 1.0e-3);
         lane_data[lane] = entry[8 * lane +: 4];
-        lane_control[lane] = entry[36] & entry[32 + lane];
+        lane_control[lane] = entry[32 + lane];
         #((lane_high_ps - lane_quarter_ps) * 1.0e-3);
         lane_clock[lane] = 1'b0;
         #((lane_low_ps - lane_quarter_ps) * 1.0e-3);
@@ -514,9 +515,9 @@ module butare_jbm_tb;
     int count;
     control = command[31:0];
     count = int'(command[37:32]);
-    lane_queue.push_back({1'b0, 1'b1, 4'hF, control});
+    lane_queue.push_back({1'b0, 4'hF, 4'hF, control});
     for (int index = 0; index < count; index++) begin
-      lane_queue.push_back({1'b0, 1'b1, 4'h0, payload_word(control[7:0], control[23:8], index, command[47:40])});
+      lane_queue.push_back({1'b0, 4'hF, 4'h0, payload_word(control[7:0], control[23:8], index, command[47:40])});
     end
   endtask
 
@@ -562,7 +563,7 @@ module butare_jbm_tb;
         push_packet(command);
       end
       OP_LANE_WORD: begin
-        lane_queue.push_back({1'b0, 1'b1, command[35:32], command[31:0]});
+        lane_queue.push_back({1'b0, ~command[39:36], command[35:32], command[31:0]});
       end
       OP_LANE_IDLE: begin
         repeat (command[15:0]) lane_queue.push_back('0);
@@ -586,6 +587,9 @@ module butare_jbm_tb;
           fail($sformatf("read of 0x%03x (command %0d): expected %08x under mask %08x, seen %08x", command[43:32],
                          pointer - 2, command[31:0], second[31:0], read_data));
         end
+        if (operation == OP_READ_RANGE && command[48]) begin
+          $display("bench: cycle %0d: register 0x%03x reads %0d", cycle, command[43:32], read_data);
+        end
         if (operation == OP_READ_RANGE && (read_data < command[31:0] || read_data > second[31:0])) begin
           fail($sformatf("read of 0x%03x (command %0d): expected %0d to %0d, seen %0d", command[43:32], pointer - 2,
                          command[31:0], second[31:0], read_data));
@@ -600,6 +604,12 @@ module butare_jbm_tb;
       OP_POLL: begin
         poll_request(command);
       end
+      // Wait until lane 0 carries the word behind a lane mark, so that a reset can be timed from it.
+      OP_LANE_WAIT: begin
+        while (lane_mark_cycle[command[2:0]] < 0 || master_cycle < lane_mark_cycle[command[2:0]]) begin
+          next_cycle();
+        end
+      end
       OP_WRITE_FINISH: begin
         while (background_busy) begin
           next_cycle();
@@ -685,7 +695,8 @@ module butare_jbm_tb;
         note_text = "";
       end
       OP_LANE_MARK: begin
-        lane_queue.push_back({1'b1, 34'h0, command[2:0]});
+        lane_mark_cycle[command[2:0]] = -1;
+        lane_queue.push_back({1'b1, 37'h0, command[2:0]});
       end
       OP_CORE_MARK: begin
         core_mark_cycle[command[2:0]] = cycle;
@@ -759,7 +770,7 @@ module butare_jbm_tb;
     end
     core_high_ps = int'(period_ns * 500.0);
     core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
-    script_path = {"tests/cases/", test_name, ".hex"};
+    script_path = {"build/eco1/src/tests/cases/", test_name, ".hex"};
     $readmemh(script_path, script);
     if (script[0][63:56] != OP_CONFIG || script[1][63:56] != OP_WATCHDOG) begin
       $display("ERROR: %s does not start with the run settings", script_path);
diff --git a/tb/make_cases.py b/tb/make_cases.py
index 4e676b4..27cc74d 100644
--- a/tb/make_cases.py
+++ b/tb/make_cases.py
@@ -6,6 +6,7 @@ import random
 import sys
 
 from script import ADDRESS, CIRCUIT_BASE, COUNTERS, FRAME_SETTLE, SETTLE, Script, ScheduleError
+from jbm_model import control_word, payload_word
 
 HEADER = "generated by tb/make_cases.py from the reference model in model/jbm_model.py; do not edit"
 
@@ -1002,7 +1003,8 @@ def linerate(folder):
     return script.finish(folder, HEADER)
 
 
-# Traffic of the full burst FIFO run, found by trying seeds against the RTL frozen at cd6305f.
+# Traffic of the full burst FIFO run, found by trying seeds against the RTL of release 1.2.
+# It fills the FIFO once, and a shift of 5 puts that fill at entry 13 (4 and 6 give 12 and 14).
 FULL_SEED = 6
 FULL_SHIFT = 5
 
@@ -1010,10 +1012,12 @@ FULL_SHIFT = 5
 def full_burst(script, seed=FULL_SEED, shift=FULL_SHIFT):
     """Fill the burst FIFO to the last word while the writer is slow, and play every word it held.
 
-    The writer lags while a disable walks a long chain and first packets of one and two words each
-    take a commit of several cycles. 16-word first packets then fill the FIFO behind them, and the
-    line-rate traffic that follows overflows it. Which packets overflow is not fixed by the interface,
-    so each circuit gets one packet and may answer as not active.
+    The writer lags while first packets of one and two words each take a commit of several cycles,
+    and the playout context write-backs of requests for a playing circuit delay those commits
+    further. 16-word first packets then fill the FIFO behind them, and the line-rate traffic that
+    follows overflows it. A disable walks a long chain meanwhile, although its pushes no longer
+    hold back the writer. Which packets overflow is not fixed by the interface, so each circuit
+    gets one packet and may answer as not active.
     """
     script.note("core reset, then fill the burst FIFO at line rate while a disable walks a chain")
     script.core_reset(20)
@@ -1046,7 +1050,9 @@ def full_burst(script, seed=FULL_SEED, shift=FULL_SHIFT):
             if generator.random() < 0.15:
                 script.lane_idle(generator.randint(1, 2))
             index += 1
-        script.request(250)
+        # Request circuit 210, which plays, because its write-backs hold u_ctx_playout port 0 and delay
+        # the writer's new-stream commits. A request for an idle circuit no longer fills the FIFO.
+        script.request(210)
         script.wait(3)
     script.write_finish()
     script.drain()
@@ -1139,6 +1145,503 @@ def workload(folder):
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
+def send_packets(script, packets, flips=None, valid=None, extra=None, idle=None, model=True):
+    """Send packets (circuit, sequence, length) back to back with some lane cycles altered.
+
+    Each change is keyed by (packet index, lane cycle index), with 0 for the control word. flips gives the
+    start bits to invert, valid the lanes whose valid bit stays set, extra a lane cycle (word, start mask,
+    lanes) sent just before, and idle a count of idle lane cycles sent just after.
+    """
+    flips, valid, extra, idle = flips or {}, valid or {}, extra or {}, idle or {}
+    for index, (circuit, sequence_number, length) in enumerate(packets):
+        for position, (word, mask) in enumerate(packet_cycles(circuit, length, [sequence_number])):
+            key = (index, position)
+            if key in extra:
+                added, added_mask, lanes = extra[key]
+                script.lane_word(added, added_mask, lanes=lanes, model=model)
+            script.lane_word(word, mask ^ flips.get(key, 0), lanes=valid.get(key, 0xF), model=model)
+            if key in idle:
+                script.lane_idle(idle[key])
+
+
+def lane_bytes(words):
+    return [(word >> (8 * lane)) & 0xFF for word in words for lane in range(4)]
+
+
+def check_lane_case(script, name, before, packets, lost, framing, truncated, late=None):
+    """Hold the model to the interface's outcome of one lane case.
+
+    late names a packet that is accepted with one lane's bytes a lane cycle behind, as (packet index, lane,
+    payload index of the extra word, extra word).
+    """
+    after = counter_lows(script)
+    change = {counter: after[counter] - before[counter] for counter in COUNTERS}
+    expected = {}
+    for index, (circuit, sequence_number, length) in enumerate(packets):
+        expected.setdefault(circuit, [])
+        if index in lost:
+            continue
+        words = [payload_word(circuit, sequence_number, position) for position in range(length)]
+        if late is not None and late[0] == index:
+            _, lane, first, added = late
+            mask = 0xFF << (8 * lane)
+            shifted = words[:first] + [added] + words[first:-1]
+            words = [(word & ~mask) | (behind & mask) for word, behind in zip(words, shifted)]
+        expected[circuit].extend(words)
+    problems = []
+    kept = len(packets) - len(lost)
+    for counter, value in (("FRAMING", framing), ("TRUNCATED", truncated), ("ACCEPTED", kept)):
+        if change[counter] != value:
+            problems.append("%s %d, not %d" % (counter, change[counter], value))
+    for circuit, words in expected.items():
+        if stored_bytes(script, circuit) != lane_bytes(words):
+            problems.append("circuit %d holds other bytes than the packets kept" % circuit)
+    if problems:
+        raise ScheduleError("lone_start: %s: %s" % (name, ", ".join(problems)))
+
+
+def lane_case(script, name, packets, lost, framing, truncated, late=None, **changes):
+    """Run one lane case on circuits of its own and read its counters; returns the circuits that hold bytes."""
+    lengths = {}
+    for circuit, _, length in packets:
+        lengths[circuit] = length
+    for circuit, length in sorted(lengths.items()):
+        script.enable(circuit, length)
+    script.note("%s: expect FRAMING %d, TRUNCATED %d, ACCEPTED %d" % (name, framing, truncated, len(packets) - len(lost)))
+    before = counter_lows(script)
+    send_packets(script, packets, **changes)
+    script.drain()
+    check_lane_case(script, name, before, packets, lost, framing, truncated, late)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"], show=True)
+    return [circuit for circuit in sorted(lengths) if any(script.model.circuits[circuit].chain())]
+
+
+def play_out(script, circuits, limit=400):
+    """Frames with one request for each circuit that still holds bytes, until every byte is played."""
+    for _ in range(limit):
+        active = [circuit for circuit in circuits if script.model.circuits[circuit].playout_active
+                  and script.model.circuits[circuit].buffered_bytes() > 0]
+        if not active:
+            return
+        script.play(active, 1)
+    raise ScheduleError("%s: circuits %s still hold bytes after %d frames" % (script.name, circuits, limit))
+
+
+def lane_error_cases(script):
+    """Start bits and valid bits that go wrong on some lanes, each case on circuits of its own."""
+    small = []
+    large = []
+    number = 100
+    # byte 0 names a circuit that no case enables
+    idle_word = 0xC3A55AF1
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"], show=True)
+
+    # lone start bit before a one-word packet
+    for after in (2, 3):
+        packets = [(number, sequence_number, 4) for sequence_number in range(4)] + [(number + 1, 0, 1)]
+        packets += [(number + 2, sequence_number, after) for sequence_number in range(4)]
+        name = "Z2 lone start bit on lane 2 in the last word before a one-word packet, then %d-word packets" % after
+        small += lane_case(script, name, packets, lost=[3, 4], framing=1 + 3, truncated=1, flips={(3, 4): 0x4})
+        number += 3
+    # Each start bit acts as one lone start bit, the second one in the hunt after the first.
+    packets = [(number, sequence_number, 2) for sequence_number in range(5)]
+    name = "Z2 lone start bits on lane 1 in the last word of a two-word packet and in the first of the next"
+    small += lane_case(script, name, packets, lost=[0, 1], framing=(2 + 3) + 1, truncated=1,
+                       flips={(0, 2): 0x2, (1, 1): 0x2})
+    number += 1
+
+    # two lone start bits three lane cycles apart
+    for length, count, group in ((3, 4, small), (16, 3, large)):
+        packets = [(number, sequence_number, length) for sequence_number in range(count)]
+        # The first is a lone start bit at j = 1, and the second is held and dropped in the hunt that follows.
+        name = "Z3 lone start bits on lane 0 in the last word of a %d-word packet and on lane 2 three lane cycles later" % length
+        group += lane_case(script, name, packets, lost=[0, 1], framing=(length + 3) + 1, truncated=1,
+                           flips={(0, length): 0x1, (1, 2): 0x4})
+        number += 1
+
+    # lone start bit and a missing start bit on one lane in adjacent lane cycles
+    for length, count, group in ((4, 5, small), (16, 4, large)):
+        for lane in range(4):
+            packets = [(number, sequence_number, length) for sequence_number in range(count)]
+            # The joined control word leaves the lane one word behind, and the next control word realigns it.
+            name = ("Z5 lone start bit on lane %d in the last word of a %d-word packet, and none on it in the next control word"
+                    % (lane, length))
+            group += lane_case(script, name, packets, lost=[0, 1, 2], framing=3 + (length - 1) + (length + 2), truncated=1,
+                               flips={(0, length): 1 << lane, (1, 0): 1 << lane}, idle={(1, 0): 4})
+            number += 1
+
+    # lanes one word apart
+    length = 4
+    for lanes, text in ((0x1, "lane 0 loses the valid bit of a control word and leads"), (0xE, "lanes 1 to 3 lose the valid bit of a control word and lead")):
+        packets = [(number, sequence_number, length) for sequence_number in range(4)]
+        name = "Z4/Z8 %s by one word" % text
+        small += lane_case(script, name, packets, lost=[0, 1], framing=2 * length + 3, truncated=0,
+                           valid={(0, 0): 0xF & ~lanes})
+        number += 1
+    for lanes, text in ((0x8, "lane 3 loses the valid bit of a payload word and shows"), (0x7, "lanes 0 to 2 lose the valid bit of a payload word and show")):
+        packets = [(number, sequence_number, length) for sequence_number in range(4)]
+        name = "Z4 %s the next control word first" % text
+        small += lane_case(script, name, packets, lost=[0, 1], framing=length + 2, truncated=1,
+                           valid={(0, 3): 0xF & ~lanes})
+        number += 1
+
+    # a valid bit set in an idle lane cycle on one lane
+    for lane, first in ((0, 2), (3, 0)):
+        packets = [(number, sequence_number, length) for sequence_number in range(3)]
+        name = "Z10 valid bit set on lane %d in an idle lane cycle before payload word %d" % (lane, first)
+        small += lane_case(script, name, packets, lost=[1], framing=length + 2, truncated=0,
+                           late=(0, lane, first, idle_word), extra={(0, first + 1): (idle_word, 0, 1 << lane)})
+        number += 1
+    packets = [(number, sequence_number, length) for sequence_number in range(4)]
+    name = "Z11 valid and start bits set on lane 0 in an idle lane cycle before a control word"
+    small += lane_case(script, name, packets, lost=[0, 1], framing=2 * length + 3, truncated=1,
+                       extra={(0, 0): (idle_word, 0x1, 0x1)})
+
+    script.note("play every byte of the lane error cases")
+    play_out(script, small + large)
+    script.read_counters()
+    script.close()
+
+
+def reset_cases(script, control):
+    """core_rst_n in the hunt after a realignment, and while a lone start bit is held."""
+    length = 4
+    number = 140
+    cycles = packet_cycles(number, length, range(5))
+
+    # Lanes 1 to 3 lose payload word 1 of packet 0, so control word 1 realigns them and the hunt runs through
+    # packet 1. core_rst_n comes while it runs, after the lanes have realigned.
+    script.note("Z12 core_rst_n in the hunt after a realignment, then a lone start bit on lane 0 at j = 1")
+    script.enable(number, length)
+    for index, (word, mask) in enumerate(cycles[:6]):
+        script.lane_word(word, mask, lanes=0x1 if index == 2 else 0xF)
+    script.lane_mark(4)
+    script.lane_word(*cycles[6])
+    script.lane_wait(4)
+    script.wait(12)
+    script.core_reset(4)
+    script.control(**control)
+    script.enable(number, length)
+    before = counter_lows(script)
+    for index, (word, mask) in enumerate(cycles[7:], 7):
+        script.lane_word(word, mask ^ (0x1 if index == 9 else 0))
+    script.drain()
+    # The model leaves the words after a core reset out of FRAMING, and the interface counts each one of the hunt.
+    script.model.count("FRAMING", 2)
+    check_lane_case(script, "Z12", before, [(number, sequence_number, length) for sequence_number in range(1, 5)],
+                    lost=[0, 1], framing=2 + (length + 3), truncated=0)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"], show=True)
+    play_out(script, [number])
+    script.close()
+
+    # The held lane keeps its word through the reset, in which the four lanes are popped together, so the lanes
+    # come out one word apart. Idle lane cycles keep the hold open while core_rst_n is asserted, and the reset
+    # lasts until the next word has been popped.
+    number = 141
+    cycles = packet_cycles(number, length, range(5))
+    script.note("Z13 core_rst_n while a lone start bit on lane 0 is held (j = 3)")
+    script.enable(number, length)
+    for word, mask in cycles[:7]:
+        script.lane_word(word, mask)
+    script.lane_mark(5)
+    script.lane_word(cycles[7][0], cycles[7][1] ^ 0x1)
+    script.lane_idle(8)
+    script.lane_word(*cycles[8], model=False)
+    script.lane_wait(5)
+    script.wait(10)
+    script.core_reset(14)
+    # The model empties the lane queues in a core reset, so give lane 0 the word that it keeps.
+    script.model.lanes[0].append((0, cycles[8][0] & 0xFF))
+    script.control(**control)
+    script.enable(number, length)
+    before = counter_lows(script)
+    for word, mask in cycles[9:]:
+        script.lane_word(word, mask)
+    script.drain()
+    script.model.count("FRAMING", 1)
+    check_lane_case(script, "Z13", before, [(number, sequence_number, length) for sequence_number in range(1, 5)],
+                    lost=[0, 1], framing=1 + (length + 2), truncated=0)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"], show=True)
+    play_out(script, [number])
+    script.close()
+
+
+def lone_start(folder):
+    script = Script("lone_start", phases=(0, 1, 2, 3))
+    control = dict(idle=0x6B, guard=2, hysteresis=2, gap=4, shift=6)
+    script.start(control=control)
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
+    play_out(script, circuits)
+    script.read_counters()
+    script.close()
+
+    lane_error_cases(script)
+
+    script.note("lone start bit on lane 0 while the lanes hunt after core_rst_n")
+    stray = 3
+    script.core_reset(20)
+    script.control(**control)
+    number = 91
+    before, sequence_numbers = hunt_case(script, number, 0, stray, 5)
+    # The model leaves the words after a core reset out of FRAMING, and the interface counts each one of the hunt.
+    script.model.count("FRAMING", stray)
+    check_alignment(script, number, before, stray + 5 + 1, [], sequence_numbers, 4)
+    script.read_counters(["FRAMING", "TRUNCATED", "ACCEPTED"])
+    play_out(script, [number])
+    script.close()
+
+    reset_cases(script, control)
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
@@ -1161,6 +1664,9 @@ RUNS = {
     "circuits": circuits,
     "linerate": linerate,
     "workload": workload,
+    "lone_start": lone_start,
+    "read_after_request": read_after_request,
+    "disable_walk": disable_walk,
     "selftest_wrong_answer": selftest,
 }
 
diff --git a/tb/script.py b/tb/script.py
index b198211..a7ef044 100644
--- a/tb/script.py
+++ b/tb/script.py
@@ -40,6 +40,7 @@ WRITE_START = 0x1B
 WRITE_FINISH = 0x1C
 POLL = 0x1D
 WRITE_RELEASE = 0x1E
+LANE_WAIT = 0x1F
 CORE_HOLD = 0x18
 
 # Cycles after a packet's last lane word by which it is committed, and by which its frame count is fixed.
@@ -89,6 +90,7 @@ class Script:
         self.open_write = None
         # Lane cycles written into each lane FIFO since both resets, while that count is known.
         self.lane_entries = 0
+        self.marks = {}
         # Circuits whose only packet may have been dropped as OVERFLOW.
         self.unsure = set()
         period_ps = 0 if lane_at_core_period else round(lane_ns * 1000)
@@ -300,14 +302,35 @@ class Script:
         if self.lane_entries is not None:
             self.lane_entries += count
 
-    def lane_word(self, word, start_mask=0):
-        self.emit(LANE_WORD, word | (start_mask << 32))
-        self.model.lane_cycle(word, start_mask)
-        self.count_lane_entries(1)
+    def lane_word(self, word, start_mask=0, valid=True, lanes=0xF, model=True):
+        """One lane cycle with the valid bit set on the given lanes; with valid False it is 0 on every lane.
+
+        The lanes whose valid bit is 0 carry the word and start bits all the same. With model False the
+        reference model is not given the word.
+        """
+        lanes = lanes if valid else 0
+        self.emit(LANE_WORD, word | (start_mask << 32) | ((~lanes & 0xF) << 36))
+        if model:
+            self.model_word(word, start_mask, lanes)
+        if lanes == 0xF:
+            self.count_lane_entries(1)
+        elif lanes:
+            self.lane_entries = None
         if not self.lanes_held:
             first, low, high = self.push_lane_cycles(1)
             self.pending.append({"circuit": -1, "first": first, "last_low": low, "last_high": high})
 
+    def model_word(self, word, start_mask=0, lanes=0xF):
+        """Give the model one lane cycle, valid on the given lanes."""
+        if lanes == 0xF:
+            self.model.lane_cycle(word, start_mask)
+            return
+        # The model takes a lane cycle on all four lanes, so a word of some lanes goes straight into their
+        # lane queues. The aligner sees it once the four lanes hold a word, at the model's next lane cycle.
+        for lane in range(4):
+            if lanes >> lane & 1:
+                self.model.lanes[lane].append(((start_mask >> lane) & 1, (word >> (8 * lane)) & 0xFF))
+
     def lane_idle(self, count):
         self.emit(LANE_IDLE, count)
         if not self.lanes_held:
@@ -323,6 +346,18 @@ class Script:
 
     def lane_mark(self, number):
         self.emit(LANE_MARK, number)
+        self.marks[number] = (max(self.now, self.lane_free[0] + self.ratio),
+                              max(self.now + self.slack + self.ratio, self.lane_free[1] + self.ratio))
+
+    def lane_wait(self, number):
+        """Wait until lane 0 carries the lane word behind the given mark."""
+        if self.lanes_held or number not in self.marks:
+            raise ScheduleError("%s: wait for lane mark %d, which is not sent" % (self.name, number))
+        self.emit(LANE_WAIT, number)
+        low, high = self.marks.pop(number)
+        if low > self.now:
+            self.advance(int(math.ceil(low - self.now)))
+        self.slack = max(self.slack, high - low)
 
     def core_mark(self, number):
         self.emit(CORE_MARK, number)
@@ -486,10 +521,32 @@ class Script:
         self.advance(2, ACCESS_CYCLES + RELEASE_CYCLES)
         self.rebase()
 
-    def read_counter(self, name):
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
+    def read_counter(self, name, show=False):
         self.require_quiet("read of %s" % name)
         low, high = self.model.counter_range(name)
-        self.emit(READ_RANGE, low | (ADDRESS[name] << 32))
+        self.emit(READ_RANGE, low | (ADDRESS[name] << 32) | (int(show) << 48))
         self.emit(READ_HIGH, high)
         self.advance(2, ACCESS_CYCLES + RELEASE_CYCLES)
         self.rebase()
@@ -500,9 +557,9 @@ class Script:
         self.advance(4, 2 * (ACCESS_CYCLES + RELEASE_CYCLES))
         self.rebase()
 
-    def read_counters(self, names=COUNTERS):
+    def read_counters(self, names=COUNTERS, show=False):
         for name in names:
-            self.read_counter(name)
+            self.read_counter(name, show)
 
     def read_circuit(self, circuit):
         self.read(CIRCUIT_BASE + circuit)
