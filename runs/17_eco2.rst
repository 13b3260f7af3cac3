Metal-only ECO 2 (release 2.3)
==============================

Release 2.3 is the first metal-only fix on the base of release 2.2. It
changes the function in two ways: ID reads 0x4A424D02, and STATUS[2] flags a
lane FIFO that the core saw full (Butare-JBM interface, Lane FIFO full flag).
The frozen RTL, constraints and layout scripts rebuild release 2.2's routed
database, the RTL, model and testbench changes are patches in ``eco/``, and
the fix is the scripted stage ``make eco-layout`` on that database, signed
off under ``signoff/butare_jbm_eco2.toml``. Only mcon, met1 to met4 and via
to via3 change, with no cell added, removed, moved or resized. This record
gives the estimate, the three attempts at the slew of the new nets, the
sign-off runs and the figures against run 59.

Release 2.3 is not signed off. The sign-off command gave SIGNOFF OPEN on the
ECO layout, with the slew at ss of the nets that the fix takes from the lane
FIFOs' pointer registers the one open item, after three attempts. Release
2.2 stays the signed-off release.

The base as make rebuilds it
----------------------------

Run 59's own DEF was not kept, and no digest of it was recorded in release
2.2. ``eco/release_2_2.sha256`` holds the digest of the final DEF that the
locked files rebuild (95b916c6...a65690b4a), whose synthesis and stage
summary lines equal, line for line, the 40 lines of run 59's log excerpt
kept in ``tools/logs/09_base_layers.txt``. Two rebuilds from an empty build
folder, in the working tree and in the clean checkout of run 65, gave the
same digest, and the clean checkout's sign-off of the rebuilt base under
both base configurations (run 66) gave every figure of run 59's record
(``runs/signoff.csv``) again, unchanged. ``make signoff`` checks the digest
before it builds the fix.

The patch and the estimate
--------------------------

``eco/01_rtl.patch`` adds a core-side full compare to each lane FIFO (the
synchronized write pointer's Gray code equal to the read pointer's with bits
3 and 2 inverted), ORs the four lanes into the register port, and keeps the
flag in a register with the core reset that is set by a full lane and
cleared in a lane reset. STATUS[2] reads it and ID_REVISION becomes 0x02.
``eco/02_model.patch`` and ``eco/03_bench.patch`` follow the interface, and
synthesis of the patched copy with the locked script is the ECO's reference
netlist (34,447 cells).

The plan estimated 50 to 60 spare cells, with the compares built from the
groups' xor functions. The first estimate here was 22 spare cells and 57
nets, sharing the equality terms of the lane FIFOs' empty compare, which
the plan allowed. That failed on slew (attempt 1 below), and the fix as
built uses 58 spare cells in 11 groups, one pin moved on each of three base
cells, and 119 rerouted nets:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Groups
   * - Lane 0 to 3, bits 3 to 1 and the lane's result
     - xor2, o21ai, nand2, nand2, a21oi, nor2, nor2, mux2, buf_4 a lane
     - spare_118, spare_070, spare_117, spare_050
   * - Lane 0 to 3, bit 0
     - nor2, a21oi, buf_4 a lane
     - spare_116, spare_119, spare_069, spare_049
   * - Join of the lanes, the flag's next state and the flag register
       (spare_051_sdfrtp_0, its reset moved to core_reset_tree_11_net)
     - nand2, nand2, nor2, o21ai, a21oi, sdfrtp_1, buf_4
     - spare_051
   * - Flag repeater towards the register port
     - buf_4
     - spare_075
   * - STATUS[2] in the local read of bit 2 (address 0x003 decode net17703)
     - inv, a21oi
     - spare_082
   * - The o21ai in front of ``u_register_port.local_word[2]``
     - A2 moved from net12302 to the new read term
     - base cell _38782_
   * - Revision bit 0, HI to LO, and bit 1, LO to HI
     - the loads _38757_/A2 and _29131_/B2 moved to the tie cell's other net
     - base cells

``runs/17_eco2_spares.tsv``, which the ECO stage writes as
``build/eco2/flow/spares.tsv``, gives every connection (instance, group,
cell, pin, old net, new net and the function it serves). The groups are
chosen by query: the ten groups nearest the pointers are searched for the
four lane groups, and then the four bit 0 groups, that make the longest wire
from a pointer register shortest. The flag group is the one nearest the lane
reset synchronizer with the cells free, the repeater stands half way to the
register port, and the read group is the one nearest the local word's
register.

The rerouted nets are the 119 in ``runs/17_eco2_nets.txt``, which the ECO
stage writes as ``build/eco2/flow/changed_nets.txt``: 57 new nets, the 32
pointer nets, 21 tie nets of the 11 groups used, the flag register's
output, the lane reset synchronizer's output, the decode of address 0x003,
the old read term net12302, the core reset leaf core_reset_tree_11_net and
the four nets of the two revision tie cells.

Attempts at the slew of the new nets
------------------------------------

Attempt 1 (run 62) shared the empty compare's equality terms, as first
estimated: 22 spares in five groups. Equivalence with the patched RTL, the
frozen check and slack passed, and the electrical check failed at ss, at tt
and at ff. The empty compare's cells are xnor2_1 and xor2_1 whose new loads
stand 95 to 150 um away, and an a21oi_1 drove a lane's result 320 um to the
join::

   fail slew/shift/ss_100C_1v60: 57 pins over; worst spare_118_nor2_1/B 1.82 ns (at most 0.5), spare_070_a21oi_0/Y 1.82 ns (at most 0.5)
   fail capacitance/shift/ss_100C_1v60: 1 pins over; worst spare_070_a21oi_0/Y 55.59 fF (at most 44.87)

In that run the ECO's configuration lacked the func mode by a copying slip,
so only shift was judged. The func mode was added before attempt 2.

Attempt 2 (run 63) read the pointer registers themselves, whose outputs are
buffered: each lane's compares and result in the group nearest its
pointers, bit 0 by a mux2 of a second group, and only mux2 outputs between
groups. The xnor cells were relieved, but the pointer registers (sdfrtp_1)
now drove 100 to 290 um of new wire, and the greedy choice of groups sent
lane 1's result 380 um to the join::

   fail slew/func/ss_100C_1v60: 121 pins over; worst spare_119_nand2_0/B 0.9146 ns (at most 0.5), spare_070_mux2_0/X 0.9146 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 4 pins over; worst spare_119_nand2_0/B 0.5398 ns (at most 0.5), spare_070_mux2_0/X 0.5398 ns (at most 0.5)

Attempt 3 (run 64, the layout kept) sent every net between groups through
the group's spare buf_4 and chose the groups for the shortest pointer wires,
as above. With the buf_4 joins alone and the greedy groups, the flow's own
timing read 0.88 ns; with the chosen groups the sign-off command read::

   fail slew/func/ss_100C_1v60: 157 pins over; worst spare_119_a21oi_0/A1 0.7921 ns (at most 0.5), spare_119_nor2_0/A 0.7921 ns (at most 0.5)

and nothing over at tt and ff. The pointer registers' slew was 0.22 to 0.28
ns before the fix. Every wire of more than about 80 um on such a register
breaks the 0.5 ns limit at ss, and the nearest groups stand 70 um (lane 2)
to 130 um (lane 1) from the pointers, so no choice of spares meets it. A
buffer beside each register would, and that is a new cell, out of scope for
a metal-only fix. The item stays open in ``tb/pending`` with its figure and
cause. Setup and hold hold at every corner with these slews.

What bounds the slew with these spares
--------------------------------------

A fourth layout was estimated from run 68's slew report (func, ss), the
ECO's final DEF and the kit's slow Liberty, and not built, since the
estimate stays over the limit:

- In run 68 a pointer net of an sdfrtp_1 stays within 0.5 ns up to about
  130 to 140 um of routed wire: lane 3's write pointer bit 3 (140 um) and
  lane 2's bit 2 (130 um) pass, lane 3's write pointer bit 0 (128 um, with
  a hold buffer's load) reads 0.526 ns, lane 2's write pointer bit 1
  (146 um) 0.504 ns, and lane 1's read pointer bit 0 (275 um, 47.7 fF of
  wire) 0.792 ns. The long wires already run on met3 and met4 (lane 1's
  read pointer bit 3: 136 um of met4, 75 of met3, 9 of met2), at about
  0.17 fF/um with coupling, so no choice of layer shortens the charge.
- Lane 1's eight pointer registers stand 119 to 154 um (Manhattan, to the
  group's tie cell) from their nearest groups, before the wires to the
  registers' own loads. A bit's two registers must meet in one group, and
  for each of lane 1's bits the best group leaves the farther register 145
  to 159 um away.
- The base's hold buffers on lane 1's pointers give the same value from
  another place, but only two of them (write pointer bits 1 and 3, clkbuf_4)
  drive more than the register. The other six are dlygate4sd1_1 (read
  pointer bits 0 to 3), dlygate4sd2_1 (write bit 0) and clkbuf_1 (write bit
  2), whose rise at ss reaches 0.5 ns at a smaller load than the register's
  (about 33 fF for dlygate4sd1_1 and 26 fF for clkbuf_1 against 37 fF for
  sdfrtp_1, at 0.22 ns of input slew, in the kit's slow Liberty). With them
  as taps, bit 2 still leaves one of its nets 147 um or more from any group
  that takes both, and bits 0 and 3 leave a delay cell 127 to 133 um from
  theirs.
- A lane's compare and join need nine cells of two or more inputs; a group
  holds eight (xor2, mux2, two nand2, two nor2, a21oi, o21ai), so one part
  of each lane must leave the lane's group. Sending the lane's join out
  instead of bit 0 would take the bit 0 pointers off the far groups (lane
  1 at 0.792 and 0.760 ns, lane 2 at 0.667 and 0.663 ns in run 68), but
  lane 1's bits 1 to 3 stay on spare_070, where they read 0.54 to 0.72 ns
  in run 68. With the taps as well, lane 1's bit 2 and bit 3 nets would
  still run 145 to 161 um to spare_070, and the estimate of such a layout
  is about 0.65 to 0.7 ns, still over the limit.

So with release 2.2's spare groups at least one of lane 1's pointer nets,
and by this estimate three, break the limit whatever spares are chosen; the
fix needs a buffer or a spare group within about 70 um of the registers,
which only a new or moved cell gives.

Sign-off
--------

Run 65 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 8a9b729 with an empty build folder. It rebuilt release 2.2, checked
its final DEF against the digest (``build/flow/11_final.def: OK``), built
the patched copy, its synthesis and the ECO, and started the three sign-off
runs side by side. Each stopped at once with SIGNOFF ERROR, because the open
item stood in ``signoff/pending`` beside the project's empty
``tb/pending``; the item moved to ``tb/pending``. After a pull of that
change (commit 27e38b0, no input of the build changed, so nothing was
rebuilt), run 66 ran the three side by side again. Both base configurations
gave SIGNOFF PASS with 30 checks passed each and every figure of run 59's
record unchanged. The ECO run's routing check was killed for lack of memory
(``openroad exited with -9`` in one of its tiles, with about 34 GB of the
machine's 47 GB in use), and that run was stopped by hand. ``make signoff``
now runs the ECO's configuration after the two base runs. Run 67 ran it
alone in the same checkout at commit 7cbe282 with ``--record``::

   OPEN  electrical   17 of 19 items passed, 445 s
   PASS  frozen       8 of 8 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 671 s
   PASS  lvs          11 of 11 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1979 s
   PASS  faults       2 of 2 items passed, 90 s
   SIGNOFF OPEN butare_jbm_eco2 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, record

The frozen check kept the base layers, ports, pins, pin order, outline and
clock tree against release 2.2's final DEF, and met5 and via4, with
cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 119. Equivalence with the patched RTL's synthesis and the rtl
check against the patched RTL passed (the spare register paired with the
patched RTL's flag register by function), and the gate simulation ran the
twelve runs of the patched testbench on the synthesized and the ECO
netlists. The faults check caught both test faults: the register port's Y8
in read_after_request and the flag that a lane reset never clears in
resets. Run 68, the release run at commit e65f083, which holds run 67's
record, gave SIGNOFF FAIL: 31 checks passed, the record compared within its
bounds, and the electrical check failed on the open slew item, since a
release allows nothing open. The mutants check at the release bars counts
the twelve runs alone: 96.7% of all mutants and 95.0% of the control ones.

Every own script passed on the ECO layout with run 67's parasitics (``make
eco-scripts``): the scan shift through the eight chains, which hold the same
registers in the same order as release 2.2's netlist (the chain files differ
in nothing but the netlist's digest), the clock figures, the lane table, the
outline, the spare map with 58 spares marked, and the four-state check on
the patched RTL and the ECO netlist. ``make eco-handoff``, ``make
eco-handoff-check`` and ``make eco-handoff-selftest`` passed on the ECO
layout with run 68's parasitics, each bad input failing on its item.

Masks
-----

``make eco-masks`` compared the flattened GDS of release 2.2 and of the ECO,
layer by layer (run 65's layout, the same in the working tree)::

   | layer | area before (um2) | area after (um2) | area that differs (um2) | verdict |
   |---|---|---|---|---|
   | nwell | 2299359.1 | 2299359.1 | 0.000 | same |
   | diff | 1875343.2 | 1875343.2 | 0.000 | same |
   | tap | 39616.6 | 39616.6 | 0.000 | same |
   | psdm | 1859135.8 | 1859135.8 | 0.000 | same |
   | nsdm | 2042059.3 | 2042059.3 | 0.000 | same |
   | hvi | 0.0 | 0.0 | 0.000 | same |
   | poly | 2435034.1 | 2435034.1 | 0.000 | same |
   | licon | 214260.3 | 214260.3 | 0.000 | same |
   | npc | 798868.2 | 798868.2 | 0.000 | same |
   | li1 | 3291413.5 | 3291413.5 | 0.000 | same |
   | mcon | 126838.4 | 126840.0 | 7.089 | changed |
   | met1 | 1291667.6 | 1291577.4 | 157.954 | changed |
   | via | 22069.7 | 22073.2 | 12.330 | changed |
   | met2 | 657209.3 | 657196.5 | 206.367 | changed |
   | via2 | 7510.0 | 7524.9 | 16.284 | changed |
   | met3 | 368830.3 | 370670.8 | 1911.812 | changed |
   | via3 | 5988.2 | 6001.0 | 13.000 | changed |
   | met4 | 378905.6 | 380179.3 | 1289.423 | changed |
   | via4 | 3503.4 | 3503.4 | 0.000 | same |
   | met5 | 721592.1 | 721592.1 | 0.000 | same |
   mask diff PASS: 0 layers changed outside mcon met1 via met2 via2 met3 via3 met4

``make eco-masks-selftest`` compares met3 and met5 with met3 left out of the
allowed layers, and fails on met3 as it must.

Spares used and left
--------------------

Of the 123 groups, 11 gave 58 cells. By type, over the whole block (``make
spare-map`` with the ECO's table):

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Left
   * - a21oi_1
     - 10
     - 113
   * - buf_4
     - 10
     - 113
   * - inv_1
     - 1
     - 245
   * - mux2_1
     - 4
     - 119
   * - nand2_1
     - 10
     - 236
   * - nor2_1
     - 13
     - 233
   * - o21ai_1
     - 5
     - 118
   * - sdfrtp_1
     - 1
     - 220
   * - xor2_1
     - 4
     - 119
   * - conb_1, diode_2, dlygate4sd3_1, sdfrtp_2, sdfrtp_4
     - 0
     - 123, 246, 123, 21, 4

Within 300 um of the lane FIFOs' pointers (eight groups) every a21oi and
every buf_4 is now taken, with 4 mux2, 8 nand2, 4 nor2, 4 o21ai, 4 xor2,
16 inv and 16 spare registers left, so a later fix there has no buffer
left. Within 300 um of the register port's local word (eight groups) only an
inv and an a21oi were taken.

Timing of the new paths
-----------------------

``make eco-paths`` with run 67's parasitics gives the worst setup and hold
slack of the paths that the fix made, and of the read select paths that the
two changed revision bits open (design review B6), in ns:

.. list-table::
   :header-rows: 1

   * - Paths
     - func ss setup / hold
     - func ff setup / hold
     - shift ss setup / hold
     - shift ff setup / hold
   * - Lane pointers to the flag register
     - 5.200 / 1.246
     - 8.216 / 0.350
     - 35.200 / 1.246
     - 38.216 / 0.350
   * - Flag register onwards (the register port, its scan successor)
     - 6.213 / 1.027
     - 8.550 / 0.274
     - 36.213 / 1.027
     - 38.550 / 0.274
   * - Through the read select gate of revision bit 0
     - 1.413 / 2.200
     - 6.937 / 0.641
     - 31.413 / 2.200
     - 36.937 / 0.641
   * - Through the read select gate of revision bit 1
     - 1.985 / 1.640
     - 7.225 / 0.484
     - 31.985 / 1.640
     - 37.225 / 0.484

The worst setup path of the block in func is now the lane reset
synchronizer's output to the burst FIFO's free word count (+0.307 ns), one
of the rerouted nets, which gained the flag's o21ai as a load. The
router's own check and the command's antenna check found no violation on
the new nets, so no spare diode was used (design review B4).

Before and after
----------------

Run 59 (and run 66, which gave the same figures) against run 67 and 68 on
the ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59 (release 2.2)
     - Runs 67 and 68 (release 2.3)
   * - Setup, func, ss / ff (ns)
     - +0.316 / +1.860
     - +0.307 / +1.860
   * - Setup, shift, ss / ff (ns)
     - +1.296 / +7.228
     - +1.292 / +7.227
   * - Hold, func, ss / ff (ns)
     - +0.393 / +0.111
     - +0.394 / +0.111
   * - Hold, shift, ss / ff (ns)
     - +0.646 / +0.145
     - +0.643 / +0.145
   * - Slew at ss
     - no miss
     - 157 pins over 0.5 ns, worst 0.792 ns (open)
   * - core_clk skew / insertion at ss, func and shift (own)
     - 0.531 / 3.064
     - 0.527 / 3.064
   * - core_clk skew at ff, func / shift (own)
     - 0.206 / 0.242
     - 0.206 / 0.240
   * - Lane clocks skew / insertion at ss (own)
     - <= 0.195 / <= 1.722
     - <= 0.194 / <= 1.728
   * - Lane capture window (own)
     - setup >= 2.175, hold >= 1.161
     - setup >= 2.177, hold >= 1.142
   * - Power (mW): total, macros, sequential, clock, combinational
     - 138.54, 90.53, 18.79, 25.03, 4.19
     - 138.56, 90.53, 18.79, 25.04, 4.20
   * - Static IR drop
     - 0.40% (7.18 mV)
     - 0.40% (7.18 mV)
   * - Wire length (um), vias
     - 3,092,908, 461,534
     - 3,102,037, 462,442
   * - DRC, LVS, router, antennas
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Cells placed, cell area (um2)
     - 59,110, 652,236
     - 59,110, 652,236

The three worst setup paths at ss and hold paths at ff of each mode on the
ECO layout (run 68)::

   func  setup ss 0.3067 u_lane_reset_sync.data_out$_DFF_PP1_ -> u_burst_fifo.free_words[5]$_DFF_PP1_
   func  setup ss 0.3161 cfg_wdata[13] -> u_register_port.write_data[13]$_DFF_P_
   func  setup ss 0.3208 cfg_wdata[6] -> u_register_port.write_data[6]$_DFF_P_
   shift setup ss 1.2918 core_rst_n -> g_lane[1].u_fifo.entries[4][2]$_DFFE_PP_
   shift setup ss 1.2976 core_rst_n -> g_lane[1].u_fifo.entries[4][4]$_DFFE_PP_
   shift setup ss 1.2978 core_rst_n -> g_lane[1].u_fifo.entries[4][5]$_DFFE_PP_
   func  hold ff  0.1112 g_lane[0].u_lane_write_reset.second_stage$_DFF_PP0_ -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[3]$_DFF_PP0_
   func  hold ff  0.1113 g_lane[0].u_lane_write_reset.second_stage$_DFF_PP0_ -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[2]$_DFF_PP0_
   func  hold ff  0.1141 g_lane[1].u_lane_write_reset.second_stage$_DFF_PP0_ -> g_lane[1].u_fifo.u_read_gray_sync.first_stage[2]$_DFF_PP0_
   shift hold ff  0.1450 g_lane[0].u_fifo.entries[6][7]$_DFFE_PP_ -> u_lane_align.word_data[7]$_DFF_P_
   shift hold ff  0.1473 g_lane[0].u_lane_write_reset.second_stage$_DFF_PP0_ -> u_lane_read_reset.first_stage$_DFF_PP0_
   shift hold ff  0.1488 g_lane[0].u_fifo.entries[1][0]$_DFFE_PP_ -> u_lane_align.word_data[0]$_DFF_P_

Tests
-----

The new checks of ``eco/03_bench.patch`` fail on release 2.2's RTL and pass
on the patched RTL. With the patched testbench and model on release 2.2's
RTL all twelve runs failed, first on ID::

   ERROR: cycle 28: read of 0x000 (command 9): expected 4a424d02 under mask ffffffff, seen 4a424d01
   ERROR: cycle 9551: read of 0x003 (command 3169): expected 00000004 under mask 00000007, seen 00000000

and with only the revision changed, resets alone failed on STATUS[2] (11
passed, 1 failed). On the patched RTL the twelve runs passed (``make
eco-bench``: 12 passed, 0 failed). The resets run stops each lane's valid
bit in turn for 16 lane cycles and reads STATUS[2] as 1 from the 12th, then
0 after a lane reset of 40 core cycles, and lets each lane in turn receive
alone, so that every lane's own compare must set the flag. All STATUS reads
together judge bit 2 as 0 on 37 reads and as 1 on 32, and one read in
lone_start, after a valid bit lost on one lane, is not judged and says so.
The flag set about 9 to 10 lane cycles into a stall, against the 12 that the
interface promises. Hand mutants of the new logic (the flag never set,
cleared without a lane reset, a write pointer bit of the compare inverted
or stuck, another distance, one lane's term removed, bit 2 moved in the read
select) each fail the runs. A mutant that swaps the flag's set and clear
priority in a cycle with STATUS[0] at 1 survives: the flush pops a full
lane FIFO in the first cycle of a lane reset, which lasts at least two
cycles, so no port shows the difference. The resets run grew from 10,527 to
19,447 cycles.

What was not run
----------------

The spare diodes were not needed and remain untried. The scratch layout's
six faults between held nets were not traced further, since the splice
keeps those nets' own wires and DRC passed on the final GDS. The new wires
were not given the clock nets' non-default spacing, which held nets lose in
the scratch layout; no clock net was rerouted. The interface's band between
the set and the never-set cases (a valid bit lost on one lane for fewer
than 12 lane cycles, start bit errors closer than two in eight lane cycles)
is not judged by the testbench.
