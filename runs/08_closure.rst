Closure of the final layout
===========================

Run 16 was a whole sign-off run (``make signoff`` from an empty build
folder, with ``--record``) on the layout of run 15, which the clean build
reproduced exactly. It passed every check but the two open electrical items
and the record, for which no figures had been committed. DRC (0 after
55 minutes), LVS, antennas, IR drop (0.49%), power (172.4 mW), equivalence,
gate-level simulation, crossings, coverage and mutants were judged on that
layout for the first time::

    FAIL  electrical   slew/func/ss_100C_1v60: 15 pins over; worst max_length26232/A 0.5793 ns (at most 0.5)
    FAIL  electrical   port_buffers: 5 ports meet logic with no buffer or pad between: rx_ctl1, rx_data1[0..3]
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL butare_jbm (not signed off): 28 passed; failed: record; open: electrical

The own clock script, now in both modes, read core_clk insertion of
3.733 ns at ``u_payload0.u_macro/clk0`` in func and 0.848 ns of skew and
3.987 ns of insertion in shift at ss, all with the sign-off parasitics.

Runs 17 to 23 were quick runs of the sign-off command's slack, electrical,
clocks and structure checks, each on a new layout, with the own clock script
beside them. Each mended the misses of the one before at their cause.

Slew on the scan enable tree
----------------------------

The 15 pins sat on repeaters that the stitching stage's repair put on the
tree's long wires: buf_1 and buf_2 cells, sized for the placement estimate,
drove routed wires of up to 327 um where the estimate had 250. The flow
never saw the misses, because the functional constraints hold scan_en at 0
and the timer then reports no slew on the tree, and the tree was held
against later repair. The repair at stitching now takes no repeater weaker
than buf_4, and the repairs at global route and in the ECO stage lift the
case analysis and the hold on the tree while they run. Run 17 had no slew
miss on the tree.

Runs 17 and 18 then showed a lane clock mux input at 0.502 ns and two logic
pins at 0.5006 ns. Global route's repair now keeps a slew margin of 10%.
Run 19 showed a tie cell's constant that the repair after placement had
carried 1.5 mm across the die through inverters (0.669 ns): the timer takes
a tie cell's output as a constant and saw no slew there. Every tie-cell load
now gets a tie cell of its own before global placement.

Port buffers
------------

No stage put a buffer on the input ports. The only cells between a port and
its logic were the hold repair's delay cells, which lane 1 happened to need
on one of its two capture registers only. Placement now runs
``buffer_ports -inputs`` (63 buf_1 cells on the final layout), and run 17 passed the check.

core_clk insertion
------------------

The SRAM clock pins had been taken off the tree before it was built and
hung afterwards on a clkinv_16 leaf beside the nearest register that shared
their pre-tree net. For ``u_payload0.u_macro/clk0`` that register was
1,134 um away, and the leaf's wire made that pin 0.4 ns later than any
register. The pins now stay sinks of the tree, and the builder balances
them with the registers. At the placement estimate the SRAM pins then lay
between 2.86 and 3.08 ns, against 2.80 to 3.45 ns before. Leaves of 16
sinks, tried at the same time, made the tree 0.3 ns later and were dropped.

Skew in shift
-------------

In shift each lane tree hangs on core_clk through its clock mux. The mux2_1
passes a falling edge 0.74 ns after its input at ss and a rising one after
0.32 ns, so the five falling-edge capture registers of each lane trailed the
rest by about 0.4 ns in both modes. The tap that fed the mux from the core
tree had been picked for the rising-edge registers only, and its wire left
a slow edge at the mux input, which stretched the fall further (0.90 ns).
``flow/cts.tcl`` now

- feeds each mux from the core_clk tree through a trim cell and a clkbuf_16
  at the tap and one repeater on the way, trying each trim cell with its
  best tap and keeping the pair that leaves the lane registers nearest the
  core mean in shift (measured with test_mode held at 1),
- hangs the inverter of the falling-edge registers on the net up the lane
  tree that brings them nearest the rising-edge registers in the worse of
  the two modes.

A tap of the tree's root net with a 2 mm wire to the mux broke the slew
limit in run 22 (0.615 ns), and a second repeater made the lanes late, so
the tap may now also be the core_clk port's own net, with one repeater.

Shift reset timing
------------------

Runs 20 to 23 read shift-mode timing from core_rst_n to the registers'
reset pins at +0.295, -0.110, +0.242 and +0.008 ns at ss. In shift the port
reaches every register through the reset bypass within one period, and the
repair after placement had strung the core reset net into a chain of about
55 buffers::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_circuit_table.g_circuit[100].length_row[1]$_DFFE_PP0P_
     ... 55 buffers ...
    slack (MET) 0.0075

Stitching now strips those buffers and builds the net as a tree from the
bypass mux, the same way as the scan enable tree (340 buffers for 3,840
pins). With the flow's own extraction the path went from -0.14 ns to
+1.63 ns.

Area spent on shift hold
------------------------

The shift hold repair took a margin of 0.45 ns, set while the lane pins'
shift hold paths were failing. Those paths have been out of shift timing
since run 14. On the layout of run 15, the hold slack of the 9,774 scan
paths read from the placement estimate and from the sign-off parasitics
differed by at most 0.18 ns (0.08 ns for 99.9% of them, 0.0 at the median).
The margin is now 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Shift hold margin
     - Delay cells added
     - Area added (um2)
     - Cell area after routing (um2)
   * - 0.45 ns (run 16)
     - 9,950
     - 97,671
     - 762,302
   * - 0.2 ns (run 24)
     - 274
     - 1,393
     - 700,524

The sub-window alias
--------------------

The testbench showed that the 3-bit sub-window tag's alias slipped streams
(design review X1), so the RTL changed at ce54940: each circuit has a
silence count that clears all four sub-windows after four sub-windows or
more. That added 3,803 cells and 33,947 um2 of cell area (44,061 cells).
In the outline fixed at RTL freeze the starting utilization is now 46.50%,
against the specification's 46% held to within 0.5 points by the floorplan
and outline checks. The die cannot grow, since the outline is part of the
locked limits. Three other forms of the count, each a well-founded way to
a smaller netlist, all synthesized larger: without a reset, since a count
is read only while its circuit is active (+3,460 um2), reset to zero
(+3,769 um2), and cleared through one shared 8-to-256 decode (+312 um2).
The item stays open in ``signoff/pending`` with the figure of the committed
form.

The final run
-------------

Run 24 built the layout from a clean checkout of commit 8915735 with an
empty build folder (``make signoff SIGNOFF_ARGS=--record``), then ran the
sign-off command and the project's scripts on it. A first attempt at that
run was stopped after an earlier, abandoned run of the command kept writing
into the same folder (SIGNOFF ERROR, "holds files that signoff did not
write"). The second attempt ran the command on the same built layout::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2914 s
    PASS  goals        7 of 7 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS butare_jbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    own sign-off scripts PASS but for the open items of signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 24
   * - Setup slack at ss, func / shift (ns)
     - 1.139 / 1.058
     - 0.804 / 1.798
   * - Hold slack at ff, func / shift (ns)
     - 0.098 / 0.282
     - 0.088 / 0.124
   * - Slew misses at ss
     - 15 pins, 0.579 ns
     - none
   * - Ports without a buffer
     - 5
     - none
   * - core_clk skew / insertion at ss, func (own script, ns)
     - 0.594 / 3.733
     - 0.293 / 2.926
   * - core_clk skew / insertion at ss, shift (own script, ns)
     - 0.848 / 3.987
     - 0.548 / 3.116
   * - Command's clock_skew_ns
     - 0.848
     - 0.548
   * - Cell area (um2)
     - 762,302
     - 700,524
   * - Cells after synthesis
     - 40,451
     - 44,051
   * - Power (mW)
     - 172.4
     - 175.8
   * - IR drop
     - 0.49%
     - 0.49%
   * - Coverage, lines / branches
     - 99.80% / 99.14%
     - 99.81% / 99.15%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20

Still open after run 24: the starting utilization of 46.50% (above). Lane 3's
registers sit 0.6 ns after the core mean in shift at the placement
estimate, since even the core_clk port's own net is too late a tap for that
lane's deeper tree. The shift skew of 0.548 ns leaves 0.15 ns to the limit.
Run 24 did not judge the hand-off views, which ``make handoff-check`` tries
in the record of the release.
