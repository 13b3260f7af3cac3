Trial at 10 ns (release 2.0)
============================

Before any RTL change for the speed grade, release 1.2's function (ECO 1
folded into rtl/, commit 2ea272d) was synthesized and placed on release
1.2's floorplan with the constraints of commit 2280ba7, core_clk at 10.0 ns
and every crossing and reset bound at 10.0 ns. Run 35 stopped at global
placement, as the plan asks. Run 36 then took the same database through the
rest of the flow and ran the sign-off command's timing checks on it, to see
which classes still fail once the clock tree, scan and repair are in.

Synthesis and utilization
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (13.333 ns)
     - Trial (10 ns, run 35)
   * - Cells, registers
     - 38,482, 10,555
     - 38,181, 10,555
   * - Synthesized cell area
     - 414,344 um2
     - 415,913 um2
   * - Starting utilization
     - 45.69%
     - 45.72%

The starting utilization stays under 46% with about 17,200 um2 to spare.
Synthesis estimated the clock as missed by 0.14 ns, on the lane capture
paths between the lane clock's two edges, and a trial with ``-goal speed``
kept the balanced build, so the synthesis settings were left as they were.

Placed timing by class
----------------------

``make path-classes`` on run 35's placed database, at ss with ideal clocks,
scan flops, clock gates, 5% OCV and 0.4 ns of uncertainty:

.. code-block:: text

   == func
   class                            worst_ns  failing   within  worst_path
   ports                              -0.277       13      151  pl_req -> u_playout_engine.frame_1[6]$_DFFE_PP_/D
   full-cycle logic                   -0.003        1    13615  u_playout_engine.circuit_1[7]$_DFFE_PP_/Q -> u_register_port.circuit_word[19]$_DFFE_PP_/D
   macro half-cycle reads              0.376        0      132  u_ctx_playout.u_macro/dout1[3] -> u_playout_engine.forward_hit_3$_DFFE_PP_/D
   arrival loop                        0.524        0     7161  u_arrival_pipeline.slot_circuit[3]$_DFFE_PP_/Q -> u_arrival_pipeline.slot_silent$_DFFE_PP_/D
   free-list chase                     0.597        0      665  u_page_allocator.free_count[1]$_DFF_PP0_/Q -> u_page_allocator.alloc_free_pages[9]$_DFF_PP1_/D
   arrival loop (macro read)           2.199        0      110  u_ctx_arrival.u_macro/dout1[18] -> u_arrival_pipeline.context_read[18]$_DFFE_PP_/D
   free-list chase (macro read)        2.262        0        9  u_link.u_macro/dout0[6] -> u_page_allocator.chase_next[6]$_DFFE_PP_/D
   core reset tree                     2.737        0     4037  u_core_reset.second_stage$_DFF_PN0_/Q -> u_circuit_table.g_circuit[237].length_row[2]$_DFFE_PP0P_/RESET_B
   crossings                           2.940        0      109  g_lane[1].u_fifo.entries[6][8]$_DFFE_PP_/Q -> u_lane_align.extra[2]$_DFFE_PP0P_/D
   == shift
   class                            worst_ns  failing   within  worst_path
   core reset tree                    -0.471        4     4393  core_rst_n -> u_lane_align.extra[1]$_DFFE_PP0P_/D

In shift every other class has 15 ns or more of slack at the 40 ns period.
Placed timing was within 5% of the period in both modes (-0.277 and -0.471
ns against 0.5 ns).

After the tree and routing
--------------------------

Run 36 built the trial to a routed and repaired database. The flow's own
figures on the slow corner in func were -0.973 ns after the clock tree,
-0.299 ns after global route and -0.083 ns after detailed route and the
timing ECO, with no router or antenna violation. The sign-off command's
timing checks (slack, electrical, clocks, sdc, constrained, exceptions,
corners, parasitics) on that layout gave::

   fail setup/func/ss_100C_1v60: -0.20617 ns (at least 0), pl_req to u_playout_engine.circuit_1[5]$_DFFE_PP_/D; 3 of 21873 endpoints miss
   fail setup/shift/ss_100C_1v60: -2.0939 ns (at least 0), core_rst_n to u_lane_align.extra[1]$_DFFE_PP0P_/D; 37 of 21825 endpoints miss
   fail recovery/shift/ss_100C_1v60: -0.27692 ns (at least 0), core_rst_n to u_circuit_table.pl_rd_pending$_DFF_PP0_/RESET_B; 59 of 3996 endpoints miss
   fail slew/func/ss_100C_1v60: 3 pins over; worst max_length23299/A 0.5202 ns (at most 0.5)

The next worst func paths were pl_frame to u_frame_timer.frame_sample
(-0.041 ns) and the free list's length counter (-0.027 ns, a ripple of eight
full adders). Hold passed at both corners, and the clocks, sdc, constrained
and exceptions checks passed.

Causes
------

- Ports. The pl_req pin reaches the enables of circuit_1 and frame_1 (20
  registers) through the spacing check, and placement put those registers
  beside the circuit table's read select, 2 mm from the east pins. Of the
  2.85 ns that the 6.0 ns budget leaves, 2.4 ns went on wire. The plain
  capture registers of the north and east ports (frame_sample, the register
  port's address and data, cfg_rdata) were also up to 1.5 mm from their
  pins, with 0.02 to 0.14 ns to spare.
- The core reset in shift. The lane aligner reads the core reset as data
  (the lanes drain together in core reset), so in shift the pin reaches 36
  registers of the aligner and the lane FIFO read sides through 3.7 ns of
  logic. The reset synchronizer and its bypass mux, where the rebuilt reset
  tree is rooted, were placed in the west channel, 1.8 mm from the
  core_rst_n pin at the north centre, which took 4.3 ns of buffered wire
  before the tree's 2.9 ns.
- The macro half-cycle reads, the arrival loop and the chase met after
  repair (the worst macro read, payload bank 2 to byte_4, at +0.09 ns), so
  no stage boundary moves for them.
