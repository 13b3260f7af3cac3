Butare-JBM interface
====================

Butare-JBM buffers the packets of up to 256 TDM circuits and plays each circuit
out one byte per TDM frame. Packets arrive from the classifier on four
source-synchronous lanes. The TDM mapper asks for one byte of one circuit at a
time and gets it back exactly six core cycles later. Software configures the
circuits through a four-phase register port. This guide describes what you
can see at the ports, and the testbench is written from it.

All signals are active high unless the name ends in ``_n``. A cycle means a
core_clk cycle unless a lane cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - north
     - Core clock, 100 MHz (10.0 ns), or 25 MHz in scan shift. Releases 1.0
       to 1.2 ran it at 75 MHz (13.333 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - Core reset, asserted low, released synchronously inside
   * - rx_lclk0 .. rx_lclk3
     - in
     - 1
     -
     - west
     - Lane clocks, 62.5 MHz, data on both edges
   * - rx_data0 .. rx_data3
     - in
     - 4
     - rx_lclkN
     - west
     - Lane data nibble, both edges
   * - rx_ctl0 .. rx_ctl3
     - in
     - 1
     - rx_lclkN
     - west
     - Lane control bit, both edges
   * - rx_rst_n
     - in
     - 1
     - async
     - west
     - Reset of all four lane domains, asserted low
   * - pl_frame
     - in
     - 1
     - core_clk
     - east
     - 8 kHz frame strobe from the mapper, one strobe at each rising edge,
       at any spacing of two cycles or more
   * - pl_req
     - in
     - 1
     - core_clk
     - east
     - Playout request, one cycle
   * - pl_circuit
     - in
     - 8
     - core_clk
     - east
     - Circuit of the request
   * - pl_valid
     - out
     - 1
     - core_clk
     - east
     - Answer to the request made six cycles earlier
   * - pl_data
     - out
     - 8
     - core_clk
     - east
     - Byte played
   * - pl_underrun
     - out
     - 1
     - core_clk
     - east
     - No stream byte was available, and pl_data holds the idle byte
   * - cfg_req
     - in
     - 1
     - core_clk
     - north
     - Register request (four-phase)
   * - cfg_write
     - in
     - 1
     - core_clk
     - north
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 12
     - core_clk
     - north
     - Register word address
   * - cfg_wdata
     - in
     - 32
     - core_clk
     - north
     - Write data
   * - cfg_ack
     - out
     - 1
     - core_clk
     - north
     - Register acknowledge (four-phase)
   * - cfg_rdata
     - out
     - 32
     - core_clk
     - north
     - Read data, valid while cfg_ack is high after a read
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in functional operation
   * - scan_en
     - in
     - 1
     - core_clk
     - south
     - Scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 8
     - core_clk
     - south
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - core_clk
     - south
     - Scan chain outputs

In functional operation test_mode and scan_en must be 0. scan_out is driven
low until the chains are stitched in the layout.

Lanes
-----

Lane N carries byte N of a 32-bit lane word, that is bits ``8N+7`` to ``8N``.
A lane cycle is one period of rx_lclkN. On the rising edge the lane carries
the high nibble (bits ``8N+7:8N+4``) on rx_dataN and the valid bit on rx_ctlN.
On the following falling edge it carries the low nibble (bits ``8N+3:8N``) on
rx_dataN and the start bit on rx_ctlN. A lane cycle whose valid bit is 0
carries nothing, and its falling-edge bits are ignored. The start bit marks a
control word, which begins a packet.

The classifier drives the same word on all four lanes in the same lane cycle.
The lanes may arrive up to one lane cycle apart. Inputs are valid 2.4 ns
either side of each lane clock edge at the pins.

A packet is one control word followed by as many payload words as its
length field says. Lane cycles with the valid bit at 0 may appear anywhere.

Each lane holds up to eight lane cycles that the core has not taken yet. The
core takes a lane cycle from all four lanes together, one in each cycle, so
while core_clk runs at its frequency and all four lane clocks run, these lane
FIFOs never fill. They fill when core_clk stops or runs slower than a lane
clock, or when one lane clock stops while the others run. A valid lane cycle
that finds its lane's FIFO full is lost on that lane and is not counted. With
core_clk stopped, every lane keeps the first eight lane cycles and loses the
ones after them.

The core takes the lane cycles that remain as if the classifier had sent only
those, and Packet checks decide their fate. A packet that lost words is cut
short by the next control word and counted in TRUNCATED. Payload words whose
control word was lost are counted in FRAMING. A packet that lost its last words
together with the next control word takes its missing words from the packet
after that. Where the lanes lost different lane cycles, the words up to the
next control word can join bytes of different lane cycles, and the lanes are
realigned there as when they disagree on the start bit.

Lane FIFO full flag
~~~~~~~~~~~~~~~~~~~

STATUS[2] tells software that a lane FIFO filled, which is how the lanes come
apart by two or more words (see Packet checks). It is set in every cycle in
which the core sees any lane FIFO full, that is, with the synchronized write
pointer eight entries ahead of the read pointer. Once set it holds until
core_rst_n, or until a cycle in which STATUS[0] is 1 and no lane FIFO is seen
full, which clears it. It is 0 after reset.

The margin N is 12 lane cycles. It is derived from the lane FIFO's eight
entries, one lane cycle of skew between lanes, and the time the core takes to
see a write: three core cycles through the pointer synchronizer, the compare
and the flag register, which is 30 ns (two lane cycles) at 10 ns and 40 ns at
the longest core period of 13.333 ns. A lane that stops at word s leaves the
core unable to pop from word s on, so another lane that carries word s + 7 at
most eight lane cycles after that lane would have carried word s is seen full
at most 2.5 lane cycles later, about 10.5 lane cycles into the stall. A
stopped lane that starts again earlier lets the core pop, and the other
lanes' FIFOs do not fill. The margin is then rounded up to 12.

.. list-table::
   :header-rows: 1

   * - Lanes since the last core_rst_n or lane reset
     - STATUS[2]
   * - One lane gives no valid lane cycle for at least N (12) consecutive lane
       cycles while another lane carries a valid lane cycle in each of them,
       whether the lane's clock stopped or its valid bit is missing
     - 1, at the latest by the end of the N-th such lane cycle, and in every
       read requested after that until the flag is cleared
   * - core_clk stopped while the lanes carry at least N valid lane cycles
     - 1 once core_clk runs again
   * - The four lanes carry the same valid lane cycles, at line rate or
       below, up to one lane cycle apart, with no clock stopped, and with at
       most two start bit errors (lone or missing start bits) in any eight
       lane cycles
     - 0
   * - The same with the lane clocks at the core period, as in a test of the
       core's own rate, and no start bit error
     - 0
   * - Anything between these, such as a valid bit lost or added on one lane
       for fewer than N lane cycles, or start bit errors closer together
     - Not promised

Lanes that carry the same valid lane cycles never get there. The core pops
all four lanes whenever each has a word, at 1.6 core cycles for each lane cycle
(1.2 at 13.333 ns), so with the lanes one lane cycle apart the core sees at
most three entries in a lane FIFO, and at most five with the lane clocks at
the core period. A hold leaves each lane FIFO one entry
fuller until the core has caught up, after about two lane cycles at 10 ns and
five at 13.333 ns, so two holds close together leave the core's view at six at
most. The words that two start bit errors close together can still lose on
the write side (design review Z6) are therefore not flagged.

While a lane is stopped the core takes no lane words at all. The other lanes
keep their first eight lane cycles of the stall and lose the ones after them
until the core pops again. Packets whose last word all four lanes carried
before the stall are received as usual. The packet in flight waits, and once
the stopped lane runs again the lanes are two or more lane words apart, so
from the stall until the lane reset every packet can be discarded, truncated
or accepted with bytes of another lane cycle, and the counters count each one
as Packet checks describes. No page is lost, and playout of packets accepted
before the stall goes on.

When you read STATUS[2] as 1, assert rx_rst_n for at least eight lane cycles
and twelve core cycles, so that the core empties every lane FIFO while
STATUS[0] is 1, and release it only with all four lane clocks running. STATUS[2]
then reads 0. The packet in flight is dropped as truncated, as for any lane
reset, and the first control word after the idle lane cycles that Resets
asks for starts a packet that is received as usual.

Release 2.2 and earlier had no flag. STATUS[2] read 0 and the ID read
0x4A424D01.

.. list-table:: Control word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - circuit
     - Circuit number, 0 to 255
   * - 23:8
     - sequence
     - Packet sequence number, modulo 65536
   * - 28:24
     - length
     - Payload length in words, 1 to 16
   * - 31:29
     -
     - Ignored

The payload bytes of a word are played in lane order: bits 7:0 first, bits
31:24 last.

Packet checks
-------------

Every packet is checked in this order, and the first rule that applies decides
its fate. Each outcome has a counter (see Registers).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - Payload words with no control word ahead of them, or lanes that
       disagree on the start bit
     - Words discarded until all four lanes show a start bit together
     - FRAMING
   * - Length field 0 or above 16
     - Packet skipped until its word count ends or the next control word
     - MALFORMED
   * - No room for the whole packet in the burst FIFO or the arrival queue
     - Packet skipped until its word count ends or the next control word
     - OVERFLOW
   * - A control word arrives before a stored packet had all its words, or
       rx_rst_n is asserted in mid-packet
     - The stored packet is dropped as truncated
     - TRUNCATED
   * - Circuit disabled
     - Packet dropped
     - DISABLED
   * - Length field differs from the circuit's provisioned length
     - Packet dropped
     - MALFORMED
   * - First packet of a circuit since it was enabled
     - Accepted if pages allow (see NOPAGE below), and it starts the
       circuit's stream
     - ACCEPTED
   * - Sequence number one below the expected one
     - Packet dropped as a duplicate
     - DUPLICATE
   * - Sequence number 2 to 32768 below the expected one
     - Packet dropped as late, but its delay still updates the delay
       tracker
     - LATE
   * - Not enough free pages for the whole packet, counting pages promised to
       packets already accepted (this applies to every accepted case,
       the first packet included)
     - Packet dropped, and no state of the circuit changes
     - NOPAGE
   * - Sequence number equal to the expected one
     - Accepted in order
     - ACCEPTED
   * - Sequence number 1 to G above the expected one, with G the gap limit,
       and the missing words (gap times length) at most 63
     - Accepted. The missing packets are counted as lost and played as the
       idle byte
     - ACCEPTED, LOST (by the number of missing packets)
   * - Any other sequence number
     - Accepted as a re-synchronization. The circuit's stream restarts with
       this packet after the bytes already buffered are played
     - ACCEPTED, RESYNC

The duplicate and late rules apply only to a circuit that has started its
stream. The expected sequence number is the last accepted one plus one. A
packet dropped for lack of pages leaves it unchanged, so the next packet
sees a gap and the dropped packet's bytes are played as the idle byte.

At line rate, packets of three words or more are taken without loss. One-
and two-word packets fill the arrival queue and are dropped as OVERFLOW. A
skipped packet's control word is counted at once. A control word inside a
skipped packet starts a new packet, and the skipped one counts no
TRUNCATED. FRAMING counts each cycle in which the lane aligner discards lane
words and each payload word outside a packet, so it can step by two in one
cycle.

Lanes that disagree on the start bit are taken for lanes that arrive one lane
cycle apart. The aligner holds the lanes that show the start bit and discards
the heads of the others, with one FRAMING. If the others show the start bit in
their next lane cycle, the lanes are realigned, but the four heads are
discarded, with one FRAMING, and the aligner hunts, because the held start bit
may have been a lone one. If the others do not show it, the held start bit is
taken for a lone one. The aligner then discards the held heads, with one
FRAMING, and hunts. While it hunts it discards every word, one FRAMING each,
until all four lanes show a start bit together, and a start bit that only
some lanes show is held and dropped as above. The aligner also hunts after
core_rst_n.

The aligner never lets one lane run two lane words ahead of another. It
counts, for each lane, the words popped since the four lanes last passed a
start bit together. Where a hold would pop a lane that has already popped a
word more than a held lane, it discards the heads that show the start bit
instead, without a hold, and hunts. Where that too would leave two lane words
between lanes, it discards all four heads and hunts.

A start bit in a lane cycle whose valid bit is 0 is ignored, as are all
falling-edge bits of such a cycle. A valid bit set in an idle lane cycle on
one lane stores one more word on that lane, and a valid bit lost on one lane
stores one word fewer. The lanes are then one lane word apart and realign as
described below. An extra word whose start bit is 0 cannot be seen by the
aligner, so the packet that holds it is accepted with that lane's bytes one
lane cycle late, and the next control word is discarded with its packet
(FRAMING L + 2). An extra word whose start bit is 1, just before a control
word, joins that control word: its packet is truncated, the next is
discarded, and FRAMING counts 2L + 3. With packets of one payload word, a
lane cycle lost or added on one lane can leave the lanes a whole packet apart
until rx_rst_n.

The table gives the outcome of one lone start bit on any one lane, with the
lanes aligned before it. j is the number of lane words from the word that
carries the lone start bit to the next control word, so j is 1 for the last
word before a control word. L is the payload length of the packets that
follow, all of one length. TRUNCATED and MALFORMED come from Packet checks as
for any packet.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - FRAMING
   * - j of 2 or more
     - The packet in which the lone start bit falls is truncated. The next
       packet is received whole.
     - j + 1
   * - j of 1
     - The packet in which the lone start bit falls is truncated. The next
       control word is discarded with its packet. The packet after it is
       received whole.
     - L + 3
   * - A start bit missing on one to three lanes of a control word
     - The control word is discarded with its packet. The next packet is
       received whole.
     - L + 2

At most two packets are lost for each lone start bit, whatever the packet
length, and no packet is accepted with a byte of another lane cycle. The lanes
are aligned again at the second control word after the lone start bit at the
latest. The same holds during the hunt after core_rst_n, where the first
control word that all four lanes show together ends the hunt.

Lanes one lane word apart, after rx_rst_n or after the lanes lost different
numbers of lane cycles, realign at the next control word. Its packet is
discarded, and FRAMING counts L + 2 for the lanes that show that control word
first. Where the lanes that are ahead lost the control word itself, the
lanes realign one control word later, with both packets discarded and
FRAMING 2L + 3. With packets of one payload word that case cannot be told
from lanes a whole packet apart, and the lanes stay a packet apart.

Lanes two or more lane words apart are not realigned. Each hold whose held
cycle shows the start bit on all four lanes moves them a word further apart,
until they are a whole number of packets apart. From then on every start bit
agrees, and every packet is accepted with the far lanes' bytes of another
packet, as in release 1.1, until rx_rst_n. Such a distance takes two or more
lane cycles lost or added on one lane, as when a lane clock stops while the
others run. rx_rst_n clears the held start bit and the word counts, but not
the hunt. core_rst_n clears them and starts the hunt, and while the core is in
reset the aligner pops the four lanes together whatever their start bits show.

A hold takes the core two cycles for one lane word on every lane, so each
lane FIFO is left one entry fuller until the core gains a cycle in which the
lanes bring nothing. At 100 MHz the core has 1.6 cycles for each lane cycle,
so that takes about two lane cycles, against about ten at 75 MHz. Two start bit
errors on one lane within that time, or any hold while the lanes run at the
core period, can fill a lane FIFO, which then loses lane cycles as described
in Lanes. The lane FIFOs keep their depth of eight entries in release 1.2.

Release 1.1 held the lanes that show a start bit until the others showed it,
however long that took, and passed the four heads then. A lone start bit was
therefore joined to the next control word of the other lanes, and its lane
stayed one packet behind until rx_rst_n, with one wrong byte in every later
word and FRAMING counting only the difference in length between consecutive
packets. It realigned lanes up to three lane words apart and received the
realigned packet.

Stream positions and delay
--------------------------

Each circuit has a byte stream. A packet with sequence number S and length L
words holds the stream positions ``4*L*S`` to ``4*L*S + 4*L - 1``, modulo
4096. The frame count is the number of pl_frame strobes since core_rst_n was
released, modulo 4096. A strobe in cycle s counts from cycle s + 1 on. A
packet's delay is the frame count when its last word is written into the
burst FIFO, minus the stream position of its first byte, modulo 4096.
Differences of positions, delays and frame counts are taken as signed 12-bit
numbers, so the wrap does no harm.

The delay tracker keeps, for each circuit, the smallest and largest delay in
each of four sub-windows. A sub-window lasts ``2**K`` frames, with K from the
CONTROL register. The sub-window index is bits K+2 to K of an 18-bit count
of frames, and sub-window n is held in slot n modulo 4. After each accepted or
late packet the circuit's desired playout delay is set to

``D = Dmin + min(Dmax - Dmin + GUARD, 255)``

where Dmin is the smallest and Dmax the largest delay held over the four
sub-windows, ranked by their signed 12-bit difference from the packet's own
delay, and GUARD is the guard band in bytes. A re-synchronization or the
first packet of a circuit clears all four sub-windows first. A sub-window
that a packet clears takes that packet's delay as both extremes.

The silence of a circuit is the number of changes of the sub-window index
since its last accepted or late packet. Other packets of the circuit, such as
a duplicate or one dropped for lack of pages, leave it as it is. A packet in
the same sub-window as the last one replaces that sub-window's smallest
delay with its own unless the smallest ranks below it, and the largest
unless the largest ranks above it. After a silence of one to three
sub-windows the packet first clears the sub-windows that followed the last
packet's one, up to and including its own, and keeps the others. After a silence of four sub-windows or more,
however long, it clears all four, and D then follows the new delay alone.
Sequence checks, pages and stream positions do not depend on the sub-windows.

A write of CONTROL that gives the index a new value counts as one sub-window
of silence, however far the index moves, and a write that leaves the index as
it was counts as none. The next packet then clears the sub-windows that follow
the last packet's index, up to and including the new one, counted modulo 8. A
distance of four or more clears all four, and a distance of zero clears none
unless the silence has reached four.

The sub-window of a packet is taken after its delay, while the packet is
checked. An index change between the packet's last word and its commit can
place the packet in the sub-window before or after the change, and can be left
out of the circuit's silence. The silence then falls short of the number of
changes by one, but it never exceeds it, so no sub-window is cleared early.

Playout
-------

A request is pl_req high for one cycle with the circuit on pl_circuit. If
pl_req is high in cycle n, then pl_valid is high in cycle n + 6, with pl_data
and pl_underrun. pl_valid is high in no other cycle, and pl_data and
pl_underrun are 0 while pl_valid is 0. Requests must be at least four cycles
apart. A request that comes one to three cycles after the previous accepted
request is not served: it is still answered in cycle n + 6, with the idle byte
and pl_underrun high, and it is counted in SPACING.

The play position of a circuit is the stream position of the next byte to
play. The playout delay P is the frame count in the request's cycle minus the
play position. P and D are compared as the signed 12-bit difference P - D.
A served request gives one of these answers, by the state of its circuit:

.. list-table::
   :header-rows: 1

   * - State of the circuit
     - pl_data
     - pl_underrun
     - Play position after
   * - Not active (never had a packet since enabled, disabled or reset)
     - idle byte
     - 1
     - unchanged
   * - Starting, where the stream (or a re-synchronized stream) has bytes
       but the playout delay is below the desired delay D
     - idle byte
     - 1
     - unchanged
   * - Byte at the play position is buffered
     - that byte
     - 0
     - +1, or +0 (repeat) or +2 (drop) as described below
   * - Play position lies in a gap of lost packets
     - idle byte
     - 0
     - +1
   * - Byte at the play position not buffered yet (underrun)
     - idle byte
     - 1
     - unchanged, counted in UNDERRUN

A starting circuit begins to play at the first request whose playout delay is
at least D, and that request plays the stream's first byte. From then on, with
one request per circuit per frame, the playout delay stays constant.

Re-centering compares the playout delay P with D on every request that plays a
buffered byte. If ``P < D - H`` the byte is played and the play position does
not move (a repeat, counted in REPEATS). If ``P > D + H`` the byte is played
and the play position moves by two (a drop, counted in DROPS), unless the
byte that it would skip is neither in that page's committed words nor in the
gap of lost packets that follows the page. Then the position moves by one.
H is the hysteresis. A circuit makes at most one repeat or drop per page of 16 bytes
that it plays, and the limit is re-armed when the play position moves to the
next page. Only a request that plays a byte of the page it starts in can
slip. The request that moves to the next page plays that page's first byte
and does not slip. A jitter-free stream, and a stream whose jitter stays inside the delay
window, never slips.

After a re-synchronization the stream that is playing plays the bytes
buffered before it first, without repeats or drops, and a stream that was
still starting starts at once.
The request that reaches the end of the old stream answers the idle byte with
pl_underrun high (not counted in UNDERRUN), and the circuit then starts again
(the Starting row) on the new stream. A second re-synchronization before the
first one's old stream has drained judges the middle stream against the
newest D, so the middle stream can repeat and drop bytes.

Registers
---------

The register port is a four-phase handshake on core_clk. You drive cfg_addr,
cfg_write and cfg_wdata and then raise cfg_req, and hold them all until
cfg_ack is high. The block raises cfg_ack once the access is done, and for a
read drives cfg_rdata in the same cycle. You then lower cfg_req, and the block
lowers cfg_ack in a later cycle. A new request may start once cfg_ack is low.
A read or an ordinary write is acknowledged within 4 cycles. A write that
disables an active circuit is acknowledged only once every page of that
circuit is back on the free list, which takes at most 4 cycles per page of
the circuit plus 100 cycles after the circuit's accepted packets are written.
A write that disables a circuit that never started a stream is acknowledged
within 100 cycles, and within 20 when no packets are waiting in the block.
While core_rst_n is asserted cfg_ack stays low and requests are not taken.

Addresses are word addresses. Addresses not listed read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A424D02: [31:8] 0x4A424D, the design, and [7:0] 0x02, the
       revision, which a metal-only fix may change
   * - 0x001
     - CONTROL
     - RW
     - [7:0] idle byte (reset 0xFF), [15:8] GUARD in bytes (reset 8),
       [19:16] H, hysteresis in bytes (reset 2), [23:20] G, gap limit in
       packets (reset 4), [27:24] K, sub-window length 2**K frames (reset 10)
   * - 0x002
     - PAGES
     - RO
     - [9:0] free pages (0 to 512), [25:16] pages promised to accepted
       packets and not yet taken
   * - 0x003
     - STATUS
     - RO
     - [0] lane reset seen in the core (rx_rst_n asserted, synchronized),
       [1] a circuit's pages are being freed (a read never sees it set,
       since the disabling write is acknowledged only once its pages are
       free), [2] a lane FIFO seen full
       since the last core reset or lane reset (see Lane FIFO full flag)
   * - 0x010
     - ACCEPTED
     - RO
     - Accepted packets
   * - 0x011
     - LOST
     - RO
     - Packets counted lost in gaps
   * - 0x012
     - LATE
     - RO
     - Late packets dropped
   * - 0x013
     - DUPLICATE
     - RO
     - Duplicate packets dropped
   * - 0x014
     - MALFORMED
     - RO
     - Packets dropped for their length field
   * - 0x015
     - TRUNCATED
     - RO
     - Truncated packets
   * - 0x016
     - OVERFLOW
     - RO
     - Packets dropped with the burst FIFO or arrival queue full
   * - 0x017
     - NOPAGE
     - RO
     - Packets dropped for lack of pages
   * - 0x018
     - DISABLED
     - RO
     - Packets dropped for a disabled circuit
   * - 0x019
     - RESYNC
     - RO
     - Re-synchronizations
   * - 0x01A
     - UNDERRUN
     - RO
     - Requests of an active circuit answered with an underrun because the
       byte at the play position is not buffered yet (not while starting)
   * - 0x01B
     - REPEATS
     - RO
     - Bytes repeated by re-centering
   * - 0x01C
     - DROPS
     - RO
     - Bytes dropped by re-centering
   * - 0x01D
     - FRAMING
     - RO
     - Lane words discarded outside packets
   * - 0x01E
     - SPACING
     - RO
     - Requests too close to the previous one
   * - 0x100 + c
     - CIRCUIT[c]
     - RW
     - [0] enable, [1] arrival active (RO), [2] playout active (RO),
       [3] re-synchronization pending (RO), [8:4] length in words (reset 0),
       [27:16] desired playout delay D (RO, 0 while not arrival active)

Counters are 32 bits, wrap, and are cleared by core_rst_n. The counted event
is the one named in Packet checks and Playout.

A write to CIRCUIT[c] acts as follows:

.. list-table::
   :header-rows: 1

   * - Circuit now
     - Written enable
     - Effect
   * - disabled
     - 1, length 1 to 16
     - Circuit enabled with that length, and its next packet starts its
       stream
   * - disabled
     - 1, length 0 or above 16
     - Ignored
   * - disabled
     - 0
     - Length stored, circuit stays disabled
   * - enabled
     - 1
     - Ignored. You must disable a circuit before you change its length
   * - enabled
     - 0
     - Disable. Later packets are dropped at once, packets already accepted
       are written, then every page of the circuit is freed and the write is
       acknowledged. The length field is ignored

Meeting points
--------------

Requests can meet on one circuit or one resource. The outcome in each case is
fixed as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An arrival and a playout request for the same circuit in the same or
       nearby cycles
     - The request sees the packet only once the packet's last link entry is
       written (its commit). A request made before the commit plays the bytes
       buffered before it, or underruns. The order is otherwise free.
   * - Two requests for the same circuit four cycles apart
     - The second sees the first one's play position
   * - A register write that disables a circuit, against an arrival or a
       request for it
     - Packets taken by the arrival pipeline before the disable are
       written, and later ones are dropped (DISABLED). Requests made once the disable has
       reached the playout engine answer as not active.
   * - A register read of CIRCUIT[c] against an arrival on c
     - The read returns the value before or after the arrival. The order is
       free
   * - A register read of CIRCUIT[c] against a request on c
     - The read returns re-synchronization pending as it stands before or
       after the request. The order is free
   * - A CONTROL write against a packet being checked
     - The packet takes GUARD, G and K each as CONTROL holds them before or
       after the write. The order is free
   * - A write that enables circuit c against c's first packet
     - The packet is accepted as c's first packet or dropped as DISABLED.
       The order is free
   * - A page freed by playout and a page taken by the allocator in one cycle
     - Both happen. A freed page can be taken again once it is counted as
       free, at the earliest
   * - Free pages run out
     - New packets are dropped whole (NOPAGE), while accepted packets always
       get their pages
   * - A re-synchronization of circuit c whose write lands in the cycle in
       which a request's restart move on c clears restart_pending
     - The re-synchronization wins, so restart_pending stays set and the
       next request starts the new stream against the new desired delay
   * - A CONTROL write against a request made in cycle n, outside core
       reset
     - The request takes H as CONTROL holds it in cycle n + 3 and the idle
       byte as it holds it in cycle n + 5. A write whose handshake overlaps
       cycles n to n + 5 may therefore give the old or the new value. The
       order is free

Resets
------

core_rst_n and rx_rst_n may be asserted independently, at any time. Both are
asynchronous on assertion and released synchronously inside the block.
core_rst_n must stay asserted for at least six core cycles with core_clk
running and pl_req low, so that the playout request line, which has no
reset, is known when the reset ends and the first cycle after the release is
more than four cycles after any accepted request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - The core forgets every circuit. All circuits are disabled and not
       active, all pages are free, STATUS[2] is 0 (and is set again after
       the release while a lane FIFO is still seen full), and the counters
       and CONTROL are at their reset values. cfg_ack
       stays low. A playout request is still answered six cycles later, with
       0xFF and pl_underrun high, whatever CONTROL holds by then. The lane FIFOs keep draining
       all four lanes together and discard what they hold. After the
       release the core discards lane words up to the next control word on
       all four lanes. A realignment that is under way when core_rst_n is
       asserted (a hold on a lone start bit) leaves the lanes one word apart
       through the reset, so the first control word after the release is
       held, rejoined and discarded with its packet, as in Packet checks,
       and the second passes.
   * - rx_rst_n alone
     - The lanes stop taking words. The core sees the lane reset through a
       synchronizer, discards what the lane FIFOs hold, and drops the packet
       in flight as truncated. STATUS[2] is cleared once the core no longer
       sees a lane FIFO full. Circuits, pages and playout are unaffected.
       After the release the first lane cycle that carries a control word
       starts a packet.
   * - both
     - As core_rst_n, and the lane FIFOs are emptied.

The assertion of either reset is asynchronous to the clock on which a lane
FIFO pops or writes. Where it changes a pop (core_rst_n during a hold) or a
write (rx_rst_n during a lane word) in the setup window of that clock's
edge, the FIFO's binary and Gray pointers can take different values, and
that lane FIFO then reads the wrong entries until both resets are asserted
together. Assert both resets, or assert core_rst_n while the lanes are idle,
where that matters (design review G6).

The core releases its reset two cycles after core_rst_n rises. A request made
before then is answered as during reset, and a request in the first cycle
after that is served normally. A register request that is high when the core leaves
reset is served. rx_rst_n must stay asserted for at least two lane cycles and
three core cycles. Packets whose last word the core has taken before the lane
reset reaches it are kept. Each lane leaves reset on its own clock, through a
synchronizer of its own, so after the release the classifier must send at
least four lane cycles with the valid bit at 0 before the first word, whether
the lanes are in phase or skewed. Otherwise the first packet may be lost or
combined off by one word.

Scan
----

For scan shift you drive test_mode and scan_en to 1 and run core_clk at
25 MHz. Every register, the lane registers included, is then clocked by
core_clk, and each reset synchronizer takes core_rst_n. There are eight chains, scan_in[i] to
scan_out[i]. A bit driven on scan_in[i] appears on scan_out[i] after exactly as
many core_clk cycles as chain i has registers, and the hand-off gives each
chain's length and register order (Butare-JBM integration notes).
