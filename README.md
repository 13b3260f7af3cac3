# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 75 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode.

![Routed layout](doc/layout.png)

The routed layout of run 24 (`make layout-picture`): three rows of SRAMs with
the logic in the channels between them, lanes on the west edge, playout on
the east, the register port on the north, and the process monitor corner
clear at the top right.

**Release 1.0 (tag v1.0): not signed off, one item open.** The release
run of the sign-off command (run 25, `signoff run --release` at commit
6b3c6b2 on the layout of run 24) gave SIGNOFF PASS, but the project's
outline and floorplan checks keep the starting utilization open
(`runs/09_release.rst`).

**Status: not signed off, one item open.** The sign-off command gives
SIGNOFF PASS on the final layout (run 24, built from a clean checkout of
commit 8915735 from RTL ce54940), and every project script passes on it but
for one item: the starting utilization is 46.50% against the specification's
46%, held to within 0.5 points. The silence counts that the testbench made
necessary after RTL freeze (design review X1) grew the cell area by
33,947 um2, and the die is fixed at RTL freeze by the locked limits. The item
stands in `signoff/pending`. Figures below come from run 24 unless a row
names another source.

## Targets and results

Sign-off runs are recorded in `runs/runs.csv` and `runs/*.rst`, the last
whole runs in `runs/08_closure.rst` and `runs/09_release.rst`, and the
command's recorded figures in `runs/signoff.csv`. "Own" marks the project's own scripts
(`doc/signoff.rst`), run on the same layout by `make signoff`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +0.804 ns | run 24 |
| Setup at ss, shift | slack >= 0 | +1.798 ns | run 24 |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.329 / +0.088 ns | run 24 |
| Hold at ss and ff, shift | slack >= 0 | +0.673 / +0.124 ns | run 24 |
| Lane capture window | >= 0.3 ns each side | setup >= 2.079 ns, hold >= 1.159 ns | own, `runs/lane_table.rst` |
| Skew, core_clk, func | <= 0.7 ns | 0.293 ns at ss, 0.111 ns at ff | own |
| Skew, core_clk, shift | <= 0.7 ns | 0.548 ns at ss, 0.291 ns at ff | own; the command's clock_skew_ns reads 0.548 ns |
| Skew, lane clocks | <= 0.5 ns | <= 0.172 ns at ss, <= 0.122 ns at ff | own |
| Insertion, core_clk | <= 3.5 ns | 2.926 ns (func) and 3.116 ns (shift) at ss | own |
| Insertion, lane clocks | <= 3.0 ns | <= 1.802 ns at ss | own |
| Port budgets | 6.0 ns east, 7.0 ns north | in the constraints; sdc and constrained checks pass | run 24 |
| Slew, capacitance, fanout | Liberty and constraints | no miss; every input has a port buffer | run 24 |
| Starting utilization, outline | 46%, 1.25:1 | **46.50%** (pending), core 2761.84 x 2211.36 um (1.249:1) | own |
| Die | 2783.92 x 2233.12 um, fixed at RTL freeze | 2783.92 x 2233.12 um | run 24, goals |
| Routing layers | signals met1 to met4 | no wire on met5 | run 24 |
| Static IR drop | <= 3% per rail | 0.49% (8.9 mV) | run 24 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | run 24 |
| Power on the workload | reported | 175.8 mW, 120.3 mW of it in the SRAMs (estimates) | run 24 |
| Lane words per core cycle | >= 1.0 | 1.0 | bench, `test=linerate` |
| Arrival interval | <= 4 cycles | 4 | bench |
| Playout interval | <= 4 cycles | 4 | bench |
| Playout latency | 6 cycles | 6 (asserted on every request) | bench |
| Size | about 35,000 cells | 44,051 cells in the synthesized netlist by the command's count (44,061 by synthesis's own), 10,546 registers | run 24 |
| Burst FIFO depth | 32 to 56 words | 40 | `doc/plan.rst`, Size |
| Coverage | 90% lines and branches | 99.81% / 99.15% | run 24 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | run 24 |
| Scan shift | every chain intact | 8 chains of 1,319 flops (1,313 in chain 7), also with rx_rst_n low | own |
| Unknown control outputs after reset | none | none, on RTL and on the final netlist | own, four-state check |

Clock trees in both modes at both corners (own clock script, run 24):

| Clock | Mode | Skew / insertion at ss (ns) | Skew / insertion at ff (ns) | Limits (ns) |
| --- | --- | --- | --- | --- |
| core_clk | func | 0.293 / 2.926 | 0.111 / 1.147 | 0.7 / 3.5 |
| core_clk | shift | 0.548 / 3.116 | 0.291 / 1.167 | 0.7 / 3.5 |
| rx_lclk0 | func | 0.055 / 1.407 | 0.122 / 0.533 | 0.5 / 3.0 |
| rx_lclk1 | func | 0.022 / 1.577 | 0.090 / 0.587 | 0.5 / 3.0 |
| rx_lclk2 | func | 0.172 / 1.579 | 0.028 / 0.535 | 0.5 / 3.0 |
| rx_lclk3 | func | 0.040 / 1.802 | 0.084 / 0.660 | 0.5 / 3.0 |

In shift every register is on core_clk, so the lane clocks have no row there.

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. The measured size is above the planned
35,000 cells because the circuit table keeps 21 bits for each of 256
circuits in flip-flops and the arrival pipeline 3 more; `doc/plan.rst`
(Size) gives the corrected planned size and the choice of BURST_DEPTH.

## What is closed and what is open

Closed:

- The specification, interface, design review (four reviews and the
  testbench's findings, each with its fix and covering run) and the two
  Murphi models (`doc/models.rst`).
- The RTL, with the die fixed at cd6305f and one change since, at ce54940,
  that clears a circuit's sub-windows after four or more sub-windows of
  silence (`doc/plan.rst`, RTL freeze). Its nine testbench runs pass.
- CI (`.ci/run`): the sign-off lock, design, bench, coverage and mutant
  checks, the flow through placement with its own stops, equivalence of the
  placed netlist, the early sign-off run, the floorplan check with its bad
  cases, the own scripts' self-tests and the four-state check.
- The layout from synthesis through scan stitching, clock trees, routing, the
  ECO stage and GDS, with SIGNOFF PASS in run 24, and the own scripts: scan
  shift through all eight chains, clock skew and insertion in both modes,
  the lane table, the outline and the four-state check on RTL and netlist.
- The hand-off views (`make handoff`) and their tries in new sessions
  (`make handoff-check`, `doc/integration.rst`).

Open:

- Starting utilization 46.50% against 46% (`signoff/pending`, cause above).
- `make handoff-check` fails on one port: in the functional mode scan_in[0]
  reaches a lane 2 register at the head of chain 0, a path that the block
  bounds by a cross-clock maximum delay, and the timing views carry a setup
  check against rx_lclk2 instead (5.855 ns in the view against 1.916 ns flat
  at ss). scan_in is used only in shift, which the views do not model.
- Known weaknesses, listed in the design review: a lone start bit on one lane
  keeps that lane one packet behind until rx_rst_n (X9); a disable walk of a
  long chain beside line-rate traffic of new-page packets is not measured
  (X4). In shift, lane 3's registers sit about 0.6 ns after the core mean at
  the placement estimate, and the shift skew leaves 0.15 ns to its limit.
- Flat timing across a hierarchy does not apply to this flat block.

## Running it

You need the sign-off command `signoff` (the project's sign-off: only its
SIGNOFF PASS counts), OpenROAD, KLayout, Verilator, Python 3, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. `make model` also needs Debian's rumur.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command, as CI runs it |
| `make bench` | The nine testbench runs |
| `make place` | Synthesis, floorplan, grid, scan swap and placement, in `build/flow` |
| `make gds` | Scan stitching, clock trees, routing, the timing ECO and the GDS |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own sign-off scripts; `SIGNOFF_ARGS=--record` records the figures |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, constraints, pin order and lane table, in `build/handoff` |
| `make handoff-check` | The hand-off views tried in new sessions |
| `make model` | The two Murphi models (outside CI, about 11 minutes) |

`build/` is made by the flow and never committed.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/cases/` | The self-checking testbench and the inputs it reads, generated from the reference model, and the bad cases of the checks |
| `model/` | The Python reference model and the Murphi models |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout stages in Tcl and the floorplan, pin and hand-off scripts |
| `scripts/` | The floorplan check and the own sign-off scripts |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs, the record of each run that decided something, the recorded figures and the lane table |
