# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 100 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode. Releases 1.0 to 1.2 ran it at 75 MHz.

![Routed layout](doc/layout.png)

The routed layout of release 2.1 from run 51 (`make layout-picture`):
three rows of SRAMs with the logic in the channels between them, lanes on
the west edge, playout on the east, the register port on the north, and the
process monitor corner clear at the top right.

**Release 2.1: signed off at 100 MHz with 132.6 mW on the workload.**
Release 2.1 is release 2.0 with its power recovered: the same function,
pins, pin order, outline, clocks and cycle latencies, with every SRAM clock
pin and four kinds of register group behind clock gates (`doc/plan.rst`,
Clock gating). Run 51 was `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 7973091 with an empty build folder. It gave SIGNOFF PASS
under `signoff/butare_jbm_100mhz.toml`, whose locked limits now hold a goal
of at most 150 mW, with 30 checks passed and the lock compared, and every
project script passed on the same layout with the pending list empty. The
record of run 51 is in commit e8b892a. The release run of the sign-off
command (run 52, `signoff run signoff/butare_jbm_100mhz.toml --release` at
commit e8b892a on the same layout) gave SIGNOFF PASS with the release bars,
31 checks passed and the lock and the record compared. To rebuild release
2.1, check out 7973091 or any later commit and run `make signoff`. The power
fell from 190.4 to 132.6 mW: the SRAMs' clock pins from 47.0 to 5.5 mW, the
registers from 32.2 to 17.6 mW and the clock tree and gates from 21.8 to
20.0 mW (`runs/15_power_recovery.rst`). On the way the flow's extraction was
made to agree with the sign-off's, the core_clk tree of release 2.0 was
analysed, and a fault hunt found that the SRAMs hold their last row's word
line on while their clock is stopped, so each read port's gate also opens at
the other port's writes. Nothing changes at the pins
(`doc/integration.rst`). Figures below come from run 51 unless a row names
another source.

**Release 2.0: signed off at 100 MHz with 190.4 mW.** Release 2.0 is a speed
grade of release 1.2 with core_clk at 10.0 ns in func, in the same outline,
pins and pin order, with the same function and cycle latencies
(`doc/plan.rst`, Speed grade). Run 44 was `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit a741ea0 with an empty
build folder. It gave SIGNOFF PASS under `signoff/butare_jbm_100mhz.toml`
with 30 checks passed and the lock compared, and every project script passed
on the same layout with the pending list empty. The record of run 44 is in
commit 616eae6. The release run of the sign-off command (run 45, `signoff
run signoff/butare_jbm_100mhz.toml --release` at commit ff6cbae on the same
layout) gave SIGNOFF PASS with the release bars, 31 checks passed and the
lock and the record compared. To rebuild release 2.0, check out a741ea0 and
run `make signoff`. That commit holds the limits that release 2.0 was signed
off with, which have no power goal.
The trial of release 1.2's function at 10 ns (`runs/13_speed_grade_trial.rst`)
missed on pl_req's fanout to the request registers' enables, the core reset
in shift and the distance of the port registers from their pins, and the
first whole runs then missed on one SRAM read and on the reset tree in shift
(`runs/14_speed_grade_closure.rst`). Each was fixed at its cause: two small
RTL changes and a byte register beside each payload bank, with the latency
unchanged, port registers fenced beside their pins, bank 0 beside the link
SRAM, and a core reset tree rooted at its loads and held as built. Nothing
changes at the pins (`doc/integration.rst`). Figures below come from run 44
unless a row names another source.

**Release 1.2: signed off at 75 MHz.** Release 1.2 is functional ECO 1 on
the routed database of release 1.1 (`runs/12_eco1.rst`). Run 33 was `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 8353431 with
an empty build folder. It rebuilt release 1.1 and found its final DEF equal
to run 31's, built the ECO on that database, and gave SIGNOFF PASS under the
block's configuration and the ECO's, with every project script passing on
the ECO layout. The release run (run 34) at commit 13211cd gave SIGNOFF PASS
with the release bars, and the README of commit aee6ae8 gives its figures.
To rebuild it, check out 8353431 and run `make signoff`. The ECO's patches,
stages and configuration live in that commit, and their function is now
part of `rtl/`.

**Release 1.1: signed off at 75 MHz.** Run 31 built the layout from a clean
checkout of commit 04edfff (RTL c233346), and the release run 32 at commit
6f3b15e gave SIGNOFF PASS with the release bars
(`runs/11_release_1_1.rst`). Check out 04edfff and run `make gds` to rebuild
it. Release 1.1 is an area recovery of release 1.0
(`runs/10_area_recovery.rst`).

**Release 1.0: not signed off, one item open.** It is the layout of run 24,
built from a clean checkout of commit 8915735 (RTL ce54940), and its release
run 25 at commit 6b3c6b2 gave SIGNOFF PASS from the command. The project's
outline and floorplan checks kept the starting utilization of 46.50% against
46% open (`runs/08_closure.rst`, `runs/09_release.rst`). Check out 8915735
and run `make gds` to rebuild it.

## Targets and results

Sign-off runs are recorded in `runs/runs.csv` and `runs/*.rst`, the runs of
release 2.1 in `runs/15_power_recovery.rst`, and the command's recorded
figures in `runs/signoff.csv`. "Own" marks the project's own scripts
(`doc/signoff.rst`), run on the same layout by `make signoff`. Both releases
are judged with core_clk at 10.0 ns in func and every crossing and reset
bound at 10.0 ns.

| Target | Limit | Release 2.1 (run 51) | Release 2.0 (run 44) |
| --- | --- | --- | --- |
| Power on the workload | at most 150 mW (from release 2.1) | 132.6 mW at 10 ns, 90.5 mW of it in the SRAMs (estimates) | 190.4 mW |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +0.273 ns | +0.107 ns |
| Setup and recovery at ss, shift | slack >= 0 | +0.307 ns | +0.700 ns |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.365 / +0.101 ns | +0.361 / +0.096 ns |
| Hold at ss and ff, shift | slack >= 0 | +0.665 / +0.137 ns | +0.476 / +0.105 ns |
| Clock gate enables at ss | slack >= 0 | +0.782 ns over 1,204 gates, +1.084 ns at the SRAM gates | 256 gates, not timed apart |
| Lane capture window (own, `runs/lane_table.rst`) | >= 0.3 ns each side | setup >= 2.178 ns, hold >= 1.223 ns | setup >= 2.159 ns, hold >= 1.170 ns |
| Skew, core_clk, func (own) | <= 0.7 ns | 0.345 ns at ss, 0.118 ns at ff | 0.335 / 0.129 ns |
| Skew, core_clk, shift (own) | <= 0.7 ns | 0.383 ns at ss, 0.193 ns at ff | 0.535 / 0.304 ns |
| Skew, lane clocks (own) | <= 0.5 ns | <= 0.203 ns at ss, <= 0.107 ns at ff | <= 0.230 / 0.118 ns |
| Insertion, core_clk (own) | <= 3.5 ns | 3.030 ns at ss in func, 3.067 ns in shift | 3.432 ns |
| Insertion, lane clocks (own) | <= 3.0 ns | <= 1.695 ns at ss | <= 1.701 ns |
| Port budgets | 6.0 ns east, 7.0 ns north | in the constraints; sdc and constrained checks pass; least port slack +0.295 ns (cfg_addr[6]) | +0.107 ns (cfg_wdata[2]) |
| Slew, capacitance, fanout | Liberty and constraints | no miss; every input has a port buffer; clock slew at most 123.5 ps at typical | the same; 124.7 ps |
| Starting utilization, outline (own) | at most 46%, 1.25:1 | 45.62% (409,951 um2 of cells at synthesis), core 2761.84 x 2211.36 um (1.249:1) | 45.81% |
| Die | 2783.92 x 2233.12 um, fixed at RTL freeze | 2783.92 x 2233.12 um | the same |
| Routing layers | signals met1 to met4 | no wire on met5 | the same |
| Static IR drop | <= 3% per rail | 0.39% (7.1 mV) | 0.55% (9.8 mV) |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | the same |
| Lane words per core cycle | >= 1.0 | 1.0 (bench, `test=linerate`) | 1.0 |
| Arrival interval | <= 4 cycles | 4 | 4 |
| Playout interval | <= 4 cycles | 4 | 4 |
| Playout latency | 6 cycles | 6 (asserted on every request) | 6 |
| Size | about 35,000 cells | 34,616 cells at synthesis by the command's count, 10,587 registers | 38,232 cells, 10,587 registers |
| Cell area after routing | reported | 633,560 um2 | 651,372 um2 |
| Burst FIFO depth | 32 to 56 words | 40 (`doc/plan.rst`, Size) | 40 |
| Coverage | 90% lines and branches | 99.44% / 98.96% (twelve runs and the silences run at 10 ns) | 99.44% / 98.97% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (29 and 19 by the twelve runs alone) | 30 of 30, 20 of 20 |
| Scan shift (own) | every chain intact | 8 chains of 10,587 flops (1,324 in chains 0 to 6, 1,319 in chain 7), also with rx_rst_n low | the same |
| Unknown control outputs after reset (own) | none | none, on the RTL and on the final netlist | none |
| SRAM clocks against their gates' rule (own, `make sram-clock-check`) | no miss, no row collision | none in five runs on the RTL, and the check fails on its two bad wrappers | no gates |
| Hand-off views (`make handoff-check`) | every check | pass, on run 51's layout, and the check fails on each of its bad inputs | pass, on run 44's layout |

Clock trees in both modes at both corners (own clock script, run 51):

| Clock | Mode | Skew / insertion at ss (ns) | Skew / insertion at ff (ns) | Limits (ns) |
| --- | --- | --- | --- | --- |
| core_clk | func | 0.345 / 3.030 | 0.118 / 1.163 | 0.7 / 3.5 |
| core_clk | shift | 0.383 / 3.067 | 0.193 / 1.163 | 0.7 / 3.5 |
| rx_lclk0 | func | 0.203 / 1.583 | 0.036 / 0.540 | 0.5 / 3.0 |
| rx_lclk1 | func | 0.037 / 1.695 | 0.107 / 0.633 | 0.5 / 3.0 |
| rx_lclk2 | func | 0.196 / 1.636 | 0.039 / 0.565 | 0.5 / 3.0 |
| rx_lclk3 | func | 0.176 / 1.565 | 0.025 / 0.526 | 0.5 / 3.0 |

In shift every register is on core_clk, so the lane clocks have no row there.

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. Release 2.1 is below the planned 35,000
cells, since its clock gates take the place of hold multiplexers;
`doc/plan.rst` (Size) gives the corrected planned size, the choice of
BURST_DEPTH and what the gates change.

## What is closed and what is open

Closed:

- The specification with its Speed grade and Clock gating sections, the
  interface, the design review (ten reviews and the testbench's findings,
  each with its fix and covering run, the power recovery review P1 to P5
  and the fault hunts Q1 to Q7 among them) and the two Murphi models
  (`doc/models.rst`), which no change of release 2.1 needed to run again.
- Release 1.2's function in `rtl/` and `model/`, with release 1.2's
  testbench and its twelve inputs. The twelve runs pass at 10 ns and at
  13.333 ns, and read_after_request fails with the Y8 test fault, a
  `[[fault]]` of the configuration. The silences run, an extra run of the
  same testbench, catches the two silence count mutants that the twelve
  runs let through.
- The speed grade of release 2.0 (`runs/13_speed_grade_trial.rst`,
  `runs/14_speed_grade_closure.rst`).
- The power recovery of release 2.1 (`runs/15_power_recovery.rst`): where
  release 2.0's power went, the analysis of its core_clk tree, the flow's
  extraction set to agree with the sign-off's (399 of 400 endpoints within
  0.05 ns on release 2.0's layout), the chip select screen, the SRAM and
  register group gates, the trials and SIGNOFF PASS of run 51 with the
  150 mW goal and every own script passing, and the release run.
- CI (`.ci/run`): the sign-off lock, design, bench, coverage and mutant
  checks, the flow through placement at 10 ns with its own stops,
  equivalence of the placed netlist, the early sign-off run, the floorplan
  check with its bad cases, the own scripts' self-tests, the four-state
  check and the SRAM clock check with its bad wrappers (835 s on a clean
  clone of 0463770 with an empty HOME, 19 steps passed).
- The hand-off views of run 51's layout (`make handoff`), tried in new
  sessions by `make handoff-check`, which also fails on each of its bad
  inputs (`make handoff-selftest`), and the integration notes for release
  2.1 (`doc/integration.rst`).

Open:

- Known weaknesses, listed in the design review and stated in the
  interface, each of which needs a change of the lane FIFOs: lanes two or
  more words apart can lock whole packets apart and then accept packets
  with bytes of another packet until rx_rst_n (Z1, Z9); two errors close
  together at line rate can fill a lane FIFO (Z6); with 1-word packets,
  lanes whose leading side lost the control word stay a packet apart (Z8);
  a valid bit set in an idle lane cycle inside a packet shifts that lane's
  bytes unseen (Z10). Chain 0's head register and the first falling-edge
  lane register always load the same value (Y1). A reset asserted inside a
  lane FIFO's setup window can leave its pointers apart until both resets
  are asserted (G6); no run covers it.
- The sign-off command's rtl check rests one compare point of the arrival
  pipeline (expected_product[9]) on 20,000 random cycles rather than a
  proof, and counts it as passed.
- The SRAMs' word-line behaviour behind a stopped clock (design review Q1)
  rests on the macros' netlists and a simulation of one column of their
  cells with estimated bitline loads; the macros' own models show nothing
  of it, and no extracted simulation of a whole macro was run.
- The shift recovery of the core reset into the register port's read data
  has +0.307 ns at ss, where release 2.0 had +0.700 ns.
- Flat timing across a hierarchy does not apply to this flat block.

## Running it

You need the sign-off command `signoff` (the project's sign-off: only its
SIGNOFF PASS counts), OpenROAD, KLayout, Verilator, Python 3, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. `make model` also needs Debian's rumur.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command, as CI runs it |
| `make bench` | The twelve testbench runs, each at 10 ns |
| `make extra-cases` | The input of the silences run, from the reference model |
| `make sram-clock-check` | Five testbench runs with the monitor of the gated SRAM clocks |
| `make load-rates` | Every clock gate's open cycles on one run (`LOAD_RATES_RUN`) |
| `make cases` | The testbench inputs in `tests/cases`, from the reference model |
| `make place` | Synthesis, floorplan, grid, scan swap and placement, in `build/flow` |
| `make gds` | Scan stitching, clock trees, routing, the timing ECO and the GDS |
| `make signoff` | The layout from a clean checkout to GDS, then `signoff run signoff/butare_jbm_100mhz.toml` and the project's own sign-off scripts on it; `SIGNOFF_ARGS=--record` records the figures |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, constraints, pin order and lane table of the final layout, in `build/handoff` |
| `make handoff-check` | The hand-off views tried in new sessions |
| `make layout-picture`, `make picture` | `doc/layout.png` from the final DEF, `doc/floorplan.png` from the floorplan |
| `make path-classes CLASSES_STAGE=5_place` | Worst setup path and failing endpoints of each path class at ss in both modes, on a built stage |
| `make area` | Cell area by unit and cell class from a synthesis that keeps every module, in `build/flow/area` |
| `make power-breakdown` | The sign-off run's power by cell class, unit and register group |
| `make timing-correlation` | The flow's slack against the sign-off's on the worst 100 endpoints of each mode |
| `make select-paths`, `make clock-levels`, `make tree-trial` | SRAM select and gate enable paths, the core_clk tree level by level, the tree builder's trial on a stitched layout |
| `make model` | The two Murphi models (outside CI, about 11 minutes) |

`build/` is made by the flow and never committed.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/cases/` | The self-checking testbench and the inputs it reads, generated from the reference model, the pending list (`tb/pending`) and the bad cases of the checks |
| `model/` | The Python reference model and the Murphi models |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout stages in Tcl, and the floorplan, pin and hand-off scripts |
| `scripts/` | The floorplan check and the own sign-off scripts |
| `signoff/` | The sign-off configuration of releases 2.0 and 2.1 (`butare_jbm_100mhz.toml`), the 75 MHz configuration kept for reference, the locked limits of both and the supply feed points |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs, the record of each run that decided something, the recorded figures and the lane table |
