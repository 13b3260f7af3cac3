Butare-JBM models
=================

Two Murphi models check the page-ownership protocol of Butare-JBM and the
pipelines that carry it, as the Butare-JBM specification describes them. The
message model follows packets, commands and link entries as messages between
the units, with no timing. The pipeline model follows the same units edge by
edge, with every table, stall, bypass and forwarding path that the
specification states. Both are checked exhaustively by Rumur at the smallest
size at which requests collide.

Running the models
------------------

You run the models with ``make model``. It builds each model with Rumur,
compiles the verifier with ``-O2 -mcx16``, runs it on 4 threads and fails on
any error, on an unreached cover, or when a run takes more than 300 s. The
logs are in build/models/.
The pipeline model runs twice, at two sizes (pipelines and pipelines_pages).
The target also runs ``model-decisions``, which sets each rule constant of a
model to false in turn and expects a counterexample, so every check is seen to
fail once. The whole target takes about 8 to 14 minutes with the builds,
depending on the machine's load, and it is not part of CI.

.. list-table:: Results on the 15-core machine, 4 threads each
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 circuits, 4 pages, lengths 3 and 5
     - 6,958,558
     - 105 s
     - no error, 12 covers hit
   * - pipelines
     - 2 circuits, 3 pages, length 5, no repeats or drops
     - 3,678,417
     - 62 s
     - no error, 15 covers hit
   * - pipelines_pages
     - 1 circuit, 6 pages, length 5, no re-synchronizations
     - 4,882,172
     - 98 s
     - no error, 17 covers hit
   * - model-decisions
     - 10 runs, each without one rule (one of them on release 1.1's
       allocator)
     - 63 to 609,009 each
     - 146 s with builds
     - 10 counterexamples, as expected

The figures are those of release 2.4's models, from one run of ``make
model`` (7 min 33 s) while the machine carried a load of about 30. Both
models leave out the lanes, the parser, the burst FIFO, the delay tracker,
drop commands and the resets, and the pipeline model never reaches a push
ahead of the writer, as the sections below describe.

Both models check these properties in every state:

- Every page has a single owner, which is the never-used counter, the free
  list, the prefetch, the free queue, a packet being written, or one
  circuit's chain. The free list, prefetch and chains are walked and
  compared with that owner, so a page on two lists is found.
- A page is freed only from the chain of its circuit, at most once, and not
  while it is the tail of an active chain.
- Every active chain runs from the playout head through committed link
  entries to its tail, with no loop.
- Every played byte is the stream byte at the play position. Each payload
  word holds its stream position, so a word in the wrong slot or page, a
  wrong fill count or a wrong link shows up as a byte out of order.
- restart_pending is set only while a re-synchronization lies ahead of the
  play position.
- Accepted packets always find their promised pages.
- No state deadlocks. From any state, once traffic stops and all circuits
  are disabled, every page comes back to the free pages. A state on that
  way that cannot make progress is reported as a deadlock.

An unexpected message is an error. Such messages are a second circuit
handed to a busy walker, a new stream for a circuit that plays, a link entry
for a page that the packet does not own, and an acknowledge with no disable
waiting.

Message model
-------------

model/messages.m holds the arrival slot (classification, page count, the
check against promised pages, the last-page take and its stalls), the
register port (enable, disable), the writer with its command queue and link
queue, the new-stream commit, the allocator (never-used counter, prefetch,
free list, free queue), the playout engine as one atomic step per request,
and the walker. Descriptors come in any order for either circuit, and each may be in
order, after a gap of one packet, re-synchronized, late, or a duplicate. Requests make any
choice of P against D, so a stream may start, repeat or drop wherever the
specification allows it.

A re-synchronization's slot sets restart_pending in the same step as it
accepts the packet. The model has no timing, so the three cycles to A6 hide
nothing that it checks, and the pipeline model checks that the bit is set
before the restart link can be played. The restart move clears the bit, and
so does the walker together with playout_active when it takes a disabled
circuit.

Sequence numbers take 8 values, the gap limit is 1, and a page holds four
words. Stream positions are kept relative to each circuit's expected
position, which merges states that differ only in sequence numbers. A word
plays as one byte, so the offset counts words.

Freed pages wait in the free queue, which the model keeps as a set, so they
leave it in any order rather than first in, first out. Once the never-used
pages are spent, a waiting page goes to the prefetch while the prefetch has
room, and otherwise it is pushed onto the free list. The chase runs only
while the free queue is empty, and a disable is acknowledged once it is
empty.

The model leaves out the lanes, the parser, the burst FIFO and the delay
tracker (descriptors arrive with their class), packets for a disabled
circuit, drop commands (they only pop words), core_rst_n and rx_rst_n, and
all timing. Each packet is written by the writer in one step once it has
room for all its link entries.

Pipeline model
--------------

model/pipelines.m fires one rule per core clock edge. Every unit decides from
the registers of the cycle that ends at the edge, then memories and registers
take their new values together. As in the message model, a word plays as one
byte. An SRAM read takes the memory contents before the edge's writes, and a
read that meets a write to the same address at the same edge returns an
undefined value. Using that value is an error, unless the specification's
bypass or forwarding path supplies the data, so no read can use stale data.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modeled
   * - Arrival pipeline
     - A3 with its page check against promised pages, last-page take, context
       and circuit table writes, and its stalls on a full writer queue and an
       empty prefetch. A4 to A6 of a first packet or a re-synchronization,
       with restart_pending set at A6. Disables take a slot of their own.
   * - Payload writer
     - The word stage writes one payload word per cycle, takes the middle
       page with its first word and queues the entries of new pages. The
       commit stage takes the last word or a disable, at the latest in the
       cycle in which it ends the packet before. It queues the commit, writes
       a new stream's context once the entries queued before it have landed
       and no write-back needs the port, or hands a disable to the walker once
       those entries have landed
   * - Page allocator
     - Never-used counter, 2-page prefetch, the refill from the free queue,
       chase with its one-edge delay, 4-entry free queue, 4-entry link
       queue, and the u_link port 0 arbiter (chase, link entry, push, and a
       push ahead of a link entry while three pages wait)
   * - Playout engine
     - E1 to E6, the context bypass register, the compare with the port 0
       write at E3, the payload read at E3, the second bank-0 read at E4, the
       write-back and the free at E6, restart_pending
   * - Walker
     - Clear playout_active and restart_pending, wait seven cycles, head
       read in a cycle without a u_ctx_playout port 0 write, link reads in
       cycles without an active request's E3, one push every four cycles
       with room for two, the acknowledge once the free queue is empty

A0 to A2 are folded into the arrival of the descriptor, because nothing
else writes what they read. Slots may therefore come closer than four cycles
apart, which only adds behavior. The model holds no desired delay, so it
follows A4 to A6 only for a re-synchronization, which sets restart_pending at
A6, and for a first packet, whose context must not be written while its D is
still on its way. Each cycle brings at most a descriptor and a request, a
request alone, or one register write. Requests are at least four
cycles apart and only for active circuits, since a request for an inactive
circuit does nothing but answer. The choice of P against D is made at E5,
where it is used.

The size that shows the cross-circuit meetings (the walker against the other
circuit's requests, the write-back against the new-stream write, a freed page
against a walker push) is two circuits and three pages. The allocator's
hazards need more free pages than that, so the same model also runs with one
circuit and six pages. Each run leaves something out to stay inside five
minutes. The two-circuit run makes no repeats or drops, and the six-page run
sends no re-synchronizations. Every circuit carries 5-word packets, which
span pages and need a middle page after a full tail.

The covers in the logs show what each run reached, among them the context
taken from the bypass register, a commit forwarded to a request at E3, a
payload read meeting the write of its word, the second bank-0 read at a page
change, a refill from the free queue (in the six-page run also while the
free list holds pages), a push and a chase waiting for a chase, a push
waiting for a link entry, both prefetch takes in one cycle, the writer
waiting for a middle page, a new stream waiting behind a write-back, words
written while a new stream waits for its commit, a disable taken by the
commit stage in the cycle in which it ends a packet, and the walker waiting
for a request and for a context write.

The pipeline model leaves out the lanes, the parser, the burst FIFO (the
writer never waits for words), the delay tracker, drop commands, requests
closer than four cycles, the resets and the register port's timing.

Release 1.2
-----------

Of the units that the models hold, release 1.2 changes only the page
allocator, and both models follow it. Once the never-used pages are spent, the prefetch is refilled from the free
queue when a freed page waits there, with no access on u_link port 0, and
the page counts as free from that edge. The chase runs only while the free
queue is empty. A push takes only a port 0 cycle that the chase and the
writer leave idle, and it goes ahead of a link entry only while three pages
wait. As in the RTL, the free queue gives up at most one page per cycle, so
no push happens in a cycle that refills the prefetch from it. In release 1.1
the message model pushed a freed page at once, and keeping the free queue
took it from 6,685,552 states to release 1.2's 6,876,376. The pipeline model
went from 3,359,284 and 3,505,536 states to 3,146,510 and 3,845,006.

The change sits behind the constant FREE_QUEUE_REFILL in each model. Set to
false, it gives release 1.1's allocator. The pipeline model then reaches the
same number of states as release 1.1 at both sizes, and the message model,
which now keeps the free queue, finds no error either (7,411,898 states).

With release 1.2's allocator A3 no longer stalls on an empty prefetch at
either size, so that cover was dropped. The pipeline model at two circuits
and three pages now chases only rarely, so the covers of a push waiting for
a chase and of a link entry waiting for port 0 are reached only in the
six-page run.

Findings
--------

Each finding is a case that failed on the specification as it then stood.
The model keeps a constant for each rule that it needed, and
``model-decisions`` shows the counterexample without it. F1 and F2 were
found on the first version of the specification (Butare-JBM design review,
V2 and V7). F3 to F6 came later, and the specification now states each of
them: F3 in Pages and ownership and the circuit table's restart_pending row,
F4 and F5 in Page allocator, and F6 in Playout engine.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - Id
     - Counterexample
     - Decision
     - Constant
   * - F1
     - The first packet of a circuit commits its playout context while its
       pages' link entries still wait behind the chase in the link queue. A
       request then reads a stale entry at the new head.
     - The context write waits until every link entry queued before it has
       landed (specification, Payload writer).
     - messages: NEW_STREAM_WAITS_FOR_LINKS
   * - F2
     - An enabled circuit with no packet is disabled, and its slot passes a
       tail page that was never written. The walker would free stale pages.
     - Such a disable frees nothing (specification, Pages and ownership).
     - messages: DISABLE_SKIPS_INACTIVE
   * - F3
     - A re-synchronization sets restart_pending, and the circuit is disabled
       before the restart move. The walker frees the chain, restart link
       included, and restart_pending stays set. After a re-enable the new
       stream starts without waiting for D and never slips.
     - The walker clears restart_pending with playout_active when it takes
       the circuit, before the disable is acknowledged and the circuit can be
       enabled again.
     - messages: WALKER_CLEARS_RESTART_PENDING
   * - F4
     - The free list holds 1, 4, 0. A chase takes page 1, and a take leaves
       room in the prefetch in the same cycle. The next chase reads the free
       head before page 1's read data has replaced it, and takes page 1
       again. Page 0 is lost.
     - A chase waits, like a push, until the previous chase's read data is
       the free head.
     - pipelines_pages: CHASE_WAITS_FOR_CHASE
   * - F5
     - A packet's A3 and the writer's middle page of the packet before it take
       from the prefetch in the same cycle while it holds one page, and both
       get it.
     - A3 takes the first page, and the writer takes the second one if there
       is one, else it waits a cycle.
     - pipelines_pages: ARRIVAL_TAKES_FIRST
   * - F6
     - A request finds its circuit not active at E1 two edges before the new
       stream's commit, then writes its stale context back at E6 over the
       new one. The next request takes an undefined head.
     - A request that found the circuit not active reads no memory, writes
       nothing back, frees nothing and leaves restart_pending alone (design
       review V8, and the specification's Playout engine section).
     - pipelines: INACTIVE_REQUEST_WRITES_NOTHING

The pipeline model also shows that the rules it was given are needed.
Without the context bypass register, two requests four cycles apart on one
circuit take an undefined head (16 cycles). Without the compare at E3, a
request reads an undefined link entry when a commit of its head lands at its
E3 (64 cycles). Without the wait of a push behind a chase (design review
V3), release 1.1's allocator pushes a page freed by playout in the cycle
after a chase and links it to the page that the chase took (64 cycles). With
release 1.2's allocator, whose push also waits while the prefetch has room
and while a link entry waits, neither run reaches that case, so
``model-decisions`` removes the wait together with FREE_QUEUE_REFILL. A
refill from the free queue that leaves its entry in the queue
(RECYCLE_POPS_FREE_QUEUE false) gives a page that both the free queue and
the prefetch hold (28 cycles).

Decisions
---------

The specification leaves these points open, and the models take them as
follows. None of them leads to a counterexample either way at the model
sizes.

- When A6 sets restart_pending and a restart move clears it in the same
  cycle, the set wins, since it belongs to the newer re-synchronization.
- A request one to three cycles after an accepted one makes no memory access
  and writes nothing.
- Link entry fields that the specification does not name for an entry are
  written as 0. These are fill and restart of middle and last pages and of an
  appended tail.
- The middle page's entry may enter the link queue once the page is taken,
  and the last page's entry at the start of the packet. Only the commit waits
  for the last payload word, and the commit stage queues it in the next
  cycle. A disable that finds no entry waiting goes to the walker in the
  cycle after the commit stage takes it. The model uses this order because it
  gives the tightest timing.
- The chased page enters the prefetch at the read edge, and the free list
  length falls then. Its next field becomes the free head one edge later.
- Only an active request's E3 keeps the walker off u_link port 1.

Not reached
-----------

Some cases lie beyond the model sizes and are left to the testbench. The
walker's rule of room for two in the free queue (design review V4) cannot
matter with six pages or fewer. A3 never stalls on a full writer queue, and
the writer never stalls on a full link queue, because every 5-word packet
needs a page. Two re-synchronizations in flight, and so a set and a clear of
restart_pending in one cycle, need five pages with two circuits. In the
pipeline model every entry queued before a new stream's commit has landed by
the time the commit stage takes the packet, so F1 shows only in the message
model. With 5-word packets the commit stage always ends a packet before the
next packet's last word, so a last word never waits for it, and only a
disable is taken in the cycle in which the stage ends a packet. For the same
reason a first packet's context is written three cycles after its D at the
earliest. The margin of a 1-word first packet, whose context can follow its
D by two cycles, rests on the timing that the specification's Payload writer
section gives and is not checked here. A push never goes ahead of a link
entry at either size, so the pipeline model would pass without the rule of
three waiting pages and does not check it. The room that line-rate traffic
leaves for pushes rests on the specification's Port table and the
disable_walk run.

Release 2.0
-----------

Release 2.0 changes the playout engine's pipeline table: circuit_1 and
frame_1 load in every cycle that the spacing leaves open, and each payload
bank's byte is registered beside the bank at E4 and chosen in C4. Neither
model holds the request fields or the payload bytes, since they decide no
ownership, order or port access, so neither model changed. ``make model``
ran again on release 2.0 and gave release 1.2's figures (6,876,376,
3,146,510 and 3,845,006 states, no error), and each of the ten
rule constants set to false brought back its counterexample.

Release 2.4
-----------

Release 2.4 changes three rules that the models hold. A disable no longer
clears restart_pending in its slot. The bit stays set while requests still
play the old stream, and the walker clears it with playout_active when it
takes the circuit. Both models follow this, and the constant
WALKER_CLEARS_RESTART_PENDING replaces the disable's clear. Set to false, it
brings back F3, since the walker frees the restart link and the bit stays set
(95,194 states). The walker's clear comes before the disable is
acknowledged, so a circuit that is enabled again still waits for its D.

A re-synchronization now sets restart_pending at A6, together with its D,
rather than at A3. Only the pipeline model has the timing for this, and it
now carries a first packet's and a re-synchronization's slot through A4 to
A6. A restart link played before A6 would leave the bit set with no
re-synchronization ahead, which the model reports.

The payload writer's commit stage now takes the next last word or disable in
the cycle in which it ends the packet before, and a new stream's context is
written in the cycle after its last entry lands. The pipeline model's writer
now has a word stage and a commit stage, as the design has, and a new
stream's context waits only for the entries queued before it. The model
already wrote the context in the cycle after the last entry landed. The
message model writes a packet in one step and has no timing, so these two
rules did not change it.

``make model`` on release 2.4 found no error and hit every cover, with
6,958,558 states for the message model (6,876,376 in release 2.0) and
3,678,417 and 4,882,172 for the pipeline model (3,146,510 and 3,845,006).
The new covers show a request playing a disabled circuit with restart_pending
set, a disable taken by the commit stage in the cycle in which it ends a
packet, and words written while a new stream waits for its commit. Each of
the ten rule constants set to false brought back its counterexample.
