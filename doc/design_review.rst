Butare-JBM design review
========================

The plan was reviewed by reviewers who had no part in it and had
only the requirements and the plan in front of them. Each finding is a case
that fails on the plan as it then stood. The plan was fixed for every finding
below, and no requirement was eased. The first review (R) covered the first
version of the architecture. The second (S) is a set of cases found by
reading the plan and the requirements. The third (V) hunted faults in the
changed plan, that is this specification and Butare-JBM interface. The
fourth (X) hunted faults in the plan once the silence counts had changed
it, and also lists what the testbench found after the RTL freeze. The fifth
(Y) hunted faults in the plan once the area recovery had changed it: the
circuit table's shared read select, the clock gates of its desired rows,
and the new head of scan chain 0. The sixth (Z) hunted faults in the lane
aligner of release 1.2 in two rounds, the second on the rule that the first
round's fixes gave, the seventh (A) in the page allocator of release 1.2,
and the eighth (G) in the budgets of the 100 MHz speed grade and then in
the sections that it changed. The ninth (P) reviewed the plan of the power
recovery of release 2.1, and the tenth (Q) hunted faults in its clock gates,
first in the RTL and then in the changed Clock gating section. The eleventh
(B) hunted faults in the plan of release 2.2's base layers for metal-only
fixes. The twelfth (F) hunted faults in the sections that the functional
mends of release 2.4 changed.

Each row names the bench run (``test=NAME``), model or flow check that covers
it. The Murphi models are described in Butare-JBM models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one page per packet, 5-word packets at line rate need a page
       every 3 cycles against one pop every 4, so the burst FIFO overflows
       once the never-used pages are spent.
     - serious
     - A circuit's packets are packed word by word into its pages, four words
       to a page. u_link port 0 has an arbiter, and the port table gives the
       rate of every access.
     - test=linerate (past the never-used pages, no drop); test=circuits (one
       5-word packet per circuit back to back)
   * - R2
     - Packet A retires before the writer has popped its pages, so packet B
       reads the old tail and the writer links it past A's pages, losing
       them.
     - serious
     - The arrival pipeline takes the packet's last page at once and writes
       it as the tail. The writer pops the middle pages.
     - Message model; test=pages (back-to-back 16-word packets on one
       circuit, every byte played)
   * - R3
     - The mapper's requests have no fixed phase, so a fixed-phase playout
       answers in 7 to 9 cycles and collides with fixed-phase writes.
     - serious
     - The playout engine runs from the request cycle on ports that no other
       unit reads, with a context bypass and port 0 forwarding.
     - Bench assertion of the six-cycle answer in every run; pipeline model
   * - R4
     - With a fixed target compared with the live depth, a jitter-free
       stream of 4-word packets slips eight bytes a packet for ever.
     - serious
     - Superseded by S1: the playout delay is compared with the desired delay
       D, which does not move with each packet.
     - test=recenter (jitter-free stream, no slip)
   * - R5
     - The link entry's fields needed 38 bits, and the sequence number alone
       cannot place a head page inside an 8-word packet.
     - serious
     - The link entry holds next, next_valid, restart, words, fill and the
       stream position of the page's first byte, in 32 bits.
     - test=pages (8-word packets across page boundaries)
   * - R6
     - Row 2 with three 512x32 and one 256x32 macro is wider than the core.
     - serious
     - u_ctx_arrival moved to row 3 beside the window macros.
     - Floorplan check in CI (macro gaps and margins)
   * - R7
     - A page is freed twice when playout frees a page that a re-splice also
       puts on the free list, and a tail page is freed while a packet links
       behind it.
     - serious
     - Only the playout engine frees pages, never an active tail; a disable
       walks and frees the chain.
     - Message model; test=resync; test=registers and test=workload
       (disables in mid-traffic, all pages accounted for)
   * - R8
     - After core_rst_n alone, a circuit plays from stale context and frees a
       page that the never-used counter also hands out.
     - serious
     - Per-circuit active bits in flip-flops, cleared by core_rst_n.
     - test=resets (core reset in mid-traffic, page accounting)
   * - R9
     - A reset of one domain alone clears one FIFO pointer, so stale words
       replay and the other side may see a two-bit Gray jump.
     - serious
     - FIFO pointers reset only while both resets are asserted.
     - test=resets (each reset alone in mid-traffic)
   * - R10
     - Blockages alone leave rows, rails and their vias in the process
       monitor corner.
     - serious
     - Rows are cut in the keep-out before taps and the grid.
     - Floorplan check in CI, seen to fail on tests/cases/keepout_rows.def
   * - R11
     - In shift mode the lane reset synchronizers hold their flops while
       rx_rst_n is low, so their chain shifts zeros.
     - minor
     - In test_mode every reset synchronizer takes core_rst_n.
     - Scan shift simulation (not built yet: the chains are stitched in the
       first full layout)
   * - R12
     - A 2-bit sub-window tag misses stale sub-windows after silences.
     - minor
     - A 3-bit tag, and every stale sub-window is cleared in the same write.
       A silence of 8k + j sub-windows (j from 0 to 3) still aliased to one
       of j. The bench later showed that this kept old extremes in D and
       gave 13 drops and 13 underruns in the recenter run, so each circuit
       now also has a silence count that clears all four sub-windows after
       four sub-windows or more (finding X1).
     - test=recenter (silences of 1 to 5 and 8 to 12 sub-windows)
   * - R13
     - With the lanes at the core period a control word costs a lane cycle,
       so payload alone cannot reach one word per cycle.
     - minor
     - words_per_cycle counts lane words, control and payload.
     - test=linerate
   * - R14
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets.
     - minor
     - The pins are listed under timing.macro_pin with the reason, and the
       flow uses a run-time Liberty copy without the limit.
     - First sign-off timing run (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Delays alternating between 0 and 12 frames make the depth just before
       a commit swing by 12, so a depth target slips one byte per packet for
       ever whenever the spread exceeds twice the hysteresis.
     - serious
     - The engine compares the playout delay P (frame count minus play
       position) with the desired delay D = Dmin + min(spread + guard, 255),
       which the circuit table keeps per circuit. Constant jitter gives a
       constant P - D.
     - test=recenter (delays alternating 0 and 12 frames, no slip once
       settled)
   * - S2
     - A disable overtakes packets still in the burst FIFO. The walker frees
       the tail, then the writer writes into it and overwrites its link,
       corrupting the free list.
     - serious
     - A disable takes an arrival slot and follows the accepted packets
       through the writer's queue. Only then does the walker free the whole
       chain, tail included, and the write is acknowledged once the pages
       are free.
     - test=resets (a disable that meets accepted packets); test=workload;
       message model
   * - S3
     - Accepted packets have no reserved middle pages, so with few pages
       free one packet stops the writer and every circuit behind it.
     - serious
     - A packet is accepted only if the free pages, less those promised to
       accepted packets, cover all its pages. Otherwise it is dropped whole
       (NOPAGE) before any state changes.
     - test=pages (free list exhaustion, no accepted byte lost)
   * - S4
     - A 4-bit offset cannot hold progress through 64 idle bytes of fill, nor
       the end of a full tail page, and the payload read is addressed from
       the old page when a new page was linked since.
     - serious
     - The offset has 9 bits and spans the page's words and fill. A tail
       page whose words are all played stays the head until next_valid is
       set. A second read of bank 0 at the link's next page, one cycle after
       the link read, gives the first byte of the new page.
     - test=sequence (a lost 16-word packet); test=pages (a tail page played
       to its end, then a new page linked)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The duplicate and late rules ran before the first-packet rule, so a
       re-enabled circuit whose far end restarts its numbering loses up to
       32768 packets as late.
     - serious
     - Duplicate and late apply only to a circuit whose stream has started.
     - test=registers (re-enable with a lower sequence number)
   * - V2
     - A new stream's context could be written before its link entries
       landed, so a request read a stale entry and could free the tail.
     - serious
     - The context write waits for every link entry queued before it.
     - Message model; test=pages (a first packet committing while the
       free-list chase is busy)
   * - V3
     - A push in the cycle after a chase read links to the page that the
       chase has just taken, handing it out twice.
     - serious
     - A push waits until the chase's read data has updated the free head.
     - test=pages (free pages run out, the second time from the free list)
   * - V4
     - The walker's pushes were missing from the port 0 budget: they could
       starve the writer during a disable, and two pushes in one cycle could
       overflow the free queue.
     - serious
     - The walker pushes at most once every four cycles and only with room
       for two in the free queue. The port table counts it and peaks at
       15/16.
     - test=linerate (a whole chain freed during the line-rate burst, no
       OVERFLOW)
   * - V5
     - After rx_rst_n the lanes leave reset on their own clocks, so skewed
       lanes can start one word apart and stay combined off by one word.
     - serious
     - The interface requires at least four lane cycles with the valid bit
       at 0 after the release of rx_rst_n, whether the lanes are in phase or
       skewed, since each lane leaves reset through a synchronizer of its own.
     - test=lone_start (a packet 5 and 6 lane cycles after the release, lanes
       skewed)
   * - V6
     - During a core reset alone the lane FIFOs stop draining, overflow one
       by one, and resume on different words.
     - serious
     - The lane FIFO read side keeps popping all four lanes together during a
       core reset.
     - test=resets (core reset in mid-traffic)
   * - V7
     - A disable of an enabled circuit that never had a packet walked stale
       head and tail pointers.
     - serious
     - Such a disable frees nothing and is acknowledged at once.
     - test=registers
   * - V8
     - A request that found the circuit not active could write its stale
       context back over a new stream.
     - serious
     - Only a request that found the circuit active writes back or frees.
     - test=registers (requests for an enabled circuit without packets,
       then its first packet); test=circuits
   * - V9
     - After a re-synchronization the old stream's bytes were judged against
       the new stream's desired delay and slipped.
     - serious
     - A restart_pending bit per circuit stops repeats and drops until the
       restart move, and lets a starting old stream start at once.
     - test=resync
   * - V10
     - The sub-window index was not defined; taken from the 12-bit frame
       count, sub-windows stop aging for K of 12 or more.
     - minor
     - The index is bits K+2 to K of an 18-bit frame count.
     - test=recenter
   * - V11
     - The port table's writer and push rates were wrong for 3-word packets.
     - minor
     - Corrected: 7/16 and 1/64.
     - Port table
   * - V12
     - The request at a restart move was not defined.
     - minor
     - It answers the idle byte with pl_underrun, plays nothing, is not
       counted as an underrun, and clears slipped.
     - test=resync
   * - V13
     - The disable acknowledge could come while freed pages still waited in
       the free queue, so PAGES read low.
     - minor
     - The acknowledge waits for an empty free queue, with a stated bound.
     - test=registers (PAGES read right after each disable)
   * - V14
     - One- and two-word packets at line rate overflow the arrival queue.
     - minor
     - Stated in the interface: three words or more are taken without loss.
     - test=linerate (1- and 2-word packets overflow the arrival queue)
   * - V15
     - There is no page budget per circuit: at 16-word packets about 85
       circuits fill the 512 pages, and one circuit that the mapper never
       polls can take every page.
     - minor
     - No fix in the block: the requirement fixes the memory. Stated in the
       integration notes.
     - Integration notes
   * - V16
     - The cycles around the core reset release were open.
     - minor
     - The core leaves reset two cycles after core_rst_n rises; earlier
       requests are answered as during reset.
     - test=resets
   * - V17
     - The lane reset's edges were open.
     - minor
     - Minimum pulse width and which packets survive are stated.
     - test=resets
   * - V18
     - Skipping a malformed packet by its count could swallow a valid packet
       or count one packet twice.
     - minor
     - A skipped packet ends at its count or at the next control word.
     - test=sequence
   * - V19
     - The FRAMING counter's unit was open.
     - minor
     - Defined in the interface; it can step by two in one cycle.
     - test=sequence
   * - V20
     - The sampling points of the timestamp, the request's frame count and
       CONTROL were open.
     - minor
     - Defined in the interface.
     - test=recenter
   * - V21
     - P at least D was not said to be a signed difference.
     - minor
     - P - D as a signed 12-bit difference.
     - test=recenter
   * - V22
     - length and desired had no reset and were read back.
     - minor
     - length resets to 0; desired reads 0 while the circuit is not active.
     - test=registers; four-state check
   * - V23
     - The ownership list left out the free queue, the link-entry order
       contradicted its rule, and one reset synchronizer said "or" for
       "and".
     - minor
     - Corrected in the specification.
     - Specification
   * - V24
     - Found by the first sign-off run rather than by a reviewer. The plan
       put the falling-edge lane registers at the head of their chain, but
       scan_in may arrive half the shift period late, so a falling-edge
       head has no time at all (-2.8 ns at ss in shift).
     - minor
     - A rising-edge register heads chain 0, and the falling-edge registers
       follow it, ahead of the other rising-edge ones. The floorplan check
       holds that order and fails on tests/cases/scan_order.def.
     - Sign-off slack in shift mode; the floorplan check; scan shift
       simulation

Fourth review and testbench findings
------------------------------------

X1 and X9 were found by the testbench after the outline was fixed, X2 to X8
by a fault hunt on the plan with the silence counts. Rows marked open stay
as known weaknesses of this release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A stream paused for 8 sub-windows resumes with the 3-bit tag's age at
       0, so D keeps the extremes from before the pause. In the recenter
       run that gave 13 drops, 13 underruns and 3 repeats.
     - major
     - A 3-bit silence count for each circuit clears all four sub-windows
       after four sub-windows or more (RTL change at ce54940).
     - test=recenter (silences of 8 to 12 sub-windows)
   * - X2
     - Butare-JBM interface still described the alias after the change, so
       a bench written from it would expect the old D.
     - major
     - The interface's tag section was rewritten to the silence count.
     - test=recenter
   * - X3
     - The plan said any context write clears the count. If a duplicate or
       a NOPAGE drop wrote the context, the count would clear while the tag
       stayed old, and the alias would come back.
     - minor
     - The context is written only for an accepted or a late packet, both
       of which write the tag. Stated in the specification.
     - test=recenter; mutants
   * - X4
     - At line rate with 3-word packets that each open a new page, a
       disable walk of a circuit holding 200 pages asks u_link port 0 for
       16 cycles in 16. The plan's 15/16 figure covers in-order streams
       only. The disable_walk run showed it in the RTL: u_link port 0 was
       asked for 33 accesses in 32 cycles, the writer fell behind, the
       arrival queue filled, and three packets were dropped as OVERFLOW.
     - major
     - Fixed in release 1.2: the prefetch is refilled from the free queue
       before any chase, and a push takes only a cycle that the chase and
       the writer leave idle (Page allocator, Port table).
     - test=disable_walk, which fails on release 1.1's RTL
   * - X5
     - Four writes of K within one sub-window raise every silence count to
       four and clear every circuit's extremes, so a stream re-centers once.
     - minor
     - Accepted: a write of K moves the sub-window index and counts as one
       sub-window, as the specification says. K is a setting for start-up.
     - Specification
   * - X6
     - Where pages start in a stream follows packing, gaps and restarts, so
       "one slip per page of 16 bytes" is not a fixed rate in positions.
     - minor
     - Open in the interface's wording. The bench checks slips against the
       model, which follows the pages.
     - test=recenter
   * - X7
     - Which cycle's sub-window index applies to an arrival was open: a
       descriptor that waits in the queue across a boundary is aged from
       the later index.
     - minor
     - W is the index as the slot enters A1, the same that the tag takes.
       Stated in the specification.
     - Specification
   * - X8
     - The planned size did not count the silence counts.
     - minor
     - Size and RTL freeze sections give 44,061 cells.
     - Synthesis
   * - X9
     - A lone start bit on one lane is joined to the next control word of
       the other three, and that lane then stays one packet behind until
       rx_rst_n. With packets of equal length FRAMING stops counting and
       the mixed packets are accepted.
     - major
     - Fixed in release 1.2: a start bit that the other lanes do not show
       by their next lane cycle is dropped and the aligner hunts, and no
       lane may drift two words from another (Butare-JBM interface, Packet
       checks). The sixth review below worked the new rule.
     - test=lone_start, which fails on release 1.1's RTL

Fifth review
------------

The reviewer had the requirements and the changed specification only, and
worked each case by hand. Y8 was found by a probe of the testbench with the
new RTL. Rows marked open stay as known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Chain 0 starts with a rising-edge register H and continues with the
       falling-edge lane registers F1 to F20. H takes a bit at a rising
       edge and F1 copies it at the next falling edge, so H and F1 always
       load the same value and the chain shifts one stage fewer than it has
       registers.
     - minor
     - Closed in release 2.2. A negative-level lockup latch on H's clock
       stands between H and F1, so F1 takes the bit that H held before its
       last rising edge, and H stays a rising-edge register, so scan_in
       keeps half the shift period. Releases 1.0 to 2.1 kept the fault open
       (release 2.1's chain 0 shifts in 1,323 cycles for 1,324 registers).
     - Scan shift check, which fails on release 2.1's netlist and passes on
       release 2.2's (run 59: 1,355 cycles for chain 0's 1,355
       registers)
   * - Y2
     - A restart move at request A's E6 clears restart_pending on the same
       edge as the table read of a request B on the same circuit four
       cycles later, so B reads the flag as still set and starts its stream
       at once instead of waiting for P to reach D.
     - serious
     - Already handled in the RTL: the engine compares the write-back
       landing on its read edge with its own circuit and clears the flag
       that it read. The specification did not say so and now does
       (Playout engine).
     - Specification. No directed bench case
   * - Y3
     - A gate driving twelve registers adds about 0.3 to 0.6 ns at ss. If the
       tree treats the gates' clock pins as plain sinks, the gated registers
       arrive late, against the 0.7 ns skew and 3.5 ns insertion limits.
     - minor
     - The flow gathers each gate's registers around it at placement and
       builds the tree with the gates in view (Butare-JBM physical design,
       Clocks).
     - Own clock script, run 31: core_clk skew 0.263 and 0.418 ns,
       insertion 2.951 ns at ss in func and shift
   * - Y4
     - With test_mode on the gates' test enable the gates stay open in
       capture too, so scan can't see a stuck enable.
     - minor
     - The test enable is scan_en (c233346), so the gates open only while
       the chains shift.
     - Equivalence with scan_en held at 0 and the scan shift check, run 31
   * - Y5
     - A register read of a circuit's desired delay returns the old or the
       new value depending on whether an unrelated playout request made the
       port wait a cycle.
     - minor
     - None needed: the interface (Meeting points) already leaves the order
       of a register read and an arrival on the same circuit free.
     - Interface
   * - Y6
     - A request refused for spacing, or one made across the release of
       core reset, might take the shared read in two cycles running.
     - minor
     - None needed: only accepted requests take the read, and the served
       line that marks them is reset, so a request during reset takes none.
     - test=resets, test=workload
   * - Y7
     - The specification gave the die area as 6,216,829 um2, where
       2783.92 x 2233.12 um is 6,216,827 um2.
     - minor
     - Corrected in RTL freeze.
     - Outline check
   * - Y8
     - The register port taking the circuit word without waiting for
       cfg_rd_valid (a hand-made mutant of register_port) passes all nine
       testbench runs, so no run reads a circuit register in the cycle
       after an accepted playout request. Such a read would return the
       requested circuit's fields instead of the addressed one's.
     - minor
     - The RTL waits for cfg_rd_valid. Release 1.2's testbench reads
       CIRCUIT[c] with cfg_req raised 0 to 4 cycles after a request
       accepted for another circuit, and the mutant is a test fault of the
       ECO's sign-off configuration.
     - test=read_after_request; the fault y8_read_without_valid fails it


Sixth review
------------

The reviewers had the requirements and the changed Lanes, Packet checks and
Resets sections of the interface and the aligner's part of the specification,
and nothing else. The first round (Z1 to Z7) worked the rule of a one-cycle
hold that drops a lone start bit. Its fixes gave the rule of release 1.2, with
the word counts and the discarded joined control word, which the second round
(Z8 to Z13) worked. Both wrote word-level models of the documents' rule
outside the project to check random cases, and the counts below come from
hand traces checked against those models and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Lanes two or more words apart at a distance near a multiple of the
       packet length settle whole packets apart: every start bit then
       agrees, FRAMING stays 0 and every packet is accepted with the far
       lane's bytes of another packet, where the interface said nothing
       would be accepted until rx_rst_n.
     - serious
     - The interface now states the outcome, which release 1.1 shared.
       Realigning such lanes needs a count of lane cycles carried in every
       lane FIFO entry, a change of the lane FIFOs outside this ECO. Open.
       Since release 2.3, STATUS[2] flags the lane FIFO that fills on the
       way there, so that software can assert rx_rst_n (E1).
     - The outcome is not covered. The flag is covered by test=resets,
       which stops one lane's valid bit while the others receive
   * - Z2
     - A lone start bit before a 1-word packet (lengths 4, 4, 4, 4, 1, 2,
       2) widened the lanes' distance hold by hold until they locked a
       packet apart.
     - serious
     - No lane may pop ahead of a lane that is already a word behind: the
       aligner drops such a start bit at once (the word counts of the
       specification).
     - test=lone_start
   * - Z3
     - Two lone start bits three lane cycles apart on lanes 0 and 2: the
       drop popped every lane that showed a start bit, and the lanes ended
       two words apart.
     - serious
     - The drop pops only the lanes that were held.
     - test=lone_start
   * - Z4
     - Where the lanes that are ahead lost the control word itself, one-
       word realignment comes one control word late with FRAMING 2L + 3,
       not at the next control word.
     - major
     - Stated in the interface.
     - test=lone_start
   * - Z5
     - A lone start bit on lane k in the last word of a packet and the
       start bit missing on lane k in the next control word: the joined
       control word started a packet that was accepted with lane k one
       lane cycle late.
     - major
     - A control word joined after a hold is discarded with its packet,
       and the aligner hunts.
     - test=lone_start
   * - Z6
     - With lanes one lane cycle apart at line rate a lane FIFO already
       holds about six entries, and a hold adds one, so two errors close
       together can fill it and lose a control word.
     - major
     - Stated in the interface. A deeper lane FIFO is a change of all four
       lane FIFOs outside this ECO. Open. STATUS[2] of release 2.3 does not
       flag this loss, since the core's view of the FIFO stays below eight
       (E1).
     - Not covered. test=lone_start reads STATUS[2] as 0 after two start
       bit errors close together
   * - Z7
     - A bit error on the valid half of rx_ctlN was not described.
     - minor
     - Stated in the interface.
     - test=lone_start
   * - Z8
     - With 1-word packets, lanes whose leading side lost the control word
       cannot be told from lanes a whole packet apart, and stay a packet
       apart.
     - serious
     - Stated in the interface. Telling them apart needs a mark on the
       first word stored after a lost lane cycle, a change of the lane
       FIFOs outside this ECO. Open.
     - Not covered
   * - Z9
     - Lanes two or more words apart drift a word further at each hold
       until they are whole packets apart, and then packets are accepted
       with bytes of another packet.
     - major
     - Stated in the interface, as for Z1. Open. Since release 2.3,
       STATUS[2] flags the lane FIFO that fills when a lane stops (E1).
     - The outcome is not covered. The flag is covered by test=resets
   * - Z10
     - A valid bit set in an idle lane cycle inside a packet on one lane:
       the packet is accepted with that lane's bytes one lane cycle late,
       which the aligner cannot see.
     - major
     - Stated in the interface. No start bit shows it, so only a check on
       the lane words could. Open.
     - test=lone_start
   * - Z11
     - An idle lane cycle set valid with its start bit high just before a
       control word joins that control word: FRAMING 2L + 3, and the lanes
       realign at the second control word.
     - minor
     - Stated in the interface.
     - test=lone_start
   * - Z12
     - The documents did not say that core_rst_n clears the word counts,
       so a stale count could make a later hold wrong.
     - minor
     - core_rst_n resets the held start bit and the word counts and starts
       the hunt, as the RTL does. Stated in the interface.
     - test=lone_start
   * - Z13
     - core_rst_n in the cycle after a hold: the aligner in reset went on
       holding, so the lanes could leave reset a word apart.
     - minor
     - While the core is in reset the aligner pops the four lanes together
       whatever their start bits show.
     - test=lone_start

Seventh review
--------------

The reviewer had the requirements and the changed Pages and ownership, Page
allocator and Port table sections with the interface's Meeting points, and
worked the cases by hand and in a cycle model of the documents' allocator
written outside the project.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With 3-word packets that each open a page and the walker freeing in
       the cycle after each arrival takes its page, the chase has just
       filled the prefetch, so each freed page is pushed in the idle cycle
       and chased back: port 0 is busy 4 cycles in 4 and no page is
       recycled, against the 3/4 that the port table gave. No packet was
       dropped, because a push waits for an idle cycle.
     - major
     - None in the RTL: pushes take only idle cycles, so the writer and
       the chase keep their share, and the walk kept its pace in the
       reviewer's model and in the bench (acknowledged after 827 cycles
       against 900). The port table's text now says that port 0 can be
       busy in every cycle during a walk.
     - test=disable_walk
   * - A2
     - A push can go ahead of the writer at line rate, where the text said
       that none did, and 'while three pages wait' could be read as
       exactly three, which would let a fourth free overflow the queue.
     - minor
     - The text says three or more, as the RTL's compare does, and gives
       the cost of one writer cycle, which the link queue takes up.
     - test=disable_walk
   * - A3
     - The text did not say whether a recycle and a push could take the
       same free queue entry in one cycle, which would give the page two
       owners.
     - major
     - The RTL never does both: a push waits in a cycle in which the
       prefetch takes a page from the queue. Stated in Page allocator.
     - test=disable_walk, test=pages
   * - A4
     - The text did not say when a chased page takes its prefetch slot. If
       it did so only when the read data lands, a recycle in the next
       cycle could offer the prefetch three pages for two slots.
     - major
     - The RTL moves the free head into the prefetch in the chase's own
       cycle. Stated in Page allocator.
     - test=disable_walk, test=pages
   * - A5
     - The port table's push row gave 1/16 as one page per 16 requests.
     - minor
     - Corrected: 1/16 is one page per 4 requests, and 1/64 when every
       request plays a byte of a full page.
     - Specification

Speed grade review
------------------

The reviewer had the requirements, the specification with its Speed grade
section, and the limits of the block and of the speed grade, and
recomputed the budgets at 10 ns by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The budgets took out uncertainty and setup but not skew or OCV.
       With 0.7 ns of allowed skew and 5% OCV on about 1.5 ns of
       unshared clock path, a full cycle leaves about 8.5 ns, not 9.4 ns,
       a macro read about 3.0 ns, not 3.8 ns, and a north input about
       1.9 ns, not 2.6 ns. A reset tree sized to the stated figure misses
       by about 0.85 ns.
     - minor
     - The budgets are restated with skew and OCV taken out, and the
       reset tree is designed to about 8.0 ns from the pin or the
       synchronizer's clock to the last register.
     - the trial at 10 ns (worst paths by class, the reset tree in both
       modes) and sign-off under butare_jbm_100mhz
   * - G2
     - The speed grade's limits hold no skew, insertion, lane capture
       slack or utilization figure, so a layout with 0.9 ns of core_clk
       skew or 47% starting utilization meets every entry.
     - major as reported
     - No change to the limits. The command's skew and insertion figures
       count one level's registers and its utilization the bounding box,
       so the project's own clock, lane table and outline scripts measure
       these targets, and make signoff fails when one misses.
     - the own scripts in make signoff on the speed grade's layout

The changed Playout engine, Port table and Clocks, resets and modes
sections, the Speed grade section and the interface's Playout, Meeting
points and Resets sections then went to one fresh reviewer, who worked
requests on a circuit that an arrival updates, requests 4, 5 and 8 cycles
apart and refused ones between them, the chase during a line-rate burst,
and a request, a register read and the lane aligner around each reset,
partly in a cycle model of the text written outside the project (20,000
random request and reset patterns). The E1 loads and the aligner's new
reset input held in every case. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G3
     - A request's restart move clears restart_pending on the edge at which
       a second re-synchronization of the same circuit sets it. The text
       named both writers but not the winner, and with the clear winning the
       next request would start the middle stream against the old desired
       delay.
     - minor
     - None in the RTL, where the set wins. Stated in Meeting points.
     - test=resync, test=recenter
   * - G4
     - A CONTROL write whose handshake falls within a request's six cycles
       could give either idle byte or either H, and the text gave neither
       the cycle sampled nor that the order is free.
     - minor
     - Meeting points gives the cycles (H in n + 3, the idle byte in
       n + 5) and that the order is free.
     - test=registers
   * - G5
     - A core reset of two cycles at power-up leaves the playout request
       line, which has no reset, unknown after the release, and a reset
       pulse inside one cycle after an accepted request gives a request
       that the text both refuses and serves.
     - minor
     - The interface asks for at least six core cycles of core_rst_n with
       core_clk running and pl_req low.
     - the four-state check (make xcheck), test=resets
   * - G6
     - core_rst_n asserted while the aligner holds on a lone start bit
       leaves the lanes one word apart through the reset, so the first
       packet after the release is discarded, where the text said only
       that words up to the next control word are lost. The same assertion
       can change a lane FIFO's pop in the setup window of the core clock,
       and rx_rst_n a lane write in that of the lane clock, which can leave
       the FIFO's binary and Gray pointers apart.
     - minor
     - The interface states both outcomes and that both resets together
       clear them. The pointers are unchanged from release 1.2, so the
       second case stays open.
     - not covered by a run, since the bench's resets are synchronous to
       its clocks
   * - G7
     - The Speed grade table's port rows at 100 MHz took out uncertainty
       and skew but not setup and OCV, so they gave 1.9 and 2.9 ns where
       the same deductions as the other rows leave 1.6 and 2.6 ns.
     - minor
     - Recomputed.
     - sign-off under butare_jbm_100mhz (ports of the north and east sides)
   * - G8
     - The interface still gave core_clk as 75 MHz, and the time a lane
       FIFO needs to give back the entry that a hold costs at the old ratio
       of clocks.
     - minor
     - Both restated for 100 MHz.
     - test=lone_start

Once the first whole run at 10 ns had missed on the link entry into bank 0's
address, each bank's byte was registered beside its bank at E4 and the bank
chosen in C4. The changed Playout engine section went with the Memories,
Pages and ownership, Port table and Speed grade sections and the
interface's Playout and Meeting points to another fresh reviewer, who
worked requests four cycles apart on one circuit and on two, a request at
the last word of a page, a restart at a page end, repeats and drops, a
circuit not active, requests around core reset and the walker beside
requests, partly in a cycle model of the text written outside the project
(500 random sequences of 200 requests). No fault was found in the new byte
path.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - circuit_1 and frame_1 load again in the first cycle that the spacing
       leaves open, a request's C4, while its write-back and decision come
       later. Read literally, the text then wrote the context to the next
       request's circuit and took a newer frame count.
     - minor
     - None in the RTL, which carries the circuit from E2 and registers the
       gaps to D at E4. The E2 and E4 rows now say so.
     - test=recenter, test=workload (requests four cycles apart)
   * - H2
     - The Resets section gave the answer to a request made in core reset
       as the idle byte 0xFF, and Meeting points gave the idle byte as
       CONTROL holds it five cycles after the request.
     - minor
     - The RTL answers such a request with 0xFF whatever CONTROL holds. The
       Resets row says so, and the Meeting points row covers requests
       outside core reset.
     - test=resets


Power recovery review
---------------------

The reviewer had the requirements, the plan's power recovery at 100 MHz with
its three levers, the locked limits, and this specification, the interface,
the physical design guide, the speed grade's run record and the RTL for
facts. It recomputed the power and timing figures from the Liberty views and
the port table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan opened an SRAM gate on a registered superset such as a
       stage's valid bit where a select came from read data. No select does,
       and bank 0's read port is read twice per request, at the head read and
       at the next page's read. A gate opened on the head read alone gives no
       edge for the second read, so dout1 still holds the head page's word
       and a wrong byte is played at every page crossing.
     - major
     - Each SRAM gate opens with its port's chip select, for every user and
       stage of the port (Clock gating).
     - test=pages, test=disable_walk, test=linerate on the RTL and on the
       final netlist (gatesim of run 51), make sram-clock-check
   * - P2
     - The release's one target, at most 150 mW, was checked by nothing, so
       a layout at 151 mW got SIGNOFF PASS.
     - major
     - The locked limits of butare_jbm_100mhz hold a goal of at most 150 mW
       on the command's power figure.
     - the goals check failing on release 2.0's layout (run 46, 190.38 mW)
       and passing in run 51
   * - P3
     - The plan gave a gate's enable 0.3 ns less slack than the chip select
       has. The gate's own enable setup at ss (0.29 ns rising, 0.46 ns
       falling) exceeds the macro's select setup (0.10 ns), so the loss is
       about 0.65 ns, and a select at +0.45 ns misses.
     - minor
     - The loss is stated as about 0.65 ns, and the 20 selects were screened
       on run 44 before the RTL changed (least +1.618 ns).
     - make select-paths, the gating checks in slack (run 51)
   * - P4
     - One gate per circuit row for the row's other fields removes no hold
       multiplexer, since those fields load under different conditions, and
       adds 5,765 um2. Gating single-bit fields adds more area than it saves.
     - minor
     - Only groups of several registers with one load condition are gated,
       chosen from their load rate on the workload and counted net of the
       gates in power and area. The starting utilization stays at most 46%.
     - make load-rates, make area, the outline script (run 51)
   * - P5
     - The plan's estimate did not add up (190.4 - 33 - 10 is 147.4 mW, not
       145) and left out the gates' own power.
     - minor
     - Each lever is counted net of its gates, in the run record.
     - runs 47, 48 and 51 (Power recovery at 100 MHz)

The first fault hunt had the requirements, the plan, this specification and
the RTL change. It worked every user of every SRAM port cycle by cycle, the
macro's latched state across gated cycles, the gated registers' resets, the
silence count's rewrite against the old counter in all its states, the
burst FIFO's slices, scan shift and the four-state start, partly in
simulation, and read the macros' own netlists. The second had only the
requirements and the changed plan, after the first's fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The macro latches its select at the rising edge and holds the
       selected row's word line on while its clock is low. Gated, u_ctx_arrival's
       port 1 keeps circuit 17's row open after the slot's A0 read, and the
       A3 write of that row meets port 1's discharged bitline. In a
       simulation of one column of the macro's cells at ss with 40 fF of
       bitline the write was lost. On the workload this happens at every
       context and window write (1,006 each).
     - critical
     - Port 1's gate also opens at every port 0 write, with its select off,
       so its word line falls before the write.
     - make sram-clock-check, which fails on the first rule with 1,006 row
       collisions on each window macro on the workload
   * - Q2
     - The gate table gave u_link port 0 at most 5/6 of cycles, where the
       port table lets pushes take every cycle during a walk.
     - minor
     - The row gives both.
     - make load-rates
   * - Q3
     - Q1's fix takes port 0's write into port 1's gate, beside clk1 at the
       far corner of the macro, about 1 mm round it on met1 to met4. The
       screen of P3 covered the chip selects only.
     - major as reported
     - The screen now times every SRAM gate's enable too. On run 50's
       routed layout the least is +1.084 ns at ss (u_link's port 1 gate,
       from the allocator's link_count), and the gates' clock pins are
       reached 0.30 to 0.37 ns before the macro pins.
     - make select-paths, the gating checks in slack (run 51)
   * - Q4
     - The Size section still counted 652 gates and three per burst FIFO
       entry, and claimed that one x4 gate keeps twelve registers within
       the clock slew limit, which run 48 had disproved.
     - minor
     - Restated from the synthesis of the gates as built (948 gates,
       409,951 um2, 45.62%), with no gate over eight registers.
     - synthesis and the outline script (run 51), clocks (clock slew)
   * - Q5
     - The line rates of u_link port 0 (2/3) and u_ctx_playout port 1 (1/2)
       did not follow the port table: two chases and three link entries in
       six cycles give 5/6, and at one request every four cycles each
       write-back is latched with the next request's context read.
     - minor
     - Both rows corrected.
     - make load-rates
   * - Q6
     - The desired gates' enable was named by a stage A6 that the arrival
       pipeline's table does not have.
     - minor
     - The row names the write three cycles after the slot's A3.
     - test=silences, test=recenter
   * - Q7
     - Clock gating sent the reader to Verification for the SRAM clock check,
       which Verification did not describe.
     - minor
     - Verification states the check's rules and the bad inputs it fails on.
     - make sram-clock-check-selftest

The reviewers found no fault in the gates' enables against their users, the
same-cycle and back-to-back accesses, a read of a row that port 0 last
wrote, read data holding, the silence count's rewrite, the burst FIFO's
slices and rollback, resets and power-up, scan shift, the 0.65 ns figure for
each port's own select, or the clock slew of the pieces of six and eight.

Base layers review
------------------

The reviewer had the requirements, the plan of release 2.2's base layers for
metal-only fixes, the locked limits of both configurations, the sign-off
command's notes, and the project's documents, flow scripts and Liberty for
facts. It recomputed the group figures and worked scan, sign-off and a later
metal-only fix through the plan, and found B1 to B5. A second reviewer, with
the requirements and the changed plan of the spare registers' clock (a clock
cell for each group behind a tap buffer, in place of the nearest leaf) and
of the decaps, found B6 to B9 on run 59's layout, and found the spares'
clock polarity, skew, slew and shift timing, the lockup latch, the power and
the decaps' leakage sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Spare registers with clock and scan enable tied and in no chain are
       taken by the stitching stage, which gathers every scan register by
       cell, so each chain gets registers that never clock. Kept out of the
       stitch instead, the floorplan check's scan items, the scan shift
       check's coverage and the command's constrained check fail on their
       tied clocks and unconstrained inputs.
     - serious
     - Spare registers are ordinary scan registers: clocked from a leaf of
       the ungated core_clk tree, scan enable on the scan_en tree, stitched
       into the chains, reset held inactive, D tied, no dont_touch.
     - the floorplan check and early run in CI, the scan shift check
       (run 59), constrained (run 59)
   * - B2
     - A second functional constraint set at 13.333 ns for the block's
       limits disagrees with the design file's 10 ns and the workload's
       period, and its scan port budgets of 5.0 ns lie below half of
       13.333 ns.
     - serious
     - No second constraint set. The one layout, built and timed at 10 ns,
       is signed off under both configurations with the same constraints.
     - make signoff under butare_jbm_100mhz and butare_jbm (run 59)
   * - B3
     - A lockup latch that is transparent while the head's clock is low
       adds no shift position, so chain 0 shifts in as many cycles as it has
       registers, not one more. A zero-delay simulation races the latch's
       opening edge against the falling-edge register's capture.
     - major
     - Every chain's length is its register count, and the scan shift check
       gives the latch a delay.
     - the scan shift check, which fails on release 2.1's chain 0 and
       passes on release 2.2's (runs 54 and run 59)
   * - B4
     - A metal-only fix's net of about 100 um that climbs to met4 near its
       driver can exceed met3's antenna ratio at an inv_1 input, and with
       every empty site filled only a new diode cell, a base layer change,
       could repair it.
     - major
     - Two diode_2 cells with open pins in every group.
     - the antenna check of the later metal-only fix
   * - B5
     - The group figures did not add up: the first mix is 126 um2, C2 is
       480 um tall, so one line of groups leaves its edge rows 240 um away,
       and a reach of 200 um needs about 110 groups, not 70.
     - minor
     - Restated for the final mix of 17 cells, two lines in C2, about 110
       groups. The Liberty gives 141.4 um2 for the mix, not 159, and the
       placed design has 123 groups.
     - the outline script and make spare-map (run 59)
   * - B6
     - The plan said that a changed revision needs no new timing. The timer
       takes a tie output as a constant and drops the paths that it masks,
       so a bit that is 0 today hides the other input of the read select
       gate that it feeds (bit 1 into an a221o_1 in run 59). Tied high, a
       small case of the same gate gives a timed path where tied low gives
       none.
     - major
     - The specification and the physical design guide now say that those
       paths are untimed in the base and that a revision fix's own
       sign-off must time them.
     - the sign-off of the metal-only fix that changes the revision
   * - B7
     - The plan fed each spare clock cell from the net above the leaf
       cells, which would put the spares one level deeper than the
       registers; the flow feeds it through a tap buffer two levels above.
     - minor
     - The specification gives the tap buffer, its level and its trims.
     - run 59 (core_clk skew 0.531 ns at ss)
   * - B8
     - The mix names sdfrtp_1, but repair sized 25 of the 246 spare
       registers up on their scan wires, so a fix sized from the table is
       off for those.
     - minor
     - The specification says that repair may size the spare registers up,
       and the run record gives the final counts.
     - run 59
   * - B9
     - The physical design guide says that the timing ECO takes the decaps
       out and puts them back, but in run 59 the ECO found nothing to mend,
       so that branch never ran.
     - minor
     - What was run says so. No forced ECO run was made.
     - open: no run covers it

The first reviewer also noted, without a failing case, that the tree builder
stops on a spare register with dont_touch while the revision tie cells need
it against tie fanout repair, that decaps go in before detailed routing,
that a tie cell needs the kit's padding, that the mix had no hold delay cell
(one was added), that decaps do not change the static drop, and that the
port and lane fences are inclusive. The spare groups and decaps are layout
provisions for metal fixes and supply decoupling, not logic added to reach a
size, and the specification gives their purpose, count and area.

Metal-only ECO review
---------------------

A fresh reviewer had the requirements, the whole plan with its section on
metal-only ECO 2 (release 2.3), the lane FIFO, aligner and register port
sources and the sign-off command's notes on frozen and equivalence checks,
and found E1 and E2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan sold STATUS[2] as the flag of Z6's loss. The write side
       drops a word when it sees its FIFO full two lane edges late, but the
       core sees it full only if it leaves the lane unpopped for about four
       cycles in a row. The aligner pops the four lanes whenever each has a
       word and a hold skips at most one pop, so with two holds close
       together at line rate the core's view never passes six and the flag
       stays 0.
     - serious
     - The rule stays, the core seeing a lane FIFO full, and the interface
       states what it shows: a lane that gives no valid lane cycle for
       N = 12 lane cycles while another receives sets it, lanes with the
       same valid cycles never do, and between them nothing is promised.
       Z6 is said not to be flagged and stays open.
     - test=resets (each lane stopped in turn for 16 lane cycles, and each
       lane receiving alone), and every STATUS read of the other runs
   * - E2
     - The tests as planned broke the command's bench rules: two new runs
       make fourteen, and a monitor on the lane FIFOs' pointers reaches
       inside the design, can't run on the flat netlists and passes a wrong
       synchronizer unseen.
     - major
     - Every check is folded into the twelve runs and judged at the ports
       from the interface's rule, by the reference model: ID in every run,
       the stalls in resets, STATUS[2] = 0 on every other read where the
       interface fixes it, and a printed line for a read in the unpromised
       band (one, in lone_start).
     - the twelve runs of the patch on the RTL, the synthesized netlist and
       the ECO netlist (gate simulation of the sign-off run)

The reviewer also checked, with no failing case: the revision move and the
read select paths that it opens, the spare register's clock and hold, its
reset moved to the core reset tree, each reset and scan shift against the
rule, the antenna diodes, and met5 and via4 held by the routing. The flag
is the detection of Z1 and Z9, whose outcome is unchanged, and Z6 stays open.
Base layers review B4 and B6 are closed by the ECO's sign-off: its antenna
check passed with no spare diode used, and the paths that the two changed
revision bits open are timed (Butare-JBM metal-only ECO 2 run record).

Functional mends review
-----------------------

A fresh reviewer had the requirements and the plan with the sections that
release 2.4's functional mends changed: the frame timer, the arrival
pipeline's stages A3 to A6, restart_pending against a disable, the register
port's read of a circuit whose first packet waits for its D, and the payload
writer's commit stage. It found no failing case in the frame timer's count
or in the order that writes D before a new stream's context. F1 to F4 and F6
were places where the plan left a choice open under which one reading fails;
the design takes the safe reading in each, and the plan now says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A disable right behind a 1-word first packet is taken by the commit
       stage in the cycle in which the packet's context is written. If the
       walker then cleared playout_active in that same cycle, the writer's
       set could win, and requests would play pages that the walker frees.
     - critical, if built so
     - None needed in the design: the walker takes a disable only in a
       cycle without a new stream's context write. The plan states it.
     - No run times a disable against a first packet's context write; the
       walker's rule is read from the design
   * - F2
     - A re-synchronization dropped for lack of pages (NOPAGE) reaches A6,
       sets restart_pending with no restart link ever written, and the old
       stream then plays against the dropped packet's D.
     - serious, if built so
     - None needed in the design: A4 to A6 run only for an accepted or late
       packet. The plan states it.
     - test=pages (free pages run out); no run drops a re-synchronization
       of a playing circuit for lack of pages
   * - F3
     - The plan did not say which slots write D in A6. A duplicate, a
       dropped packet or a disable that wrote D would move it by a delay that
       the window never held, and an old stream that still plays could slip
       against it.
     - serious, if built so
     - As F2: only a slot that wrote the window writes D.
     - test=sequence (duplicates), test=resync (a disable against requests
       on a superseded stream)
   * - F4
     - If A3 set arrival_active in its first cycle and stalled behind a full
       writer queue, a read of the circuit would show it arrival active with
       the last stream's D before the mask of A4 to A6 began.
     - serious, if built so
     - None needed in the design: every write and push of A3 is made in its
       last cycle. The plan states it.
     - test=read_after_request (reads 0 to 15 cycles after a first packet,
       without an A3 stall)
   * - F5
     - restart_pending is one bit, so a second re-synchronization before the
       first one's restart move leaves the middle stream to be judged
       against the newest D, and a restart move in the cycle of the second
       one's A6 meets its set.
     - minor
     - None: Butare-JBM interface states both outcomes (Playout, the middle
       stream can repeat and drop bytes; Meeting points, the
       re-synchronization wins), and the design sets before it clears.
     - test=resync (re-synchronized twice before the old stream drains)
   * - F6
     - If the frame timer loaded its count plus one only at an edge, from a
       reset of 0, the first strobe after reset would select 0 and be lost,
       and an index plus one computed before a write of K would move the
       index wrongly.
     - minor, if built so
     - None needed in the design: both are loaded again in every cycle from
       the count and K, and the count plus one resets to 1. The plan states
       it.
     - test=recenter (requests 1 to 40 cycles after each strobe, writes of
       K), the silences run
   * - F7
     - The port table called the writer's new-stream writes on u_ctx_playout
       port 0 rare and gave that port's gates 1/4 and 1/2, but with first
       packets at line rate they reach 1/4, 1/2 and 3/4.
     - minor
     - The port table and the clock gate table give the rates with a first
       packet every four cycles.
     - test=linerate (3-word first packets at line rate with requests every
       four cycles, no OVERFLOW)

The reviewer also worked, with no failing case: strobes two cycles apart and
a strobe held for two cycles, A4 to A6 for packets back to back on one
circuit and on different circuits, GUARD and K written at each stage, A3
stalls, the four-cycle retirement of an arrival, D before a new stream's
context (D is seen from A3 + 4 and the context from A3 + 5 at the
earliest), a re-synchronization's own restart move against its A6, disables
right after a re-synchronization and a first packet, register reads from A3
to A3 + 4, and 3-word first packets at line rate with chases and
write-backs, where a cycle model of the commit stage keeps one packet every
four cycles but leaves no margin to catch up once behind.
