Butare-JBM physical design
==========================

Butare-JBM is one flat block in sky130hd. Its ten SRAMs stand in three rows
across the core, and the logic sits in the four full-width channels between
and around them. Every lane pin is on the west edge, the playout pins are on
the east edge, the register port is on the north edge and the scan ports are
on the south edge. The die's northeast corner, 200 um square, is left to the
chip's process monitor. The flow in ``flow/`` builds this floorplan from the
synthesized netlist, so the outline follows the measured cell area and every
macro and pin is found by name.

.. figure:: floorplan.png
   :width: 600

   The floorplan before the grid (``make picture``): SRAM rows, lane fences at
   the west edge, pins, and the process monitor corner at the top right.

Running the flow
----------------

You run each stage with make from the project root. A stage reruns only when
the text of one of its inputs changes, so after you edit
``flow/place.tcl`` only placement runs again.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/flow``
   * - ``make synth``
     - synthesis script in ``tools/``
     - ``synth/butare_jbm.v``
   * - ``make floorplan``
     - ``flow/floorplan.py``, ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``2_floorplan.def``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``, ``3_pdn.def``
   * - ``make scan``
     - ``flow/scan_swap.tcl``
     - ``4_scan.odb``, ``4_scan.def``
   * - ``make place``
     - ``flow/place.tcl``
     - ``5_place.odb``, ``5_place.def``, ``5_place.v``, ``reports/``
   * - ``make equiv``
     - equivalence hook in ``tools/``
     - ``equiv/``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py``
     - report on standard output
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
     - ``build/signoff/butare_jbm.early``
   * - ``make stitch``
     - ``flow/scan_stitch.tcl``
     - ``6_stitch.odb``, ``6_stitch.def``, ``6_stitch.v``
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``7_cts.odb``, ``7_cts.def``
   * - ``make shift``
     - ``flow/shift_hold.tcl``
     - ``8_shift.odb``, ``8_shift.def``
   * - ``make groute``
     - ``flow/groute.tcl``
     - ``9_groute.odb``, ``9_groute.def``
   * - ``make route``
     - ``flow/route.tcl``
     - ``10_route.odb``, ``10_route.def``, ``10_route.v``
   * - ``make eco``
     - ``flow/eco.tcl``
     - ``11_final.odb``, ``11_final.def``, ``11_final.v``
   * - ``make gds``
     - ``flow/gds.py`` in KLayout
     - ``11_final.gds``
   * - ``make signoff``
     - the sign-off command and the own scripts, on the final layout
     - ``build/signoff/butare_jbm``, ``build/scripts``

After placement the chains are stitched, the clock trees are built and
timing is repaired at both corners, then shift hold is repaired with the
shift constraints. Global routing repairs timing again and adds antenna
diodes, and detailed routing fills the rows. The ECO stage times the routed
design with the parasitics of the last sign-off run, where they are newer
than the routed design, and else with its own, and mends any setup, hold,
slew or load miss with incremental routing. The routed stages extract their
wires as the sign-off does, with OpenRCX and the kit's widest and narrowest
rules, one corner a run on the stage's DEF with the kit's via resistances
(``flow/extract.tcl``), and read the constraints again over them, since the
port delays count from the registers' mean clock arrival. On release 2.0's
layout the flow's slack then agreed with the sign-off's within 0.05 ns on
399 of the 400 endpoints compared (the 100 worst of setup and of hold in
each mode), where the router's own extraction had read them up to 0.658 ns
optimistic
(``make timing-correlation``; run records, Power recovery at 100 MHz). Placement keeps out of the gaps between neighbouring
SRAMs and 20 um beyond their ends, which the wires crossing a macro row need.

Placement is timing driven, then the router's slew, load and fanout repair
runs and the cells are legalized, so the placed DEF has every cell on a row.
Settings are grouped by stage in ``flow/settings.tcl``. The geometry that
both the floorplan script and the check read (utilization, aspect, channel
heights, macro rows, pin order) is in ``flow/floorplan.toml``. Placement
stops on a path end or port that the constraints leave open, a constraint
query that matches nothing, a macro outside the core, off the manufacturing
grid, unfixed or overlapping another, and a supply pin on no net.

Outline
-------

The core is sized from the synthesized netlist at 46% utilization, counting
standard cells and macros, with a 1.25:1 outline that is wide east-west.
``flow/floorplan.py`` adds up the Liberty area of every cell in the netlist
and the LEF area of the ten SRAMs, then rounds the width up to whole sites
and the height up to whole rows. The margin between core and die is 11.04 um
east-west and 10.88 um north-south, which keeps the core on the site grid.

.. list-table:: Outline at RTL f9ab696
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the synthesized netlist
     - 42,757 (10,016 registers)
   * - Cell area
     - 442,849 um2
   * - SRAM area (5 x 683.1 x 416.54, 5 x 479.78 x 397.5)
     - 2,376,255 um2
   * - Core
     - 2767.82 x 2216.80 um (1.25:1)
   * - Die
     - 2789.90 x 2238.56 um
   * - Utilization at the floorplan
     - 45.9%

Taps (every cell within the kit's 14 um of one), scan flops and the buffers
of timing driven placement add about 4 points, and the placed design fills 50.4% of
the core.

The die was fixed at RTL freeze (Butare-JBM specification, RTL freeze), and
later netlists keep its core. Release 2.0's synthesized netlist counts
38,232 cells (10,587 registers) with 421,275 um2 of cell area, which fills
45.81% of the fixed core with the SRAMs, against the limit of 46%.

Channels and macro rows
-----------------------

The bands are stacked from the south edge of the core. Each channel holds
the logic that consumes the ports facing it.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - C0
     - 100
     - write registers of u_payload1, u_payload3 and u_ctx_playout, scan ports
   * - row 1
     - 416.54
     - u_payload1, u_payload3, u_ctx_playout, R0
   * - C1
     - 250
     - playout engine, read registers of rows 1 and 2, east pins
   * - row 2
     - 416.54
     - u_payload2, u_payload0, u_link, MX
   * - C2
     - 480
     - lanes and parser at the west end, burst FIFO, arrival pipeline, allocator, payload writer, circuit table
   * - row 3
     - 397.5
     - u_ctx_arrival, u_window0, u_window1, u_window2, R0, west of the keep-out
   * - C3
     - the rest (at least 120)
     - register port, north pins

Port 0 (read-write) of every SRAM lies on its south edge in R0, and port 1
(read) on its north edge. Row 1 in R0 and row 2 in MX therefore both turn
their read ports toward C1, where the playout engine registers the read data
half a cycle after the falling edge. Row 3 turns port 0 toward C2, where the
arrival pipeline reads and writes back context and window words. C2 is the
tallest channel because it holds most of the logic, 42,500 of the 59,000
placed cells. At 300 um it overflowed global routing by 23,400 tracks, so it
took 170 um from the other channels (runs/ has the record). C1 carries the
192 read data and 54 read address nets of six macros, which take about 250
of its 367 met3 tracks. C0 carries the write data, mask and address of row 1
(about 135 nets in 147 met3 tracks, with met1 beside them).

Along C1 the order follows the playout engine's half-cycle reads. The
context read (u_ctx_playout, latched at E2) addresses the link SRAM and all
four banks at E3, and the link entry addresses bank 0 at E4. u_ctx_playout
therefore stands under u_link at the east end, and bank 0 beside u_link in
row 2, so that the link entry's wire to bank 0 is about 0.6 mm. At 10 ns
the earlier order, with bank 0 at the west end of row 1, missed that read
by 0.059 ns. Each bank's byte is registered beside the bank, so the
farthest banks cost only their address wire.

If the outline comes out too low for these heights and 120 um of C3, the
script scales C0 to C2 down together and says so.

Each row keeps its middle SRAM (rows 1 and 2) or its middle gap (row 3) on
the die's centre line, under the core_clk pin. The gaps are equal, and the
row's tighter end is as wide as a gap. At the present area the gaps are 180
um in rows 1 and 2 and 76 um in row 3, all above the 45 um that the side
pins and the nets crossing a row need. Rows 1 and 2 then have gaps at the
same x, which form two vertical channels from C2 down to C0. No row comes
within 14 um of the core edge, below which rows would get no taps. A smaller
outline would first put a row's tighter end flush with the core edge (or
with the keep-out's 45 um clearance in row 3), and the script stops if the
gaps would still be under 45 um. The top edge of each SRAM stands 0.8 um
above a multiple of 6.9 um, where routes reach its edge pins.

Process monitor corner
----------------------

The corner is the die's northeast 200 x 200 um. Before taps and the grid,
the floorplan script cuts every row that comes within 5 um of it, so no tap,
cell or met1 rail lands there. A placement blockage and routing blockages on
met1, met2 and met3 cover it. The met4 and met5 straps of the grid cross it
with no vias below met4. Row 3 ends at least 45 um west of it.

Pins
----

Pins sit on met3 on the west and east edges and on met2 on the north and
south edges, 10 um apart, in the order that ``flow/floorplan.toml`` lists.

.. list-table::
   :header-rows: 1

   * - Edge
     - Band
     - Order
   * - West
     - C2
     - north to south: rx_lclkN, rx_dataN[3:0], rx_ctlN for lanes 0 to 3, then rx_rst_n
   * - East
     - C1
     - north to south: pl_frame, pl_req, pl_circuit[7:0], pl_valid, pl_data[7:0], pl_underrun
   * - North
     - C3
     - west to east: cfg_wdata[31:0], cfg_addr[11:0], cfg_write, cfg_req, core_rst_n, core_clk at the centre, cfg_ack, cfg_rdata[31:0]
   * - South
     - C0
     - scan_in[N] and scan_out[N] side by side at 1/16, 3/16 .. 15/16 of the width, test_mode and scan_en at the centre

Clocks
------

core_clk enters at the centre of the north edge. The planned trunk runs down
the middle gap of row 3 into C2, splits there to the two gaps of row 2, and
runs on down the aligned gaps of rows 1 and 2 to C1 and C0. The trunk is
about 2.5 mm long, which takes about eight buffer stages at roughly 0.3 ns
each at the slow corner, within the 3.5 ns insertion limit. The flow does
not place that trunk by hand: ``flow/cts.tcl`` lets the router's tree
builder build the whole core_clk tree with a skew bound of 0.4 ns and a
clkbuf_16 root, and the aligned gaps give it the straight path down the
middle. Each SRAM clock pin is driven by a clock gate of its own, and the
gates are sinks of that tree like the registers, so the builder balances
through them and the macro pins come at the registers' level. Leaves hold at most 14
sinks within 150 um: leaves of 16, the fanout limit, made the tree 0.3 ns
later and its skew twice as large at the placement estimate. The number of
levels that the builder draws moves with small changes of the sinks'
places. On release 2.4's layout, leaves of at most 100 um drew 10 levels
and up to 3.45 ns at the builder's estimate, and 150 um drew 9 levels and
up to 2.86 ns (``make tree-trial`` gives the builder's draw on a stitched
layout). The port budgets of 6.0 ns
(east) and 7.0 ns (north) count from the mean clock arrival at the
registers, so the insertion delay does not eat into them.

Release 2.1 has 1,204 clock gates (Clock gating in Butare-JBM
specification). Global placement spreads a gated group along the bit slices
of the read selects that it feeds, up to 760 um for a desired-delay row of
release 1.1, and a gate then drove its row with 0.75 ns of slew while the
whole tree came out 0.6 ns later. ``flow/place.tcl`` therefore gathers each
register gate's registers around it, at their median place, before the
legalizer, and stands each SRAM gate just outside its macro's edge at the
clock pin, so that the gated clock has a few microns of wire. The gates stay
sinks of the core_clk tree and the builder balances through them, so a gate
is reached about 0.3 to 0.4 ns ahead of its registers or macro pin. Trees
built behind the gates made the core_clk tree 0.5 ns later still. With the
1,184 register gates of release 2.1 the legalizer spreads the crowded groups
over up to 95 um, so no gate drives more than eight registers: a gathered
row of twelve reached 0.24 ns of clock slew at ss and missed the limit of
150 ps at typical by 1.9 ps (run 48).

Each lane tree starts at its lane's clock mux. In shift the mux passes
core_clk, and the lane registers must then sit near the core registers'
mean arrival. ``flow/cts.tcl`` therefore feeds the mux's core_clk input from
the core_clk tree through a trim cell and a clkbuf_16 at the tap and one
repeater on the way to the west edge. It tries each trim cell with the tap
whose arrival suits it, and keeps the pair that leaves the lane registers
nearest the core mean in shift, measured with test_mode held at 1. The
mux2_1 passes a falling edge about 0.4 ns slower than a rising one at ss, so
the inverter that clocks the five falling-edge capture registers of a lane
hangs on the net up the lane tree that brings them nearest the rising-edge
registers in the worse of the two modes.

Each lane clock feeds only its own capture registers and the write side of
its FIFO, so its tree stays within about 150 um of the west pins. The data
are valid 2.4 ns either side of each lane clock edge, which the constraints
give as an input delay of 5.6 ns (late) and 2.4 ns (early) against the clock
at the pin, on both edges. With a half period of 8 ns, an input path delay
d, a clock insertion L at the capture register and the library's setup and
hold times:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - For 0.3 ns
   * - setup
     - 8.0 - 5.6 - 0.4 + L - d - t_setup
     - L >= d + t_setup - 1.7
   * - hold
     - 2.4 - 0.05 + d - L - t_hold
     - L <= 2.05 + d - t_hold

With d about 0.3 ns the window is 0 to about 2.3 ns of insertion, so the
capture registers stand within 50 um of their pins and the lane tree has one
or two levels. Its insertion limit of 3.0 ns is then far off. The floorplan
fences each lane's capture cells (``g_lane[N].u_capture``) in a strip 40 um
wide against the west edge, from halfway to the lane above to halfway to the
lane below, and the floorplan check measures how far the farthest one lies
from its lane's pins (46 um at present).

The north and east ports have 1.6 and 2.6 ns at 100 MHz from the pin to
their first register, and as much from the last register to the pin. The
floorplan therefore fences the registers that take such an input through
buffers and at most one logic cell, or drive such an output through buffers
alone, in a strip 60 um deep along the pins of that side, 20 um beyond the
outer pins. ``flow/floorplan.tcl`` finds them by tracing each port's net
through buffers and inverters, and through one other cell, to a register's
D pin, or from a register's output. It found 75 registers on the north side
(the register port's request, write, address, write data, cfg_ack and
cfg_rdata) and 22 on the east (the frame timer's capture register, the
playout engine's served and spaced registers, the request fields and the
answer registers). Placed by their loads, served and spaced had stood a
millimetre from pl_req and missed setup by 0.34 ns. Registers two or more
cells behind a pin stay where their other paths want them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - met1
     - rails along the rows
     - 0.48
     - 2.72
   * - met4
     - upright straps, vias to the rails
     - 1.6
     - 54.28
   * - met5
     - horizontal straps across the die, over every SRAM onto its met4 ring
     - 3.2
     - 54.4

The supply enters at the west and east ends of the met5 straps (40 for VDD
and 41 for VSS at present), where the chip grid joins the block.
``flow/power_sources.py`` writes these feed points into
``signoff/butare_jbm.sources.toml`` for the sign-off IR analysis. The east
points move with the outline, so you run ``make sources`` again once the
outline is frozen, and before any sign-off run. The limit is 3% of
1.8 V, 54 mV a rail.

.. list-table:: Static drop estimate per rail
   :header-rows: 1

   * - Part
     - Figure
   * - SRAM power, 5 x 10 mW and 5 x 7 mW
     - 85 mW
   * - Logic power (estimate until the workload is measured)
     - 20 mW
   * - Current per rail at 1.8 V
     - 58 mA
   * - One met5 strap, 2790 um x 3.2 um at 0.0285 ohm/sq
     - 24.8 ohm
   * - Spread load, 1.45 mA a strap, fed at both ends (I R / 8)
     - 4.5 mV
   * - A 10 mW SRAM mid-die, 0.8 mA into each of 7 straps (I R / 4)
     - 5.0 mV
   * - Total, met5
     - about 9.5 mV (0.53%)

The met4 straps and met1 rails carry only the current of a 54 um tile,
under 10 uA, and add well under 1 mV. The block thus uses about a fifth of
the 3%, which leaves the rest to the chip grid above it.

Scan
----

After the grid, ``flow/scan_swap.tcl`` replaces every flip-flop with its
scan twin of the same drive, ties its scan enable to scan_en and holds its
scan input on its own output. Eight chains are stitched by location after
the first global placement, each from scan_in[N] to scan_out[N], and no
chain ends on a synchronizer's first stage. The falling-edge lane registers
follow the first register of chain 0, ahead of its other rising-edge
registers, so that each shifts on the half cycle before the register behind
it. The first register itself is a rising-edge one: scan_in may arrive half
the shift period late, which would leave a falling-edge head no time (the
first sign-off run read -2.8 ns on that path). It is also a core_clk
register, so that scan_in[0] is timed against core_clk in the functional
mode and in the hand-off views. Release 1.0 had a lane 2 register there,
whose path from scan_in[0] the views could not time. Since release 2.2 a
negative-level lockup latch (``scan_lockup_0``, dlxtn) on the head's own
clock stands between the head and the first falling-edge register, so that
register takes the bit that the head held before its last rising edge and
every register shifts its own bit. The stitching stage puts such a latch
wherever a rising-edge register feeds a falling-edge one, and never makes a
spare register the head of chain 0, since the clock tree stage moves the
spares' clocks. The floorplan check counts the chains once they are
stitched.

scan_en reaches its pins (the scan registers, the spare registers and the
1,204 clock gates) through a tree of its own, built at stitching by
splitting the pins into quarters by place, down to groups of at most 16 pins
within 200 um of each other, with buf_8 above the leaves and buf_4 at them.
Each cut falls at the widest gap between neighbouring pins on either axis
where that gap exceeds 100 um, such as an SRAM row between two channels, and
else at the median along the longer side of the pins' bounding box. Median
cuts alone had left pins of the channels above and below an SRAM row in one
group, so that the core reset tree's levels crossed the row in turn and one
branch ran 4.3 mm to a register 250 um from the root. The gap cuts cost
more buffers (2,526 on scan_en and 691 on the core reset, against 1,573 and
449).
Release 2.1 cut at the medians of x and then y, down to groups of 16 however
far apart, and one leaf of the core reset tree served ten length registers
and six cfg_rdata registers 500 um north of them, from a buffer beside the
first ten. Its long wires get repeaters every 250 um, none weaker than
buf_4, since routed wires came out up to a third longer than the placement
estimate and a buf_2 on such a wire missed the 0.5 ns slew limit at ss. The
functional constraints hold scan_en at 0, which hides the tree's slew from
the timer, so each slew repair after stitching lifts that case analysis and
the hold on the tree while it runs.

The core reset net is built the same way at stitching, from the bypass mux
of the core reset synchronizer, for its 3,848 reset pins. In shift,
core_rst_n reaches every register through that mux within one period,
10.0 ns at 100 MHz, and in func the tree is timed from the synchronizer's
clock, so the tree is designed to about 8.0 ns from the pin or that clock
to the last register. The stitching stage first moves the synchronizer and
its mux to the reset pin nearest the pins' mean place, in channel C2 near
the die's centre, and roots the tree there, so that no register lies more
than about 2.7 mm of wire from the root. It also drives the core_rst_n
pin's own loads (12 in run 44), the synchronizers and their bypass muxes,
from one buffer at the pin, so that the wire from the pin to the root is
about 0.8 mm. Placement had put the synchronizer in the west channel, 1.8 mm
from the pin, and its repair had strung the pin's net into one chain, which
in the trial at 10 ns took 4.3 ns before the tree's root (run records, Trial
at 10 ns). The tree splitter and the buffer stripping follow every buffer
kind that repair uses, bufbuf included, which release 1.2's left in place on
half of the reset pins. The stitching stage then holds the reset tree as it
holds the scan enable tree, and the later stages free both only for slew
repair. The timing repairs time the tree only in func, where its bound
counts from the synchronizer's clock, and without the hold they shrank its
buffers until in shift it took 8.2 ns from its root. The repair on the
global routes may use no repeater weaker than buf_4 either, since it had
swapped the reset tree's buffers for clkbuf_1 and buf_2, which took 1.5 ns
of the latest reset path. In run 59 the latest reset pin is
reached 7.99 ns from the pin in shift, and the least recovery is +2.458 ns,
where release 2.1 had +0.304 ns (runs/16_base_layers.rst).

Shift paths run from a flop's output straight into the next scan input, so
only hold can fail there. ``flow/shift_hold.tcl`` repairs shift hold with a
margin of 0.2 ns. On the scan paths, hold from extracted wires read at most
0.18 ns below the placement estimate, and 0.08 ns below it for 99.9% of
them. The earlier margin of 0.45 ns had put a delay cell on almost every scan
path (9,950 cells, 97,700 um2), where 0.2 ns takes 342 (1,685 um2) on the
final layout.

Every input port has a buffer of its own from placement on, and every load
of a tie cell has its own tie cell, placed beside it.

Base layers for metal fixes
---------------------------

Release 2.2 leaves in the base layers what a later metal-only fix needs
(Butare-JBM specification, Base layers for metal fixes). Three stages put it
there.

- ``flow/spares.tcl``, run inside placement right after global placement,
  cuts the core into its channels and macro gaps from the macro boxes in the
  database and the keep-out of ``flow/floorplan.toml``, and lays spare groups
  along them: one line where a channel or gap is up to 300 um across and two
  where it is wider (C2, and the west and east ends of the top macro row), a
  second group in each slot of a line that holds 100 or more cells of the
  register port, parser, arrival pipeline, playout engine or lane aligner,
  and groups outside the lane capture and port register fences. The pitch
  along a line keeps every row within about 200 um of a group along
  rectilinear wires round the SRAMs. The script stops if a group would fall
  in a macro halo, the keep-out or outside the core, or if a tie net would
  take more than 16 loads. Groups are named ``spare_NNN_CELL_K``, for
  example ``spare_017_nand2_0``.
- ``flow/cts.tcl`` builds the trees without the spare registers and then
  gives each group a clock cell of its own (``spare_NNN_clock``), fed by a
  tap buffer (``spare_NNN_clock_tap``) on the nearest net two levels above
  the tree's leaf cells, so that the spare registers are as deep in the
  tree as the registers around them. A net takes at most eight taps, and
  none once it drives 16 pins, the constraints' fanout limit.
- ``flow/route.tcl`` fills every empty site with decaps before detailed
  routing and the last gaps with fill after it. The timing ECO stage takes
  the decaps out while it repairs and puts them back before it routes.

``make spare-map`` reads the placed DEF and gives the spare counts by cell,
their area, and the distance along rectilinear wires round the SRAMs from
every row to the nearest group, and draws ``doc/spare_map.png``.

.. figure:: spare_map.png

   Spare groups (blue) of release 2.2's placed layout (run 59), with the
   SRAMs grey, the keep-out corner yellow and the rectilinear distance from
   each row to its nearest group shaded from white (near) to red (200 um).

In run 59 the 123 groups leave no row farther than 184 um from a group, with
a 95th percentile of 142 um and a median of 78 um. In run 77 the 122 groups
also leave none farther than 184 um.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix on this base keeps every cell and its place, the fill and
decaps included, and changes only mcon, met1 to met4 and their vias. met5
carries only the grid and stays as it is. A fix can use the spare cells of
any group, each revision tie cell, and the spare diodes for antenna repair
of its new nets. It can't add, remove, move or resize a cell, so a fix that
needs a stronger driver uses a spare buf_4, and a fix that needs hold delay
uses a spare dlygate4sd3_1. Spare registers are already clocked, in a scan
chain and on the scan_en tree, so taking one into use means moving its D
input off the tie net and its Q output onto the new loads.

You make the fix as a script on the routed database of release 2.2, in
the same way as a functional ECO, with its own sign-off configuration that
holds the base layers (``[frozen]`` with keep base_layers). Disconnect each
used spare input from its tie net and connect the new nets, then reroute
only the touched nets and hold every other wire. The router moves
neighbouring wires and the clock trunks even when they are marked fixed, so
the wires that must stay are held by routing in a scratch session read from
the DEF, in which every held net is made special with its shapes as special
wires, and the routed nets are then spliced into the patched DEF. Run the
antenna check on the new nets, and put a spare diode on a net that breaks
it, since a net of about 100 um that climbs to met4 near its driver can
exceed the met3 ratio at an inv_1 input.

To change the revision, move each changed bit's net from the LO pin to the
HI pin of its tie cell (``u_register_port.u_revision.g_bit[N].u_tie``) or
back, one met1 connection per bit. The new ID_REVISION in
rtl/register_port.sv goes with the fix as an RTL patch, as for any ECO, so
that the RTL and the layout agree. The base sign-off took each bit as a
constant, so the read select paths that a changed bit opens were never
timed: the fix's sign-off must time them.

Metal-only ECO 2
----------------

Release 2.3 was a metal-only fix on release 2.2's routed database, which
set ID to 0x4A424D02 and added STATUS[2], the lane FIFO full flag, with 58
spare cells of 11 groups and 119 rerouted nets. Its patches (``eco/``), its
stages (flow/eco2_edit.tcl, flow/held_nets.py, flow/eco2_route.tcl and
flow/eco2_finish.tcl) and its configuration
(``signoff/butare_jbm_eco2.toml``) stay in the tree, outside make and CI,
and run at commit 01811d8, where ``make signoff`` rebuilds release 2.2,
checks it against its digest and builds the fix on it. Its run record gives
the held routing and the slew that the fix could not meet: the lane FIFOs'
pointer registers stand 70 um or more from every spare group, so their X1
outputs drove the new nets at up to 0.79 ns against the 0.5 ns limit at ss.
A spare group within about 70 um of each register that a fix may tap would
avoid it; the 200 um reach of the groups does not. Release 2.4 folds the
patches into rtl/ and builds its layout from synthesis with the stages
above.

Functional ECO 1
----------------

Release 1.2 was a functional ECO on the routed database of release 1.1,
which added 1,838 cells, removed 840 and moved none. Its patches, layout
stages and sign-off configuration stay in commit 8353431, which rebuilds
release 1.1 and then the ECO with ``make signoff``. Release 2.0 folds the
patches into rtl/ and builds its layout from synthesis with the stages
above.

What was run
------------

The outline and rows above were fixed on RTL cd6305f. Release 1.1's layout
comes from RTL c233346 and the flow of commit 5968a44, built from a clean
checkout of commit 04edfff and taken through the whole sign-off command
(run 31 in ``runs/``), which gave SIGNOFF PASS. Release 1.2's layout is the
ECO above on that database, built in run 33 from a clean checkout of commit
8353431, where release 1.1 rebuilt DEF for DEF first. The sign-off command
gave SIGNOFF PASS on both layouts in that run. On the ECO layout detailed
routing and antenna repair leave no violation, and DRC, LVS, antennas, the
IR analysis (at most 0.49% of drop on each rail), setup and hold in both
modes at ss, tt and ff, slew, equivalence with the patched RTL, gate-level
simulation, crossings and the frozen check pass, with 1,838 cells added,
840 removed and none moved. The project's own scripts pass on that layout,
with the starting utilization at 45.75% against 46%, and
the pending list was empty.

Release 2.0's layout comes from the stages above with the speed grade's
constraints, built in run 44 from a clean checkout of commit a741ea0, and
the sign-off command gave SIGNOFF PASS on it. Detailed routing and antenna
repair leave no violation, and DRC, LVS, antennas, the IR analysis (at
most 0.55% of drop on each rail), setup and hold in both modes at ss, tt
and ff, slew, equivalence with the RTL, gate-level simulation and
crossings pass. The project's own scripts pass on that layout, with the
starting utilization at 45.81% against 46%. Release 2.1's layout comes
from the same stages with the clock gates, built in run 51 from a clean
checkout of commit 7973091, and release 2.2's, with the spare groups, the
revision cells, the decaps and the lockup latch, in run 59 from a clean
checkout of commit 69306a4. The sign-off command gave SIGNOFF PASS on run
59's layout under the speed grade's limits and under the block's own, with
detailed routing and antenna repair leaving no violation, DRC and LVS
passing with the spares and decaps, at most 0.40% of drop on each rail and
the starting utilization at 45.91% with the spares. In run 59 the timing
ECO stage found nothing to mend, so its branch that takes the decaps out
and puts them back did not run on release 2.2's layout.

Release 2.4's layout comes from the stages above with the changes of its
run record (port registers one cell behind an input fenced, tree cuts at
SRAM rows, spare clock taps kept off full nets and trimmed with their clock
cells, clusters of 150 um and buffered output ports), built in run 77 from a
clean checkout of commit 01c8a75. The sign-off command gave SIGNOFF PASS on
it under both sets of limits, with DRC and LVS passing, at most 0.40% of
drop on each rail, and the project's own scripts passing with the starting
utilization at 45.91%. Its timing ECO stage also found nothing to mend.
The SRAM views are typical only, so every figure that involves a macro arc is an estimate.
