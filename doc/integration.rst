Butare-JBM integration notes
============================

Butare-JBM is delivered as one hardened block in sky130hd with its ten SRAMs
inside, on a die of 2783.92 x 2233.12 um fixed at RTL freeze. You place it
as a macro, connect its lanes to the classifier, its playout port to the TDM
mapper, its register port to the configuration bus and its scan ports to the
chip's scan controller, and join its supply at the ends of its met5 straps.
The behaviour at the ports is given in Butare-JBM interface, and the rest
of what you need to build the chip around the block is given here.

Release 2.1 is release 2.0 with its power recovered. Every SRAM clock pin
and four kinds of register group are clocked through clock gates, 1,204 in
all (Clocks). Each gate has scan_en as its test enable, so in scan shift
every macro clock runs as in release 2.0. Nothing changes at the pins. The
ports, their pin shapes and order, the outline, the supply straps and the
process monitor corner are those of release 2.0, which the hand-off check
confirms, and the abstract differs only in the pins' antenna figures, which
follow the new routing. For the chip this means:

- Power on the workload falls from 190.4 to 132.6 mW, and the block's
  static drop from 0.55% to 0.39% of each rail (Power).
- The clock tree was built anew, and the mean core_clk arrival at the
  registers is about 0.43 ns earlier at ss than in release 2.0. Balance the
  chip's clock tree to the figures under Pins and port timing.

Release 2.0 is the speed grade of release 1.2, and release 2.1 keeps its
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
     - Metal density fill. The rows hold filler cells, and the chip adds
       the fill of the metal layers.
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
     - Written from the final database.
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

``make handoff`` and ``make handoff-check`` ran on release 2.1's layout of
run 51, in a clean checkout of commit e8b892a, with the parasitics of run
51's sign-off. That commit holds the lane table that run 51's ``make
lane-table`` wrote. Every view was written and every check passed. ``make
handoff-selftest`` ran on the same views, and each of its bad inputs failed
on its expected item.

.. list-table:: Results on release 2.1's layout (run 51, ``make handoff-check``)
   :header-rows: 1

   * - Check
     - Result
   * - Views against each other
     - 144 ports in every view, inside 2783.92 x 2233.12 um, corner clear,
       pin order kept
   * - Abstract and netlist
     - 229 masters for 56,657 instances, each with a layout and a timing
       view, and 144 ports matched
   * - Timing views in the wrapper
     - PASS. 135 of 135 ports at each corner lie within 0.004 ns of flat
       timing. The least setup slack in the views is 0.734 ns at ss, 1.699 ns
       at tt and 2.015 ns at ff.
   * - Netlist, parasitics and constraints, functional
     - setup 0.273 ns at ss, equal to the layout's, and hold 0.101 ns at ff
   * - Netlist, parasitics and constraints, scan shift
     - setup 0.304 ns at ss, equal to the layout's, and hold 0.137 ns at ff

Chain 0 starts at a core_clk register
(``u_burst_fifo.g_entry[26].g_slice[3].bits[4]`` on this layout), so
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

.. list-table:: Mean core_clk arrival at the registers (ns, run 51, ``make handoff`` on run 51's layout)
   :header-rows: 1

   * - Corner
     - From an ideal edge at the pin
     - Insertion range in the timing view, ideal edge
   * - ss_100C_1v60
     - 2.599 (2.869 with the constraints' buf_2 driver)
     - 2.414 to 2.848
   * - tt_025C_1v80
     - 1.480
     - 1.381 to 1.609
   * - ff_n40C_1v95
     - 1.012
     - 0.947 to 1.084

Release 2.0 had 3.033 ns at ss from an ideal edge. At ss with an ideal
edge, for example, an east input must now arrive within 8.60 ns of the
core_clk edge at the block's pin.

.. list-table:: Least slack at the ports with the block's constraints and derates, ideal clock edges (ns, run 51, ``make handoff-check`` on run 51's layout)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - Lane inputs
     - 2.501
     - 1.198
     - 2.188
     - 1.903
   * - East inputs
     - 0.673
     - 0.785
     - 2.589
     - 0.195
   * - East outputs
     - 2.227
     - 0.569
     - 3.125
     - 0.158
   * - North inputs
     - 0.413
     - 0.666
     - 1.894
     - 0.205
   * - North outputs
     - 1.016
     - 0.686
     - 2.079
     - 0.189
   * - Scan inputs, functional
     - 0.663
     - 1.420
     - 3.250
     - 0.428
   * - Scan outputs, functional
     - 0.742
     - 1.751
     - 3.248
     - 0.581
   * - Resets
     - 5.849
     - not checked
     - 8.536
     - not checked

.. list-table:: Least slack at the ports without derates, as the timing views give it (ns, run 51, ``make handoff-check`` on run 51's layout)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - Lane inputs
     - 2.605
     - 1.294
     - 2.221
     - 1.940
   * - East inputs
     - 1.031
     - 1.086
     - 2.726
     - 0.310
   * - East outputs
     - 2.467
     - 0.791
     - 3.214
     - 0.243
   * - North inputs
     - 0.734
     - 0.954
     - 2.015
     - 0.320
   * - North outputs
     - 1.240
     - 0.887
     - 2.160
     - 0.265
   * - Scan inputs, functional
     - 1.077
     - 1.739
     - 3.404
     - 0.550
   * - Scan outputs, functional
     - 1.098
     - 2.038
     - 3.378
     - 0.688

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

.. list-table:: Clock gates (run 51's netlist)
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

The gates are sdlclkp_4 cells, except the 20 SRAM gates and 92 of the
silence count gates, which are sdlclkp_1 in run 51's netlist. The gated
registers and SRAM pins are counted in the figures below. In run 51 the
latest clock pin at ss in the functional mode is an SRAM clock pin behind
its gate (``u_window0.u_macro/clk1``, 3.030 ns). In scan shift it is a lane
register, which core_clk reaches through its lane clock mux
(``g_lane[1].u_fifo.entries[2][3]``, 3.067 ns). The gates need nothing from
the chip beyond scan_en (Scan).

.. list-table:: Clock trees at ss (run 51, the project's clock script)
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Limits (ns)
   * - core_clk
     - 3.030 at an SRAM clock pin, mean 2.87 at the registers
     - 0.345
     - 3.5 and 0.7
   * - rx_lclk0 to rx_lclk3
     - at most 1.695
     - at most 0.203
     - 3.0 and 0.5
   * - core_clk in scan shift, lane registers included
     - 3.067
     - 0.383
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
CONTROL, then enable the circuits. After a lane reset with skewed lanes the
classifier must send at least four lane cycles with the valid bit at 0
before the first word (Butare-JBM interface, Resets).

Scan
----

The block has eight scan chains, each from scan_in[N] to scan_out[N], which
hold all 10,587 registers. In scan shift test_mode and scan_en are 1, core_clk
runs at 25 MHz and every reset synchronizer takes core_rst_n, so you must
hold core_rst_n high while shifting. In functional operation both must be 0, and
test_mode is static.

scan_en reaches 11,791 pins inside the block in run 51's netlist: the scan
enables of the 10,587 registers and the test enables of the 1,204 clock
gates. While scan_en is 1 every gate is open, so the chains shift through
the gated registers as through the others, and every SRAM clock pin runs.
With scan_en at 0, in capture as in functional operation, each gate follows
its own enable.

.. list-table:: Chains (run 51, scan shift script)
   :header-rows: 1

   * - Chain
     - Registers
     - Shift cycles from scan_in to scan_out
   * - 0
     - 1,324, of which 20 falling-edge lane registers
     - 1,323
   * - 1 to 6
     - 1,324 each
     - 1,324
   * - 7
     - 1,319
     - 1,319

Chain 0 starts with a rising-edge core_clk register, followed by the
falling-edge lane registers, which hand each bit on half a cycle later, so
it shifts in one cycle fewer than its length. The clock gates add no
register, so the chains have the lengths of release 2.0, and their order
follows the new placement. In scan shift the scan ports have half the 40 ns
period as input and output delay against the mean core_clk arrival, and the
lane pins are not timed.

.. list-table:: Scan shift timing (run 51, the sign-off command)
   :header-rows: 1

   * - Figure
     - Value
   * - Input and output delay of scan_in and scan_out
     - 20.0 ns max, 0 ns min
   * - Setup slack at ss, recovery from core_rst_n within 10.0 ns included
     - 0.307 ns
   * - Hold slack at ff
     - 0.137 ns

The least setup slack in scan shift, against 0.700 ns in release 2.0, is
the recovery of core_rst_n at the register port's read data
(``u_register_port.cfg_rdata[22]``).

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

.. list-table:: Supply (run 51, the sign-off run)
   :header-rows: 1

   * - Figure
     - Value
   * - met5 straps
     - 40 VDD and 41 VSS
   * - Static drop of the block, each rail
     - at most 0.39% (7.1 mV, on VSS) of the 3% limit, 0.37% (6.6 mV) on
       VDD
   * - Left for the chip grid
     - 2.61% (47 mV) of each rail
   * - Power on the workload run at 10 ns, functional mode at tt
     - 132.6 mW (190.4 mW in release 2.0)
   * - of which SRAMs
     - 90.5 mW, of which 85.0 mW are the fixed figures of the ten SRAMs and
       5.5 mW their clock pins
   * - of which registers
     - 17.6 mW
   * - of which clock tree and gates
     - 20.0 mW, of which 3.3 mW in the 1,204 gates
   * - of which other logic
     - 4.4 mW

The power comes from the testbench's sustained workload run, with its
activity taken without cell delays, so glitch power is left out. It was
measured in the functional mode only. In scan shift every gate is open, so
the gates save nothing there. The SRAM power rests on their typical-only
views and is an estimate, as is the drop analysis, which takes 10 mW for
each 512x32 and 7 mW for each 256x32 SRAM whatever it does. The drop limit
of 3% is shared between the block and the chip, since their drops add, so
the chip grid must keep its own drop to the feed points within the 2.61%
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
