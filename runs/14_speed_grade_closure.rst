Closing the speed grade (release 2.0)
=====================================

The trial at 10 ns (runs 35 and 36) missed on three causes: pl_req's fanout
to the request registers' enables, the core reset in shift, and the distance
of the north and east port registers from their pins. Each was fixed where
it lies, and the next runs were judged first by path class at placement and
stitching and then by the flow's own figures after the tree and routing.

Fixes
-----

- RTL (commit 52c29c3). circuit_1 and frame_1 load in every cycle that the
  request spacing leaves open, so pl_req reaches only served[1], spaced[1]
  and the spacing counter. The lane aligner's drain in core reset reads the
  reset synchronizer's second stage, so that in shift core_rst_n reaches
  reset pins only. No stage boundary moved, and the fault hunt on the
  changed sections (design review G3 to G8) found no fault in either change.
- Synthesis (commit bec2664) aims at 93% of the period, for the clock skew
  that its estimate leaves out.
- Floorplan and stitching (commit 918be7d). The north and east port
  registers are fenced beside their pins. The core reset synchronizer and
  its bypass mux move to the reset pins' mean place, where the rebuilt tree
  is rooted, and the pin's own loads hang on one buffer at the pin. The
  buffer stripping now also takes bufbuf cells, which had kept 1,910 of the
  3,848 reset pins behind a chain of placement repair buffers in the trial.

Runs
----

Run 37 had the RTL, synthesis and floorplan changes and the tree's new
root. Placed, at ss with ideal clocks, every func class met but one path of
the register port (address to circuit_word, -0.096 ns), since the north fence
moves the address register away from the circuit table's read select. The
shift class at placement (-0.521 ns) is that of the placement repair's
chain, which stitching replaces. After stitching the shift reset still
missed by 1.2 ns::

   core_rst_n (in)                       0.17
   ... 17 buffers of placement and stitching repair
   _31398_/X (sky130_fd_sc_hd__mux2_4)   5.30   bypass mux at the tree's root
   core_reset_tree_root/X                5.52
   ... 5 tree levels and their repeaters
   u_register_port.cfg_rdata[16]/RESET_B 11.51  (required 10.30)

The pin's own net, which also feeds the lane synchronizers, still ran as
one chain through the placement repair's buffers, and the tree's root was
reached last. The flow's figures in func were -0.141 ns after the tree,
-0.109 ns after global route and +0.023 ns after detailed route, and
-3.456 ns in shift.

Run 38 added one buffer at the pin for its 13 loads. After stitching the
shift reset met with 1.439 ns to spare, and the flow's figures were:

.. list-table::
   :header-rows: 1

   * - Stage (ss)
     - Trial (run 36)
     - Run 37
     - Run 38
   * - Clock tree, func
     - -0.973
     - -0.141
     - -0.085
   * - Shift hold stage, shift
     - -1.925
     - -3.456
     - +0.517
   * - Global route, func
     - -0.299
     - -0.109
     - -0.166
   * - Detailed route, func
     - -0.083
     - +0.023
     - +0.093

Run 39 was the first whole ``make signoff`` of these changes, from a clean
checkout of commit 918be7d with an empty build folder. It rebuilt run 38's
layout exactly. Every check of the command that ran before DRC passed (lock,
design, bench, coverage, mutants, size, structure, crossings, equiv, rtl,
gatesim, placement, macros, grid, routing, antenna, parasitics, electrical,
corners, clocks, sdc, constrained, exceptions, power, ir and lvs) but one::

   fail setup/func/ss_100C_1v60: -0.058907 ns (at least 0), u_link.u_macro/dout1[7] to u_payload0.u_macro/addr1[7]; 1 of 21873 endpoints miss

The run was stopped during DRC, once the next layout was ready, so DRC, the
faults, goals and record checks and the own scripts did not run on it.

The miss is the link entry's next page into bank 0's address, a half-cycle
read from u_link's read data at the east end of C1 to bank 0 at its west
end, 1.5 mm of wire behind two levels of muxes. The flow's own extraction
read that path at +0.093 ns, so the timing ECO stage found nothing to mend.
The project's path listing on run 39's layout gave the other half-cycle
reads of the playout engine:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ns, flow extraction)
   * - u_ctx_playout
     - u_link, bank 0, bank 2 addresses
     - +0.082, +0.081, +0.264
   * - u_link
     - bank 0 address
     - -0.044
   * - banks 0, 2
     - byte_4
     - +0.128, +0.044

Three floorplans were tried against it, each with the synthesized netlist of
run 39 or the RTL change below:

- Run 40 swapped banks 0 and 1 in row 1, which put bank 0 beside the link
  SRAM's corner. The context read then reached bank 1 at the west end late
  (-0.303 ns) and the banks' bytes missed byte_4 by up to 0.211 ns, -0.171
  ns after detailed route.
- Run 41 put u_ctx_playout in the middle of row 1, between banks 1 and 0.
  The context read into the link SRAM's address then ran 4.4 ns through the
  walker's address mux, placed far from both, and the run was stopped at
  -0.949 ns after the tree.
- Run 42 kept u_ctx_playout under u_link, put bank 0 beside u_link in row 2
  and bank 3 in the middle of row 1, and registered each bank's byte beside
  its bank (commits 8547a6c and 6648c33). The flow read +0.140 ns after the
  tree, +1.532 ns in shift, +0.092 ns after global route and +0.228 ns after
  detailed route.

Run 43 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 6648c33. The flow rebuilt run 42's layout exactly, and the command
passed every check that ran before DRC, the bench, coverage, mutants,
gatesim, equiv, rtl, crossings, power, IR drop, routing, LVS and setup and
hold in func at every corner included, but one::

   fail recovery/shift/ss_100C_1v60: -0.27128 ns (at least 0), core_rst_n to u_arrival_pipeline.silence[164][0]$_DFFE_PP0P_/RESET_B; 33 of 3996 endpoints miss

The pin now reached the tree's root in 2.4 ns, but the tree took 8.2 ns from
there::

   _31512_/X (sky130_fd_sc_hd__mux2_1)          2.20   bypass mux
   core_reset_tree_root/X (sky130_fd_sc_hd__buf_2) 2.40
   ... 45 buffers, tree levels and repeaters of four repair stages, some clkbuf_1
   u_arrival_pipeline.silence[164][0]/RESET_B  10.65  (required 10.38)

The stitching stage had built the tree with buf_8 and buf_4 and repeaters no
weaker than buf_4, and the run's own listing read +1.334 ns in shift after
stitching. The later timing repairs time the tree only in func, where its
bound counts from the synchronizer's clock and leaves about 2 ns, so they
shrank its buffers and strung repeaters of each stage along it. The stitching
stage now holds the reset tree as it holds the scan enable tree, and the
later stages free both only for slew repair (commit a741ea0). The project's
listing on the routed layout with the flow's extraction read -0.434 ns on
run 43's layout, where the command read -0.271 ns, and +0.533 ns with the
hold. The run was stopped during DRC.

Run 44 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit a741ea0 with an empty build folder, in a checkout that could see the
project's lock. It ended in::

   PASS  slack        45 of 45 items passed, 411 s
   PASS  drc          3 of 3 items passed, 3043 s
   PASS  faults       1 of 1 items passed, 28 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS butare_jbm_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   ...
   utilization: 45.81% of the core at the floorplan, cells and macros, against 46%
   own sign-off scripts PASS

Run 45 was the release run, ``signoff run signoff/butare_jbm_100mhz.toml
--release`` at commit ff6cbae, which holds run 44's record, on run 44's
layout in the same checkout, with its own output folder so that run 44's
parasitics stayed for the hand-off views::

   PASS  faults       1 of 1 items passed, 38 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS butare_jbm_100mhz: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff``, ``make handoff-check`` and ``make handoff-selftest`` then
passed on run 44's layout (Butare-JBM integration notes, Trying the views).

Worst paths
-----------

Setup at ss and hold at ff, three of each mode, from the command's reports
of run 44 (slack in ns)::

   func  setup  0.107  cfg_wdata[2] -> u_register_port.write_data[2]
   func  setup  0.131  u_ctx_playout.u_macro -> u_payload2.u_macro (address, half cycle)
   func  setup  0.152  u_ctx_playout.u_macro -> u_link.u_macro (address, half cycle)
   shift setup  0.700  core_rst_n -> u_circuit_table.playout_active[137] (recovery)
   shift setup  0.700  core_rst_n -> u_circuit_table.restart_pending[163] (recovery)
   shift setup  0.700  core_rst_n -> u_circuit_table.restart_pending[167] (recovery)
   func  hold   0.096  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.data_out[1] (removal)
   func  hold   0.096  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[1] (removal)
   func  hold   0.099  g_lane[1].u_lane_write_reset.second_stage -> g_lane[1].u_fifo.u_read_gray_sync.first_stage[2] (removal)
   shift hold   0.105  cfg_addr[4] -> u_register_port.address[4]
   shift hold   0.141  g_lane[0].u_capture.held_byte[4] -> g_lane[1].u_capture.held_byte[1]
   shift hold   0.141  g_lane[0].u_fifo.entries[1][1] -> u_lane_align.word_data[1]

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 33, 13.333 ns)
     - Release 2.0 (run 44, 10 ns)
   * - Cells at synthesis (the command's count), registers
     - 38,472, 10,555
     - 38,232, 10,587
   * - Synthesized cell area, starting utilization
     - 414,344 um2 (its RTL), 45.75% on release 1.1's floorplan
     - 421,275 um2, 45.81%
   * - Cell area after routing
     - 627,198 um2
     - 651,372 um2
   * - Setup at ss, func / shift
     - +1.231 / +1.198 ns
     - +0.107 / +0.700 ns
   * - Hold at ss, func / shift
     - +0.388 / +0.559 ns
     - +0.361 / +0.476 ns
   * - Hold at ff, func / shift
     - +0.109 / +0.123 ns
     - +0.096 / +0.105 ns
   * - Setup at ff, func / shift
     - not recorded
     - +1.794 / +6.750 ns
   * - core_clk skew at ss, func / shift
     - 0.242 / 0.433 ns
     - 0.335 / 0.535 ns
   * - core_clk insertion at ss
     - 2.970 ns
     - 3.432 ns
   * - Lane clocks, skew / insertion at ss
     - 0.196 / 1.608 ns
     - 0.230 / 1.701 ns
   * - Least lane capture slack, setup / hold
     - 2.166 / 1.201 ns
     - 2.159 / 1.170 ns
   * - Power on the workload
     - 164.5 mW
     - 190.4 mW
   * - Static IR drop, worst rail
     - 0.49% (8.7 mV)
     - 0.55% (9.8 mV)
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0

The core_clk tree came out 0.46 ns later than release 1.2's, at a gated
desired-delay register of the circuit table. The cause was not analysed.
At 3.432 ns it is within 0.07 ns of its limit, and the least functional
setup slack of 0.107 ns is a north input. The plan's estimate of power at
100 MHz, about 191 mW, held.

Not run
-------

Density of the metal layers was not checked, and DRC and LVS took the SRAMs
as black boxes. No run covers design review G6. The rtl check rests two
compare points of the arrival pipeline on random cycles.
