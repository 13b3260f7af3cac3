# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 100 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode. Releases 1.0 to 1.2 ran it at 75 MHz.

![Routed layout](doc/layout.png)

The routed layout of release 2.0 from run 44 (`make layout-picture`):
three rows of SRAMs with the logic in the channels between them, lanes on
the west edge, playout on the east, the register port on the north, and the
process monitor corner clear at the top right.

**Release 2.0: signed off at 100 MHz.** Release 2.0 is a speed grade of
release 1.2 with core_clk at 10.0 ns in func, in the same outline, pins and
pin order, with the same function and cycle latencies (`doc/plan.rst`,
Speed grade). Run 44 was `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit a741ea0 with an empty build folder. It gave SIGNOFF PASS
under `signoff/butare_jbm_100mhz.toml` with 30 checks passed and the lock
compared, and every project script passed on the same layout with the
pending list empty. The record of run 44 is in commit 616eae6. The release
run of the sign-off command (run 45, `signoff run
signoff/butare_jbm_100mhz.toml --release` at commit ff6cbae on the same
layout) gave SIGNOFF PASS with the release bars, 31 checks passed and the
lock and the record compared. To rebuild release 2.0, check out a741ea0 or
any later commit and run `make signoff`.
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

Sign-off runs are recorded in `runs/runs.csv` and `runs/*.rst`, the whole
runs of release 2.0 in `runs/14_speed_grade_closure.rst`, and the command's
recorded figures in `runs/signoff.csv`. "Own" marks the project's own
scripts (`doc/signoff.rst`), run on the same layout by `make signoff`.
Release 2.0 is judged with core_clk at 10.0 ns in func and every crossing
and reset bound at 10.0 ns, release 1.2 at 13.333 ns.

| Target | Limit | Release 2.0 (run 44, 10 ns) | Release 1.2 (run 33, 13.333 ns) |
| --- | --- | --- | --- |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +0.107 ns | +1.231 ns |
| Setup and recovery at ss, shift | slack >= 0 | +0.700 ns | +1.198 ns |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.361 / +0.096 ns | +0.388 / +0.109 ns |
| Hold at ss and ff, shift | slack >= 0 | +0.476 / +0.105 ns | +0.559 / +0.123 ns |
| Lane capture window (own, `runs/lane_table.rst`) | >= 0.3 ns each side | setup >= 2.159 ns, hold >= 1.170 ns | setup >= 2.166 ns, hold >= 1.201 ns |
| Skew, core_clk, func (own) | <= 0.7 ns | 0.335 ns at ss, 0.129 ns at ff | 0.242 / 0.098 ns |
| Skew, core_clk, shift (own) | <= 0.7 ns | 0.535 ns at ss, 0.304 ns at ff | 0.433 / 0.247 ns |
| Skew, lane clocks (own) | <= 0.5 ns | <= 0.230 ns at ss, <= 0.118 ns at ff | <= 0.196 / 0.113 ns |
| Insertion, core_clk (own) | <= 3.5 ns | 3.432 ns at ss in both modes | 2.970 ns |
| Insertion, lane clocks (own) | <= 3.0 ns | <= 1.701 ns at ss | <= 1.608 ns |
| Port budgets | 6.0 ns east, 7.0 ns north | in the constraints; sdc and constrained checks pass; least port slack +0.107 ns (cfg_wdata[2]) | the same limits |
| Slew, capacitance, fanout | Liberty and constraints | no miss; every input has a port buffer | the same |
| Starting utilization, outline (own) | at most 46%, 1.25:1 | 45.81% (421,275 um2 of cells at synthesis), core 2761.84 x 2211.36 um (1.249:1) | 45.75% |
| Die | 2783.92 x 2233.12 um, fixed at RTL freeze | 2783.92 x 2233.12 um | the same |
| Routing layers | signals met1 to met4 | no wire on met5 | the same |
| Static IR drop | <= 3% per rail | 0.55% (9.8 mV) | 0.49% (8.7 mV) |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | the same |
| Power on the workload | reported | 190.4 mW at 10 ns, about 132 mW of it in the SRAMs (estimates) | 164.5 mW |
| Lane words per core cycle | >= 1.0 | 1.0 (bench, `test=linerate`) | 1.0 |
| Arrival interval | <= 4 cycles | 4 | 4 |
| Playout interval | <= 4 cycles | 4 | 4 |
| Playout latency | 6 cycles | 6 (asserted on every request) | 6 |
| Size | about 35,000 cells | 38,232 cells at synthesis by the command's count, 10,587 registers | 38,472 cells, 10,555 registers |
| Cell area after routing | reported | 651,372 um2 | 627,198 um2 |
| Burst FIFO depth | 32 to 56 words | 40 (`doc/plan.rst`, Size) | 40 |
| Coverage | 90% lines and branches | 99.44% / 98.97% (twelve runs at 10 ns) | 99.44% / 98.98% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Scan shift (own) | every chain intact | 8 chains of 10,587 flops (1,324 in chains 0 to 6, 1,319 in chain 7), also with rx_rst_n low | 8 chains of 10,555 flops |
| Unknown control outputs after reset (own) | none | none, on the RTL and on the final netlist | none |
| Hand-off views (`make handoff-check`) | every check | pass, on run 44's layout, and the check fails on each of its bad inputs | pass |

Clock trees in both modes at both corners (own clock script, run 44):

| Clock | Mode | Skew / insertion at ss (ns) | Skew / insertion at ff (ns) | Limits (ns) |
| --- | --- | --- | --- | --- |
| core_clk | func | 0.335 / 3.432 | 0.129 / 1.308 | 0.7 / 3.5 |
| core_clk | shift | 0.535 / 3.432 | 0.304 / 1.308 | 0.7 / 3.5 |
| rx_lclk0 | func | 0.159 / 1.577 | 0.040 / 0.543 | 0.5 / 3.0 |
| rx_lclk1 | func | 0.174 / 1.344 | 0.034 / 0.448 | 0.5 / 3.0 |
| rx_lclk2 | func | 0.082 / 1.701 | 0.118 / 0.638 | 0.5 / 3.0 |
| rx_lclk3 | func | 0.230 / 1.483 | 0.023 / 0.500 | 0.5 / 3.0 |

In shift every register is on core_clk, so the lane clocks have no row there.

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. The measured size is above the planned
35,000 cells because the circuit table keeps 21 bits for each of 256
circuits in flip-flops and the arrival pipeline 3 more; `doc/plan.rst`
(Size) gives the corrected planned size and the choice of BURST_DEPTH.

## What is closed and what is open

Closed:

- The specification with its Speed grade section, the interface, the
  design review (eight reviews and the testbench's findings, each with its
  fix and covering run) and the two Murphi models (`doc/models.rst`).
- Release 1.2's function in `rtl/` and `model/`, with release 1.2's
  testbench and its twelve inputs. The twelve runs pass at 10 ns and at
  13.333 ns, and read_after_request fails with the Y8 test fault, a
  `[[fault]]` of the configuration.
- The speed grade: the trial at 10 ns and its causes
  (`runs/13_speed_grade_trial.rst`), the fixes in the RTL (request
  registers, the aligner's reset input, a byte register beside each payload
  bank), the floorplan (port registers beside their pins, bank 0 beside the
  link SRAM) and the core reset tree, and SIGNOFF PASS of run 44 with every
  own script passing (`runs/14_speed_grade_closure.rst`).
- CI (`.ci/run`): the sign-off lock, design, bench, coverage and mutant
  checks, the flow through placement at 10 ns with its own stops,
  equivalence of the placed netlist, the early sign-off run, the floorplan
  check with its bad cases, the own scripts' self-tests and the four-state
  check.
- The hand-off views of run 44's layout (`make handoff`), tried in new
  sessions by `make handoff-check`, which also fails on each of its bad
  inputs (`make handoff-selftest`), and the integration notes for 100 MHz
  (`doc/integration.rst`).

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
- The sign-off command's rtl check rests two compare points of the arrival
  pipeline (expected_product[9] and slot_product[9]) on 20,000 random
  cycles rather than a proof, and counts them as passed.
- core_clk's insertion at ss is 3.432 ns against the 3.5 ns limit, and the
  least setup slack in func 0.107 ns, so the speed grade has little margin
  left for a later change.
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
| `make cases` | The testbench inputs in `tests/cases`, from the reference model |
| `make place` | Synthesis, floorplan, grid, scan swap and placement, in `build/flow` |
| `make gds` | Scan stitching, clock trees, routing, the timing ECO and the GDS |
| `make signoff` | The layout from a clean checkout to GDS, then `signoff run signoff/butare_jbm_100mhz.toml` and the project's own sign-off scripts on it; `SIGNOFF_ARGS=--record` records the figures |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, constraints, pin order and lane table of the final layout, in `build/handoff` |
| `make handoff-check` | The hand-off views tried in new sessions |
| `make layout-picture`, `make picture` | `doc/layout.png` from the final DEF, `doc/floorplan.png` from the floorplan |
| `make path-classes CLASSES_STAGE=5_place` | Worst setup path and failing endpoints of each path class at ss in both modes, on a built stage |
| `make area` | Cell area by unit and cell class from a synthesis that keeps every module, in `build/flow/area` |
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
| `signoff/` | The sign-off configuration of release 2.0 (`butare_jbm_100mhz.toml`), the 75 MHz configuration kept for reference, the locked limits of both and the supply feed points |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs, the record of each run that decided something, the recorded figures and the lane table |
