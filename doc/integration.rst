Butare-JBM integration notes
============================

Butare-JBM is delivered as one hardened block in sky130hd with its ten SRAMs
inside, on a die of 2783.92 x 2233.12 um fixed at RTL freeze. You place it
as a macro, connect its lanes to the classifier, its playout port to the TDM
mapper, its register port to the configuration bus and its scan ports to the
chip's scan controller, and join its supply at the ends of its met5 straps.
The behaviour at the ports is given in Butare-JBM interface, and the rest
of what you need to build the chip around the block is given here.

Release 2.4 is release 2.3's function with five functional faults mended
(Butare-JBM interface), laid out anew from synthesis in the same outline.
Release 2.3, a metal-only fix of release 2.2, was never signed off and is
replaced. For the chip release 2.4 changes:

- ID reads 0x4A424D02, and STATUS[2] flags a lane FIFO that the core saw
  full, which happens when one lane stops giving words while the others
  receive (Butare-JBM interface, Lane FIFO full flag). When software reads
  it set, it must assert rx_rst_n for at least eight lane cycles and twelve
  core cycles and release it with all four lane clocks running. STATUS[2]
  then reads 0. Release 2.3 reads the same ID, and only release 2.4 has
  the mends.
- A pl_frame strobe counts from the cycle after it, and pl_frame must be one
  strobe per rising edge at a spacing of two cycles or more (Butare-JBM
  interface, Ports and Stream positions and delay).
- After rx_rst_n the classifier must send at least four lane cycles with the
  valid bit at 0 before the first word, whether the lanes are in phase or
  skewed (Resets below).
- The ports, their pin shapes and order, the outline, the supply straps and
  the process monitor corner are release 2.2's, which the hand-off check
  confirms. The layout inside is new: the chains keep their number but not
  their lengths and order (Scan), and the clock and port figures below are
  release 2.4's.
- Power on the workload is 138.1 mW, and the static drop stays at 0.40%
  of each rail.
- The core_clk tree was built anew: the registers' mean core_clk arrival at
  ss from an ideal edge is 3.079 ns, 0.44 ns later than release 2.2's
  2.643 ns, and the latest register pin is reached at 3.318 ns. Balance the
  chip's clock tree to these figures.
- ``make handoff`` and ``make handoff-check`` passed on run 77's layout with
  its sign-off parasitics, in its clean checkout of commit 01c8a75: 144
  ports in every view, 229 masters for 297,369 instances, and 135 of 135
  ports of the timing views within 0.02 ns of flat timing at each corner,
  with setup 0.104 ns and
  hold 0.394 ns at ss and 0.104 ns hold at ff in the functional constraints
  and setup 1.411 ns at ss in shift. The tables further below give
  release 2.2's figures of run 59 and were not written again for release
  2.4; take release 2.4's from its hand-off views.

Release 2.2 is release 2.1 with base layers for metal-only fixes. Nothing
changes at the pins: the ports, their pin shapes and order, the outline, the
supply straps and the process monitor corner are those of release 2.1,
which the hand-off check confirms, and ID still reads 0x4A424D01. For the
chip this means:

- 123 spare groups of 17 cells (2,091 cells, 17,432 um2) stand in the
  channels, each with a tie cell, two spare scan registers, a mux, gates, a
  buffer, a hold delay cell and two diodes, so that a later fix of the
  block needs only new metal (Butare-JBM specification, Base layers for
  metal fixes). The low byte of ID, the revision, comes from tie cells and
  a metal-only fix may change it.
- Every empty site holds a decap (236,963 cells, 2,826,158 um2). The
  static drop of the block stays at 0.40% of each rail (Power).
- Every chain shifts in exactly as many cycles as it has registers, chain 0
  included, through a lockup latch, and the spare registers are in the
  chains: chains 0 to 6 have 1,355 registers and chain 7 has 1,348 (Scan).
  The hand-off gives each chain's order for pattern generation.
- Power on the workload rises from 132.6 to 138.5 mW, most of it the spare
  registers' clock (Power).
- The clock tree was built anew, and the mean core_clk arrival at the
  registers is 0.044 ns later at ss from an ideal edge than in release 2.1
  (2.643 against 2.599 ns). Balance the chip's clock tree to the figures
  under Pins and port timing.

Release 2.1 is release 2.0 with its power recovered. Every SRAM clock pin
and four kinds of register group are clocked through clock gates, 1,204 in
all (Clocks). Each gate has scan_en as its test enable, so in scan shift
every macro clock runs as in release 2.0.

Release 2.0 is the speed grade of release 1.2, and releases 2.1 and 2.2 keep its
clocks, budgets and resets:

- Drive core_clk at 10.0 ns (100 MHz) in the functional mode. Scan shift
  stays at 25 MHz, and the lane clocks at 62.5 MHz DDR.
- The port budgets keep their 6.0 ns east and 7.0 ns north outside the
  block, and the scan ports take half the period, 5.0 ns, in the functional
  mode. The block's registers have 4.0 and 3.0 ns of the period.
- core_rst_n must stay asserted for at least six core cycles with core_clk
  running and pl_req low (Resets).

The function, the cycle latencies and the register map are release 1.2's.
Release 1.2 changed two behaviours of release 1.1, which Butare-JBM
interface describes: the lane aligner drops a start bit that only some
lanes show for longer than one lane cycle (Packet checks), so apply rx_rst_n
when FRAMING keeps counting, and the page allocator reuses freed pages
before it chases the free list.

Figures that will change with the final layout are kept in tables, each
with the run of ``runs/runs.csv`` that it comes from. Every figure that
depends on an SRAM rests on the SRAMs' typical-only timing view and is an
estimate.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout into
``build/handoff``. It takes the final database, GDS and DEF of the flow and
the parasitics that the sign-off command extracted from them, and it never
rebuilds the layout. It stops if any of these is missing, or if the
parasitics are older than the database, which means that the layout changed
after its sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What it leaves out
   * - Layout
     - ``butare_jbm.gds``
     - The GDS of the flow, merged from the final DEF and the cells' and
       SRAMs' own layouts. Pin shapes stand on the pin and the drawing
       datatypes, with a label for each port and for VDD and VSS.
     - Metal density fill. The rows hold decaps and filler cells, and the
       chip adds the fill of the metal layers.
   * - Abstract
     - ``butare_jbm.lef``
     - Written from the final database with every used layer blocked over
       the die, then opened over the process monitor corner on nwell,
       pwell, li1 and met1 to met3. The pins carry their antenna figures.
       VDD and VSS are the met5 straps, each across the full width.
     - The met4 straps and the routing, which the obstructions cover.
   * - Timing, one file for each corner
     - ``butare_jbm_ss_100C_1v60.lib``, ``butare_jbm_tt_025C_1v80.lib``,
       ``butare_jbm_ff_n40C_1v95.lib``
     - Each in a session of its own with that corner's cell library and the
       sign-off parasitics of that corner, from the functional constraints
       without the driving cells.
     - Scan shift, the derates, and any arc on test_mode and scan_en, which
       the functional mode holds at 0.
   * - Netlist
     - ``butare_jbm.v``
     - Written from the final database, with the spare cells and the decaps
       (which have no signal pins).
     - Fill and tap cells and the supply connections.
   * - Parasitics, one file for each corner
     - ``butare_jbm_CORNER.spef``
     - The sign-off command's extraction of the final layout, with the PDK's
       maximum, nominal and minimum rules for ss, tt and ff, coupling
       capacitance included.
     - Nothing is left out.
   * - Constraints of each mode
     - ``butare_jbm_func.sdc``, ``butare_jbm_shift.sdc``
     - The block's constraints read on the final layout at ss and written
       out again, so that the mean clock arrival is resolved to the register
       clock pin that stands for it and no extra script is needed.
     - Nothing is left out. The register that stands for the mean arrival
       is a pin of the netlist, so the constraints serve with the netlist
       and parasitics, not with the timing views.
   * - Pin order
     - ``butare_jbm_pins.toml``
     - Read from the final DEF by ``flow/pin_order.py``. Each edge lists its
       ports in the form of the ``[pins]`` tables of ``flow/floorplan.toml``,
       followed by each pin's layer and its point on the die edge.
     - Nothing is left out.
   * - Scan chains
     - ``butare_jbm_scan_chains.txt``
     - Written by ``make scan-shift`` on the final netlist, once every chain
       has shifted a pattern intact. Each chain gives its scan ports and its
       length, which is also its shift latency in cycles, then its
       registers in order from scan_in with the edge that each shifts on,
       and the lockup latch. ``make handoff`` stops if the file is missing
       or older than the netlist.
     - Nothing is left out.
   * - Lane table
     - ``lane_table.rst``
     - A copy of ``runs/lane_table.rst``, which ``make lane-table`` writes
       from the same layout.
     - Nothing is left out.

``SHA256SUMS`` in the same folder lists every file with its checksum.

Timing views
~~~~~~~~~~~~

With several corners loaded in one session, the fast view would take the
slow corner's clock-to-output and hide hold misses at the chip level, so each
corner has a session of its own. A driving cell on the clock ports would be
counted into every arc, so the views are written without one.

The views carry no derate. The block was signed off with 5% on every cell
and net and 10% on every SRAM arc, but the timing model takes derates into
its setup and hold checks and not into its delays, so a derated view would
mix the two. You apply the chip's own derate to the block's cell as to any
other. Without it, the views read more slack at the ports than the block's
own timing with its derates, by the difference of the two port slack tables
under Pins and port timing.

Each rx_dataN and rx_ctlN pin has setup and hold checks against both edges of
its own rx_lclkN. The rising-edge checks belong to the high nibble and the
valid bit, and the falling-edge checks to the low nibble and the start bit.
Each clock pin carries its insertion delay as a minimum and a maximum clock
tree path, so the views time correctly only with propagated clocks. Each
clock pin also carries a minimum period and a minimum pulse width.

No path from an input or to an output passes an SRAM, so the port arcs do
not rest on the SRAM views. The minimum period of core_clk, the block's
internal slack, its power and its IR drop do, and are estimates.

The reset inputs are asynchronous. Their checks in the views include the
clock latency inside the block, while the block's constraints bound them
apart from that latency. Do not time them against core_clk at the chip
level.

Trying the views
----------------

``make handoff-check`` tries the views as a user of the block would, and
``make handoff-selftest`` runs it on bad inputs, each of which must make it
fail. Both run each session with four threads.

.. list-table::
   :header-rows: 1

   * - Step
     - What is checked
   * - Views against each other
     - ``scripts/handoff_views.py`` reads every view. The netlist, abstract,
       timing views, parasitics, pin order and GDS labels must name the same
       144 ports, and the constraints no other. The abstract and the GDS
       must lie inside the outline fixed at RTL freeze, the abstract must be
       open over the process monitor corner on nwell, pwell, li1 and met1 to
       met3, and the GDS must hold no shape up to met3 and via3 there, in its
       cells included. Each timing view must be made at the conditions of
       its corner name, and every clock-to-output must fall from ss to tt to
       ff. Each pin of the pin order must lie on its abstract pin, and the
       west, north and east edges must keep the order of
       ``flow/floorplan.toml``.
   * - Abstract and netlist
     - A new session reads the PDK's LEF, the SRAM LEF, the block's
       abstract and the slow cell library, then links the netlist. Every
       master must have a layout and a timing view, and every netlist port
       must match an abstract pin by name and direction.
   * - Timing views
     - ``scripts/handoff_timing.py`` writes a wrapper top that instantiates
       the block's cell, and adapts the functional constraints to it. The
       wrapper's budgets count from a virtual clock whose latency is the
       block's mean core_clk arrival at that corner, and the derates and
       driving cells are left out. A new session at each corner times the
       wrapper with that corner's view alone. The setup and hold slack at
       every port but the clocks, the resets, test_mode and scan_en must lie
       within 0.02 ns of the flat timing of the layout without derates.
   * - Netlist, parasitics and constraints
     - A new session at each corner and mode reads the netlist, the PDK's
       and the SRAMs' timing views, the handed-off parasitics and the
       handed-off constraints. Timing must meet at every corner, and at ss
       must equal the layout's within 0.02 ns.

.. list-table:: Bad inputs of the self-test
   :header-rows: 1

   * - Input
     - Expected failure
   * - ``tests/cases/handoff_missing_pin.lef``, the abstract without rx_ctl1
     - rx_ctl1 missing from the abstract, in the views check and in the new
       session
   * - ``tests/cases/handoff_closed_keepout.lef``, the abstract with its
       obstructions over the whole die
     - met1 obstruction in the process monitor corner
   * - The ss timing view given as the ff one
     - wrong corner conditions, and ff hold in the wrapper far from the flat
       timing

What was run
~~~~~~~~~~~~

``make handoff`` and ``make handoff-check`` ran on release 2.2's layout of
run 59, in its clean checkout at commit 09bde23, with the parasitics of run
59's sign-off. That commit holds the lane table that run 59's ``make
lane-table`` wrote, and ``make scan-shift`` had written the chain file on
the same netlist. Every view was written and every check passed. ``make
handoff-selftest`` ran on the same views, and each of its bad inputs failed
on its expected item.

.. list-table:: Results on release 2.2's layout (run 59, ``make handoff-check``)
   :header-rows: 1

   * - Check
     - Result
   * - Views against each other
     - 144 ports in every view, inside 2783.92 x 2233.12 um, corner clear,
       pin order kept
   * - Abstract and netlist
     - 232 masters for 296,083 instances (the decaps among them), each with
       a layout and a timing view, and 144 ports matched
   * - Timing views in the wrapper
     - PASS. 135 of 135 ports at each corner lie within 0.005 ns of flat
       timing. The least setup slack in the views is 0.767 ns at ss, 1.724 ns
       at tt and 2.029 ns at ff.
   * - Netlist, parasitics and constraints, functional
     - setup 0.315 ns at ss, equal to the layout's, and hold 0.111 ns at ff
   * - Netlist, parasitics and constraints, scan shift
     - setup 1.305 ns at ss, equal to the layout's, and hold 0.145 ns at ff

Chain 0 starts at a core_clk register
(``u_burst_fifo.g_entry[36].g_slice[3].bits[1]`` on this layout), so
scan_in[0] is an ordinary core_clk input in the views as in the block's
constraints, and the views give usable figures at every scan input. In
release 1.0 chain 0 started at a lane 2 register, and the views overstated
the slack at scan_in[0].

The views still model only the functional mode, in which scan_en is held at
0. Time the scan ports at the chip level in scan shift with the netlist, the
parasitics and ``butare_jbm_shift.sdc``, which meet with the slack given in
the table above.

The GDS was not put through DRC or LVS as a macro of a chip, and no chip
top has used the abstract yet. The block's own DRC and LVS are those of
its sign-off (Butare-JBM sign-off, What was run).

Pins and port timing
--------------------

Pins stand on met2 on the north and south edges and on met3 on the west and
east edges, about 10 um apart. ``butare_jbm_pins.toml`` gives their order
and positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Clock
   * - West, north to south
     - rx_lclk0, rx_data0[3:0], rx_ctl0, then lanes 1, 2 and 3 alike, then
       rx_rst_n
     - rx_lclkN, both edges
   * - East, north to south
     - pl_frame, pl_req, pl_circuit[7:0], pl_valid, pl_data[7:0],
       pl_underrun
     - core_clk
   * - North, west to east
     - cfg_wdata[31:0], cfg_addr[11:0], cfg_write, cfg_req, core_rst_n,
       core_clk at the centre, cfg_ack, cfg_rdata[31:0], all west of the
       process monitor corner
     - core_clk
   * - South, west to east
     - scan_in[N] and scan_out[N] side by side for chains 0 to 3,
       test_mode and scan_en at the centre, then chains 4 to 7
     - core_clk

What the chip must meet
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets on core_clk count from the block's mean clock arrival at
its registers, not from the core_clk pin. An input delay of 6.0 ns means
that the input must arrive at the pin no later than 6.0 ns after the clock
edge reaches the block's registers on average, and an input delay of 0 ns
means that it must not change before that edge. An output delay of 6.0 ns
leaves the chip 6.0 ns of the period from the pin to its register, and the
block holds the output until after the edge. Balance the chip's clock tree
so that the registers facing the block are clocked at about the block's
mean arrival, and their paths to and from the block then get these
budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Counted from
   * - East (pl_*)
     - 6.0 / 0
     - 6.0 / 0
     - mean core_clk arrival
   * - North (cfg_*)
     - 7.0 / 0
     - 7.0 / 0
     - mean core_clk arrival
   * - scan_in, scan_out in functional mode
     - 5.0 / 0
     - 5.0 / 0
     - mean core_clk arrival
   * - scan_in, scan_out in scan shift
     - 20.0 / 0
     - 20.0 / 0
     - mean core_clk arrival
   * - rx_dataN, rx_ctlN, each edge of rx_lclkN
     - 5.6 / 2.4
     -
     - the lane clock at the pin
   * - core_rst_n, rx_rst_n
     - 0, bounded to 10.0 ns inside
     -
     - core_clk at its source

The lane inputs must be valid 2.4 ns before and after each edge of their
lane clock at the block's pins, so the chip's routing of a lane must keep
its data and clock within that window of each other. The lanes may arrive
up to one lane cycle apart.

.. list-table:: Mean core_clk arrival at the registers (ns, run 59, with run 59's sign-off parasitics)
   :header-rows: 1

   * - Corner
     - From an ideal edge at the pin
     - Insertion range in the timing view, ideal edge
   * - ss_100C_1v60
     - 2.643 (2.913 with the constraints' buf_2 driver)
     - 2.262 to 2.822
   * - tt_025C_1v80
     - 1.508
     - 1.297 to 1.594
   * - ff_n40C_1v95
     - 1.032
     - 0.886 to 1.096

Release 2.1 had 2.599 ns at ss from an ideal edge, and release 2.0 3.033 ns.
At ss with an ideal edge, for example, an east input must now arrive within
8.64 ns of the core_clk edge at the block's pin. The spare registers' clock
cells take the timing view's range down to 2.262 ns at ss.

.. list-table:: Least slack at the ports with the block's constraints and derates, ideal clock edges (ns, run 59, ``make handoff-check`` on run 59's layout)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - Lane inputs
     - 2.484
     - 1.135
     - 2.186
     - 1.910
   * - East inputs
     - 0.762
     - 0.744
     - 2.622
     - 0.203
   * - East outputs
     - 2.309
     - 0.676
     - 3.127
     - 0.218
   * - North inputs
     - 0.445
     - 0.614
     - 1.906
     - 0.143
   * - North outputs
     - 0.846
     - 0.566
     - 2.006
     - 0.147
   * - Scan inputs, functional
     - 0.990
     - 0.584
     - 3.428
     - 0.147
   * - Scan outputs, functional
     - 2.110
     - 0.626
     - 3.760
     - 0.152
   * - Resets
     - 5.407
     - not checked
     - 8.386
     - not checked

.. list-table:: Least slack at the ports without derates, as the timing views give it (ns, run 59, ``make handoff-check`` on run 59's layout)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - Lane inputs
     - 2.592
     - 1.218
     - 2.217
     - 1.948
   * - East inputs
     - 1.124
     - 1.057
     - 2.762
     - 0.325
   * - East outputs
     - 2.526
     - 0.885
     - 3.209
     - 0.299
   * - North inputs
     - 0.767
     - 0.910
     - 2.029
     - 0.259
   * - North outputs
     - 1.114
     - 0.800
     - 2.104
     - 0.235
   * - Scan inputs, functional
     - 1.344
     - 0.844
     - 3.558
     - 0.249
   * - Scan outputs, functional
     - 2.322
     - 0.864
     - 3.822
     - 0.241

The scan input row includes scan_in[0], which the views of release 1.0
overstated (Trying the views).

``runs/lane_table.rst`` gives each lane capture register's insertion,
arrivals and slack at ss and ff, against the least slack of 0.3 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Edges used
   * - core_clk
     - the chip PLL
     - 10.0 ns (100 MHz), 40 ns (25 MHz) in scan shift
     - rising
   * - rx_lclk0 to rx_lclk3
     - forwarded by the classifier with each lane's data
     - 16 ns (62.5 MHz)
     - both

The four lane clocks are mesochronous with each other and asynchronous to
core_clk. Declare them asynchronous to core_clk and to each other at the
chip level. Inside the block each crossing goes through a lane FIFO with
Gray pointers or a reset synchronizer, and is bounded to one core period. In scan shift
test_mode switches every lane register onto core_clk, and the lane clocks
are not used.

Every SRAM clock pin and four kinds of register group are clocked through
gates of their own, 1,204 in all (Butare-JBM specification, Clock gating).
Release 2.0 had only the 256 gates of the circuit table's desired delays,
one for each circuit's 12 bits. Each gate is a sink of the core_clk tree.
The SRAM gates stand beside their clock pins, and the registers of a group
are placed around their gate.

.. list-table:: Clock gates (run 59's netlist)
   :header-rows: 1

   * - Gates
     - Count
     - Each clocks
     - Opens in each cycle of
   * - SRAM ports
     - 20
     - one macro clock pin
     - its port's chip select, and on port 1 also every port 0 write
   * - Circuit lengths
     - 256
     - 5 registers
     - a configuration write to the circuit
   * - Desired delays
     - 512
     - 6 registers, two gates for each circuit
     - a write of the circuit's desired delay
   * - Silence counts
     - 256
     - 3 registers
     - a context write of the circuit, or a change of sub-window while the
       count is below four
   * - Burst FIFO entries
     - 160
     - 8 registers, four gates for each entry
     - the parser's write to the entry

The gates are sdlclkp_4 cells, except 18 of the 20 SRAM gates and 33 of
the silence count gates, which are sdlclkp_1 in run 59's netlist. The gated
registers, the spare registers and the SRAM pins are counted in the figures
below. In run 59 the latest clock pin at ss is a desired-delay register
(``u_circuit_table.g_circuit[206].g_desired[0].bits[2]``, 3.064 ns) in both
modes, and the earliest a spare register (2.532 ns). The gates need nothing
from the chip beyond scan_en (Scan).

.. list-table:: Clock trees at ss (run 59, the project's clock script)
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Limits (ns)
   * - core_clk
     - 3.064, mean 2.91 at the registers
     - 0.531
     - 3.5 and 0.7
   * - rx_lclk0 to rx_lclk3
     - at most 1.722
     - at most 0.195
     - 3.0 and 0.5
   * - core_clk in scan shift, lane registers included
     - 3.064
     - 0.531
     - 3.5 and 0.7

Every clock meets its limits in both modes, at ff as well.

Resets
------

core_rst_n and rx_rst_n are asserted low, asynchronously, and released
through synchronizers inside the block. You may assert either alone, at any
time, and they need no timing at the chip level beyond being free of
glitches. rx_rst_n must stay asserted for at least two lane cycles and three
core cycles. The core leaves reset two core cycles after core_rst_n rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - core_rst_n
     - Every circuit is disabled, every page is freed and the counters and
       CONTROL return to their reset values. cfg_ack stays low and no
       register request is taken. A playout request is still answered six
       cycles later with the idle byte and pl_underrun high. The lane FIFOs
       keep draining all four lanes together and discard what they hold.
   * - rx_rst_n
     - The lanes stop taking words. The core drops the packet in flight as
       truncated and discards what the lane FIFOs hold. Circuits, pages and
       playout go on unaffected.
   * - both
     - As core_rst_n, and the lane FIFOs are emptied.

At power-up, assert both together with both clocks running, configure
CONTROL, then enable the circuits. After a lane reset the
classifier must send at least four lane cycles with the valid bit at 0
before the first word (Butare-JBM interface, Resets).

Scan
----

The block has eight scan chains, each from scan_in[N] to scan_out[N], which
hold all 10,587 registers and the 246 spare registers. In scan shift
test_mode and scan_en are 1, core_clk runs at 25 MHz and every reset
synchronizer takes core_rst_n, so you must hold core_rst_n high while
shifting. In functional operation both must be 0, and test_mode is static.

scan_en reaches 12,037 pins inside the block in run 59's netlist: the scan
enables of the 10,833 scan registers and the test enables of the 1,204 clock
gates. While scan_en is 1 every gate is open, so the chains shift through
the gated registers as through the others, and every SRAM clock pin runs.
With scan_en at 0, in capture as in functional operation, each gate follows
its own enable.

.. list-table:: Chains (run 59, scan shift script)
   :header-rows: 1

   * - Chain
     - Registers
     - Shift cycles from scan_in to scan_out
   * - 0
     - 1,355, of which 20 falling-edge lane registers
     - 1,355
   * - 1 to 6
     - 1,355 each
     - 1,355
   * - 7
     - 1,348
     - 1,348

Chain 0 starts with a rising-edge core_clk register, followed by the
falling-edge lane registers. A lockup latch on the head's clock sits
between the head and the first of them, so every register shifts its own
bit and each chain shifts in exactly as many cycles as it has registers.
Release 2.1's chain 0 shifted in one cycle fewer. ``butare_jbm_scan_chains.txt``
in the hand-off gives every chain's registers in order, with the edge that
each shifts on, for the chip's pattern generation. The spare registers hold
no state of the function, and their D inputs are tied low, so they capture
0 until a metal fix uses them. In scan shift the scan ports have half the
40 ns period as input and output delay against the mean core_clk arrival,
and the lane pins are not timed.

.. list-table:: Scan shift timing (run 59, the sign-off command)
   :header-rows: 1

   * - Figure
     - Value
   * - Input and output delay of scan_in and scan_out
     - 20.0 ns max, 0 ns min
   * - Setup slack at ss, recovery from core_rst_n within 10.0 ns included
     - 1.296 ns
   * - Hold slack at ff
     - 0.145 ns

The least setup slack in scan shift, against 0.307 ns in release 2.1, is
core_rst_n reaching a lane 1 FIFO entry's data input within the 10.0 ns
bound, and the least recovery of the core reset is 2.458 ns.

Process monitor corner
----------------------

The die's northeast corner, from (2583.92, 2033.12) to (2783.92, 2233.12) um,
is left for the chip's process monitor. It holds no cell, no well and no
shape on li1 or met1 to met3, and no via up to via3, which the GDS check
confirms. The abstract's obstructions are open there on nwell, pwell, li1
and met1 to met3. The block's met4 and met5 straps cross the corner with no
via below met4, so the abstract keeps met4 and met5 obstructed there. You
place the monitor inside the corner and reach it across the north or east
edge of the die on met1 to met3. The straps belong to the block's grid, and
a via from them to the monitor would be a chip change that the block's drop
analysis did not include.

Power
-----

The block has one supply, VDD at 1.8 V, with VSS. It is fed at the west and
east ends of its horizontal met5 straps, 3.2 um wide at a pitch of 54.4 um,
where the chip grid joins them. The abstract gives each strap as a pin across
the full width, and ``signoff/butare_jbm.sources.toml``, written by
``flow/power_sources.py``, lists the feed points that the sign-off drop
analysis used.

.. list-table:: Supply (run 59, the sign-off run)
   :header-rows: 1

   * - Figure
     - Value
   * - met5 straps
     - 40 VDD and 41 VSS
   * - Static drop of the block, each rail
     - at most 0.40% (7.2 mV, on VSS) of the 3% limit, 0.38% (6.8 mV) on
       VDD
   * - Left for the chip grid
     - 2.60% (47 mV) of each rail
   * - Power on the workload run at 10 ns, functional mode at tt
     - 138.5 mW (132.6 mW in release 2.1)
   * - of which SRAMs
     - 90.5 mW, of which 85.0 mW are the fixed figures of the ten SRAMs and
       5.5 mW their clock pins
   * - of which registers
     - 18.8 mW
   * - of which clock tree, gates and the spare registers' clock cells
     - 25.0 mW
   * - of which other logic
     - 4.2 mW
   * - Decaps
     - 236,963 cells in every empty site, 2,826,158 um2

The power comes from the testbench's sustained workload run, with its
activity taken without cell delays, so glitch power is left out. It was
measured in the functional mode only. In scan shift every gate is open, so
the gates save nothing there. The SRAM power rests on their typical-only
views and is an estimate, as is the drop analysis, which takes 10 mW for
each 512x32 and 7 mW for each 256x32 SRAM whatever it does. The drop limit
of 3% is shared between the block and the chip, since their drops add, so
the chip grid must keep its own drop to the feed points within the 2.60%
that the block leaves.

Page budget
-----------

The block has 512 pages of 16 bytes for all circuits together, and no limit
per circuit. A circuit holds about its desired playout delay in bytes plus
one packet, rounded up to pages, so 256 circuits fit only with small delays.
At 16-word packets and a spread of a few frames about 85 circuits fill the
memory. A circuit that the mapper never requests keeps its pages until it is
disabled, so the mapper must request every enabled circuit once per frame,
and software should watch PAGES and NOPAGE.
