Butare-JBM specification
========================

Butare-JBM is the jitter buffer manager of a mobile backhaul chip. It takes
the packets of up to 256 TDM circuits from four DDR lanes, stores their
payload in pages of SRAM, tracks each circuit's packet delay, and plays each
circuit out one byte per TDM frame to the mapper. It is one flat block in
sky130hd, timed at 100 MHz on core_clk (release 2.0, the speed grade below;
releases 1.0 to 1.2 ran at 75 MHz), with ten SRAM macros. Release 2.1 has
the same function at the ports and clocks its SRAMs and most register groups
through clock gates (Clock gating), to draw less power. Release 2.2 adds
base layers for metal-only fixes (Base layers for metal fixes). This specification
describes how the block works inside. The behaviour at the
ports is given in Butare-JBM interface, and the floorplan, clock trees and
power grid in Butare-JBM physical design.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - lane_capture (x4)
     - rx_lclkN
     - Rising-edge and falling-edge capture registers beside the pins, which
       write valid lane cycles into the lane FIFO
   * - lane_fifo (x4)
     - rx_lclkN to core_clk
     - 8 entries of {start, byte}, Gray pointers, two-flop synchronizers
   * - lane_align
     - core_clk
     - Pops all four lanes together, realigns lanes one lane word apart on
       the start bit, and drops a lone start bit
   * - packet_parser
     - core_clk
     - Checks framing, length range, truncation and overflow, and pushes
       payload words to the burst FIFO and a descriptor to the arrival queue
   * - burst_fifo
     - core_clk
     - BURST_DEPTH payload words with a speculative write pointer
   * - arrival_pipeline
     - core_clk
     - Runs each arrival in a four-cycle slot (sequence check, delay
       tracker, page reservation, accept or drop, tail page), and also
       carries disables
   * - page_allocator
     - core_clk
     - Never-used counter, linked free list in u_link, two prefetched pages,
       page push, u_link port 0 arbiter
   * - payload_writer
     - core_clk
     - One word per cycle into the banks, link entries, commit, playout
       context of a new stream
   * - playout_engine
     - core_clk
     - Serves mapper requests in a six-cycle pipeline and re-centers
       streams. It is the only unit that frees pages, and its chain walker
       handles disables
   * - circuit_table
     - core_clk
     - Per-circuit flip-flops for enable, length, both active bits and the
       desired delay, an arrival read and a read shared by the playout engine
       and the register port
   * - register_port
     - core_clk
     - Four-phase handshake, CONTROL, counters, circuit readback, disables
   * - frame_timer
     - core_clk
     - Frame count from pl_frame, timestamp and sub-window index

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers mem_512x32, mem_256x32, clock_gate, clock_mux, sync_2ff and
reset_sync. Each memory wrapper holds one macro named u_macro and the clock
gates of its two ports (Clock gating).

Memories
--------

Every macro has a read-write port 0 and a read port 1. An SRAM takes its
address on the rising edge and gives read data about 0.5 ns after the
following falling edge. Read data is registered at the next rising edge, or
drives the address of another macro directly with at most a compare or a
4-to-1 select in front.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
   * - u_payload0 .. u_payload3
     - 512x32
     - Word N of every page in bank N, addressed by page
   * - u_link
     - 512x32
     - Link entry of every page, which also forms the free list
   * - u_ctx_playout
     - 256x32
     - Playout context of every circuit
   * - u_ctx_arrival
     - 256x32
     - Arrival context of every circuit
   * - u_window0 .. u_window2
     - 256x32
     - Sub-window extremes of every circuit, 96 bits read at once

.. list-table:: Link entry (u_link)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - next
     - Next page of the chain, valid when next_valid is 1, or the next free
       page on the free list
   * - 9
     - next_valid
     - The page is not the tail, so next and fill are valid
   * - 10
     - restart
     - The next page starts a re-synchronized stream
   * - 13:11
     - words
     - Words written in the page, 1 to 4
   * - 19:14
     - fill
     - Idle words played after the page's words, 0 to 63
   * - 31:20
     - position
     - Stream position of the page's first byte

.. list-table:: Arrival context (u_ctx_arrival)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - expected
     - Expected sequence number
   * - 24:16
     - tail
     - Tail page
   * - 27:25
     - used
     - Words in the tail page, 1 to 4
   * - 30:28
     - tag
     - Sub-window index of the last arrival
   * - 31
     -
     - 0

.. list-table:: Playout context (u_ctx_playout)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - head
     - Head page
   * - 17:9
     - offset
     - Bytes of the head page and its fill already played, 0 to 268
   * - 18
     - starting
     - Waiting for the playout delay to reach D
   * - 19
     - slipped
     - A repeat or drop was made in this page
   * - 31:20
     -
     - 0

.. list-table:: Window words (u_window0 .. u_window2)
   :header-rows: 1

   * - Bits of the 96-bit word
     - Field
   * - 24*s + 11 : 24*s
     - Smallest delay of sub-window slot s (s = 0 to 3)
   * - 24*s + 23 : 24*s + 12
     - Largest delay of slot s

u_window0 holds bits 31:0, u_window1 bits 63:32 and u_window2 bits 95:64.

.. list-table:: Circuit table (flip-flops, 256 entries)
   :header-rows: 1

   * - Field
     - Bits
     - Written by
     - Read by
   * - enable
     - 1
     - register port (set), arrival pipeline (clear, in the disable's slot)
     - arrival pipeline, register port
   * - length
     - 5
     - register port
     - arrival pipeline, register port
   * - arrival_active
     - 1
     - arrival pipeline
     - arrival pipeline, register port
   * - playout_active
     - 1
     - payload writer (set), playout engine walker (clear)
     - playout engine, register port
   * - desired
     - 12
     - arrival pipeline
     - playout engine, register port
   * - restart_pending
     - 1
     - arrival pipeline (set on a re-synchronization), playout engine
       (clear on the restart move, and by the walker with playout_active)
     - playout engine, register port

core_rst_n clears enable, length, both active bits and restart_pending.
desired has no reset, because nothing reads it while the circuit is not
active, and the register port reads it as 0 then.

Each circuit's desired and length fields are clocked through clock gates of
their own (Clock gating), which open only in the cycles in which that field
is written. The single-bit fields are enabled registers.

The table has two read selects. The arrival pipeline has one of its own for
enable, length and arrival_active, which it reads in the first cycle of each
slot. The second reads every field and serves the playout engine and the
register port. The playout engine takes it in the cycle after each accepted
request (``pl_rd_take``), and the table registers that read for the engine.
In every other cycle the select follows the register port's address, and
the table marks the read valid for the port (``cfg_rd_valid``). Accepted
requests are at least four cycles apart, so the engine never takes the
select in two cycles running.

A first packet sets arrival_active in A3 and its D in A6. While that D is on
its way, the register port reads the circuit as not arrival active, with D
at 0, which is its value before the packet.

Pages and ownership
-------------------

A circuit's payload is packed word by word into a chain of 16-byte pages, in
stream order. At any time a page has a single owner, which is one of these:
the never-used counter, the free list, the allocator's prefetch, the
allocator's free queue, a packet that the payload writer is writing, or one
circuit's chain from its head to its tail. Only the playout engine frees
pages, and it does not free the tail of a chain that is still active.

An in-order packet continues in the tail page's unused slots and then in new
pages. A gap of lost packets closes the tail page. Its link entry gets the
missing words as fill, and the packet starts a new page. A
re-synchronization also closes the tail page, with restart set, and the
packet starts a new page. The first packet of a circuit starts a new chain.

The arrival pipeline counts the new pages that a packet needs and accepts it
only if the free pages, less those promised to packets already accepted,
cover them. It takes the packet's last page from the prefetch at once and
writes it as the new tail, so the next arrival on the circuit, four cycles
later, appends behind the right page. The payload writer takes the middle
pages from the prefetch when it writes the packet. Accepted packets therefore
never wait for playout to free a page.

A disable reaches the arrival pipeline as a command in its own slot, so it
follows every packet that the pipeline accepted before it. It clears enable
and arrival_active and passes the circuit and its tail page to the payload
writer, behind those packets. Once the writer has written them and its link
writes have landed, it hands the circuit to the playout engine's walker,
which clears playout_active, waits for requests in flight, reads the head
page, and frees every page from head to tail, the tail included. Once the
free queue is empty the register port acknowledges the write. A circuit that
never started a stream has no chain, and its disable frees nothing.

A re-synchronization sets restart_pending. Until the playout engine makes the
restart move, the old stream plays without repeats or drops, because the
desired delay D already belongs to the new stream, and a stream that was
still starting starts at once. A disable leaves restart_pending set until
the walker clears it with playout_active, because requests until then still
play the old stream.

Data flow
---------

Lanes
~~~~~

lane_capture registers rx_dataN and rx_ctlN on the rising edge (high nibble,
valid) and on the falling edge (low nibble, start) of its muxed clock. At the
next rising edge a valid lane cycle is written into lane_fifo as
{start, byte}, unless the FIFO is full or the lane domain is in reset. The
FIFO pointers are reset only while both core_rst_n and rx_rst_n are asserted,
through reset synchronizers in each domain, so they only ever move one Gray
step at a time.

lane_align pops all four lanes in the same cycle when all four are not empty.
If some heads show the start bit and others do not, it pops only those that
do not, counts FRAMING, passes nothing, sets held and keeps the lanes that
show it in held_lanes. In the next cycle in which all four lanes are ready,
held is cleared. If all four heads show the start bit then, it pops all four
and discards them. Otherwise the start bit is a lone one, and it pops the
lanes of held_lanes alone. Either way it counts FRAMING and starts to hunt.

extra has a bit for each lane that has popped one word more than the others
since the four last passed a start bit together, and is cleared then and by
the lane reset. The aligner never pops a lane of extra while another lane is
in neither extra nor the pop, since that lane would then be two words behind.
Where a hold would do so, it pops the lanes that show the start bit instead,
and where that would do so too, it pops all four. Both count FRAMING and start
the hunt. After each pop, extra takes the lanes that are now one word ahead:
the lanes in both extra and the pop where every lane is in one of them, else
the lanes in either.

While the lane reset is seen (rx_rst_n through a synchronizer into core_clk)
it pops every lane that is not empty, passes nothing, and clears held and
extra. While the core alone is in reset, the read side of the lane FIFOs,
which only the two resets together clear, keeps popping all four lanes
together and discards the words, so the lanes stay aligned and never
overflow. After core_rst_n, and after a hold, it hunts: it passes nothing
until all four heads show a start bit together.

Release 1.1 had none of held, held_lanes and extra, held a start bit for as
long as the others lacked it, and passed the four heads when they met
(Butare-JBM interface, Packet checks).

Parser and burst FIFO
~~~~~~~~~~~~~~~~~~~~~

packet_parser takes one aligned word per cycle. A start word is a control
word. Unless the packet is dropped as described below, its payload words
are written behind burst_fifo's speculative write pointer. When the last word is written the pointer is
committed and the descriptor {circuit, sequence, length, timestamp} is
pushed to the arrival queue. The timestamp is the frame count of that cycle.
It comes from frame_timer, whose 18-bit frame count gives the 12-bit frame
count and the sub-window index (bits K+2 to K). A pl_frame strobe in cycle s
counts from cycle s + 1, for the timestamp, for a playout request and for the
index alike. pl_frame arrives 6.0 ns into the cycle and reaches only its
capture register beside the pin. In cycle s + 1 the rising edge, found from
that register and the one behind it, selects the count plus one and its
index, which are kept in registers beside the count and its index. Those two
are loaded again in every cycle from the count and K (the count plus one
resets to 1), so the edge always finds them current. The
payload writer pops committed words only. burst_fifo is built from
flip-flops, BURST_DEPTH words of 32 bits.

If the length field is outside 1 to 16 the packet is dropped (MALFORMED)
and its words are skipped by count. If the burst FIFO's free space is below
the length, or the arrival queue (4 descriptors) is full, the packet is
dropped (OVERFLOW) and skipped. Both are counted at the control word, and a
skipped packet also ends at the next control word, which starts a new
packet. A start word before the last word, or the lane reset, rolls the
speculative pointer back and counts TRUNCATED. A word outside a packet that
is not a start word is discarded and counted as FRAMING.

Arrival pipeline
~~~~~~~~~~~~~~~~

One arrival or disable is in the pipeline at a time, in a slot of four
cycles A0 to A3. The slot takes the next disable request if there is one,
else the next descriptor.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - A0
     - Address u_ctx_arrival and u_window0..2 on port 1 with the circuit.
       Read enable, length and arrival_active from the circuit table
   * - A1
     - Register the read data. Compute the packet's position ``4*L*S``,
       the expected position ``4*L*E``, the sequence difference ``S - E``,
       the delay and the sub-window age
   * - A2
     - Classify (Packet checks in Butare-JBM interface). Update the
       sub-window slots. Count the pages needed
   * - A3
     - Check the free pages, take the last page, write u_ctx_arrival and
       u_window0..2 on port 0, set arrival_active (a disable clears it and
       enable), push the writer command, count. Pick the smallest and
       largest delay. Stall here while the writer queue is full or the
       prefetch is empty for a page that has been reserved. Every write and
       push of A3 is made in its last cycle
   * - A0 of the next slot
     - Its port 1 read is latched after the A3 write, so it sees it
   * - A4
     - Take GUARD once, and register it with ``Dmax - Dmin``,
       ``Dmax + GUARD`` and ``Dmin + 255``
   * - A5
     - Clamp with the GUARD of A4 and register D
   * - A6
     - Write D into the circuit table, and set restart_pending on a
       re-synchronization

A4 to A6 run only for a slot that wrote the window in A3, an accepted or a
late packet, so a dropped packet or a disable writes no D and sets no
restart_pending. They run beside the next slot's A0 to A2, so D is written
before the next slot's A3 and never meets its table write. A CONTROL write
that lands between A4 and A5 leaves the packet with one GUARD, the old or
the new.

With ``u`` words in the tail page, an in-order packet of L words needs
``ceil(max(0, L - (4 - u)) / 4)`` new pages. A packet after a gap, a
re-synchronization and the first packet of a circuit need ``ceil(L / 4)``.

For the sub-windows, let W be the current 3-bit sub-window index and T the
circuit's tag. The age is then ``(W - T) mod 8``. Slot ``W mod 4`` is the current slot. At
age 0 the current slot's extremes take the delay in. At age 1 to 3 every slot
from ``T + 1`` to ``W`` (modulo 4) is set to the delay for both extremes, and
the others are kept. At age 4 or more, on the first packet and on a
re-synchronization all four slots are set to the delay. The tag becomes W.
Extremes are compared as signed 12-bit differences from the current delay.

The tag alone would take a silence of 8k + j sub-windows for one of j, and
keep extremes from before the silence. The pipeline therefore also holds a
3-bit silence count for each circuit in flip-flops. Every change of the
sub-window index raises each count that is below four, and a write of the
circuit's context in A3 sets its count to zero. The context, and with it the
tag, is written only for an accepted packet and for a late one. W is the
index as the slot enters A1, the same index that the tag takes. A count of
four in A1 sets all four slots to the delay, whatever the age. A context write in the same
cycle as an index change wins, so a count can only lag the true number of
sub-windows, and a slot is never cleared early. A change of K also moves the
index, and counts as one sub-window. After reset every count is four.

Writer commands
~~~~~~~~~~~~~~~

The arrival pipeline pushes one command per slot into a 4-entry queue.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - kind
     - write, drop or disable
   * - circuit, length
     - As the descriptor
   * - mode
     - new (first packet), append (in order), gap, restart
   * - position
     - Stream position of the packet's first byte
   * - tail, used, tail_position
     - Old tail page, its words (0 for new), its first byte's position
   * - fill
     - Gap words (gap mode)
   * - last_page, pages
     - New tail page and the number of new pages (0 when the packet fits in
       the tail page)

A dropped packet's command makes the writer pop and discard its words.

Payload writer
~~~~~~~~~~~~~~

The writer writes one payload word per cycle on port 0 of bank ``slot`` at
address ``page``. In append mode the first ``4 - used`` words go to the old
tail's free slots. The remaining words fill new pages, first the middle
pages popped from the prefetch and then last_page. The writer stalls while the prefetch is
empty.

Link entries go to a 4-entry queue in front of the allocator's port 0
arbiter, in this order: each middle page once its successor is known
(``next_valid``, words 4), then last_page (tail, its word count), and last
the old tail page, whose entry commits the packet. No reader can reach a new
page before the commit, so only the commit needs every other entry of the
packet to have landed. All payload words are written before the commit, and
each new page's entry is written before the entry that links it. The commit
depends on the mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Commit
   * - append
     - The old tail's entry with its new word count, and with next and
       next_valid if new pages were used
   * - gap
     - The old tail's entry with next, next_valid and fill
   * - restart
     - The old tail's entry with next, next_valid and restart
   * - new (first packet)
     - The write of the playout context {head = first page, offset 0,
       starting 1} on u_ctx_playout port 0, with playout_active set in the
       same cycle, once every link entry queued before it has landed

A disable command waits until every link entry queued before it has landed
and hands {circuit, tail} to the playout engine's walker. A disable of a
circuit without a chain does not enter the writer's queue and goes to the
walker at once.

The commit stage takes the next last word or disable in the cycle in which it
ends the one before, when the tail entry is taken, the context is written or
the walker takes the disable. A first packet's context is written in the
cycle after its last entry lands, so with nothing in the way its commit
takes three cycles (queue the last page's entry, land it, write the
context), and 3-word first packets leave the writer every three cycles. At
line rate that leaves one cycle in four for a chase, a push or a request's
write-back that delays the commit. A first packet's D is written at A3 + 3
and its context at A3 + 5 at the earliest (command loaded at A3 + 1, one
word handed off at A3 + 2, its entry queued at A3 + 3 and landed at
A3 + 4), so a request never sees a new stream before its D.

Page allocator
~~~~~~~~~~~~~~

After core_rst_n pages 0 to 511 are never used. The prefetch holds up to two
pages. It is filled from the never-used counter while pages remain there.
After that it is filled from the free queue when a freed page waits there,
and otherwise by the free-list chase. A page that goes from the free queue
straight into the prefetch costs no access on u_link port 0, and it saves
both its push and a chase. The chase is a port-0 read of
``u_link[free_head]``, whose next field becomes the new free head one cycle
later, and it runs only while the free queue is empty. The free count is the
sum of never-used pages, the free list length and the prefetch, and a freed
page joins it when it is pushed or passed to the prefetch. When the arrival
pipeline and the writer take a page in the same cycle, the arrival pipeline
gets the first prefetched page and the writer the second, or the writer waits
a cycle.

The chase moves the free head into the prefetch, and out of the free list
length, in its own cycle. Only the new free head waits for the read data.

Freed pages wait in a 4-entry free queue, which gives at most one page a
cycle. A freed page is pushed by writing ``{next = free_head}`` into its
entry and making it the free head. The prefetch comes first: a push waits in
a cycle in which the prefetch takes a page from the queue, so a page leaves
the queue once, and the free count rises by one for it. A push or a second
chase in the cycle before the chase's read data has updated the free head
waits, so that it neither links to nor takes a page that the chase has
taken. Port 0 of u_link serves the chase read first and a link entry from
the writer second. A push takes only a cycle that both leave idle, and goes
ahead of the writer while three or more pages wait in the free queue,
because a request frees its page without asking. The walker still
pushes at most one page every four cycles, only while the free queue has
room for two, so its pace and the disable's acknowledgement bound are those
of release 1.1.

Release 1.1 filled the prefetch only from the never-used counter and the
chase, and served a push ahead of the writer. With 3-word packets that each
open a page and a disable walk under way, its port 0 demand was
1/4 + 1/2 + 1/4 + 1/32 = 33/32, so the writer fell behind, its command queue
filled, the arrival pipeline stalled and packets were dropped as OVERFLOW
(design review X4).

Playout engine
~~~~~~~~~~~~~~

A request runs through a fixed pipeline. pl_req in cycle n is registered at
the edge that ends cycle n (E1). pl_valid is registered at E6 and is high in
cycle n + 6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E1
     - Register pl_req and pl_circuit. Check the spacing. Take the circuit
       table's shared read for the next cycle, which the table registers
       beside itself. circuit_1 and frame_1 load in every cycle that the
       spacing leaves open, so pl_req reaches only the served and spacing
       registers, and a refused request finds them held
   * - E2
     - u_ctx_playout port 1 latches the circuit. The circuit moves on with
       the request, for the write-back at E6
   * - E3
     - Register playout_active, restart_pending and desired from the
       circuit table. Take the context from the read data, or from the
       bypass register when the circuit was written back since (the bypass
       register holds the last context written to u_ctx_playout, by any
       unit). u_link port 1 latches the head page, and so does the payload
       bank ``offset[3:2]``. Compare the head page with the address of the
       u_link port 0 write landing at E3
   * - E4
     - Register the link entry (or the port 0 write data on a hit), and
       beside each payload bank that bank's byte at ``offset[1:0]``. Bank 0
       port 1 latches the link entry's next page. Register the request's
       frame count less the desired delay and the offset, with and without
       H, so that the frame count read at E1 is not needed later
   * - E5
     - Register bank 0's word and the byte of bank ``offset[3:2]``. Decide
       the answer, the new context and the page to free
   * - E6
     - Register pl_valid, pl_data and pl_underrun. Write the context back on
       u_ctx_playout port 0, and update the bypass register. Push the freed
       page to the free queue

Let end be ``4*words + 4*fill`` and P the playout delay ``frame count -
(position + offset)``. The decision at E5 follows the offset and the link
entry, and the first row that applies decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
   * - offset below ``4*words``
     - The byte is ``offset[1:0]`` of the head word
   * - offset below end
     - The idle byte, not an underrun
   * - offset at end, next_valid set and restart clear
     - Byte 0 of bank 0's word. The head becomes next, offset 1, slipped
       clear, and the old head is freed
   * - offset at end, next_valid and restart set
     - The head becomes next, offset 0, starting set, the old head is
       freed, and the answer is an underrun
   * - offset at end, next_valid clear
     - An underrun

In the starting state the request answers an underrun unless P is at least D,
in which case it leaves the starting state and plays as above. Repeats and
drops follow Butare-JBM interface, Playout. A drop needs
``offset + 2 <= end``.

A request that finds its circuit not active only answers. It reads no link
entry or payload word, writes nothing back, frees nothing and leaves
restart_pending alone. The write-back on port 0 has priority over the
writer's context write, which waits. Requests are at least four cycles
apart, so at most two are in flight, and the bypass register covers the one
whose read is latched at the same edge as the other's write-back.

The walker takes a disable only in a cycle in which no new stream's context
is written, so its clear of playout_active never meets the writer's set.
It clears playout_active for the circuit, waits seven cycles, reads
the head page on u_ctx_playout port 0 in a cycle without a write there, and
then follows the chain on u_link port 1 in cycles that no request uses,
pushing each page to the free queue until it has pushed the tail. It pushes
at most one page every four cycles, and only while the free queue has room
for two, so a request's own free always fits and the writer keeps its share
of u_link port 0. dis_done follows once the free queue is empty.

While restart_pending is set the engine makes no repeat or drop, and a
starting stream starts at once. The restart move clears slipped and
restart_pending and plays no byte, even if P is already at least D.
The table read is registered at E2, the same edge at which an earlier
request's restart move clears restart_pending at its E6. The engine
therefore also compares that write-back with its own circuit, and a hit
clears the restart_pending that it has read.

Port table
----------

Rates are accesses per core cycle at line rate (one lane word per cycle),
with 16-word packets (17 cycles) or 3-word packets (4 cycles), and one
playout request every 4 cycles.

.. list-table::
   :header-rows: 1

   * - Memory, port
     - User
     - Access
     - Rate
   * - u_payload0..3, 0
     - payload writer
     - write
     - 1/4 each (1 word per cycle in all)
   * - u_payload0..3, 1
     - playout engine
     - read
     - 1/4 (bank 0: 1/2)
   * - u_link, 0
     - allocator chase
     - read
     - one per new page that no freed page covers: at most 4/17 (16-word
       packets), 3/16 (3-word), 1/4 (3-word packets that each open a page)
       and 1/3 (5-word packets that each open two pages)
   * - u_link, 0
     - payload writer
     - write
     - one per new page and one commit per packet: 5/17 (16-word packets),
       7/16 (3-word: 3 pages and 4 commits in 16 cycles), at most 1/2
       (packets that each open their pages)
   * - u_link, 0
     - allocator push, from requests and the walker
     - write
     - requests at most 1/16 (one page per 4 requests, after a
       re-synchronization) and 1/64 when every request plays a byte of a
       full page, the walker at most 1/4 during a disable; only in cycles
       that the chase and the writer leave idle, or while three or more
       freed pages wait
   * - u_link, 1
     - playout engine, walker
     - read
     - 1/4, walker in the other cycles
   * - u_ctx_playout, 0
     - playout engine write-back, writer (new stream), walker read
     - write, write, read
     - 1/4, up to 1/4 (a first packet every four cycles), rare
   * - u_ctx_playout, 1
     - playout engine
     - read
     - 1/4
   * - u_ctx_arrival, 1
     - arrival pipeline
     - read
     - 1/4
   * - u_ctx_arrival, 0
     - arrival pipeline
     - write
     - 1/4
   * - u_window0..2, 1
     - arrival pipeline
     - read
     - 1/4
   * - u_window0..2, 0
     - arrival pipeline
     - write
     - 1/4

The chase and the writer together need at most 5/6 of u_link port 0 at line
rate. The worst case is a stream of 5-word packets that each open two pages,
with two chases and three link entries in every 6 cycles. 3-word packets that
each open a page need 3/4. Freed pages are pushed only in the cycles that
remain, so a disable walk (1/4) and the frees of playout requests (at most
1/16) do not hold back the writer. Where pushes fall behind, the freed pages
wait and fill the prefetch in place of chases. A page that the walker frees
just after the chase has filled the prefetch is pushed in the idle cycle and
can be chased back, so with a walk under way port 0 can be busy in every
cycle. The writer and the chase still have their share, since a push waits
for an idle cycle, and the walker is held back only while the free queue
lacks room for two pages. A push goes ahead of the writer only while three or
more pages wait, which costs the writer one cycle that its link queue takes
up. These rates rest on this argument, on the disable_walk run and on a
cycle model of the design review, and are not proved.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - core_clk
     - 10.0 ns (func), 40 ns (shift)
     - Everything but the lane capture and lane FIFO write sides
   * - rx_lclkN
     - 16 ns
     - lane_capture N and the write side of lane_fifo N, through clock_mux N

The crossings are the lane FIFOs' Gray pointers, the rx_rst_n synchronizer
into core_clk and the reset synchronizers. Each crossing, and each reset
input in both modes, is bounded to one core period (10.0 ns) by
set_max_delay -ignore_clock_latency with set_false_path -hold.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Takes (func)
     - Resets
   * - core
     - core_clk
     - core_rst_n
     - everything on core_clk but the lane FIFO read sides
   * - lane N
     - rx_lclkN
     - rx_rst_n
     - lane_capture N
   * - lane FIFO write N
     - rx_lclkN
     - core_rst_n and rx_rst_n asserted together
     - write pointer of lane_fifo N
   * - lane FIFO read
     - core_clk
     - core_rst_n and rx_rst_n asserted together
     - read pointers of all lane FIFOs

In test_mode every reset synchronizer takes core_rst_n, and every clock mux
gives core_clk. The lane aligner reads the core reset as data, since it
drains the lanes together in core reset. It takes the core synchronizer's
second stage in every mode, so that in test_mode core_rst_n reaches reset
pins only. Every clock gate takes scan_en on its test-enable pin, so every
gate is open in scan shift. The playout request
delay line (pl_req to pl_valid) has no reset, so a request made during
core_rst_n is still answered.

Clock gating
------------

Every SRAM clock pin and four kinds of register group are clocked through a
clock_gate of their own (sdlclkp_4, which the layout's repair may size down
where a gate drives a single pin or a few registers). A gate passes the core_clk edge that
ends a cycle in which its enable is asserted, and scan_en on its test enable
opens it in scan shift. Each enable is formed from registers that core_rst_n
clears, or is held at 0 by such a register, so no gate's latch is unknown
after reset.

The SRAM gates sit in the memory wrappers beside their macro. The port 0
gate opens exactly in the cycles in which port 0's chip select is asserted.
The port 1 gate opens in those of port 1's chip select and also in every
cycle of a port 0 write, and the chip selects themselves are unchanged. A
port that several users or stages share opens for each of them: bank 0's
read port for the head read in C2 and for the next page's read in C3,
u_link's read port for the playout engine and the walker, and u_ctx_playout's
port 0 for the write-back, a new stream and the walker's context read. Every
select is formed from registers, and none depends on read data of the same
cycle. A select that feeds a gate must meet the gate's enable setup (up to
0.46 ns at ss) at the gate's clock pin, which is reached ahead of the macro
pin, so it has about 0.65 ns less slack than at the chip select pin.

The extra port 1 edge is needed because the macro latches its select at the
rising edge and holds the word line of the selected row on for as long as
its clock is low. With the clock stopped after a read, port 1 would keep its
last row open, and a later port 0 write to that row would fight port 1's
bitlines. In a simulation of one column of the macro's own cells at ss, such
a write was lost. At the write's edge port 1 latches its select as off, so
its word line is off before the write. Port 0 needs no such edge, because
port 1 never writes. A read on both ports of one row, or a port 1 read of
the row that port 0 last wrote, sees the row's own value. The macros' Verilog
models do not show this, so the testbench cannot, and tb/sram_clock_check.sv
checks it in simulation (Verification).

A register group is gated only where all its bits load under one condition,
so that the gate replaces every hold multiplexer of the group. The gated
length and silence count keep their reset, which acts whatever the gate
does.

.. list-table:: Clock gates (rates are open cycles per core cycle)
   :header-rows: 1

   * - Gates
     - Clock of
     - Enable
     - Test enable
     - Workload
     - Line rate
   * - ``u_payload0..3.u_port0_gate``
     - Bank port 0
     - Payload writer's word for that bank
     - scan_en
     - 0.014
     - 1/4
   * - ``u_payload0..3.u_port1_gate``
     - Bank port 1
     - Head read, on bank 0 also the next page's read, and every port 0
       write of the bank
     - scan_en
     - 0.229 (bank 0: 0.446)
     - up to 1/2 (bank 0: 3/4)
   * - ``u_link.u_port0_gate``
     - u_link port 0
     - Chase, link entry or push
     - scan_en
     - 0.050
     - 5/6 for the chase and link entries, and up to every cycle with
       pushes during a walk
   * - ``u_link.u_port1_gate``
     - u_link port 1
     - Head read, walker read, or a link entry or push on port 0
     - scan_en
     - 0.248
     - 1/4, the walker and the port 0 writes in other cycles
   * - ``u_ctx_playout.u_port0_gate``
     - u_ctx_playout port 0
     - Write-back, new stream or walker read
     - scan_en
     - 0.201
     - 1/4, and up to 1/2 with a first packet every four cycles
   * - ``u_ctx_playout.u_port1_gate``
     - u_ctx_playout port 1
     - Context read in C1, or a write-back or new stream on port 0
     - scan_en
     - 0.224
     - 1/4 with one request every four cycles, since each write-back is
       latched with the next request's context read, and up to 3/4 with a
       first packet every four cycles
   * - ``u_ctx_arrival.u_port0_gate``, ``u_window0..2.u_port0_gate``
     - Port 0 of each
     - Context and window write in A3
     - scan_en
     - 0.018
     - 1/4
   * - ``u_ctx_arrival.u_port1_gate``
     - u_ctx_arrival port 1
     - Slot start in A0 (arrival or disable), or the context write in A3
     - scan_en
     - 0.038
     - 1/2
   * - ``u_window0..2.u_port1_gate``
     - Port 1 of each
     - Arrival slot start in A0, or the window write in A3
     - scan_en
     - 0.036
     - 1/2
   * - ``u_circuit_table.g_circuit[c].u_length_gate``
     - length of circuit c (5 bits)
     - Configuration write to circuit c
     - scan_en
     - 0.00001
     - register writes only
   * - ``u_circuit_table.g_circuit[c].g_desired[h].u_desired_gate``
     - Bits 0 to 5 or 6 to 11 of desired of circuit c
     - Write of circuit c's desired delay, three cycles after its slot's
       A3
     - scan_en
     - 0.00007
     - 1/4 over all circuits
   * - ``u_arrival_pipeline.g_silence[c].u_silence_gate``
     - Silence count of circuit c (3 bits)
     - Context write of circuit c, or a change of the sub-window index while
       the count is below four
     - scan_en
     - 0.00012
     - 1/4 over all circuits, and each index change
   * - ``u_burst_fifo.g_entry[e].g_slice[s].u_word_gate``
     - Byte s of burst FIFO entry e
     - Parser's write to entry e
     - scan_en
     - 0.0014
     - 1/40

The workload rates are those of the workload run of the testbench at 10 ns
(56,062 core cycles), counted by tb/load_rates.sv, and for a register group
they are the mean over its gates. The line rates of the SRAM ports are those
of the port table.

Size
----

The block was planned at about 35,000 cells, and the first estimate, made
before BURST_DEPTH was set, was 25,000 cells. Synthesis of the full design
counts 37,654 cells, of which 10,546 are registers, with BURST_DEPTH at 40.
The circuit table holds 21 bits for each of 256 circuits in flip-flops
(enable, length, two active bits, restart_pending and the 12-bit desired
delay), about 5,400 registers with two 256:1 read selects, against the first
estimate of 14 bits and 5,500 cells. The arrival pipeline's silence counts
add 3 bits for each circuit and a third 256:1 select.

BURST_DEPTH was set to the smallest depth that keeps the line rate, since no
value within 32 to 56 comes near 35,000 (32 gives about 40,800 cells at the
earlier RTL and 56 about 41,900). At line rate with 16-word packets, the
next control word finds the FIFO holding the packet just committed (16
words) and the tail of the one before it, which the writer is still popping
because its command comes about six cycles after its last word. That needs
at least 36 words, and the linerate bench run drops packets at 36 and none at
40. The corrected planned size is therefore about 38,000 cells.

Release 2.1 adds the clock gates of Clock gating, 948 of them beside the 256
that release 2.0 had for the desired delays. Each register gate takes the
place of its group's hold multiplexers, so synthesis counts 34,626 cells
(10,587 registers) and 409,951 um2 of cell area, against 38,242 cells and
421,275 um2 for release 2.0, and the starting utilization falls from 45.81%
to 45.62%. No gate drives more than eight registers: at ss the x4 gate
reached 0.24 ns of slew at a gathered row of twelve, where the clock slew
limit is 150 ps at typical. The units change as follows, by the synthesis
that keeps every module.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates added
     - Cell area, release 2.0 (um2)
     - Cell area, release 2.1 (um2)
   * - Memory wrappers, clocks and resets
     - 20
     - 363
     - 880
   * - circuit_table (length, second desired gate)
     - 512
     - 205,731
     - 204,316
   * - arrival_pipeline (silence counts)
     - 256
     - 68,308
     - 70,665
   * - burst_fifo (entries)
     - 160
     - 48,839
     - 39,833
   * - All units
     - 948
     - 421,074
     - 413,583

The silence counts cost area, because their three bits had cheap hold logic,
and they are gated for their clock power alone.

RTL freeze
----------

The outline was fixed at commit cd6305f, the commit that set BURST_DEPTH to
40. Synthesis of it counted 40,258 cells (9,774 registers) with a cell area
of 430,010 um2, and the ten SRAMs add 2,376,255 um2. At 46% utilization and
a 1.25:1 outline this gives a core of 2761.84 x 2211.36 um and a die of
2783.92 x 2233.12 um (6,216,827 um2). The die is fixed from here on, and
the outline check holds the layout to it.

The RTL changed three times after that.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Cells
     - Cell area (um2)
     - Utilization
   * - ce54940
     - Silence counts in the arrival pipeline
     - The testbench showed the 3-bit tag's alias slipping streams (design
       review X1)
     - 44,061
     - 463,957
     - 46.50%
   * - 11b71a8
     - One read select of the circuit table shared by the playout engine
       and the register port
     - The utilization report of ce54940, 46.50% against 46%
     - 41,909
     - 443,945
     - 46.18%
   * - 941b91f, c233346
     - A clock gate for each circuit's desired delay in place of twelve hold
       multiplexers, with scan_en on its test enable
     - The same report
     - 37,654
     - 417,596
     - 45.75%

The shared read select costs the register port at most one cycle, so a read
or an ordinary write is still acknowledged within 4 cycles. The function,
the throughput and the fixed latencies are unchanged. A later change to the
RTL needs a reason from a report, a review or a failing test.

Release 1.2 changed the RTL as a functional ECO on the layout of release
1.1, with the changes as patches applied to a copy. Release 2.0 folds them
into rtl/, so rtl/ now holds release 1.2's function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
     - Registers
   * - lane_align
     - The aligner holds a start bit for one lane cycle of the other lanes,
       keeps every lane within one word of the others, discards a control
       word joined after a hold, and drains the lanes together in core reset
     - Design review X9 and the sixth review
     - held, held_lanes[3:0] and extra[3:0] added
   * - page_allocator
     - The prefetch is refilled from the free queue, and a push waits for a
       cycle that the chase and the writer leave idle
     - Design review X4, shown by the disable_walk run
     - none added

Synthesis of release 1.2's RTL counts 38,482 cells (10,555 registers) and
414,344 um2 of cell area. Synthesis is not local, so that count differs
from release 1.1's by more than the change. The ECO took only the fan-in
cones of the 143 registers and 43 SRAM pins whose next state changed, 1,152
cells of the resynthesized netlist, into release 1.1's layout.

Speed grade
-----------

Release 2.0 runs core_clk at 10.0 ns in func, against 13.333 ns for
releases 1.0 to 1.2, for chips whose core PLL runs at 100 MHz. The function,
pins, pin order, outline, cycle latencies and intervals are release 1.2's.
Every crossing and reset bound is one core period, 10.0 ns, in both modes,
and the port budgets outside stay at 6.0 ns east and 7.0 ns north. Shift
stays at 40 ns.

At ss, with 0.4 ns of uncertainty, up to 0.7 ns of skew, setup and 5% OCV
on the unshared clock paths taken out, the cycle leaves:

.. list-table::
   :header-rows: 1

   * - Path
     - 75 MHz
     - 100 MHz
   * - Register to register
     - 11.8 ns
     - 8.5 ns
   * - SRAM read data (falling edge plus 0.6 ns) to a register
     - 4.7 ns
     - 3.0 ns
   * - North input to its first register (7.0 ns outside)
     - 4.9 ns
     - 1.6 ns
   * - East input to its first register (6.0 ns outside)
     - 5.9 ns
     - 2.6 ns
   * - core_rst_n pin, or the synchronizer's clock, to the last register
     - 13.333 ns bound
     - about 8.0 ns by design, 10.0 ns bound

The trial at 10 ns on release 1.2's RTL and floorplan (run records, Trial at
10 ns) met the SRAM reads, the arrival loop and the free-list chase after
repair. It missed on three causes, each fixed where it lies:

- pl_req reached the enables of circuit_1 and frame_1 through the spacing
  check, 2 mm from the east pins. Those registers now load in every cycle
  that the spacing leaves open (Playout engine, E1).
- In shift, core_rst_n reached the lane aligner's drain logic and through
  it the lane FIFO read pointers. The aligner now reads the synchronizer's
  second stage (Clocks, resets and modes).
- The registers of the north and east ports, the reset synchronizer and
  the root of the core reset tree lay up to 1.8 mm from their pins. The
  floorplan now holds the port registers beside their pins and roots the
  reset tree at its loads' mean place (Butare-JBM physical design).

The first whole run of those fixes then missed on one SRAM read, the link
entry's next page into bank 0's address (-0.059 ns), with the four banks'
bytes into one register within 0.05 ns. Bank 0 now stands beside the link
SRAM, and each bank's byte at ``offset[1:0]`` is registered beside that
bank at E4, so the bank is chosen in C4 instead of in the half cycle after
the read (Playout engine, E4 and E5). The latency stays six cycles.

Synthesis aims at 93% of the period, since the clock tree may add up to
0.7 ns of skew that its estimate leaves out. The starting utilization stays
at most 46% inside the fixed core, about 18,800 um2 of synthesized cell area
above release 1.2's 414,344 um2.

Base layers for metal fixes
---------------------------

Release 2.2 is release 2.1 with base layers that a later fix can reuse
without a new set of base masks: spare cell groups, a revision byte that metal
alone changes, decap fill, and a lockup latch in chain 0 so that every
register shifts its own bit. The function, pins, pin order, outline, clocks,
modes and cycle latencies are release 2.1's, and so is the testbench. One
layout, built and timed at 10 ns, is signed off under the speed grade's
limits and also under the block's own, whose 13.333 ns is the longest period
allowed. A metal-only fix keeps the base layers (diff, tap, wells, implants,
poly, licon, li1) and the place of every cell, and may change mcon, met1 to
met4 and their vias. met5 carries only the grid. Butare-JBM physical design
says how such a fix is made.

Spare groups
~~~~~~~~~~~~

A spare group holds one tie cell and the cells that the usual metal fixes
need.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - conb_1
     - 1
     - ties the other cells' inputs, HI or LO
   * - sdfrtp_1
     - 2
     - a register, with reset, which timing repair may size up
   * - mux2_1
     - 1
     - a select
   * - nand2_1, nor2_1, inv_1
     - 2 each
     - gates
   * - a21oi_1, o21ai_1, xor2_1
     - 1 each
     - complex gates
   * - buf_4
     - 1
     - a repeater
   * - dlygate4sd3_1
     - 1
     - a hold delay
   * - diode_2
     - 2
     - antenna repair of a fix's new net, pins open

The group's logic inputs are tied through its own tie cell, split between HI
and LO so that neither net has more than 16 loads, and its outputs are open.
The spare registers are ordinary scan registers. Their scan enable is on the
scan_en tree and they are stitched into the chains like any other register,
their reset is held inactive and their D input is tied. Each group's two
registers are clocked by a clock cell of their own beside the group, a leaf
of the ungated core_clk tree, so that a fix needs no clock wire. The cell
is a buffer or an inverter by the polarity of its feed, and is fed by a tap
buffer on the nearest net two levels above the tree's leaf cells, so that
the spares are as deep in the tree as the registers. Each tap buffer is
trimmed among seven clock buffers (clkbuf_16 down to clkdlybuf4s50_2) to
bring its group nearest the registers' mean arrival, and one that drives a
wire longer than 200 um stays clkbuf_16. The tree is built without
them, because as sinks of the tree builder they made it three levels deeper.
The spare registers carry no dont_touch, and the other spare cells, the tie
cell and its nets do, so that repair and tie fanout repair leave them.

The groups are laid along every channel and macro gap after global
placement, two lines where a channel is wider than 300 um (C2 and the ends
of the top macro row), with a second group beside the control units and
groups beside the lane capture and port register fences, never in a macro
halo or the keep-out corner (Butare-JBM physical design). Release 2.2 has
123 groups: 2,091 cells and 17,390 um2 at placement, 141.4 um2 a group by
the Liberty. With them the starting utilization is 45.91% of the fixed core,
against at most 46%, and no row lies farther than 184 um from a group along
rectilinear wires round the SRAMs (95th percentile 142 um). Their clock
cells and tap buffers add 246 cells and 3,308 um2, and their clock about
5.7 mW on the workload, since the tap wires run up to 1.2 mm into channels
with no registers.

Revision byte
~~~~~~~~~~~~~

The low byte of ID is the revision, 0x01 in release 2.2, so ID reads
0x4A424D01 as before. Each revision bit comes from a tie cell of its own
(revision_tie, eight conb_1 cells in the register port), wired to the cell's
HI pin for a 1 and to its LO pin for a 0, and the cells stand beside the
register port's read select. Synthesis and repair keep them. A metal-only fix
changes the revision by moving each changed bit's connection from one pin of
its cell to the other, one met1 connection per bit. The timer takes a tie
cell's output as a constant, so the base sign-off times the revision bits as
constants and drops every path that a bit's constant masks in the read
select. Bits 1 to 7 are 0 today, so the other input of the gate that each
feeds is not timed through that gate. A changed revision opens those paths,
and the fix's own sign-off must time them.

Decap fill
~~~~~~~~~~

Every empty site takes a decap cell (decap_12 down to decap_3) before the
wires are routed, except the sites beside a tie cell. Plain fill (fill_2,
fill_1) takes only the one- and two-site gaps left after them, once the wires
are in. The taps are unchanged, and the keep-out corner has no rows.
Release 2.2 has 236,963 decaps (2,826,158 um2) and 25,162 fill cells. By
the Liberty their leakage is under 1 uW in all, and the static drop is
unchanged.

Chain 0's lockup latch
~~~~~~~~~~~~~~~~~~~~~~

Chain 0's head is a rising-edge core_clk register and the falling-edge lane
registers follow it. A negative-level lockup latch (dlxtn) on the head's own
clock stands between the head and the first falling-edge register. The latch
is closed while the clock is high, so the falling-edge register takes the bit
that the head held before its last rising edge, and every register shifts
its own bit. The latch is no shift position, so every chain shifts in exactly
as many cycles as it has registers. scan_in keeps its budget of half the
shift period, since the head is still a rising-edge register. The stitching
stage puts a latch wherever a rising-edge register feeds a falling-edge one,
which happens in chain 0 only.

Use in metal-only ECO 2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 made the first metal-only fix on these layers (ID 0x4A424D02 and
the lane FIFO full flag, STATUS[2]) with 58 spare cells from 11 groups. The
lane FIFOs' pointer registers drove the groups through 80 to 290 um of new
wire from X1 outputs, which broke the 0.5 ns slew limit at ss, so a spare
group within about 70 um of each register that a fix may tap is needed for
such a fix (Butare-JBM physical design). Release 2.4 builds the flag and the
revision from its RTL in a new layout, and every spare group is free again.

Verification
------------

The Python reference model in model/ follows this specification and
Butare-JBM interface at transaction level. It computes each circuit's
stream, the packet check outcomes and the expected playout bytes. The
self-checking testbench in tb/ is written from Butare-JBM interface. Two
Murphi models in model/ check page ownership, order and deadlock, and the
arrival and playout pipelines cycle by cycle. You run them with
``make model``, and Butare-JBM models gives their sizes and results.

The silences run is an extra run of the same testbench, outside its twelve,
whose input tb/make_extra_cases.py writes from the model. It plays silences
of exactly two and three sub-windows on every circuit, so that a silence
count that reaches four early changes a desired delay that the register
port reads back.

The macros' Verilog models take no notice of a word line left on, so the
SRAM clock check (``make sram-clock-check``) runs the testbench with a
monitor bound into the memory wrappers (tb/sram_clock_check.sv). It fails
when a port clock pulses in a cycle that its gate's rule does not open or
misses one that it does, and when a port 0 write is latched on the row that
port 1 still holds open. ``make sram-clock-check-selftest`` shows it failing
on wrappers whose port 0 gate is held open and on wrappers whose port 1 gate
opens with port 1's select alone.
