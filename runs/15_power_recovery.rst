Power recovery at 100 MHz (release 2.1)
=======================================

Release 2.0 (run 44) draws 190.4 mW on the workload, against the goal of at
most 150 mW that the locked limits of butare_jbm_100mhz now hold. Every
SRAM clock pin and 7,515 of the 10,587 registers were clocked in every
cycle. Release 2.1 gates the SRAM clock pins and four kinds of register
group, with the function, pins, outline and clocks of release 2.0. This
record gives where the power went, the release 2.0 analyses that the change
needed, the trials and the runs.

Run 46 ran the goals on release 2.0's layout of run 44 (``signoff run
signoff/butare_jbm_100mhz.toml --only power,goals`` in a checkout of commit
3c566b1 with the new limits). The power goal failed as it must::

   fail power_mw: 190.38 (at most 150)

The same run's goals check also failed on every figure that power does not
measure (bench and die figures), since only power ran.

Where the power went
--------------------

The command's figures of run 44 (workload at 10 ns, func, tt), and the same
power table summed by cell class with ``make power-breakdown``
(scripts/power_breakdown.py on power/instances.tsv and the final netlist):

.. list-table::
   :header-rows: 1

   * - Figure (run 44)
     - mW
   * - power_mw
     - 190.379
   * - macro_power_mw (85.000 fixed, 46.992 clock pins)
     - 131.992
   * - sequential_power_mw
     - 32.173
   * - clock_power_mw
     - 21.791
   * - combinational_power_mw
     - 4.423
   * - internal, switching, leakage
     - 87.787, 17.456, 0.137

.. list-table::
   :header-rows: 1

   * - Class (run 44)
     - Cells
     - mW
   * - SRAM clock pins (10 macros)
     - 20 pins
     - 46.992
   * - Registers clocked every cycle
     - 7,515
     - 32.170
   * - Registers behind a clock gate (desired delays)
     - 3,072
     - 0.004
   * - Clock gates
     - 256
     - 0.700
   * - Clock buffers, inverters and muxes
     - 879
     - 21.089
   * - Other logic
     - 48,780
     - 4.425

The largest register groups clocked every cycle, with one load condition
each where the group has one:

.. list-table::
   :header-rows: 1

   * - Group (run 44)
     - Registers
     - mW
     - Load condition
   * - Circuit lengths, 256 x 5
     - 1,280
     - 6.036
     - configuration write to the circuit
   * - Burst FIFO entries, 40 x 32
     - 1,280
     - 5.089
     - parser's write to the entry
   * - Circuit control bits, 4 x 256 single bits
     - 1,024
     - 4.830
     - several, per bit
   * - Silence counts, 256 x 3
     - 768
     - 3.474
     - context write, or a sub-window boundary below four
   * - Event counters of the register port
     - 480
     - 2.264
     - counting events, most in every packet
   * - Write queue, link and free queues
     - 484
     - 1.926
     - several

On the workload each port's chip select is asserted in 1.4% (payload port
0) to 43.8% (bank 0's read port) of cycles. Gated, the 20 clock pins would
keep 5.0 of their 46.8 mW.

The core_clk tree of release 2.0
--------------------------------

The tree of run 44 reached its latest sink at 3.432 ns at ss, 0.46 ns later
than release 1.2's 2.970 ns (run 33). ``make clock-levels``
(scripts/clock_levels.tcl on the final layout with the sign-off parasitics)
gives both trees level by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Run 44 cells
     - Run 44 arrival (ns)
     - Run 33 cells
     - Run 33 arrival (ns)
   * - 1 to 4 (root to the C2 hub)
     - 19
     - 0.470 to 1.958
     - 21
     - 0.403 to 1.411
   * - 5 to 8
     - 23
     - 1.587 to 2.651
     - 133
     - 1.740 to 2.607
   * - 9
     - 41
     - 2.590 to 2.946
     - 815 (559 leaves, 256 gates)
     - 2.723 to 2.968
   * - 10
     - 316 (81 leaves, 157 gates)
     - 2.830 to 3.360
     -
     -
   * - 11
     - 645 (546 leaves, 99 gates)
     - 3.096 to 3.430
     -
     -

The latest sink of run 44 is the desired-delay row of circuit 176 in C2
above u_link, through the root, the trunk to the C2 hub (1.316 ns at level
4), six more inverters, a leaf clkinv_8 at 2.979 ns and its gate at 3.430
ns. The gates are not the cause: the latest ungated register arrives 13 ps
earlier, every sink moved later by about 0.42 ns, and the gates sit one
level ahead of the leaves in both releases with the same delay.

The cause is the depth that the tree builder chose. Rebuilt in memory on
each release's stitched layout (``make tree-trial``, the builder's own
estimate), run 44's layout gave 10 to 11 levels and 2.944 to 3.113 ns, run
33's 9 levels and 2.618 to 2.750 ns, each exactly as built. Neither the
period nor the port fences of release 2.0 decide it. Taking the 87 fenced
port registers off run 44's tree gave 9 levels (2.604 to 2.800 ns), but so
did taking off 112 registers spread over the die, and taking 10 registers
off run 33's tree gave 11 to 12 levels (3.001 to 3.117 ns). Small changes of
the sink set move the latest sink between about 2.6 and 3.1 ns. Run 44 drew
a deep tree, which accounts for about 0.36 ns of the 0.46 ns at the
estimate. The other 0.10 ns arose between the tree's estimate and the
extracted wires (0.32 ns in run 44, 0.22 ns in run 33) and was not
analysed further.

The gates of release 2.1 take 3,328 registers off the tree and add about
1,000 gate sinks, so the builder redraws the tree, which can move the
insertion by 0.3 to 0.5 ns either way. An sdlclkp_4 into one SRAM pin or a
few registers takes about 0.36 to 0.39 ns at ss, close to a leaf buffer, so
the builder can balance through it. A gate into 32 registers would take
about 0.66 ns with 0.47 ns of slew and become the latest sink, so no gate
drives more than about twelve.

Flow timing against sign-off
----------------------------

The flow's own extraction of run 44 read the worst setup slack at 0.207 ns
where the command read 0.107 ns. ``make timing-correlation``
(scripts/timing_correlation.tcl and .py) times the command's 100 worst
endpoints of each mode on both runs' parasitics. Three causes were found by
changing one thing at a time on run 44's layout:

- The router's extraction hands its result straight to the timer, so the
  fast corner's extraction, run second, replaced the slow corner's
  parasitics. The slow corner was timed on the narrowest rules.
- The constraints were read before any parasitics, so each port delay was
  set against the register nearest a mean taken from unloaded clock wires
  (0.035 ns on the cfg_wdata ports).
- The router's extractor itself gave 6.8% more capacitance and 3.7% less
  resistance than the sign-off's, and none of its options came within
  0.05 ns.

The routed stages now extract with OpenRCX from the stage's DEF, one corner
a run with the kit's via resistances (flow/extract.tcl), and read the
constraints again over the extracted wires (commit d4621da). Flow minus
sign-off, positive where the flow is optimistic:

.. list-table::
   :header-rows: 1

   * - Run 44, 100 worst endpoints
     - Before: mean / largest (ns)
     - Beyond 0.05 ns
     - After: mean / largest (ns)
     - Beyond 0.05 ns
   * - func, setup at ss
     - +0.149 / 0.495
     - 96
     - -0.000 / 0.203
     - 1
   * - func, hold at ff
     - +0.006 / 0.023
     - 0
     - +0.000 / 0.003
     - 0
   * - shift, setup at ss
     - +0.413 / 0.658
     - 100
     - +0.022 / 0.033
     - 0
   * - shift, hold at ff
     - +0.015 / 0.053
     - 9
     - +0.000 / 0.002
     - 0

The link and bank address paths of run 39 read +0.147 and +0.169 ns before
and -0.001 ns after. The one endpoint beyond 0.05 ns, scan_out[1], is read
0.203 ns more pessimistic by the flow: its output delay is set against a
register's clock pin, and the two timers take the early and the late arrival
there with different reconvergence credit. On run 48's layout the flow's
last figures were +0.293 ns setup and +0.121 ns hold, the command's
+0.293 ns and +0.121 ns.

Chip select screen
------------------

A gate's enable has about 0.65 ns less slack than the macro's chip select,
since the gate is reached about 0.3 ns before the macro pin and its enable
setup at ss (0.29 ns rising, 0.46 ns falling) exceeds the select's
0.10 ns. ``make select-paths`` on run 44 with the sign-off parasitics
(within 2 ps of the command's figures) gave the 20 select paths:

.. list-table::
   :header-rows: 1

   * - Select (run 44)
     - Setup at ss (ns)
     - Startpoint
     - Left after 0.65 ns and 0.1 ns reserve
   * - u_window2 csb1
     - 1.618
     - u_arrival_pipeline.queue_count[2]
     - +0.868
   * - u_link csb1
     - 1.917
     - u_playout_engine.walk_page[5]
     - +1.167
   * - u_link csb0
     - 2.279
     - u_page_allocator.prefetch_count[1]
     - +1.529
   * - u_window1 csb1
     - 2.589
     - u_arrival_pipeline.queue_count[2]
     - +1.839
   * - the other 16
     - 2.734 to 8.360
     -
     - +1.984 or more

No select needed to be registered earlier. The least hold at ff was
0.310 ns (u_payload0 csb0).

The levers and the trials
-------------------------

Each lever was tried on a whole layout, and its power is the command's on
the workload (``signoff run --only power,ir`` with its own output folder).
The gates' own power is inside each figure.

Run 47 tried lever 1 alone: release 2.0's RTL with a gate in front of each
SRAM clock pin, opened with its port's chip select, in a scratch checkout
with the floorplan change of commit dcb6b35, which stands each SRAM gate
beside its pin and keeps macros out of the gathering of gated registers.
It routed with no DRC violation and +0.120 ns of setup by the router's own
extraction. The macros' clock pins fell from 46.99 to 5.21 mW, close to the
5.0 mW that the select rates foretold, and the gates and their nets added
1.34 mW of clock power:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 44
     - Run 47 (lever 1)
     - Run 48 (levers 1 to 3)
   * - power_mw
     - 190.38
     - 149.73
     - 130.97
   * - macro
     - 131.99
     - 90.21
     - 90.22
   * - sequential
     - 32.17
     - 32.18
     - 17.62
   * - clock
     - 21.79
     - 23.13
     - 18.98
   * - combinational
     - 4.42
     - 4.21
     - 4.16
   * - internal, switching, leakage
     - 87.79, 17.46, 0.14
     - 46.61, 17.99, 0.14
     - 30.97, 14.86, 0.14

149.73 mW meets the goal by 0.27 mW, which no later change could be allowed
to eat, so lever 2 went in as well. ``make load-rates`` counted each
candidate group's load condition on the workload (56,062 cycles), and the
register's Liberty clock pin energy at tt gave its power:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Load rate
     - Clock pins before (mW)
     - Gates (mW)
     - Area of the unit with one gate a group, before and after (um2)
     - Taken
   * - Circuit lengths, 256 x 5
     - 1,280
     - 0.00001
     - 5.93
     - 1.06
     - circuit_table 205,731 to 198,644
     - yes
   * - Silence counts, 256 x 3
     - 768
     - 0.00012
     - 3.54
     - 1.06
     - arrival_pipeline 68,308 to 70,606
     - yes, for power alone
   * - Burst FIFO entries, 40 x 32
     - 1,280
     - 0.0014
     - 5.85
     - 0.17
     - burst_fifo 48,839 to 36,354
     - yes
   * - Circuit control bits, 4 x 256
     - 1,024
     - several conditions
     - 4.83
     -
     -
     - no, single bits
   * - Event counters
     - 480
     - most packets
     -
     -
     -
     - no, each counts its own events

Run 48 had both levers (commit 90894a8, with each burst FIFO entry behind
three gates of at most eleven bits), on the flow of commit dcb6b35. The
registers clocked in every cycle fell from 7,515 to 4,187 (32.17 to 17.62
mW), and with 3,328 registers off the core_clk tree its buffers fell from
21.09 to 16.47 mW while the 908 gates took 2.50 mW, which is lever 3. The
command gave 130.97 mW, +0.293 ns setup at ss and +0.121 ns hold at ff, and
failed one item::

   fail slew/func/tt_025C_1v80: 151.86 ps (at most 150), u_circuit_table.g_circuit[240].desired_row[9]$_DFF_P_/CLK; 12 of 10587 pins over

The 888 gathered groups crowd the circuit table, and the legalizer spread
the twelve registers of that desired row over 46 x 49 um, where run 44's
rows spanned about 25 x 16 um. After the tree the gates' output slew at ss
was 0.20 ns or more at 74 gates, all of them desired rows and burst FIFO
slices, and 0.241 ns at circuit 240's. Legalizing the gathered groups before
the placement repair's buffers gave the same spread to the micron, and the
tree builder's copies of clock gates made no copy, so the groups were cut
instead (commit c45a255): each desired delay behind two gates of six bits
and each burst FIFO entry behind four gates of a byte, 296 gates more, about
6,700 um2 and 1 mW.

The fault hunt on the gates then found that the macro keeps the word line
of its last selected row on for as long as its port clock rests low, so a
read row left open by a gate fights a later port 0 write on that row
(design review Q1). Port 1's gate now also opens at every port 0 write,
with its select off (commit 45e0f84). On the workload that adds 1,006 edges
on each arrival context and window macro and 273 to 1,509 on the others, and
the SRAM clock check (``make sram-clock-check``) finds no row collision
where the first rule had 1,006 on each window macro.

Run 50 built these changes (commit 45e0f84, flow e1b1ec4) to the final
layout. Placed at ss with ideal clocks (``make path-classes``), every class
met in both modes: full-cycle logic +0.062 ns, the 1,204 gates' enables
+1.319 ns, the core reset tree in shift +0.304 ns. The tree builder's
estimate was 2.585 to 2.752 ns (167 ps of skew), against 2.944 to 3.113 ns
for run 44's layout: the new sink set drew a tree of 9 levels where run 44 had 10 to 11. After
the tree the flow read +0.144 ns, after global route +0.278 ns with an
overflow of 377 tracks on 350 gcell edges (789 in run 48), and after
detailed route +0.273 ns setup and +0.101 ns hold, with no DRC violation.
The ECO stage found nothing to mend.

Sign-off
--------

Run 51 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 7973091 with an empty build folder, in a checkout that could see the
project's lock. The flow rebuilt run 50's layout exactly (the same final
DEF). The command ended in SIGNOFF PASS under butare_jbm_100mhz with 30
checks passed, the lock compared, and frozen, rebuilt, levels and record not
applicable, since the run wrote the record::

   PASS  power        7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS butare_jbm_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals check passed with power_mw at 132.58 against at most 150. Every
own script passed on the same layout with the pending list empty. The
mutant check caught 30 of 30 and 20 of 20 with the silences run, and 29 of
30 and 19 of 20 by the twelve runs alone, which is what binds at a release.
Its mutant 23, which holds u_link's port 1 select on and so its gate open,
was set aside by the command's rule for a RAM's idle pins, and the SRAM
clock check fails on a gate held open. The rtl check rested one compare
point (u_arrival_pipeline.expected_product[9]) on 20,000 random cycles
rather than a proof.

Run 52 was the release run, ``signoff run signoff/butare_jbm_100mhz.toml
--release`` at commit e8b892a, which holds run 51's record, on the same
layout. It ended in SIGNOFF PASS with the release bars, 31 checks passed and
the lock and the record compared::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS butare_jbm_100mhz: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff``, ``make handoff-check`` and ``make handoff-selftest`` then
ran on run 51's layout with run 51's parasitics in the same checkout. The
views passed every check, and the check failed on each of its bad inputs.

Before and after, release 2.0 (run 44) against release 2.1 (run 51):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 44)
     - Release 2.1 (run 51)
   * - Cells at synthesis (the command's count), registers
     - 38,232, 10,587
     - 34,616, 10,587
   * - Clock gates
     - 256
     - 1,204
   * - Synthesized cell area, starting utilization
     - 421,275 um2, 45.81%
     - 409,951 um2, 45.62%
   * - Cells and cell area after routing
     - 60,537, 651,372 um2
     - 56,647, 633,560 um2
   * - Setup at ss, func / shift
     - +0.107 / +0.700 ns
     - +0.273 / +0.307 ns
   * - Hold at ss, func / shift
     - +0.361 / +0.476 ns
     - +0.365 / +0.665 ns
   * - Hold at ff, func / shift
     - +0.096 / +0.105 ns
     - +0.101 / +0.137 ns
   * - Setup at ff, func / shift
     - +1.794 / +6.750 ns
     - +1.855 / +6.603 ns
   * - Gate enables at ss, all gates / SRAM gates (setup)
     - not timed apart
     - +0.782 / +1.084 ns
   * - SRAM gate enables at ff (hold)
     - no SRAM gates
     - +0.349 ns
   * - core_clk skew at ss, func / shift
     - 0.335 / 0.535 ns
     - 0.345 / 0.383 ns
   * - core_clk insertion at ss, func / shift
     - 3.432 / 3.432 ns
     - 3.030 / 3.067 ns
   * - Lane clocks, skew / insertion at ss
     - 0.230 / 1.701 ns
     - 0.203 / 1.695 ns
   * - Least lane capture slack, setup / hold
     - 2.159 / 1.170 ns
     - 2.178 / 1.223 ns
   * - Clock slew at typical (command)
     - 124.69 ps
     - 123.52 ps
   * - Power on the workload
     - 190.38 mW
     - 132.58 mW
   * - macro (fixed, clock pins)
     - 131.99 (85.00, 46.99) mW
     - 90.54 (85.00, 5.54) mW
   * - sequential
     - 32.17 mW
     - 17.62 mW
   * - clock (tree, gates)
     - 21.79 (21.09, 0.70) mW
     - 20.03 (16.72, 3.31) mW
   * - combinational
     - 4.42 mW
     - 4.39 mW
   * - internal, switching, leakage
     - 87.79, 17.46, 0.14 mW
     - 31.98, 15.46, 0.14 mW
   * - Static IR drop, worst rail
     - 0.55% (9.8 mV)
     - 0.39% (7.1 mV)
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0

Against run 48, the gates of six and eight registers and the extra port 1
edges cost 1.6 mW (130.97 to 132.58 mW). The three levers saved 40.6 mW
(lever 1, run 47), 18.8 mW (levers 2 and 3, run 48) and gave back 1.6 mW
for the clock slew and the word lines, 57.8 mW in all.

The core_clk tree gained 0.40 ns of insertion margin from the new draw, but
the shift recovery of the core reset, which ran 8.2 ns from its root in run
43, now has +0.307 ns where run 44 had +0.700 ns, at the register port's
read data. The three worst paths of each mode, from the command's reports::

   func setup ss   +0.273  u_ctx_playout.u_macro/dout1[3] -> u_playout_engine.forward_hit_3/D
                   +0.295  cfg_addr[6] -> u_register_port.address[6]/D
                   +0.299  cfg_wdata[3] -> u_register_port.write_data[3]/D
   func hold ff    +0.101  g_lane[1].u_lane_write_reset.second_stage -> g_lane[1].u_fifo.u_read_gray_sync.first_stage[3]/RESET_B (removal)
                   +0.101  g_lane[1].u_lane_write_reset.second_stage -> g_lane[1].u_fifo.u_read_gray_sync.first_stage[2]/RESET_B (removal)
                   +0.103  g_lane[0].u_lane_write_reset.second_stage -> g_lane[0].u_fifo.u_read_gray_sync.first_stage[2]/RESET_B (removal)
   shift setup ss  +0.307  core_rst_n -> u_register_port.cfg_rdata[22]/RESET_B (recovery)
                   +0.307  core_rst_n -> u_register_port.cfg_rdata[14]/RESET_B (recovery)
                   +0.331  core_rst_n -> u_register_port.cfg_rdata[2]/RESET_B (recovery)
   shift hold ff   +0.138  g_lane[0].u_fifo.u_read_gray_sync.data_out[3] -> g_lane[0].u_fifo.u_write_gray_sync.first_stage[2]/SCD
                   +0.138  g_lane[0].u_fifo.entries[1][7] -> u_lane_align.hunting/SCD
                   +0.146  g_lane[0].u_fifo.entries[1][3] -> u_lane_align.word_data[3]/SCD

Not run
-------

The Murphi models were not run again, since no pipeline table or port order
changed: the gates open on the selects that the tables already give. The
SRAM word-line finding rests on a simulation of one column of the macro's
own cells with lumped bitline loads of 10 to 40 fF, outside the project; no
extracted simulation of the macro was run. The SRAM clock check runs on the
RTL only, since it binds into the memory wrappers, which the netlist
flattens. Density of the metal layers was not checked, and DRC and LVS took
the SRAMs as black boxes. No run covers design review G6.

