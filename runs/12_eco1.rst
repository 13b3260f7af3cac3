Functional ECO 1 (release 1.2)
==============================

Release 1.2 takes three known weaknesses of release 1.1 into a functional
ECO on its routed database: the lone start bit that keeps a lane a packet
behind (design review X9), the register read in the cycle after a playout
request that no run made (Y8), and the disable walk beside line-rate traffic
that was never measured (X4). The frozen RTL, constraints and stage scripts
of release 1.1 still rebuild its database, the changes are patches in
``eco/``, and the ECO has its own sign-off configuration,
``signoff/butare_jbm_eco1.toml``.

Causes
------

X9. Release 1.1's aligner held the lanes that show a start bit until the
others showed one too. A start bit set by a bit error on one lane was held
until the next control word of the other lanes, and from then on that lane
ran one packet behind. The lone_start run, which sends a lone start bit on
each lane in mid-packet and beside a control word followed by packets of
equal length, fails on release 1.1's RTL at its first case (lane 0, two
words before a 4-word packet's control word)::

    ERROR: cycle 581: read of 0x01d (command 94): expected 3 to 3, seen 7      (FRAMING)
    ERROR: cycle 588: read of 0x015 (command 96): expected 1 to 1, seen 2      (TRUNCATED)
    ERROR: cycle 602: read of 0x010 (command 100): expected 8 to 8, seen 7     (ACCEPTED)
    BENCH FAIL: 5 errors in lone_start

The resets run fails there as well, in its lone start bit section, where
the interface now gives release 1.2's outcome::

    ERROR: cycle 6381: read of 0x01d (command 2125): expected 4 to 4, seen 6   (FRAMING)
    ERROR: cycle 6395: read of 0x010 (command 2129): expected 23 to 23, seen 20 (ACCEPTED)

X4. The disable_walk run disables a circuit holding 200 pages while 3-word
packets arrive at line rate, each opening a page from the free list, and a
one-word circuit is played every four cycles. On release 1.1's RTL u_link
port 0 was asked for 33 accesses in 32 cycles. Pushes and the chase came
first, so the payload writer fell behind, its command queue filled, the
arrival pipeline stalled and the parser dropped three packets as OVERFLOW::

    ERROR: cycle 5631: read of 0x016 (command 1022): expected 0 to 0, seen 3   (OVERFLOW)
    ERROR: cycle 5645: read of 0x010 (command 1026): expected 414 to 414, seen 411
    ERROR: cycle 5680: read of 0x002 (command 1036): expected 000000f4 under mask 03ff03ff, seen 000000f7

Y8. The read_after_request run reads CIRCUIT[c] with cfg_req raised 0 to 4
cycles after a request accepted for another circuit. It passes on release
1.1's RTL, which waits for cfg_rd_valid, and fails with the test fault
``tests/faults/y8_read_without_valid.patch``, the register port taking its
word without waiting::

    ERROR: read of 0x115: expected 000000c0 under mask 0fff01ff, seen 00020057
    BENCH FAIL: 5 errors in read_after_request

The patch
---------

``eco/01_lane_align.patch`` gives the aligner a one-lane-cycle hold, after
which a start bit that the other lanes lack is dropped and the aligner hunts,
a four-bit word count that keeps every lane within one word of the others, a
control word joined after a hold discarded with its packet, and the lanes
drained together in core reset. The rule went through two reviews (design
review, sixth review): the first rule, a one-cycle hold alone, failed on two
errors close together and on packets of one payload word. ``eco/04_page_allocator.patch``
refills the prefetch from the free queue before any chase and gives a push
only the port-0 cycles that the chase and the writer leave idle (seventh
review). ``eco/02_model.patch`` brings the reference model to the new
aligner, and ``eco/03_bench.patch`` adds the three runs and the review's
cases. The Murphi models were brought to the new allocator and pass
(Butare-JBM models).

On the patched copy the twelve runs pass. In run 33 the sign-off command's
coverage of the patched RTL was 99.44% of lines and 98.98% of branches
(99.81% and 99.15% for release 1.1's RTL and nine runs), and 30 of 30 and
20 of 20 mutants were caught. A first draw left mutant 104 (the burst FIFO's
entry 13 written without its enable) alive, because the new allocator no
longer let a walk hold the writer back, so the linerate run's burst no longer
filled the FIFO at that entry. The run now requests a playing circuit while
the FIFO fills, which slows the writer's commits, and a bench with that
mutant fails.

The ECO on the database
-----------------------

The changed registers come from the equivalence checker, which compares
release 1.1's synthesized netlist with the patched RTL register by register
(26,306 points left undecided), and a random simulation of both
synthesized netlists over all 26,226 compare points, which found one more,
``u_page_allocator.free_length[9]``. There are 134 changed registers, 9 new
ones (``u_lane_align.held``, ``held_lanes[3:0]``, ``extra[3:0]``) and 43
pins of u_link's port 0. Their fan-in cones in the resynthesized netlist hold
1,009 cells, so the patch's synthesized estimate is 1,152 cells with the
registers. The changed registers are the lane FIFOs' read pointers and their
Gray copies, the aligner's valid, hunt and FRAMING registers, the page
allocator's prefetch, free list and counts, the payload writer's queue, and
the playout engine's forwarding of a link write in flight, whose port-0
cycles the allocator now moves. The cone script lists each with its cone
cells in ``build/eco1/flow/registers.rst``.
Release 1.1 has no spare cells, so the ECO is an all-layer ECO.

The first ECO layouts on the final patch missed the slew limit on short
nets that the router took round the page allocator's crowded corner of
channel C2. Buffering the cones' edge where the start design's driver had no
margin, and a second repair-and-route round on extracted wires, closed it.
The timing that the stage scripts report in their own sessions reads a
little better than a new session on the same parasitics, which the second
round allows for.

Two earlier builds of the ECO stage from the same inputs gave different
final DEFs with the same set of removed and new cells, because the equivalence check lists the
changed registers in the order it decides them, and that order changed the
order in which the cells were created and placed. The cone script now takes
the registers by name (commit 8353431), and run 33 was made after that
change. Whether the ECO now repeats DEF for DEF was checked by a second
build, given below.

.. list-table:: Frozen figures against release 1.1's database (run 33)
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_moved
     - 0
     - 0
   * - cells_added
     - 1,838
     - at most 2,304, twice the estimate
   * - cells_removed
     - 840
     - at most 2,304
   * - cells_resized
     - 0
     -
   * - nets_rerouted
     - 4,156
     - recorded

Ports, pins, pin order and outline are unchanged. Placement and the clock
tree are unchanged but for the 840 removed cells of the swept cones and the
nine new registers, which ``signoff/butare_jbm_eco1.frozen.toml`` names,
generated by ``make eco-frozen``. Fillers are taken out only where a new cell
goes and put back, and the frozen check does not count them.

Sign-off runs
-------------

Run 33 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 8353431 with an empty build folder. It rebuilt release 1.1 from the
locked files, and ``make eco-start-check`` found its final DEF equal to run
31's (sha256 e8915b39...3281637). It then built the ECO, ran the sign-off
command on both configurations side by side and the project's scripts on
the ECO layout::

    SIGNOFF PASS butare_jbm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS butare_jbm_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    own sign-off scripts PASS

The lock check was not applicable because the clean checkout stood where the
project's lock could not be seen. ``signoff/butare_jbm.toml`` compared its
figures with the record of run 31 and passed. The ECO's run wrote its 17
figures to ``runs/signoff.csv`` (commit 13211cd). Its frozen, goals and faults
checks read::

    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       1 of 1 items passed

The fault is the Y8 test fault, which the bench failed.

Run 34 is the release run, ``signoff run signoff/butare_jbm_eco1.toml
--release`` on the layout of run 33 at commit 13211cd, which holds the
record, with the project's lock in view::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS butare_jbm_eco1: 32 passed; not applicable: rebuilt, levels

``make handoff`` then wrote the views of run 33's ECO layout with that run's
sign-off parasitics, and ``make handoff-check`` and ``make
handoff-selftest`` passed on them (Butare-JBM integration notes).

Before and after
----------------

Release 1.1's figures are those of its configuration in run 33, on a layout
equal to run 31's, and they equal run 31's record. Clock figures are from
the project's clock script, at ss and ff.

.. list-table:: Release 1.1 and release 1.2 (run 33)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells by the command's count, registers
     - 37,644, 10,546
     - 38,472, 10,555
   * - Placed cells after routing
     - 56,752
     - 57,756
   * - Cell area after routing
     - 619,359 um2
     - 627,198 um2 (+1.3%)
   * - Wire length, vias
     - 3.046 m, 480,698
     - 3.189 m, 495,846
   * - Setup at ss / ff, func
     - +1.045 / +2.164 ns
     - +1.231 / +2.164 ns
   * - Setup at ss / ff, shift
     - +1.319 / +9.080 ns
     - +1.198 / +9.080 ns
   * - Hold at ss / ff, func
     - +0.386 / +0.109 ns
     - +0.388 / +0.109 ns
   * - Hold at ss / ff, shift
     - +0.575 / +0.138 ns
     - +0.559 / +0.123 ns
   * - core_clk skew / insertion, func, ss
     - 0.263 / 2.951 ns
     - 0.242 / 2.970 ns
   * - core_clk skew / insertion, func, ff
     - 0.100 / 1.134 ns
     - 0.098 / 1.142 ns
   * - core_clk skew / insertion, shift, ss
     - 0.418 / 2.951 ns
     - 0.433 / 2.970 ns
   * - core_clk skew / insertion, shift, ff
     - 0.240 / 1.134 ns
     - 0.247 / 1.142 ns
   * - Lane clocks, skew / insertion at ss
     - at most 0.196 / 1.607 ns
     - at most 0.196 / 1.608 ns
   * - The command's clock_skew_ns, port skew, clock slew
     - 0.420 ns, 0.172 ns, 119 ps
     - 0.434 ns, 0.171 ns, 119 ps
   * - Power on the workload (SRAMs)
     - 164.2 mW (120.3 mW)
     - 164.5 mW (120.3 mW)
   * - Static IR drop
     - 0.48% (8.73 mV)
     - 0.49% (8.74 mV)
   * - DRC, LVS, antennas, router
     - 0, pass, pass, 0
     - 0, pass, pass, 0
   * - Lane capture slack, setup / hold
     - at least 2.166 / 1.205 ns
     - at least 2.166 / 1.201 ns

Setup in the functional mode improved because release 1.1's worst path,
from the playout contexts' SRAM to ``u_playout_engine.forward_hit_3``
(+1.045 ns), is in a swept cone. The playout engine forwards a link write
still in flight, and since the allocator now writes port 0 of the page links
in other cycles, its forwarding registers (``forward_hit_3``,
``forward_entry_3``) are among the changed ones and were resynthesized. The
shift mode's worst setup path now ends at the new registers of the aligner,
whose reset comes from core_rst_n through the core reset tree.

Worst paths
-----------

The three worst setup paths at ss and hold paths at ff of each mode, from
the command's timing reports of run 33 (slack, path group, start and end)::

    func  setup ss  +1.231 core_clk      u_payload2.u_macro -> u_playout_engine.byte_4[7]
                    +1.236 core_clk      u_payload0.u_macro -> u_playout_engine.byte_4[0]
                    +1.238 core_clk      u_payload2.u_macro -> u_playout_engine.byte_4[6]
    func  hold  ff  +0.109 asynchronous  g_lane[3].u_lane_write_reset.second_stage -> g_lane[3].u_fifo.u_read_gray_sync.first_stage[3]
                    +0.109 asynchronous  g_lane[3].u_lane_write_reset.second_stage -> g_lane[3].u_fifo.u_read_gray_sync.data_out[3]
                    +0.118 asynchronous  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[2]
    shift setup ss  +1.198 path          core_rst_n -> u_lane_align.extra[0]
                    +1.222 path          core_rst_n -> u_lane_align.extra[2]
                    +1.318 path          core_rst_n -> u_circuit_table.arrival_active[51]
    shift hold  ff  +0.122 core_clk      g_lane[3].u_fifo.entries[6][4] -> u_lane_align.word_data[28]
                    +0.128 core_clk      g_lane[3].u_fifo.entries[6][0] -> u_lane_align.word_data[24]
                    +0.132 core_clk      g_lane[3].u_fifo.entries[6][3] -> u_lane_align.word_data[27]

The functional hold paths are release 1.1's, unchanged by the ECO.

Own scripts on the ECO layout
-----------------------------

Every script passed in run 33. Scan shift traced eight chains holding all
10,555 scan flops: chain 0 has 1,328 flops with the nine new registers and
shifts in 1,327 cycles, chains 1 to 6 have 1,319 and chain 7 1,313, and
every bit arrived intact with rx_rst_n high and low. The clock script gave
the figures above, the lane table passed with at least 2.166 ns of setup and
1.201 ns of hold slack (``runs/lane_table.rst``), the outline kept the die
of 2783.92 x 2233.12 um and the floorplan's 45.75%, and the four-state check
found no unknown control output on the patched RTL or on the ECO netlist.

Repeatability
-------------

A second build of the ECO stage, on a copy of run 33's release 1.1 database
from a checkout of commit c5153c0, whose layout inputs are those of
8353431, synthesized the patched copy again, ran the equivalence check
again (again 26,306 points undecided) and gave the same cone list, the same
netlist-edit DEF and the same final DEF as run 33 (sha256
6974f733...afac96a0). ``eco/release_1_2.sha256`` holds that sum, and ``make
eco-repeat-check`` compares a rebuilt ECO layout with it. It passed on the
second build and failed on a copy of its final DEF with one line added.

What was not run
----------------

The bench inputs of the new runs and the changed reference model were not
run against another reference than the project's own model. The equiv and
rtl checks compare with scan_en at 0 and leave the scan outputs out, which
the scan shift script covers. Power takes its activity from a run without
cell delays, and the SRAMs' power and every SRAM arc are estimates from
typical-only views. The lane FIFOs
were not changed, so the review findings that need them (Z1, Z6, Z8, Z9,
Z10) stay open in the design review. The sign-off command's rtl check rests
one compare point on random cycles, as in release 1.1. DRC and LVS take the
SRAMs as black boxes, and metal density was not checked.
