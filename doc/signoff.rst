Butare-JBM sign-off
===================

Butare-JBM is signed off as one flat block. The installed ``signoff``
command judges the design, the testbench, the netlists and the routed layout
in the functional and the scan shift mode, at the slow (ss_100C_1v60) and
fast (ff_n40C_1v95) corners and at the typical one. The layout is judged
under two configurations. ``signoff/butare_jbm_100mhz.toml`` holds
the 100 MHz speed grade's limits, the block's with core_clk at 10.0 ns in
func, 10.0 ns as the longest set_max_delay and a goal of at most 150 mW on
the workload's power. ``signoff/butare_jbm.toml`` holds the block's own
limits, whose 13.333 ns is the longest core_clk period allowed, so the same
layout and constraints at 10 ns serve both. Both include
``signoff/butare_jbm.layout.toml``, which names the layout, its modes and
its listed cases. Release 2.2 was signed off under both, releases 2.0 and
2.1 under the speed grade alone, and releases 1.0 to 1.2 under the block's
limits at 75 MHz. Release 2.3, the metal-only ECO 2 on release 2.2's routed
database, was judged under ``signoff/butare_jbm_eco2.toml``, which holds the
speed grade's limits under the ECO's own name and a ``[frozen]`` table
against release 2.2's final DEF. That configuration, with the ECO's
patches, stages and mask comparison (``make eco-masks``), stays in the tree
outside make and CI and runs at commit 01811d8. The
command does not measure a few targets of the specification, and the
project's scripts in ``scripts/`` check those. The block is signed off when
one run of the command under each configuration ends in SIGNOFF PASS and
each of those scripts passes on the same layout.

Running the sign-off
--------------------

``make signoff`` builds the layout from a clean checkout to GDS, runs the
command under both configurations side by side, each logged in
``build/signoff-NAME.log``, and then the project's scripts on the same
layout (``make signoff-scripts``). Never run three whole sign-off runs side
by side: three ran out of memory in the routing check. The configurations'
bench runs the twelve runs of the testbench at 10 ns, its extra bench the
silences run for coverage and mutants, and its faults check plants the
register port's test fault, the lane FIFO full flag's and the sub-window
slot's (``tests/faults/``), which the read_after_request, resets and
recenter runs must catch. You can also run the parts alone from the project root:

.. code-block:: sh

   signoff run signoff/butare_jbm_100mhz.toml  # every check of the command on the final layout
   signoff run signoff/butare_jbm.toml         # the same under the block's own limits
   make signoff-scripts                        # the project's scripts below, on the same layout
   make scripts-selftest                       # each script on its bad cases
   make xcheck-selftest                        # the four-state check on its bad cases

The command writes ``build/signoff/NAME/report.json`` and the logs of
each tool. The project's scripts work in ``build/scripts``. Each prints its
progress and one PASS or FAIL line per item, ends with a PASS or FAIL
verdict and exits non-zero on a failure. A script that cannot run, for
example because its layout or netlist is missing, fails as well. Every miss
that stays open is listed in ``tb/pending`` with its figure.

What the command checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - function
     - design description, testbench on the RTL, on the synthesized and the
       final netlist, line and branch coverage, mutants
   * - logic
     - size, netlist structure, clock-domain crossings, equivalence of the
       final netlist with the synthesized one and with the RTL
   * - timing
     - setup and hold in both modes at both corners with extracted
       parasitics and 5% derates, port budgets and skew at the port
       registers, clock slew, slew, capacitance and fanout, the constraints
       and their exceptions
   * - layout
     - placement and taps, macros, supply connections, antennas, power and
       static IR drop, routing
   * - decks
     - DRC and LVS

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
     - Limit
   * - ``make scan-shift``
     - ``scan_shift.py``
     - a pattern through each of the eight chains on the stitched netlist,
       with rx_rst_n high and then held low
     - every bit intact after as many cycles as the chain has flops
   * - ``make clock-tree``
     - ``clock_tree.py``, ``timing_figures.tcl``
     - skew and insertion of every clock in the functional and the shift
       mode at both corners, on the routed layout
     - core_clk 0.7 ns and 3.5 ns in both modes, each rx_lclkN 0.5 ns and
       3.0 ns
   * - ``make lane-table``
     - ``lane_table.py``, ``timing_figures.tcl``
     - setup and hold slack of every lane capture register at both corners,
       written to ``runs/lane_table.rst``
     - 0.3 ns on either side
   * - ``make outline``
     - ``outline.py``
     - die kept at the outline fixed at RTL freeze, core aspect, utilization
       at the floorplan with the spare groups
     - 1.25:1 within 0.02, 46% at most and within 0.5 points
   * - ``make spare-map``
     - ``spare_map.py``
     - spare groups of the placed layout: mix, place, and the distance from
       every row to the nearest group
     - 200 um
   * - ``make xcheck``, ``make xcheck-netlist``
     - ``tb/xcheck_tb.sv``
     - four-state simulation of the RTL and of the final netlist after
       reset, with register accesses and playout requests
     - no unknown control output, every request answered
   * - ``make sram-clock-check``
     - ``tb/sram_clock_check.sv``
     - every SRAM port clock against its gate's rule, and every port 0
       write against the row that port 1 holds, in the runs workload,
       linerate, pages, disable_walk and resets on the RTL (in CI)
     - no clock edge outside the rule or missing, no row collision

The Makefile names the final layout, DEF and netlist in ``SIGNOFF_DB``,
``SIGNOFF_DEF`` and ``SIGNOFF_NETLIST`` before it includes
``scripts/scripts.mk``. ``SCAN_NETLIST`` defaults to the final netlist, and
``FROZEN_OUTLINE`` holds the die size fixed at RTL freeze. Every script runs
its tools with four threads, in ``build/scripts``, and reads the
parasitics that the sign-off run wrote.

Scan shift
~~~~~~~~~~

The script traces each chain in the netlist from scan_in[N] through the
scan inputs (SCD) of its flops to scan_out[N], through any buffers,
inverters and lockup latches, and fails on a fork, a loop, a wrong end, a
flop left out of every chain, a flop or latch whose clock does not come from
core_clk in test mode, a latch that is open while the clock is high, and a
rising-edge flop that feeds a falling-edge one with no lockup latch between.
It then simulates the netlist with the PDK's cell models in four states and
zero delay, from an unknown start, with test_mode and scan_en at 1,
core_rst_n held high and core_clk at 25 MHz. Each lockup latch is simulated
with a model of its own that delays Q by 0.1 ns, since in zero delay the
latch's opening edge races the falling-edge flop's capture. The lane clocks
run at their own rate, so a clock mux that passes them breaks the chain. A
random pattern of 256 bits and more is shifted through all chains at once,
first with rx_rst_n high and then with rx_rst_n held low. Every bit must
arrive intact after exactly as many cycles as the chain has flops, so an
unknown bit, a lost or shared position or an extra flop fails.

On release 2.1's final netlist (run 51), whose chain 0 has no lockup latch,
the check fails as it must: the head and the first falling-edge lane
register always hold the same bit, and the pattern arrives after 1,323
cycles for 1,324 registers.

.. code-block:: text

   FAIL chain 0 rx_rst_n high: 133 of 258 bits wrong after 1324 cycles, first at cycle 1325 (expected 0, saw 1), the pattern arrives after 1323 cycles
   scan shift: chain 0: 1324 registers, 0 latches, expected 1324 cycles, measured 1323 (rx_rst_n high) and 1323 (rx_rst_n low)

``build/scripts/scan/chains.txt`` lists each chain's scan ports, its length
and its flops in order with their edges and lockup latches, for the chip's
pattern generation. It is written only when the check passes.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

``timing_figures.tcl`` reads the layout in one session for each mode and
corner, four in all, with that mode's constraints and propagated clocks. It
takes the parasitics from the sign-off run
(``build/signoff/butare_jbm/parasitics``) when they are newer than the
layout, and otherwise extracts them with the PDK's maximum (ss) or minimum
(ff) RC rules. A layout without routing only gets placement estimates, and
both timing scripts then fail. The insertion of a clock is the latest
arrival at any of its register and macro clock pins, and its skew is the
spread of those arrivals. The clock pins of the 1,204 clock gates are not
counted, and the arrival at a gated register or SRAM clock pin includes its
gate. The arrivals are taken without the 5% derates, because the skew judges
the tree's balance and the command's timing already derates every path.

In the functional mode each lane's registers are on its rx_lclkN, and the
case analysis takes them off core_clk. In shift mode test_mode is 1, so
core_clk reaches every register and SRAM clock pin (10,566 in all) and is
held to the same limits. A falling-edge register is measured from the
falling edge of its clock. The script finds it by counting the inverters
between the clock pin and the port, and at a lane clock mux it follows the
input that carries the register's clock (A0 in the functional mode, A1 in
shift). The check fails on a clock pin that no clock reaches, on a clock
that has no limit in its mode and on a missing lane clock.

``make clock-tree`` ends with a table of every clock in both modes at both
corners, which it also writes to ``build/scripts/clock_tree.rst``. The
table can be quoted as it stands.

The command's skew figure
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command also reports one ``clock_skew_ns`` figure in
``report.json``, the largest spread of arrivals at register clock pins over
every clock, mode and corner. It does not judge it against a limit. In run
51 it reads 0.382 ns, and in run 44 it read 0.536 ns.

The project's clock script reads core_clk in shift mode at ss, with the
same parasitics, as 0.383 ns of skew in run 51, from a playout engine
register (``u_playout_engine.bank2_byte_4[3]``, 2.684 ns) to a lane 1 FIFO
entry (``g_lane[1].u_fifo.entries[2][3]``, 3.067 ns), within the limits of
0.7 ns and 3.5 ns. The two figures agree within 1 ps. The script also
counts the 20 SRAM clock pins (10,607 pins against the command's 10,587
registers). In the functional mode the lane registers are on their own
clocks, and the script reads 0.345 ns of skew on core_clk at ss, from the
same playout register to u_window0's port 1 clock pin (3.030 ns), behind its
gate. In run 44 the shift figure was 0.535 ns, from a lane 2 capture
register to a gated desired-delay register, since core_clk reaches the
lane trees through the lane clock muxes.

Lane table
~~~~~~~~~~

For each lane and each rising-edge and falling-edge register of rx_dataN
and rx_ctlN, the table gives the clock insertion, the late and the early
data arrival, and the setup and hold slack at both corners. An arrival is
counted from the lane clock edge that launched the data at the pin, so it
contains the input delay of the constraints (5.6 ns late and 2.4 ns early).
``make lane-table`` regenerates ``runs/lane_table.rst`` from the layout
in ``SIGNOFF_DB``, and the script fails where any slack is below 0.3 ns or a
register has no timed path.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The script reads the die and the rows of the final DEF and of the floorplan
DEF. The die must equal the floorplan's and ``FROZEN_OUTLINE``, and the
check fails while no frozen outline is given. The core is the extent of the
rows. Utilization is the area of the cells and macros over the core at the
floorplan, before taps, with the spare groups that placement adds, and must
lie between half a point under the target and the target. The aspect and
utilization targets are read from ``flow/floorplan.toml``.

Spare map
~~~~~~~~~

``make spare-map`` reads the placed DEF and finds the spare groups by name
(``spare_NNN_CELL_K``). It fails when there is none, when a group's mix of
cell kinds differs from another's, when a group overlaps a macro or the
keep-out corner, and when a row lies farther than 200 um from every group.
The distance runs along rectilinear wires round the SRAMs, on a 2 um grid,
from samples every 4 um along every row outside the macros and the keep-out.
It prints the counts and area by cell and draws the map. Given the table of
a metal-only fix (``SPARE_USED``), it also counts the spares used and left
by cell and draws the groups that the fix uses in green.

Mask comparison
~~~~~~~~~~~~~~~

Release 2.3's ``make eco-masks`` (at commit 01811d8) flattens release
2.2's GDS and the ECO's and compares
every drawing layer of the kit from nwell to met5, merged, by their
exclusive or. It prints each layer's area before and after and the area that
differs, and fails when a layer other than mcon, met1 to met4 and via to
via3 differs. Pin and label layers are not compared. ``make
eco-masks-selftest`` compares met3 and met5 with met3 left out of the
allowed layers, and must fail on met3.

Flat timing across a hierarchy
------------------------------

Butare-JBM has no hardened partitions, and the command already times the
whole flat layout in one session per mode and corner. There is no
hierarchy to time across, so this block needs no script for it.

Four-state check
----------------

``tb/xcheck_tb.sv`` holds both resets for 16 core cycles, releases rx_rst_n
and then core_rst_n, reads and writes a register, and sends eight playout
requests, with the lane clocks running and no lane traffic. From the first
cycle after core_rst_n rises it samples the control outputs in the middle
of every cycle. It fails when any of them is unknown, when a register
access goes unacknowledged or when a playout request goes unanswered.

.. list-table::
   :header-rows: 1

   * - Output
     - Judged
   * - pl_valid, pl_underrun, cfg_ack
     - never unknown
   * - cfg_ack
     - 3 acknowledges for 3 accesses
   * - pl_valid
     - 8 answers for 8 requests
   * - pl_data, cfg_rdata
     - not judged, data qualified by pl_valid and cfg_ack
   * - scan_out
     - not judged

scan_out is left out because in the stitched netlist each bit is the last
flop of a chain, and six of those flops hold data without a reset. In
functional operation scan_out carries no information. With it included the
netlist run fails on scan_out alone.

``make xcheck`` runs the RTL with the PDK's SRAM models. ``make
xcheck-netlist`` runs the final netlist (``SIGNOFF_NETLIST``) with the same
gate-level set-up as the scan shift simulation, which uses the PDK's cell
models in zero delay from an unknown start. Each run takes about a second.

Self-test
---------

Before you trust a change to one of these scripts, run ``make
scripts-selftest``. It runs each script on a bad input in ``tests/cases``
and passes only if the script fails there on the expected items. ``make
xcheck-selftest`` does the same for the four-state check.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Expected failure
   * - ``scan_shift.py``
     - ``scan_lane_reset.v``, eight short chains in which one synchronizer
       flop keeps rx_rst_n as its reset in test mode
     - chain 5 with rx_rst_n low
   * - ``clock_tree.py``
     - ``clock_skew/``, clock figures by mode and corner with 0.62 ns of
       skew on rx_lclk2 at ss, estimated parasitics and a missing lane clock
       at ff, 0.85 ns of skew and 3.99 ns of insertion on core_clk in shift
       at ss with a clock pin that no clock reaches and a lane clock left
       on, and no shift figures at ff
     - each of these items
   * - ``lane_table.py``
     - ``lane_hold/``, lane 1 figures with 0.21 ns of hold slack on
       fall_start at ff
     - lane 1 fall_start at ff
   * - ``outline.py``
     - ``outline_square.def``, a square core
     - aspect
   * - ``spare_map.py``
     - ``outline_square.def``, a layout with no spare groups
     - no spare groups
   * - ``spare_map.py``
     - ``spares_far_row.def``, groups of uneven mix that leave a row
       1,022 um from the nearest group
     - group mix, reach
   * - ``xcheck_tb.sv``
     - ``xcheck_unreset.sv``, a stand-in whose outputs come from registers
       without reset
     - unknown control outputs
   * - ``xcheck_tb.sv``
     - ``xcheck_silent.sv``, a stand-in that never answers
     - 0 of 3 accesses and 0 of 8 requests answered
   * - ``xcheck_tb.sv``
     - ``xcheck_unreset_netlist.v``, a gate-level stand-in with an unreset
       underrun flag, run as the final netlist is
     - pl_underrun unknown
   * - ``power_breakdown.py``
     - ``power_short_line.tsv``, a power table with a short line
     - the line's field count
   * - ``timing_correlation.py``
     - ``correlation_empty.tsv``, a table with no endpoint
     - no endpoints
   * - ``sram_clock_check.sv``
     - ``sram_gate_open.sv``, wrappers whose port 0 gate is held open, and
       ``sram_read_row_open.sv``, wrappers whose port 1 gate opens with
       port 1's select alone (``make sram-clock-check-selftest``)
     - a port 0 clock without select, and a row collision

CI runs both self-tests and ``make xcheck`` on every landing. They take
about 3 s on an empty build folder.

What was run
------------

The last whole run is run 77 of ``runs/runs.csv``, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 01c8a75 with an
empty build folder, on release 2.4's layout. It gave SIGNOFF PASS under
both configurations, 30 checks passed each with the lock compared, and
every project script passed on the same layout with no pending item for
either configuration.
The run record Functional mends (release 2.4) gives the figures and the
runs before it: run 75 failed the electrical check on unbuffered output
ports, and run 76 passed the command but failed the clock script's skew.
The release runs (``--release``) were not run for release 2.4.

Release 2.3's last whole run was run 65, at commit 8a9b729, which rebuilt
release 2.2 and built the metal-only ECO on it. Its ECO configuration gave
SIGNOFF OPEN (run 67) with the slew at ss of the fix's new nets open, and
its release run (run 68) failed on that item, so release 2.3 was never
signed off. The run record Metal-only ECO 2 (release 2.3) gives the
figures.

Release 2.2's last whole run is run 59. ``make signoff
SIGNOFF_ARGS=--record`` built the layout from a clean checkout of commit
69306a4 with an empty build folder, in a checkout that could see the
project's lock. The command ran under ``signoff/butare_jbm_100mhz.toml`` and
``signoff/butare_jbm.toml`` side by side on that layout, and each ended in
SIGNOFF PASS with 30 checks passed, the lock compared, and frozen, rebuilt,
levels and record not applicable, since that run wrote the record. The goals
check passed with power_mw at 138.54 mW against at most 150 under the speed
grade. Runs 60 and 61, the release runs under both
configurations on the same layout at commit 09bde23, which holds the record,
each ended in SIGNOFF PASS with the release bars, 31 checks passed, the
lock compared and the recorded figures within their bounds.

Setup slack at ss is 0.316 ns in func and 1.296 ns in shift, and hold slack
at ff 0.111 ns in func and 0.145 ns in shift. DRC and LVS passed with the
spares and decaps, with the SRAMs as black boxes, and metal density was not
checked. The rtl check passed with one compare point
(``u_arrival_pipeline.expected_product[9]``) resting on random cycles rather
than a proof. The equiv and rtl checks compare with scan_en at 0 and leave
the scan outputs out, which the scan shift script covers. The mutants check
caught 30 of 30 and 20 of 20 in control with the silences run, and 96.7%
and 95.0% with the twelve runs alone, which is what binds at a release. It
set mutant 23, which holds u_link's port 1 select on and so its gate open,
aside by its rule for a RAM's idle pins, without proof. The SRAM clock check
fails on a gate held open (Self-test).

The scripts then ran on the same layout with that run's parasitics, the
scan shift and the four-state check on its final netlist. Every script
passed, and the pending list was empty. The SRAM clock check runs on the
RTL and is not part of ``make signoff``. It passed in CI, as did the
self-tests.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - PASS. Eight chains hold all 10,833 scan flops, the 246 spare ones
       among them. Chains 0 to 6 have 1,355 flops and chain 7 has 1,348.
       Chain 0 starts with a rising-edge core_clk register, then a lockup
       latch and the 20 falling-edge lane registers, and shifts in 1,355
       cycles. Every chain shifted in as many cycles as it has flops, and
       every bit arrived intact with rx_rst_n high and with it low, in
       3,226 shift cycles at 40 ns.
   * - clock skew and insertion
     - PASS. In both modes core_clk has 0.531 ns of skew and 3.064 ns of
       insertion at ss. At ff it has 0.206 ns and 1.191 ns in the
       functional mode and 0.242 ns and 1.191 ns in shift. The lane clocks
       have at most 0.195 ns of skew and 1.722 ns of insertion.
   * - lane table
     - PASS. The least setup slack is 2.175 ns (lane 1) and the least hold
       slack 1.161 ns (lane 2) over all lanes, registers and both corners.
   * - outline
     - PASS. The die is 2783.92 x 2233.12 um as fixed at RTL freeze, the
       core is 1.249:1 and the floorplan with the spare groups uses 45.91%
       of the core against at most 46%.
   * - spare map
     - PASS. 123 groups of the same 17 cells, none in a macro or the
       keep-out, and no row farther than 184 um from a group (95th
       percentile 142 um).
   * - four-state check
     - PASS on the RTL and on the final netlist. No control output was
       unknown in 500 cycles, and 3 of 3 accesses and 8 of 8 requests were
       answered.

The clock script printed:

.. code-block:: text

   ========  =====  ============  =====  =========  =====  ==============  =====  ======
   Clock     Mode   Corner        Pins   Skew (ns)  Limit  Insertion (ns)  Limit  Result
   ========  =====  ============  =====  =========  =====  ==============  =====  ======
   core_clk  func   ss_100C_1v60  10406  0.531      0.7    3.064           3.5    pass
   rx_lclk0  func   ss_100C_1v60  112    0.195      0.5    1.562           3.0    pass
   rx_lclk1  func   ss_100C_1v60  112    0.042      0.5    1.722           3.0    pass
   rx_lclk2  func   ss_100C_1v60  112    0.166      0.5    1.553           3.0    pass
   rx_lclk3  func   ss_100C_1v60  112    0.065      0.5    1.535           3.0    pass
   core_clk  func   ff_n40C_1v95  10406  0.206      0.7    1.191           3.5    pass
   rx_lclk0  func   ff_n40C_1v95  112    0.026      0.5    0.525           3.0    pass
   rx_lclk1  func   ff_n40C_1v95  112    0.081      0.5    0.636           3.0    pass
   rx_lclk2  func   ff_n40C_1v95  112    0.043      0.5    0.537           3.0    pass
   rx_lclk3  func   ff_n40C_1v95  112    0.124      0.5    0.588           3.0    pass
   core_clk  shift  ss_100C_1v60  10854  0.531      0.7    3.064           3.5    pass
   core_clk  shift  ff_n40C_1v95  10854  0.242      0.7    1.191           3.5    pass
   ========  =====  ============  =====  =========  =====  ==============  =====  ======

The latest core_clk pin at ss is a desired-delay register
(``u_circuit_table.g_circuit[206].g_desired[0].bits[2]``) in both modes, and
the earliest a spare register behind its own clock cell. The run record
Base layers for metal-only fixes (release 2.2), Sign-off, sets these figures
against release 2.1's run 51, the record Power recovery at 100 MHz (release
2.1) sets run 51's against release 2.0's run 44, and the records Functional
ECO 1 (release 1.2) and Release 1.1 give them for releases 1.2 and 1.1 at
75 MHz.
