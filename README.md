# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 100 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode. Releases 1.0 to 1.2 ran it at 75 MHz.

![Routed layout](doc/layout.png)

The routed layout of release 2.4 from run 76 (`make layout-picture`):
three rows of SRAMs with the logic in the channels between them, lanes on
the west edge, playout on the east, the register port on the north, and the
process monitor corner clear at the top right.

**Release 2.4: signed off at 100 MHz with 138.1 mW, under the speed grade's
limits and the block's own.** Release 2.4 is laid out anew from
synthesis. ID reads 0x4A424D02 and STATUS[2] flags a lane FIFO seen full,
as in release 2.3, and the block follows Butare-JBM interface
(`doc/interface.rst`), also at these points:

- A frame strobe counts from the cycle after it, for a request, a packet's
  timestamp and the sub-window index alike (Stream positions and delay).
- First packets commit in three cycles of the payload writer, so 3-word
  first packets at line rate are taken without loss, also beside a disable
  walk.
- A read of CIRCUIT[c] that meets c's first packet returns the value before
  or after it, never arrival active with a stale D (Meeting points).
- A disable that meets requests on a superseded stream counts no repeat,
  since restart_pending stays set until the circuit's pages are walked.
- A packet takes one GUARD for its desired delay when a CONTROL write meets
  it (Meeting points).

Each point has a check among the twelve runs of the testbench
(`runs/18_functional_mends.rst`). The layout is release 2.2's flow with the
port registers one logic cell behind an input fenced beside their pins, the
scan enable and core reset trees cut at SRAM rows, spare clock taps kept
off clock nets at the fanout limit, clock sink clusters of 150 um and a
buffer on every output port. Run 77 was `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 01c8a75 with an empty
build folder. On the one layout it gave SIGNOFF PASS under
`signoff/butare_jbm_100mhz.toml` (with the 150 mW goal) and under
`signoff/butare_jbm.toml`, 30 checks passed each with the lock compared,
and every project script passed, with no pending item for either
configuration. The release runs of the sign-off command (`--release`) were
not run for release 2.4.
To rebuild release 2.4, check out
commit 4915346 or any later commit and run `make signoff`.

**Release 2.3: not signed off, one item open; replaced by release 2.4.**
Release 2.3 was metal-only ECO 2 on release 2.2's routed database, which
set ID to 0x4A424D02 and added STATUS[2] with 58 spare cells and 119
rerouted nets. Its sign-off under `signoff/butare_jbm_eco2.toml` gave
SIGNOFF OPEN (run 67) and its release run SIGNOFF FAIL (run 68): the slew at
ss of the nets that the fix took from the lane FIFOs' pointer registers
reached 0.792 ns against the constraints' 0.5 ns after three attempts
(`runs/17_eco2.rst`). Its RTL also has the five faults that release 2.4
mends. Its patches (`eco/`), stages (`flow/eco2_*.tcl`,
`flow/held_nets.py`), mask comparison and configuration stay in the tree
outside make and CI. To rebuild release 2.3, check out commit 01811d8 and
run `make signoff`, which rebuilds release 2.2, checks it against its
digest and builds the fix on it.

**Release 2.2: signed off at 100 MHz with 138.5 mW, under the speed grade's
limits and the block's own.** Release 2.2 is release 2.1 with base layers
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
2.2, check out 69306a4 and run `make signoff`. On the way the shift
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
release 2.4 in `runs/18_functional_mends.rst`, those of release 2.2 in
`runs/16_base_layers.rst`, and the command's recorded figures in
`runs/signoff.csv`. "Own" marks the project's own scripts
(`doc/signoff.rst`), run on the same layout by `make signoff`. Both releases
are judged under the speed grade's and the block's own limits, with
core_clk at 10.0 ns in func and every crossing and reset bound at 10.0 ns.

| Target | Limit | Release 2.4 (run 77) | Release 2.2 (run 59) |
| --- | --- | --- | --- |
| Power on the workload | at most 150 mW (from release 2.1) | 138.1 mW, 90.5 mW of it in the SRAMs (estimates) | 138.5 mW at 10 ns, 90.5 mW of it in the SRAMs (estimates) |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +0.107 ns (the core reset's recovery at CONTROL) | +0.316 ns |
| Setup and recovery at ss, shift | slack >= 0 | +1.408 ns | +1.296 ns, the core reset's least recovery +2.458 ns |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.395 / +0.104 ns | +0.393 / +0.111 ns |
| Hold at ss and ff, shift | slack >= 0 | +0.548 / +0.145 ns | +0.646 / +0.145 ns |
| Clock gate enables at ss | slack >= 0 | the command's gating checks pass (`make path-classes` not run on this layout) | +1.082 ns over 1,204 gates (flow's extraction, `make path-classes`) |
| Lane capture window (own, `runs/lane_table.rst`) | >= 0.3 ns each side | setup >= 2.185 ns, hold >= 1.131 ns | setup >= 2.175 ns, hold >= 1.161 ns |
| Skew, core_clk, func (own) | <= 0.7 ns | 0.605 ns at ss, 0.247 ns at ff | 0.531 ns at ss, 0.206 ns at ff |
| Skew, core_clk, shift (own) | <= 0.7 ns | 0.605 ns at ss, 0.304 ns at ff | 0.531 ns at ss, 0.242 ns at ff |
| Skew, lane clocks (own) | <= 0.5 ns | <= 0.193 ns at ss, <= 0.114 ns at ff | <= 0.195 ns at ss, <= 0.124 ns at ff |
| Insertion, core_clk (own) | <= 3.5 ns | 3.318 ns at ss in both modes | 3.064 ns at ss in both modes |
| Insertion, lane clocks (own) | <= 3.0 ns | <= 1.756 ns at ss | <= 1.722 ns at ss |
| Port budgets | 6.0 ns east, 7.0 ns north | in the constraints; sdc and constrained checks pass | in the constraints; sdc and constrained checks pass; least port slack +0.316 ns (cfg_wdata[13]) |
| Slew, capacitance, fanout | Liberty and constraints | no miss; every input and output has a port buffer | no miss; every input has a port buffer; clock slew at most 107.3 ps at typical |
| Starting utilization, outline (own) | at most 46%, 1.25:1 | 45.91%, core 2761.84 x 2211.36 um (1.249:1) | 45.91% (410,072 um2 of cells at synthesis and 17,390 um2 of spares), core 2761.84 x 2211.36 um (1.249:1) |
| Die | 2783.92 x 2233.12 um, fixed at RTL freeze | 2783.92 x 2233.12 um | 2783.92 x 2233.12 um |
| Routing layers | signals met1 to met4 | no wire on met5 | no wire on met5 |
| Static IR drop | <= 3% per rail | 0.40% (7.2 mV) | 0.40% (7.2 mV) |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0, with the spares and decaps | 0, pass, 0, 0, with the spares and decaps |
| Lane words per core cycle | >= 1.0 | 1.0 (bench, `test=linerate`); 120 3-word first packets at line rate lose none | 1.0 (bench, `test=linerate`) |
| Arrival interval | <= 4 cycles | 4, first packets included | 4 |
| Playout interval | <= 4 cycles | 4 | 4 |
| Playout latency | 6 cycles | 6 (asserted on every request) | 6 (asserted on every request) |
| Size | about 35,000 cells | 34,565 cells at synthesis by the command's count, 10,619 registers | 34,625 cells at synthesis by the command's count, 10,587 registers |
| Cell area after routing | reported | 667,714 um2, with 2,526 scan_en and 691 core reset tree buffers | 652,236 um2: 631,496 of logic, 17,432 of spares, 3,308 of spare clock cells |
| Spare groups (own, `make spare-map`) | every row within about 200 um | 122 groups, 2,074 cells; largest distance 184 um | 123 groups, 2,091 cells; largest distance 184 um, 95th percentile 142 um |
| Decaps | every empty site | every empty site | 236,963 cells, 2,826,158 um2, and 25,162 fill cells |
| Burst FIFO depth | 32 to 56 words | 40 | 40 (`doc/plan.rst`, Size) |
| Coverage | 90% lines and branches | 99.45% / 98.80% (twelve runs and the silences run at 10 ns) | 99.44% / 98.97% (twelve runs and the silences run at 10 ns) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (96.7% and 95.0% with the twelve runs alone) | 30 of 30, 20 of 20 |
| Scan shift (own) | every chain intact, in as many cycles as registers | 8 chains of 10,863 flops (1,358 in chains 0 to 6, 1,357 in chain 7), each in as many cycles, also with rx_rst_n low | 8 chains of 10,833 flops (1,355 in chains 0 to 6, 1,348 in chain 7), each in as many cycles, also with rx_rst_n low |
| Unknown control outputs after reset (own) | none | none, on the RTL and on the final netlist | none, on the RTL and on the final netlist |
| SRAM clocks against their gates' rule (own, `make sram-clock-check`) | no miss, no row collision | none in five runs on the RTL (CI), and the check fails on its two bad wrappers | none in five runs on the RTL (CI), and the check fails on its two bad wrappers |
| Hand-off views (`make handoff-check`) | every check | pass, on run 77's layout with its parasitics | pass, on run 59's layout, and the check fails on each of its bad inputs |

Clock trees of release 2.4 in both modes at both corners (own clock script
on run 77's layout with its sign-off parasitics; release 2.2's are in
`runs/17_eco2.rst`, Before and after):

| Clock | Mode | Skew / insertion at ss (ns) | Skew / insertion at ff (ns) | Limits (ns) |
| --- | --- | --- | --- | --- |
| core_clk | func | 0.605 / 3.318 | 0.247 / 1.289 | 0.7 / 3.5 |
| core_clk | shift | 0.605 / 3.318 | 0.304 / 1.289 | 0.7 / 3.5 |
| rx_lclk0 | func | 0.030 / 1.621 | 0.091 / 0.602 | 0.5 / 3.0 |
| rx_lclk1 | func | 0.074 / 1.742 | 0.110 / 0.648 | 0.5 / 3.0 |
| rx_lclk2 | func | 0.084 / 1.756 | 0.114 / 0.654 | 0.5 / 3.0 |
| rx_lclk3 | func | 0.193 / 1.552 | 0.031 / 0.528 | 0.5 / 3.0 |

In shift every register is on core_clk, so the lane clocks have no row there.
The core_clk rows count the 244 spare registers, whose clock cells set the
early end of the skew at ss (spare_028_sdfrtp_0 at 2.713 ns).

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. Releases 2.2 and 2.4 are below the planned
35,000 cells, since its clock gates take the place of hold multiplexers;
`doc/plan.rst` (Size) gives the corrected planned size, the choice of
BURST_DEPTH and what the gates change. The spare groups and decaps are
layout provisions for metal fixes and supply decoupling, and the
specification gives their purpose, count and area.

## What is closed and what is open

Closed:

- The specification with its Speed grade, Clock gating and Base layers for
  metal fixes sections, the interface, the design review (twelve reviews and
  the testbench's findings, each with its fix and covering run, the review
  of the functional mends F1 to F7 among them) and the two Murphi models
  (`doc/models.rst`), which now hold release 2.4's walker clear of
  restart_pending, its A6 set and its commit stage, and pass `make model`.
- Release 2.4's function in `rtl/` and `model/`: release 1.2's function
  with the revision byte from tie cells, the lane FIFO full flag and the
  five functional mends, with the testbench's twelve runs, which pass at
  10 ns. Each mend's check fails on the unmended RTL and with that mend
  taken out. read_after_request fails with the Y8 test fault, resets with
  the full flag's and recenter with the sub-window slot's, all three
  `[[fault]]` entries under both configurations. The recenter run's case
  for a second packet in the current sub-window, in each of the four
  slots, and the sub-window slot fault came after run 77; the bench,
  coverage, mutant and faults checks passed again with them, with run 77's
  figures (`runs/18_functional_mends.rst`, After sign-off).
  The silences run, an extra run of the same testbench under both, catches
  the two silence count mutants that the twelve runs let through.
- The speed grade of release 2.0, the power recovery of release 2.1 and the
  base layers of release 2.2 (`runs/13_speed_grade_trial.rst` to
  `runs/16_base_layers.rst`). Design review Y1 is closed: every chain
  shifts in as many cycles as it has registers.
- Release 2.4's layout (`runs/18_functional_mends.rst`): the causes of the
  first layout's misses (a reset branch that crossed an SRAM row four
  times, pl_req's registers a millimetre inside, spare taps over the fanout
  limit, a clock tree one level deeper, unbuffered output ports) and their
  fixes in the flow, and SIGNOFF PASS of run 77 under both sets of limits
  with every own script passing.
- CI (`.ci/run`): the sign-off lock, design, bench, coverage and mutant
  checks, the flow through placement at 10 ns with its own stops and the
  spare groups, equivalence of the placed netlist, the early sign-off run,
  the floorplan check with its bad cases, the own scripts' self-tests (the
  spare map's among them), the four-state check and the SRAM clock check
  with its bad wrappers (19 steps passed in 1,055 s on a clean clone of
  a744252 with an empty HOME on an otherwise idle machine).
- Metal-only ECO 2 (release 2.3, `runs/17_eco2.rst`), at commit 01811d8:
  the held routing, the digest check of the rebuilt base, the mask
  comparison and the ECO review E1 and E2. Design review B4 and B6 were
  closed by its antenna check and its timing of the revision's read select
  paths.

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
- Release 2.3 stays not signed off, with its slew at ss of 0.792 ns against
  0.5 ns on the nets of its metal-only fix; release 2.4 replaces it, and
  its spare groups are all free again. A spare group within about 70 um
  of each register that a later metal-only fix may tap would avoid such a
  miss. The timing ECO's decap take-out and put-back has not run, since no
  release had anything for it to mend (B9).
- STATUS[2] does not flag the loss of design review Z6, and a mutant that
  swaps the flag's set and clear priority in a lane reset cycle survives
  the testbench, since no port shows the difference under the interface's
  rules (`runs/17_eco2.rst`).
- Not tested at the ports: a packet whose last word is written in the cycle
  after a frame strobe (the interface does not fix the time from a lane
  word to the burst FIFO write), and a disable with packets queued ahead of
  it that meets requests on a superseded stream. The disable_walk case of
  the commit mend loses only one packet on the unmended RTL, so a change of
  the bench's timing could stop it failing; the linerate case loses 23.
- The tree builder's depth moves with small changes of the sinks: on
  release 2.4's layout clusters of 100 um drew 10 levels and 3.45 ns at its
  estimate, 150 um 9 levels and 2.86 ns. `make tree-trial` shows the draw
  before routing.
- The spare registers' clock costs about 5.7 mW, nine times the plan's
  estimate, which counted only their clock pins.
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
| `make signoff` | The layout from a clean checkout to GDS, then `signoff run` under `signoff/butare_jbm_100mhz.toml` and `signoff/butare_jbm.toml` side by side and the project's own sign-off scripts on the same layout; `SIGNOFF_ARGS=--record` records the figures |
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
| `signoff/` | The two sign-off configurations (`butare_jbm_100mhz.toml`, the speed grade's, and `butare_jbm.toml`, the block's own), the layout and cases that both include, release 2.3's ECO configuration (`butare_jbm_eco2.toml`, run at commit 01811d8), the locked limits of all three and the supply feed points |
| `eco/` | The patches, design description, make rules and base digest of release 2.3's metal-only ECO 2, outside make and CI; they run at commit 01811d8 |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs, the record of each run that decided something, the recorded figures and the lane table |
