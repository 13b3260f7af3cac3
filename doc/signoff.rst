Butare-JBM sign-off
===================

Butare-JBM is signed off as one flat block. The installed ``signoff``
command judges the design, the testbench, the netlists and the routed layout
against ``signoff/butare_jbm.toml``, in the functional and the scan shift
mode, at the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners and at the
typical one. A few targets of the specification are not measured by the
command, and the project's own scripts in ``scripts/`` check those. The
block is signed off when one run of the command ends in SIGNOFF PASS and
every own script passes on the same layout.

Running the sign-off
--------------------

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the
command and then the own scripts. You can also run the parts alone from the
project root:

.. code-block:: sh

   signoff run signoff/butare_jbm.toml     # every check of the command
   make signoff-scripts                    # the four own scripts below
   make scripts-selftest                   # each own script on its bad case

The command writes ``build/signoff/butare_jbm/report.json`` and the logs of
each tool. The own scripts work in ``build/scripts``. Each prints its
progress and one PASS or FAIL line per item, ends with a PASS or FAIL
verdict and exits non-zero on a failure. A script that cannot run, for
example because its layout or netlist is missing, fails as well. Every miss
that stays open is listed in ``signoff/pending`` with its figure.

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
     - every bit intact after the chain's latency
   * - ``make clock-tree``
     - ``clock_tree.py``, ``timing_figures.tcl``
     - skew and insertion of every clock at both corners, on the routed
       layout with extracted parasitics
     - core_clk 0.7 ns and 3.5 ns, each rx_lclkN 0.5 ns and 3.0 ns
   * - ``make lane-table``
     - ``lane_table.py``, ``timing_figures.tcl``
     - setup and hold slack of every lane capture register at both corners,
       written to ``runs/lane_table.rst``
     - 0.3 ns on either side
   * - ``make outline``
     - ``outline.py``
     - die kept at the outline fixed at RTL freeze, core aspect, utilization
       at the floorplan
     - 1.25:1 within 0.02, 46% within 0.5 points
   * - ``make xcheck``
     - testbench make include in ``tools/``
     - four-state simulation in which no control output is unknown after
       reset
     - no unknown control output

The Makefile names the final layout, DEF and netlist in ``SIGNOFF_DB``,
``SIGNOFF_DEF`` and ``SIGNOFF_NETLIST`` before it includes
``scripts/scripts.mk``. ``SCAN_NETLIST`` defaults to the final netlist, and
``FROZEN_OUTLINE`` holds the die size fixed at RTL freeze. Every script runs
its tools with four threads.

Scan shift
~~~~~~~~~~

The script traces each chain in the netlist from scan_in[N] through the
scan inputs (SCD) of its flops to scan_out[N], through any buffers and
inverters, and fails on a fork, a loop, a wrong end, a flop left out of
every chain, or a flop whose clock does not come from core_clk in test mode.
It then simulates the netlist with the kit's cell models in four states and
zero delay, from an unknown start, with test_mode and scan_en at 1,
core_rst_n held high and core_clk at 25 MHz. The lane clocks run at their
own rate, so a clock mux that passes them breaks the chain. A random pattern
of 256 bits and more is shifted through all chains at once, first with
rx_rst_n high and then with rx_rst_n held low. Every bit must arrive
intact, and exactly after the chain's latency, so an unknown bit, a lost
flop or an extra flop fails.

The latency is the chain's length in flops, less one where the chain holds
falling-edge lane registers. Chain 0 starts with one rising-edge register,
and the falling-edge registers behind it take each bit at the falling edge
and hand it to the next rising-edge register half a cycle later, so together
they shift in one cycle fewer than their count.
``build/scripts/scan/chains.txt`` lists each chain's flops in order with
their edges.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

``timing_figures.tcl`` reads the layout in one session for each corner with
the functional constraints and propagated clocks. It takes the parasitics
from the sign-off run (``build/signoff/butare_jbm/parasitics``) when they
are newer than the layout, and otherwise extracts them with the kit's
maximum (ss) or minimum (ff) RC rules. A layout without routing only gets
placement estimates, and both timing scripts then fail. The insertion of a
clock is the latest arrival at any of its register and macro clock pins,
and its skew is the spread of those arrivals. The arrivals are taken
without the 5% derates, because the skew judges the tree's balance and the
command's timing already derates every path. Registers that the case
analysis moves to another clock, such as the lane registers in test mode,
are left out of that clock.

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
floorplan, before taps. The aspect and utilization targets are read from
``flow/floorplan.toml``.

Flat timing across a hierarchy
------------------------------

Butare-JBM has no hardened partitions, and the command already times the
whole flat layout in one session per mode and corner. There is no
hierarchy to time across, so this block needs no script for it.

Self-test
---------

``make scripts-selftest`` runs each script on a bad input in
``tests/cases`` and passes only if the script fails there on the expected
item.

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
     - ``clock_skew/``, clock figures with 0.62 ns of skew on rx_lclk2
     - rx_lclk2 skew at ss
   * - ``lane_table.py``
     - ``lane_hold/``, lane 1 figures with 0.21 ns of hold slack on
       fall_start at ff
     - lane 1 fall_start at ff
   * - ``outline.py``
     - ``outline_square.def``, a square core
     - aspect

What was run
------------

The scripts were last run on the final layout of run 15 (Butare-JBM run
record "Shift mode closure"), built by the flow at commit 0b1cc24 from the
frozen RTL, with parasitics extracted by the timing script itself. Every bad
case of the self-test failed on its expected item.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - PASS on the final netlist. Eight chains of 1,220 to 1,222 flops hold
       all 9,774 scan flops. Chain 0 starts with a rising-edge register,
       then the 20 falling-edge lane registers, and shifts in 1,221 cycles,
       the others in their length. Every bit arrived intact with rx_rst_n
       high and with it low.
   * - clock skew and insertion
     - FAIL. core_clk has 0.569 ns of skew but 3.529 ns of insertion at ss,
       at u_payload0's clock pin, against 3.5 ns. The lane clocks have at
       most 0.416 ns of skew and 1.854 ns of insertion at ss. The miss is
       listed in signoff/pending.
   * - lane table
     - PASS. The least setup slack is 2.156 ns and the least hold slack
       1.254 ns over all lanes, registers and both corners.
       ``runs/lane_table.rst`` holds the table.
   * - outline
     - PASS. The die is 2783.92 x 2233.12 um as fixed at RTL freeze, the
       core is 1.249:1 and the floorplan uses 45.97% of it.

The first run on the final netlist failed chain 0 on every bit, because the
trace took an inverting buffer (bufinv) for a plain one and so expected the
chain inverted. The trace now counts it as an inverter.
