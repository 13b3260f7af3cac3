Base layers for metal-only fixes (release 2.2)
==============================================

Release 2.1 (run 51) has no spare cells, plain fill, a revision that only a
new base could change, and a chain 0 whose head and first lane register
always load the same bit (design review Y1). Release 2.2 adds spare groups,
a revision byte behind tie cells, decap fill and a lockup latch in chain 0,
with release 2.1's function, pins, outline and constraints. This record
gives the trials of each part, the attempts that failed on the way to the
spare registers' clock, the cause of release 2.1's loss of shift recovery,
and the sign-off runs under both sets of limits.

Decaps on release 2.1's layout (run 53)
---------------------------------------

Run 53 rebuilt release 2.1's routed stages (run 51's database) with decaps
placed before detailed routing. The placer must fill a gap completely, and
the decaps start at three sites, so the first try stopped with DPL-0002 on a
gap of five sites. Plain fill now takes the remainder for the moment and is
removed again, so that it goes in only after the wires. The router finished
without violations, and the flow's timing was unchanged (+0.265 ns setup at
ss, +0.102 ns hold at ff). ``signoff run --only
placement,macros,grid,routing,antenna,power,ir,drc,lvs,structure`` on that
layout passed all ten checks, with 132.59 mW against run 51's 132.58 mW::

   PASS  drc          3 of 3 items passed, 3586 s
   PASS  lvs          11 of 11 items passed, 1699 s
   figures: ... cell_area_um2=6.3353e+05 ... power_mw=132.59

DRC took an hour, a quarter longer than on plain fill. In run 53 decaps
stood against tie cells and DRC passed; the flow now keeps them off both
sides of each tie cell all the same, as the tie cells' placement padding
asks, since the timing ECO's placement check enforces that padding.

Lockup latch (run 54)
---------------------

Run 54 put a dlxtn_1 on the head's clock between chain 0's head and its
first falling-edge lane register, in release 2.1's layout rebuilt from the
stitching stage. The scan shift check, changed to require exactly as many
shift cycles as a chain has registers, failed on release 2.1's netlist
(run 51) and passed on run 54's::

   FAIL chain 0 lockup: 1 faults, first: rising-edge u_burst_fifo.g_entry[26].g_slice[3].bits[4]$_DFF_P_ feeds falling-edge g_lane[3].u_capture.fall_nibble[0]$_DFF_N_ with no lockup latch
   FAIL chain 0 rx_rst_n high: 133 of 258 bits wrong after 1324 cycles, first at cycle 1325 (expected 0, saw 1), the pattern arrives after 1323 cycles
   scan shift: chain 0: 1324 registers, 0 latches, expected 1324 cycles, measured 1323 (rx_rst_n high) and 1323 (rx_rst_n low)

The rebuilt tree of run 54 left lane 0's registers 0.81 ns after the core
mean in shift (core_clk skew 0.994 ns in shift by the own clock script), and
the shift recovery into the register port's read data fell to -0.655 ns.
Neither came from the latch's own paths: one more sink made the tree builder
draw another tree, and the recovery loss is the fault found below.

Spare groups (run 55)
---------------------

Run 55 placed the groups of ``flow/spares.tcl`` in release 2.1's layout:
125 groups, 2,125 cells and 17,673 um2, a starting utilization of 45.91%,
and every row within 184 um of a group (95th percentile 142 um). The group
mix is 141.4 um2 by the Liberty, not the plan's 159 um2. The placed timing
was release 2.1's within 4 ps in every class. With the spare registers as
sinks of the tree builder the core_clk tree grew from 9 to 12 levels and
from 505 to 716 buffers, and its latest sink moved from 2.75 to 3.92 ns in
the builder's estimate (4.14 ns in the stage report at ss). Rebuilt in
memory without them it took 2.94 ns, and with only the channel or only the
gap spares 3.26 or 3.19 ns, so the far spares themselves deepened the tree.

The spare registers' clock (runs 56 to 58)
------------------------------------------

The spare registers are now taken off core_clk while the trees are built
and clocked afterwards. Four ways were tried on the integrated design (the
revision cells, the groups and the latch, 123 groups):

- Each spare register on the nearest leaf of the tree (run 56): a tenth
  lay 700 to 1,251 um from the leaf's registers, in channel C0 and at the
  row ends, where no register stands, so the leaf would have driven a
  clock wire of over a millimetre.
- A clock cell beside each group on the nearest net above the leaf cells
  (run 56): up to 14 cells joined one net, which reached 1.17 ns of slew
  and cost a macro read 0.5 ns. At two cells a net, 28 slew, load and
  fanout misses were left after routing (0.57 ns on a leaf's input).
- A tap buffer on the nearest net two levels above the leaf cells, a wire
  to the group and a clock cell of the net's polarity beside the group
  (run 57; the first try clocked the spares on the falling edge, since the
  builder's leaf cells include inverters, and now picks a buffer or an
  inverter by the net's polarity). Routed clean, but the spare registers'
  arrivals spread from 2.38 to 3.15 ns at ss, core_clk's skew was 0.774 ns
  against 0.7 by the own clock script on the flow's extraction, and the
  longest tap wire (1,223 um) reached 0.639 ns of slew at ss in the
  command's electrical check.
- The same with each tap buffer trimmed among seven clock buffers to bring
  its group nearest the registers' mean arrival (run 58): skew 0.463 ns and
  insertion 3.046 ns at ss, one tap wire at 0.50 ns of slew. Only
  clkbuf_16 now drives a tap wire longer than 200 um, which keeps every
  group within 0.340 ns of the mean in the estimate.

A variant with repeaters every 400 um and the tap taken one level higher
for each repeater stopped on the group in C0's south-west corner, which no
net at any level reaches within that rule.

The shift recovery of release 2.1
---------------------------------

The loss from +0.700 ns (release 2.0, run 44) to +0.307 ns (release 2.1,
run 51) was timed again on both layouts with the sign-off parasitics. The
two figures belong to different registers: run 44's worst reset pin was
``u_circuit_table.playout_active[137]`` (+0.699 ns), and run 51's
``u_register_port.cfg_rdata[22]``, which had +3.630 ns in run 44.

.. list-table::
   :header-rows: 1

   * - Stage of the worst path
     - Run 44 (ns)
     - Run 51 (ns)
   * - Pin buffer and six repeaters to the bypass mux
     - 2.269
     - 2.379
   * - Tree root
     - 2.467
     - 2.583
   * - Tree buffers to the leaf
     - 8.491
     - 8.419
   * - RESET_B arrival
     - 9.662
     - 10.037
   * - Slack against the 10.0 ns bound
     - +0.700
     - +0.307

In run 51, the leaf buffer ``core_reset_tree_170`` served ten circuit
length registers at y = 1,660 um and six cfg_rdata registers at the north
edge, y = 2,175 um, and stood among the first ten, so the path ran north,
500 um back south and 500 um north again. The tree builder of the stitching
stage cut each group at the medians of x and then y by count and put each
buffer on the pin nearest its group's mean, with no bound on a group's
extent. Release 2.1 gathered the length registers round their new clock
gates, which moved the cuts. Run 44's tree had the same flaw on another
leaf. The cause is a fault of the flow, so it was fixed where it lies: the
builder now cuts each group along the longer side of its pins' bounding
box, and splits a leaf group further while its pins span more than 200 um.
The repair on the global routes also swapped the reset tree's buf_4
repeaters for clkbuf_1 and buf_2 (1.5 ns of run 51's path), and may now use
no repeater weaker than buf_4, as the stitching stage's repair already did.
The trees grew from 1,364 to 1,587 buffers (scan_en, 12,037 pins) and from
340 to 395 (core reset, 3,848 pins).

On release 2.2's layout (run 59, sign-off parasitics) the latest reset pin
is reached at 7.99 ns in shift, against the design aim of about 8.0 ns, and
the least recovery of the core reset is +2.458 ns
(``u_circuit_table.enable[123]``), with +4.677 ns at cfg_rdata[22].

Trial placement and tree of the integrated design
-------------------------------------------------

The integrated design (revision cells, 123 spare groups, the latch) placed
with setup +0.334 ns and hold +0.236 ns at ss by the placement estimate,
against +0.062 and +0.230 ns for release 2.1. By class at ss
(``make path-classes CLASSES_STAGE=5_place``), func: full-cycle logic
+0.334, arrival loop +0.563, ports +0.748, free-list chase +0.807, macro
half-cycle reads +0.855, clock gate enables +1.686 ns, none failing. In
shift the core reset class read -0.806 ns at placement, where the reset tree
is not built yet; the stitching stage builds it, and it reads +1.305 ns on
the routed layout by the flow's extraction. The tree builder, without the
spare registers, gave core_clk 2.559 to 2.745 ns and 186 ps of skew in its
own estimate (release 2.1: 2.585 to 2.752 ns, 167 ps), and the trimmed
spare groups lay within 0.340 ns of the registers' mean of 2.696 ns.

Sign-off (run 59)
-----------------

Run 59 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 69306a4 with an empty build folder, in a checkout that could see the
project's lock. Its final DEF equals the one that the same flow had built in
the working tree after run 58, with only clkbuf_16 on the tap wires over
200 um. The command ran
under both configurations side by side on that layout, and each ended in
SIGNOFF PASS with 30 checks passed and the lock compared::

   PASS  drc          3 of 3 items passed, 5084 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS butare_jbm: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 5101 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS butare_jbm_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals passed with power_mw at 138.54 against at most 150 under the
speed grade. Every own script passed on the same layout with the pending
list empty: scan shift (eight chains, each in as many cycles as it has
registers, with rx_rst_n high and low), clock tree, lane table, outline
(45.91%), spare map (largest distance 184 um, 95th percentile 142 um,
median 78 um) and the four-state checks on the RTL and the final netlist.
The mutants check caught 30 of 30 and 20 of 20. The rtl check again rested
one compare point on random cycles. DRC took 85 minutes a run with the two
runs side by side.

Runs 60 and 61 were the release runs, ``signoff run
signoff/butare_jbm_100mhz.toml --release`` and ``signoff run
signoff/butare_jbm.toml --release`` side by side at commit 09bde23, which holds
run 59's record, on the same layout. Each ended in SIGNOFF PASS with the
release bars, the lock and the record compared::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS butare_jbm_100mhz: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS butare_jbm: 31 passed; not applicable: frozen, rebuilt, levels

The mutants check passed at the release with 96.7% and 95.0% by the twelve
runs alone; the two silence count mutants that they let through (31 and 98)
are the ones that the silences run catches. ``make handoff``, ``make
handoff-check`` and ``make handoff-selftest`` ran on run 59's layout with
its parasitics in the same checkout. The views passed every check, and the
check failed on each of its bad inputs.

The spare groups of run 59 (``make spare-map`` on the placed layout, and the
final layout's counts, where repair sized 25 spare registers up on their
scan wires):

.. list-table::
   :header-rows: 1

   * - Cell
     - Placed (count, um2)
     - Final layout
   * - conb_1, mux2_1, a21oi_1, o21ai_1, xor2_1, buf_4, dlygate4sd3_1
     - 123 each (461.7, 1,385.1, 615.6, 615.6, 1,077.3, 923.4, 1,231.2)
     - the same
   * - nand2_1, nor2_1, inv_1, diode_2
     - 246 each (923.4, 923.4, 923.4, 615.6)
     - the same
   * - sdfrtp_1
     - 246 (7,694.9)
     - 221 sdfrtp_1, 21 sdfrtp_2, 4 sdfrtp_4
   * - All
     - 2,091 cells, 17,390.4 um2
     - 2,091 cells, 17,431.7 um2

Every row lies within 184 um of a group along rectilinear wires round the
SRAMs (at 2065, 2221 um, by the north edge), the 95th percentile is 142 um
and the median 78 um, over 328,766 samples every 4 um along the rows. The
map is ``doc/spare_map.png``.

The lockup latch on the final layout, from the sign-off parasitics and each
mode's constraints as the command read them:

.. list-table::
   :header-rows: 1

   * - Path, slack in ns
     - shift ss
     - shift ff
     - func ss
     - func ff
   * - head to latch, setup / hold
     - +18.762 / +0.787
     - +19.351 / +0.218
     - +3.762 / +0.787
     - +4.351 / +0.218
   * - latch to g_lane[3].u_capture.fall_nibble[0], setup / hold
     - +37.189 / +1.300
     - +38.694 / +0.557
     - +8.021 / none
     - +9.395 / none

In func the latch's output into the lane register crosses from core_clk to
rx_lclk3 and keeps the 10.0 ns bound with no hold check, as every crossing
does. scan_in[0] keeps its half-period budget, since the head is a
rising-edge core_clk register.

Before and after, release 2.1 (run 51) against release 2.2 (run 59):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 51)
     - Release 2.2 (run 59)
   * - Cells at synthesis (the command's count), registers
     - 34,616, 10,587
     - 34,625, 10,587
   * - Synthesized cell area, spares, starting utilization
     - 409,951 um2, none, 45.62%
     - 410,072 um2, 17,390 um2, 45.91%
   * - Logic cells and area after routing
     - 56,647, 633,560 um2
     - 56,773, 631,496 um2
   * - Spare cells and area, their clock cells
     - none
     - 2,091 in 123 groups, 17,432 um2; 246 clock cells, 3,308 um2
   * - Decaps, fill
     - none, fill only
     - 236,963 decaps, 2,826,158 um2; 25,162 fill cells, 42,224 um2
   * - Setup at ss, func / shift
     - +0.273 / +0.307 ns
     - +0.316 / +1.296 ns
   * - Setup at ff, func / shift
     - +1.855 / +6.603 ns
     - +1.860 / +7.228 ns
   * - Hold at ss, func / shift
     - +0.365 / +0.665 ns
     - +0.393 / +0.646 ns
   * - Hold at ff, func / shift
     - +0.101 / +0.137 ns
     - +0.111 / +0.145 ns
   * - Least recovery of the core reset in shift at ss
     - +0.304 ns (cfg_rdata[22])
     - +2.458 ns (circuit_table.enable[123])
   * - core_clk skew at ss, func / shift (own)
     - 0.345 / 0.383 ns
     - 0.531 / 0.531 ns
   * - core_clk insertion at ss, func / shift (own)
     - 3.030 / 3.067 ns
     - 3.064 / 3.064 ns
   * - Lane clocks, skew / insertion at ss (own)
     - 0.203 / 1.695 ns
     - 0.195 / 1.722 ns
   * - Least lane capture slack, setup / hold (own)
     - 2.178 / 1.223 ns
     - 2.175 / 1.161 ns
   * - Clock slew at typical (command)
     - 123.52 ps
     - 107.26 ps
   * - Power on the workload
     - 132.58 mW
     - 138.54 mW
   * - macro, sequential, clock, combinational
     - 90.54, 17.62, 20.03, 4.39 mW
     - 90.53, 18.79, 25.03, 4.19 mW
   * - internal, switching, leakage
     - 31.98, 15.46, 0.14 mW
     - 35.15, 18.25, 0.14 mW
   * - Static IR drop, worst rail
     - 0.39% (7.1 mV)
     - 0.40% (7.2 mV)
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Chains (registers, shift cycles)
     - 7 x 1,324 and 1,319; chain 0 in 1,323 cycles
     - 7 x 1,355 and 1,348, each in as many cycles, one lockup latch

The power rose by 5.96 mW: 5.00 mW in the clock network and 1.17 mW in the
registers, with combinational power 0.20 mW lower. The plan estimated
0.6 mW for the spare registers' clock pins alone. The power breakdown of the same run (``make power-breakdown``) puts
21.71 mW in the clock buffers, inverters and muxes, against 16.72 mW in run
51. Summed over the power table's instances, the spares' clock takes
5.72 mW: 3.89 mW in the 123 tap buffers, which drive tap wires of up to
1.2 mm, 0.66 mW in the 123 clock cells and 1.17 mW in the 246 spare
registers. The decaps'
leakage by the Liberty is 3.24 pW a cell, under 1 uW in all, and the static
drop is unchanged within 0.1 mV, as the plan expected. The command counts
the spares and their clock cells in cell_area_um2 (652,236 um2) and leaves
out decaps, fill and taps.

The three worst paths of each mode, from the command's reports::

   func setup ss   +0.316  cfg_wdata[13] -> u_register_port.write_data[13]/D
                   +0.320  cfg_wdata[6] -> u_register_port.write_data[6]/D
                   +0.327  cfg_wdata[9] -> u_register_port.write_data[9]/D
   func hold ff    +0.111  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[2]/RESET_B (removal)
                   +0.111  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[3]/RESET_B (removal)
                   +0.114  g_lane[1].u_lane_write_reset.second_stage -> g_lane[1].u_fifo.u_read_gray_sync.first_stage[2]/RESET_B (removal)
   shift setup ss  +1.296  core_rst_n -> g_lane[1].u_fifo.entries[4][2]/D
                   +1.302  core_rst_n -> g_lane[1].u_fifo.entries[4][4]/D
                   +1.302  core_rst_n -> g_lane[1].u_fifo.entries[4][5]/D
   shift hold ff   +0.145  g_lane[0].u_fifo.entries[6][7] -> u_lane_align.word_data[7]/D
                   +0.148  g_lane[0].u_lane_write_reset.second_stage -> u_lane_read_reset.first_stage/SCD
                   +0.149  g_lane[0].u_fifo.entries[1][0] -> u_lane_align.word_data[0]/D

Not run
-------

No metal-only fix was made on this base; that is the next job, so the
antenna check of a fix's new nets (design review B4) and the held-wire
routing of the physical design guide are not yet exercised, and the read
select paths that a changed revision bit opens, which the base sign-off
drops as constant, are untimed until then (B6). The timing ECO found
nothing to mend, so its decap take-out and put-back did not run (B9). The Murphi
models were not run again, since no pipeline or port changed. Density of
the metal layers was not checked, and DRC and LVS took the SRAMs as black
boxes. The zero-delay scan shift simulation passed on this netlist without
the latch's delay model as well, so the model's need rests on reasoning,
not on a seen failure. No run covers design review G6.
