Area recovery
=============

The block's cell area, without its ten SRAM macros, is broken down here by
unit and by cell class, as the starting point for recovering area.

Where the area is
-----------------

The tables below come from ``make area``, which synthesizes the RTL with every
module kept (``tools/area.tcl``) and charges each cell of that netlist to its
instance with ``scripts/area_breakdown.py``. The script writes the table to
``build/flow/area/breakdown.rst``. To build it for an older commit, you export
that commit's ``rtl/`` with ``git archive`` and run ``make area`` with
``RTL_LIST`` set to its file list and ``FLOW_DIR`` set to a folder of its own.
Both runs here used ``TOOL_THREADS=4``. ``make area`` on c233346 was later
run again at the default of 8 threads, and then again at 4. Both runs wrote
a ``breakdown.rst`` identical, byte for byte, to the one from the first run
at 4 threads, and all 117 figures in that file match the table under "After
the changes". The synthesis behind the table therefore gives the same
result at either thread count.

Because no logic is shared across module borders, the hierarchical netlist
is slightly larger than the flat netlist of the flow's synthesis. The
difference is under 1% for both commits.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flat synthesis (um2)
     - Hierarchical synthesis (um2)
     - Difference
   * - ce54940
     - 463,957
     - 466,723
     - +0.6%
   * - 11b71a8
     - 443,945
     - 446,625
     - +0.6%

Both netlists contain 10,546 registers, as the flat ones do. The ten SRAM
macros (2,376,255 um2) are excluded from every column and from every total.
The rows are grouped as follows:

* The lanes row contains each lane's capture, its FIFO with the pointer
  synchronizers, and its two reset synchronizers.
* The lane clock muxes, the core-side reset synchronizers and the cells of
  the memory wrappers other than the macros are counted under memory
  wrappers, clocks, resets.
* Top-level glue is the cells of the top module itself, mostly buffers on
  nets that run from one unit to another.

A register counts as having a reset when its cell has a ``RESET_B`` or
``SET_B`` pin. A hold mux is a combinational cell that drives a register's D
pin and reads that register's own output. Counter bits match this rule as
well, so the hold mux column also holds about 2,400 um2 (ce54940) and
2,700 um2 (11b71a8) of XOR, XNOR and adder cells. Cells on clock nets are the
four lane clock muxes and the clock inverters of the falling-edge capture
registers. Neither commit has a clock gate.

Release 1.0 (ce54940)
~~~~~~~~~~~~~~~~~~~~~

ce54940 holds the RTL of release 1.0. The circuit table holds 251,038 um2, 54% of
the total, and the three largest items are all in it: its other logic
(85,590 um2), its registers without reset (61,739 um2) and its registers with
reset (57,705 um2, 2,306 flip-flops). The arrival pipeline (68,084 um2) and
the burst FIFO (49,316 um2) are the next largest units.

.. list-table:: Cell area (um2) of ce54940 by unit and cell class
   :header-rows: 1

   * - Unit
     - Registers with reset
     - Registers without reset
     - Hold muxes
     - Clock gates
     - Cells on clock nets
     - Buffers and inverters
     - Other logic
     - Total
     - Registers (count)
   * - circuit_table
     - 57,705
     - 61,739
     - 27,499
     - 0
     - 0
     - 18,505
     - 85,590
     - 251,038
     - 5,390
   * - arrival_pipeline
     - 20,123
     - 12,511
     - 2,714
     - 0
     - 0
     - 5,748
     - 26,988
     - 68,084
     - 1,407
   * - burst_fifo
     - 861
     - 25,625
     - 10,932
     - 0
     - 0
     - 2,968
     - 8,931
     - 49,316
     - 1,314
   * - register_port
     - 14,220
     - 2,606
     - 4,020
     - 0
     - 0
     - 757
     - 6,803
     - 28,406
     - 695
   * - payload_writer
     - 583
     - 10,360
     - 3,964
     - 0
     - 0
     - 1,650
     - 4,187
     - 20,744
     - 534
   * - lanes
     - 3,608
     - 7,371
     - 2,743
     - 0
     - 15
     - 322
     - 3,207
     - 17,265
     - 512
   * - playout_engine
     - 629
     - 5,540
     - 1,876
     - 0
     - 0
     - 1,378
     - 5,448
     - 14,871
     - 299
   * - page_allocator
     - 1,694
     - 4,544
     - 2,082
     - 0
     - 0
     - 911
     - 3,147
     - 12,378
     - 294
   * - packet_parser and lane_align
     - 126
     - 1,400
     - 155
     - 0
     - 0
     - 140
     - 642
     - 2,464
     - 72
   * - frame_timer
     - 589
     - 0
     - 79
     - 0
     - 0
     - 34
     - 374
     - 1,076
     - 23
   * - top-level glue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 664
     - 14
     - 678
     - 0
   * - memory wrappers, clocks, resets
     - 153
     - 0
     - 0
     - 0
     - 45
     - 160
     - 45
     - 403
     - 6
   * - Total
     - 100,292
     - 131,696
     - 56,063
     - 0
     - 60
     - 33,237
     - 145,374
     - 466,723
     - 10,546

Shared read select (11b71a8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this RTL the register port and the playout engine share the circuit
table's read select. The circuit table drops to 233,991 um2, 52% of the
total. Its other logic falls by 18,930 um2 and its buffers by 5,041 um2,
while its hold muxes grow by 6,923 um2. The three largest items are still
the circuit table's other logic (66,660 um2), its registers without reset
(61,739 um2) and its registers with reset (57,705 um2).

.. list-table:: Cell area (um2) of 11b71a8 by unit and cell class
   :header-rows: 1

   * - Unit
     - Registers with reset
     - Registers without reset
     - Hold muxes
     - Clock gates
     - Cells on clock nets
     - Buffers and inverters
     - Other logic
     - Total
     - Registers (count)
   * - circuit_table
     - 57,705
     - 61,739
     - 34,422
     - 0
     - 0
     - 13,464
     - 66,660
     - 233,991
     - 5,390
   * - arrival_pipeline
     - 20,119
     - 12,469
     - 2,765
     - 0
     - 0
     - 5,045
     - 26,717
     - 67,116
     - 1,407
   * - burst_fifo
     - 856
     - 25,625
     - 9,945
     - 0
     - 0
     - 2,750
     - 9,542
     - 48,717
     - 1,314
   * - register_port
     - 14,240
     - 2,590
     - 4,239
     - 0
     - 0
     - 825
     - 6,980
     - 28,874
     - 695
   * - payload_writer
     - 577
     - 10,389
     - 3,993
     - 0
     - 0
     - 1,066
     - 4,050
     - 20,074
     - 534
   * - lanes
     - 3,603
     - 7,368
     - 2,870
     - 0
     - 15
     - 249
     - 2,968
     - 17,074
     - 512
   * - playout_engine
     - 636
     - 5,500
     - 1,857
     - 0
     - 0
     - 982
     - 5,330
     - 14,305
     - 299
   * - page_allocator
     - 1,699
     - 4,544
     - 2,076
     - 0
     - 0
     - 549
     - 3,009
     - 11,878
     - 294
   * - packet_parser and lane_align
     - 126
     - 1,404
     - 104
     - 0
     - 0
     - 113
     - 689
     - 2,436
     - 72
   * - frame_timer
     - 577
     - 0
     - 98
     - 0
     - 0
     - 30
     - 319
     - 1,023
     - 23
   * - top-level glue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 696
     - 14
     - 709
     - 0
   * - memory wrappers, clocks, resets
     - 153
     - 0
     - 0
     - 0
     - 45
     - 185
     - 45
     - 428
     - 6
   * - Total
     - 100,291
     - 131,629
     - 62,367
     - 0
     - 60
     - 25,954
     - 126,324
     - 446,625
     - 10,546

What was tried
--------------

The circuit table holds more than half of the area, and two parts of it
dominate: the 256:1 read selects (most of its other logic) and the hold
multiplexers in front of its enabled registers. Each candidate below was
synthesized by the flow's flat synthesis on top of the one it names, and its
cell area is the synthesis report's area less the ten SRAMs. The target is
433,150 um2, which puts the cells and macros at 46.0% of the fixed core.

.. list-table::
   :header-rows: 1

   * - Candidate
     - On top of
     - Cells
     - Cell area (um2)
     - Change (um2)
     - Taken
   * - Release 1.0 (ce54940)
     -
     - 44,061
     - 463,957
     -
     -
   * - One read select shared by the register port and the playout engine
       (11b71a8)
     - ce54940
     - 41,909
     - 443,945
     - -20,012
     - yes
   * - A clock gate for each circuit's 12-bit desired delay, test enable on
       test_mode (941b91f)
     - 11b71a8
     - 37,910
     - 418,653
     - -25,292
     - yes
   * - The same gates with scan_en on the test enable (c233346)
     - 11b71a8
     - 37,654
     - 417,596
     - -26,349
     - yes
   * - A clock gate for each of the burst FIFO's 40 words
     - 941b91f
     - not kept
     - 406,198
     - -12,455
     - no
   * - A clock gate for each circuit's 5-bit length
     - 941b91f
     - not kept
     - 411,904
     - -6,749
     - no

The two changes that were taken bring the area to 417,596 um2, 15,554 um2
below the target, so the other two gates were not needed. Each would have
added gated branches to the core_clk tree for little area: the burst FIFO's
words are 32 registers each, more than one gate drives within the clock
slew limit, and a length gate also needs the reset in its enable.

The shared read select pays because the register port's four-phase
handshake can wait. The playout engine takes the select in the one cycle
after each accepted request, and requests are at least four cycles apart, so
the port waits at most one cycle and a read or ordinary write is still
acknowledged within 4 cycles (3 or 4, against 3 before). The engine's read
is registered on the same edge as before, so its pipeline is unchanged. The
desired gates pay because each replaces twelve hold multiplexers (a22o_1,
8.76 um2) with one sdlclkp_4 (22.52 um2), and the row's enable already
exists as the write decode.

Three other ideas were judged without synthesis:

- Sharing a read select with the arrival pipeline as well. The pipeline
  reads in the first cycle of every slot, so the register port could then
  wait two cycles and miss the 4-cycle acknowledge that the interface
  promises.
- Moving fields into the context SRAMs. u_ctx_arrival has one free bit, the
  window words none, and u_ctx_playout port 0 already carries the engine's
  write-back, the writer's new streams and the walker. No field of the
  table fits.
- Dropping resets. desired has none already. enable, length, both active
  bits and restart_pending are read by the register port and the pipelines
  right after core reset and must read 0 there. The silence counts without a
  reset synthesized 3,460 um2 larger (``runs/08_closure.rst``).

After the changes
~~~~~~~~~~~~~~~~~

``make area`` on c233346 gives the table below. The circuit table fell from
251,038 to 206,304 um2: its hold muxes from 27,499 to 11,286 um2 for the
5,766 um2 of the gates, and its other logic from 85,590 to 59,780 um2 with
one read select fewer. The rest of the block is within 1% of release 1.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers with reset
     - Registers without reset
     - Hold muxes
     - Clock gates
     - Cells on clock nets
     - Buffers and inverters
     - Other logic
     - Total
     - Registers
   * - circuit_table
     - 57,705
     - 61,739
     - 11,286
     - 5,766
     - 0
     - 10,028
     - 59,780
     - 206,304
     - 5,390
   * - arrival_pipeline
     - 20,122
     - 12,530
     - 3,008
     - 0
     - 0
     - 4,976
     - 26,528
     - 67,163
     - 1,407
   * - burst_fifo
     - 856
     - 25,625
     - 9,971
     - 0
     - 0
     - 2,651
     - 9,738
     - 48,841
     - 1,314
   * - register_port
     - 14,220
     - 2,580
     - 4,165
     - 0
     - 0
     - 736
     - 6,680
     - 28,381
     - 695
   * - payload_writer
     - 576
     - 10,327
     - 3,934
     - 0
     - 0
     - 1,229
     - 4,148
     - 20,213
     - 534
   * - lanes
     - 3,603
     - 7,383
     - 2,798
     - 0
     - 15
     - 272
     - 3,114
     - 17,185
     - 512
   * - playout_engine
     - 632
     - 5,515
     - 1,709
     - 0
     - 0
     - 1,154
     - 5,493
     - 14,503
     - 299
   * - page_allocator
     - 1,689
     - 4,544
     - 2,130
     - 0
     - 0
     - 621
     - 2,872
     - 11,855
     - 294
   * - packet_parser and lane_align
     - 126
     - 1,428
     - 90
     - 0
     - 0
     - 94
     - 654
     - 2,392
     - 72
   * - frame_timer
     - 616
     - 0
     - 108
     - 0
     - 0
     - 30
     - 310
     - 1,064
     - 23
   * - top-level glue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 484
     - 14
     - 498
     - 0
   * - memory wrappers, clocks, resets
     - 153
     - 0
     - 0
     - 0
     - 45
     - 195
     - 45
     - 438
     - 6
   * - Total
     - 100,297
     - 131,671
     - 39,198
     - 5,766
     - 60
     - 22,469
     - 119,376
     - 418,837
     - 10,546

The hierarchical total of 418,837 um2 is 0.3% above the flat 417,596 um2.
