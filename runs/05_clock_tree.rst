Clock trees, SRAM clock pins and the lane muxes
===============================================

The clock tree stage was built up over five runs on RTL cd6305f, each judged
on the tree's own report and on the timer at the slow corner with
placement parasitics.

The first tree, built from clock buffers alone, had nine levels on core_clk
at about 0.45 ns each, and each lane tree stopped at its clock mux::

    [INFO CTS-0901]  Latency 3489.5 - 3615.5 ps, skew 126.0 ps, largest slew at a register 164.9 ps
    [INFO CTS-0010]  Clock net "rx_lclk0" has 1 sinks.
    [WARNING CTS-0928] By the timer the registers of rx_lclk1 lie 414.5 ps apart

The mux output nets are now named as tree roots, so each lane gets a tree
of its own behind its mux, and the inverter of the falling-edge capture
flops is a sink of that tree, so that both edges are balanced together. A
longer distance between tree buffers (800 um) took two levels off the
trunk, and clock inverters in the cell list took another 0.1 to 0.4 ns.

The SRAM clock pins are taken off the net before the tree is built and get
a leaf cell of their own afterwards, of the same kind as the leaf of the
nearest register that shared their net and fed from the same net. Hanging
them on the nearest leaf buffer instead had given u_payload0's clk0 a
1,087 um wire, and hanging them on a net found by name had clocked
u_window1 at 1.14 ns against 3.1 ns at its registers.

The first quick sign-off run of the routed design then failed shift timing
at the lane capture registers::

    fail port_skew/shift/ss_100C_1v60/core_clk: 1.3996 ns (at most 1.2), g_lane[1].u_capture.fall_nibble[3]$_DFF_N_/CLK at 4.159, mean 2.759
    fail hold/shift/ss_100C_1v60: -0.90374 ns (at least 0), rx_data3[3] to g_lane[3].u_capture.rise_nibble[3]$_DFF_P_/D

In shift the lane trees hang on core_clk through the muxes, and the tree
builder had put the muxes' core_clk inputs on a leaf net at 2.63 ns, so
the lane registers saw core_clk 1.4 ns after the core registers' mean. The
stage now times every net of the core_clk tree and feeds the muxes from the
one whose arrival, plus the lane tree, lands at the core mean (1.26 ns for
a target of 1.23 to 1.35 ns). The next run passed all 22 clock items, shift
port skew included.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk latency by the tree builder (ps)
     - Lane registers apart, timer (ps)
     - Shift port skew at ss (ns)
   * - buffers only, trees stop at the muxes
     - 3490 to 3616
     - 415 to 988
     - not run
   * - lane trees behind the muxes, 800 um spacing
     - 3061 to 3151
     - 557 to 604
     - not run
   * - clock inverters allowed
     - 2902 to 2973
     - 529 to 546
     - 1.400
   * - muxes fed at the core mean
     - 2902 to 2973
     - 529 to 546
     - within the limit

The lane figures by the timer include the 5% derates on both sides. The
insertion and skew that the specification limits are measured by the own
clock-tree script on the extracted layout, not here.
