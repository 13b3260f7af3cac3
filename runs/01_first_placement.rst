First placement of the RTL
==========================

This run took the RTL at c185eca, with 25,465 cells and 9,108 registers after
synthesis, through the floorplan, grid, scan swap and global placement. It
fixed the outline at 2702.96 x 2162.40 um of core for that cell area and
showed the flow's check of open path ends at work.

Placement stopped at its first check, because the constraints left 3,072
registers unclocked::

    Warning: There are 3072 unclocked register/latch pins.
      u_circuit_table.g_circuit[0].desired_row[0]$_DFF_P_/CLK
    Warning: There are 3072 unconstrained endpoints.
      u_circuit_table.g_circuit[0].desired_row[0]$_DFF_P_/SCD

These are the desired-delay rows of the circuit table. Each row has a clock
gate whose enable is ``arr_hit && arr_wr_desired_en``, and the top still
ties ``arr_wr_desired_en`` to 0 until the arrival pipeline is connected. The
enable is then a constant, the timer stops the clock at the gate, and the
rows are never written. Nothing in the flow is wrong, so the flow keeps
stopping on this until the RTL connects the pipeline.

To see the timing of the rest, the same placement was run once by hand with
that check reporting instead of stopping. The worst paths at the slow corner,
with 5% derates, 0.4 ns uncertainty and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Clock
     - Slack (ns)
   * - u_page_allocator.free_length[6]
     - u_page_allocator.free_length[9]
     - core_clk
     - 1.05
   * - u_payload0.u_macro (read data)
     - u_playout_engine.byte_4[1]
     - core_clk
     - 1.30
   * - rx_ctl0, rx_data0
     - g_lane[0].u_capture rise and fall registers
     - rx_lclk0
     - 1.49

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Cells
     - 25,465
     - 25,465 and 44,465 taps, plus buffers
   * - Cell area (um2)
     - 312,178
     - 496,786 with taps, scan flops and buffers
   * - Setup WNS / TNS (ns)
     - -0.14 (estimate)
     - 1.049 / 0.000
   * - Hold WNS (ns)
     -
     - 0.158

Timing-driven placement added 21.6% to the cell area in buffers and sizing,
and ended at a density overflow of 0.0985. The scan swap replaced all 9,108
flops. Not run here: the clock tree, routing, chain stitching, equivalence of
this netlist and the early sign-off run, which need the full RTL to mean
anything. The SRAM arcs come from typical-only views, so the macro path is
an estimate.
