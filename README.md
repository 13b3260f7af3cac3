# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 100 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode. Releases 1.0 to 1.2 ran it at 75 MHz.

![Routed layout](doc/layout.png)

The routed layout of release 2.3 from run 65 (`make eco-layout-picture`):
three rows of SRAMs with the logic in the channels between them, lanes on
the west edge, playout on the east, the register port on the north, and the
process monitor corner clear at the top right.

**Release 2.3: not signed off, one item open. Release 2.2 stays the
signed-off release.** Release 2.3 is the first metal-only fix on release
2.2's routed database: ID reads 0x4A424D02, and STATUS[2] flags a lane FIFO
that the core saw full, which happens when one lane stops giving words
while the others receive, so that software knows to assert rx_rst_n
(`doc/interface.rst`, Lane FIFO full flag). It uses 58 spare cells of 11
groups where they stand and moves one pin on each of three base cells, and
only mcon, met1 to met4 and via to via3 changed: 119 nets were rerouted
with every other wire held, and no cell was added, removed, moved or
resized (`runs/17_eco2.rst`, `doc/physical.rst`). Run 65 was `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 8a9b729 with an
empty build folder: it rebuilt release 2.2's routed database, found its
final DEF equal to the digest in `eco/release_2_2.sha256`, and built the
ECO on it. The sign-off runs of that checkout stopped at first on two lists
of open items and were run again after a pull of commits that left every
input of the build as it was: under both base configurations on the
rebuilt base (run 66, at commit 27e38b0) each gave SIGNOFF PASS with run
59's figures, and under `signoff/butare_jbm_eco2.toml` on the ECO layout
(run 67, at commit 7cbe282, alone, after the first ECO run beside the two
base runs had its routing check killed for lack of memory) it gave SIGNOFF
OPEN: 30 checks passed, among them equivalence with the patched RTL's
synthesis, the frozen check of base layers, ports, pins, pin order,
outline, clock tree, met5 and via4, DRC and LVS, with the electrical
check's slew at ss open. The new nets' slew at ss is 0.792 ns against the
constraints' 0.5 ns on 157 pins: the lane FIFOs' pointer registers drive
the spare groups, 70 to 130 um away at the nearest, through X1 outputs, and
three attempts could not bring it within the limit without a new cell
(`tb/pending`). Every own script passed on the ECO layout. The release run
(run 68, `signoff run signoff/butare_jbm_eco2.toml --release` at commit
e65f083, which holds the record) gave SIGNOFF FAIL on that open item, as a release allows nothing open, with 31 checks passed and the record compared. `make eco-handoff-check` passed on the ECO layout. To rebuild release 2.3, check
out 8a9b729 or any later commit and run `make signoff`. Figures for release
2.3 below come from runs 67 and 68 on the ECO layout, unless a row names
another source.

**Release 2.2: signed off at 100 MHz with 138.5 mW, under the speed grade's
limits and the block's own.** Its layout is the one that `make signoff`
rebuilds and checks against its digest before it builds release 2.3 on it. Release 2.2 is release 2.1 with base layers
for metal-only fixes: 123 spare groups of 17 cells in every channel, the ID
register's revision byte from eight tie cells that one met1 connection per
bit changes, decaps in every empty site, and a lockup latch in chain 0 so
that every register shifts its own bit (`doc/plan.rst`, Base layers for
metal fixes). The function, pins, pin order, outline, clocks and cycle
latencies are release 2.1's, and ID still reads 0x4A424D01. Run 59 was
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
69306a4 with an empty build folder. On the one layout it gave SIGNOFF PASS
under `signoff/butare_jbm_100mhz.toml` (with the 150 mW goal) and under
`signoff/butare_jbm.toml`, the block's limits, whose 13.333 ns is the
longest period allowed, 30 checks passed each with the lock compared, and
every project script passed with the pending list empty. The record of run
59 is in commit 09bde23. The release runs of the sign-off command (runs 60
and 61, `signoff run ... --release` under each configuration at commit
09bde23 on the same layout) each gave SIGNOFF PASS with the release bars,
31 checks passed and the lock and the record compared. To rebuild release
2.2, check out 69306a4 or any later commit and run `make signoff`
(from release 2.3 on, `make gds` stops at it). On the way the shift
recovery that release 2.1 lost was traced to the scan stitching's tree
builder, which had made a leaf of registers 500 um apart, and fixed there:
the least shift recovery rose from +0.307 to +2.458 ns
(`runs/16_base_layers.rst`). The spare registers' clock costs 5.7 mW of the
power. Nothing changes at the pins (`doc/integration.rst`).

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
(`doc/integration.rst`). The README of commit ec11f72 gives its figures.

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
changes at the pins (`doc/integration.rst`). The README of commit 3c566b1
gives its figures.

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
release 2.3 in `runs/17_eco2.rst`, those of release 2.2 in
`runs/16_base_layers.rst`, and the command's recorded figures in
`runs/signoff.csv`. Release 2.1's figures are in the README of commit
ec11f72. "Own" marks the project's own scripts
(`doc/signoff.rst`), run on the same layout by `make signoff`. Both releases
are judged with core_clk at 10.0 ns in func and every crossing and reset
bound at 10.0 ns, release 2.3 under `signoff/butare_jbm_eco2.toml` and
release 2.2 under the speed grade's and the block's own limits.

| Target | Limit | Release 2.3 (runs 67, 68) | Release 2.2 (run 59) |
| --- | --- | --- | --- |
| Power on the workload | at most 150 mW (from release 2.1) | 138.6 mW, 90.5 mW of it in the SRAMs (estimates) | 138.5 mW at 10 ns, 90.5 mW of it in the SRAMs (estimates) |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +0.307 ns (the lane reset synchronizer's output, a rerouted net) | +0.316 ns |
| Setup and recovery at ss, shift | slack >= 0 | +1.292 ns | +1.296 ns, the core reset's least recovery +2.458 ns |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.394 / +0.111 ns | +0.393 / +0.111 ns |
| Hold at ss and ff, shift | slack >= 0 | +0.643 / +0.145 ns | +0.646 / +0.145 ns |
| Clock gate enables at ss | slack >= 0 | the command's gating checks pass (`make path-classes` not run) | +1.082 ns over 1,204 gates (flow's extraction, `make path-classes`) |
| Lane capture window (own, `runs/lane_table.rst`) | >= 0.3 ns each side | setup >= 2.177 ns, hold >= 1.142 ns | setup >= 2.175 ns, hold >= 1.161 ns |
| Skew, core_clk, func (own) | <= 0.7 ns | 0.527 ns at ss, 0.206 ns at ff | 0.531 ns at ss, 0.206 ns at ff |
| Skew, core_clk, shift (own) | <= 0.7 ns | 0.527 ns at ss, 0.240 ns at ff | 0.531 ns at ss, 0.242 ns at ff |
| Skew, lane clocks (own) | <= 0.5 ns | <= 0.194 ns at ss, <= 0.124 ns at ff | <= 0.195 ns at ss, <= 0.124 ns at ff |
| Insertion, core_clk (own) | <= 3.5 ns | 3.064 ns at ss in both modes | 3.064 ns at ss in both modes |
| Insertion, lane clocks (own) | <= 3.0 ns | <= 1.728 ns at ss | <= 1.722 ns at ss |
| Port budgets | 6.0 ns east, 7.0 ns north | sdc and constrained checks pass; least port slack +0.316 ns (cfg_wdata[13]) | in the constraints; sdc and constrained checks pass; least port slack +0.316 ns (cfg_wdata[13]) |
| Slew, capacitance, fanout | Liberty and constraints | **open**: slew at ss 0.792 ns against 0.5 ns on 157 pins of the new nets (`tb/pending`); capacitance and fanout pass | no miss; every input has a port buffer; clock slew at most 107.3 ps at typical |
| Starting utilization, outline (own) | at most 46%, 1.25:1 | 45.91%, the same cells | 45.91% (410,072 um2 of cells at synthesis and 17,390 um2 of spares), core 2761.84 x 2211.36 um (1.249:1) |
| Die | 2783.92 x 2233.12 um, fixed at RTL freeze | 2783.92 x 2233.12 um | 2783.92 x 2233.12 um |
| Routing layers | signals met1 to met4 | no wire on met5; met5 and via4 unchanged | no wire on met5 |
| Static IR drop | <= 3% per rail | 0.40% (7.2 mV) | 0.40% (7.2 mV) |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0, with the spares and decaps |
| Lane words per core cycle | >= 1.0 | 1.0 | 1.0 (bench, `test=linerate`) |
| Arrival interval | <= 4 cycles | 4 | 4 |
| Playout interval | <= 4 cycles | 4 | 4 |
| Playout latency | 6 cycles | 6 | 6 (asserted on every request) |
| Size | about 35,000 cells | 34,437 cells at the patched RTL's synthesis | 34,625 cells at synthesis by the command's count, 10,587 registers |
| Cell area after routing | reported | 652,236 um2, no cell added, removed, moved or resized; 58 spares in use | 652,236 um2: 631,496 of logic, 17,432 of spares, 3,308 of spare clock cells |
| Spare groups (own, `make spare-map`) | every row within about 200 um | 58 spares of 11 groups used, 2,033 left | 123 groups, 2,091 cells; largest distance 184 um, 95th percentile 142 um |
| Decaps | every empty site | the same | 236,963 cells, 2,826,158 um2, and 25,162 fill cells |
| Burst FIFO depth | 32 to 56 words | 40 | 40 (`doc/plan.rst`, Size) |
| Coverage | 90% lines and branches | 99.45% / 98.98% on the patched RTL | 99.44% / 98.97% (twelve runs and the silences run at 10 ns) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 on the patched RTL (96.7% and 95.0% with the twelve runs alone) | 30 of 30, 20 of 20 |
| Scan shift (own) | every chain intact, in as many cycles as registers | the same 8 chains in the same order, each in as many cycles as registers, also with rx_rst_n low | 8 chains of 10,833 flops (1,355 in chains 0 to 6, 1,348 in chain 7), each in as many cycles, also with rx_rst_n low |
| Unknown control outputs after reset (own) | none | none, on the patched RTL and the ECO netlist | none, on the RTL and on the final netlist |
| SRAM clocks against their gates' rule (own, `make sram-clock-check`) | no miss, no row collision | not run on the patched RTL (no SRAM gate changed) | none in five runs on the RTL (CI), and the check fails on its two bad wrappers |
| Hand-off views (`make handoff-check`) | every check | pass, on the ECO layout (`make eco-handoff-check`) | pass, on run 59's layout, and the check fails on each of its bad inputs |

Clock trees of release 2.3 in both modes at both corners (own clock script
on the ECO layout with run 67's parasitics; release 2.2's are in
`runs/17_eco2.rst`, Before and after):

| Clock | Mode | Skew / insertion at ss (ns) | Skew / insertion at ff (ns) | Limits (ns) |
| --- | --- | --- | --- | --- |
| core_clk | func | 0.527 / 3.064 | 0.206 / 1.192 | 0.7 / 3.5 |
| core_clk | shift | 0.527 / 3.064 | 0.240 / 1.192 | 0.7 / 3.5 |
| rx_lclk0 | func | 0.194 / 1.565 | 0.027 / 0.526 | 0.5 / 3.0 |
| rx_lclk1 | func | 0.039 / 1.728 | 0.082 / 0.638 | 0.5 / 3.0 |
| rx_lclk2 | func | 0.159 / 1.571 | 0.043 / 0.543 | 0.5 / 3.0 |
| rx_lclk3 | func | 0.066 / 1.537 | 0.124 / 0.589 | 0.5 / 3.0 |

In shift every register is on core_clk, so the lane clocks have no row there.
The core_clk rows count the 246 spare registers, whose clock cells set the
early end of the skew at ss (spare_118_sdfrtp_0 at 2.536 ns).

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. Release 2.2 is below the planned 35,000
cells, since its clock gates take the place of hold multiplexers;
`doc/plan.rst` (Size) gives the corrected planned size, the choice of
BURST_DEPTH and what the gates change. The spare groups and decaps are
layout provisions for metal fixes and supply decoupling, and the
specification gives their purpose, count and area.

## What is closed and what is open

Closed:

- The specification with its Speed grade, Clock gating and Base layers for
  metal fixes sections, the interface, the design review (eleven reviews and
  the testbench's findings, each with its fix and covering run, the base
  layers review B1 to B5 among them) and the two Murphi models
  (`doc/models.rst`), which no change of release 2.2 needed to run again.
- Release 1.2's function in `rtl/` and `model/`, with release 1.2's
  testbench and its twelve inputs, and since release 2.2 the revision byte
  from tie cells. The twelve runs pass at 10 ns, and read_after_request
  fails with the Y8 test fault, a `[[fault]]` under both configurations.
  The silences run, an extra run of the same testbench under both, catches
  the two silence count mutants that the twelve runs let through.
- The speed grade of release 2.0 and the power recovery of release 2.1
  (`runs/13_speed_grade_trial.rst`, `runs/14_speed_grade_closure.rst`,
  `runs/15_power_recovery.rst`).
- The base layers of release 2.2 (`runs/16_base_layers.rst`): the trials of
  decaps, the lockup latch and the spare groups, four ways of clocking the
  spare registers and the one kept, the cause of release 2.1's shift
  recovery loss and its fix, SIGNOFF PASS of run 59 under both sets of
  limits with every own script passing, and the release runs. Design review
  Y1 is closed: every chain shifts in as many cycles as it has registers.
- CI (`.ci/run`): the sign-off lock, design, bench, coverage and mutant
  checks, the flow through placement at 10 ns with its own stops and the
  spare groups, equivalence of the placed netlist, the early sign-off run,
  the floorplan check with its bad cases, the own scripts' self-tests (the
  spare map's among them), the four-state check and the SRAM clock check
  with its bad wrappers, and since release 2.3 the ECO configuration's
  checks on the patched copy (21 steps passed in 701 s on a clean clone of
  927a0ea with an empty HOME on an otherwise idle machine).
- Metal-only ECO 2 (release 2.3, `runs/17_eco2.rst`): the interface's
  Lane FIFO full flag with its margin and unpromised band, the patches of
  the RTL, the reference model and the testbench in `eco/` (the new checks
  fail on release 2.2's RTL and pass on the patched one, and a test fault
  of a flag that a lane reset never clears fails the resets run), the ECO
  stage with its held routing, the digest check of the rebuilt base, the
  mask comparison against release 2.2 (only mcon, met1 to met4 and via to
  via3 differ) and the ECO review E1 and E2. Design review B4 and B6 are
  closed by the ECO's antenna check and its timing of the revision's read
  select paths. CI also runs the ECO configuration's lock, design, bench,
  coverage and mutants on the patched copy.
- The hand-off views of run 59's layout (`make handoff`), with each scan
  chain's order and length, tried in new sessions by `make handoff-check`,
  which also fails on each of its bad inputs (`make handoff-selftest`), and
  the integration notes for release 2.2 (`doc/integration.rst`).

Open:

- Known weaknesses, listed in the design review and stated in the
  interface, each of which needs a change of the lane FIFOs: lanes two or
  more words apart can lock whole packets apart and then accept packets
  with bytes of another packet until rx_rst_n (Z1, Z9); two errors close
  together at line rate can fill a lane FIFO (Z6); with 1-word packets,
  lanes whose leading side lost the control word stay a packet apart (Z8);
  a valid bit set in an idle lane cycle inside a packet shifts that lane's
  bytes unseen (Z10). A reset asserted inside a lane FIFO's setup window
  can leave its pointers apart until both resets are asserted (G6); no run
  covers it.
- Release 2.3's slew at ss on the nets that its fix takes from the lane
  FIFOs' pointer registers: 0.792 ns against 0.5 ns on 157 pins after three
  attempts, listed in `tb/pending`, so the job's aim of an empty pending
  list is not met. Lane 1's pointer registers stand 119 um or more from
  every spare group, so at least one of its nets, and by estimate three,
  break the limit whatever spares are chosen (the run record's bound on
  the slew). A spare group
  within about 70 um of each register that a fix may tap would avoid it on
  a later base. The spare diodes were not
  needed and so are still untried (B4). The timing ECO's decap take-out and
  put-back did not run, since run 59 had nothing to mend (B9).
- STATUS[2] does not flag the loss of design review Z6, and a mutant that
  swaps the flag's set and clear priority in a lane reset cycle survives
  the testbench, since no port shows the difference under the interface's
  rules (`runs/17_eco2.rst`).
- The spare registers' clock costs 5.7 mW (3.9 mW in the tap buffers and
  their wires), nine times the plan's estimate, which counted only their clock pins; the
  longest tap wire runs 1,223 um to a group in channel C0.
- The sign-off command's rtl check rests one compare point of the arrival
  pipeline (expected_product[9]) on 20,000 random cycles rather than a
  proof, and counts it as passed.
- The SRAMs' word-line behaviour behind a stopped clock (design review Q1)
  rests on the macros' netlists and a simulation of one column of their
  cells with estimated bitline loads; the macros' own models show nothing
  of it, and no extracted simulation of a whole macro was run.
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
| `make signoff` | Release 2.2's layout from a clean checkout to GDS, checked against its digest, the metal-only ECO on it, then `signoff run` under `signoff/butare_jbm_100mhz.toml` and `signoff/butare_jbm.toml` side by side on the base and under `signoff/butare_jbm_eco2.toml` on the ECO layout, the project's own sign-off scripts on the ECO layout and the mask comparison; `SIGNOFF_ARGS=--record` records the figures |
| `make eco-sources`, `make eco-bench`, `make eco-synth` | The patched copy of the RTL, model, testbench and inputs in `build/eco2/src`, its twelve runs, its synthesis |
| `make eco-layout` | The metal-only ECO on release 2.2's routed database, in `build/eco2/flow` |
| `make eco-scripts`, `make eco-paths`, `make eco-masks` | The own scripts on the ECO layout, the timing of its new paths, its masks against release 2.2's |
| `make eco-handoff`, `make eco-handoff-check` | The hand-off views of the ECO layout and their checks, in `build/eco2/handoff` |
| `make spare-map` | The spare groups' counts, area and reach from every row, and their map (`SPARE_PNG=doc/spare_map.png` for the documents) |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, constraints, pin order, scan chains and lane table of the final layout, in `build/handoff` |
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
| `signoff/` | The two sign-off configurations of release 2.2 (`butare_jbm_100mhz.toml`, the speed grade's, and `butare_jbm.toml`, the block's own), the layout and cases that both include, the ECO's configuration (`butare_jbm_eco2.toml`), the locked limits of all three and the supply feed points |
| `eco/` | The patches of metal-only ECO 2, its design description, its make rules and the digest of release 2.2's final DEF |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs, the record of each run that decided something, the recorded figures and the lane table |
