First routed layout and full sign-off run
=========================================

RTL cd6305f went through the whole flow to GDS: chain stitching, clock
trees, shift hold repair, global and detailed routing, the ECO stage and the
KLayout merge. Detailed routing ended with no violation, antenna repair left
no violation, and the layout fills 51% of the core with cells, taps and
SRAMs. The flow's own timing on the extracted wires (the kit's max and min
rules) was 1.238 ns of setup slack at ss and 0.497 / 0.140 ns of hold slack
at ss / ff.

The whole sign-off command then ran on that database in both modes at ss,
tt and ff. Every functional-mode timing item passed, as did equivalence,
the RTL check, gate-level simulation, crossings, clocks, placement, macros,
grid, antennas, routing, power and IR drop (0.49% on each rail). What
failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack recovery/shift and setup/shift, all corners
     - -15.67 ns at ss, 3,220 reset pins
     - The shift constraints give core_rst_n an input delay of 20 ns (plus
       the 3.2 ns mean latency) under a set_max_delay of 13.333 ns, which
       no layout can meet
   * - slack hold/shift at tt and ff
     - -0.024 ns at ff, 5 lane capture registers
     - rx_data into the lane capture registers in shift; the shift hold
       repair's 0.3 ns margin on placement estimates left too little once
       extracted
   * - electrical slew at ss, both modes
     - 0.735 ns against 0.5 ns, 51 pins
     - Nets behind test_mode, which the repairs leave alone as a constant;
       the upper nets of the scan enable tree; and the core_clk nets that
       feed the SRAM clock leaves, whose long wire to the SRAM hung on the
       shared net
   * - structure unread_input
     - cfg_wdata[31:28]
     - No register field lies above bit 27; listed under [[allow]] after
       the run, and the structure check then passed

The sign-off report's lines::

    FAIL  slack        37 of 45 items passed, 467 s
    FAIL  electrical   17 of 19 items passed, 462 s
            fail slew/func/ss_100C_1v60: 51 pins over; worst _33549_/S 0.7353 ns (at most 0.5)
    PASS  clocks       22 of 22 items passed, 630 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  routing      6 of 6 items passed, 1052 s

The reset figures are the constraints' to mend, and stand in the pending
list. The flow now lifts the case analysis of test_mode as well as scan_en
for the repair after stitching, bounds the enable tree's wires to 250 um,
gives each SRAM clock leaf the strongest cell of its kind beside the
register leaf it copies, and repairs shift hold to a 0.45 ns margin.

The layout built with these changes (run 12) routed clean again, with 0.560
ns of setup slack at ss and 0.446 / 0.122 ns of hold slack by the flow's own
extraction. Only slack and electrical were run on it, since the whole run
takes 52 minutes:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11
     - Run 12
   * - Slew misses at ss (pins)
     - 51, worst 0.735 ns
     - 9, worst 0.749 ns (scan enable repeaters)
   * - Shift hold at ff (ns)
     - -0.024 on 5 ends
     - -0.043 on 3 ends
   * - Shift recovery at ss (ns)
     - -15.67
     - -21.11

The shift hold margin did not help, because the misses are on the lane
inputs, whose capture clock in shift moves between the estimate and the
extraction. A shift-mode hold repair in the ECO stage, on extracted wires,
is the next step. DRC, LVS and the other checks passed on run 11 and were
not repeated on run 12.

The SRAM views are typical only, so every path and power figure through a
macro is an estimate.
