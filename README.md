# Butare-JBM

Butare-JBM is the pseudowire jitter buffer manager of a mobile backhaul chip.
It takes the packets of up to 256 TDM circuits from four source-synchronous
DDR lanes, stores their payload in 512 pages of SRAM, tracks each circuit's
packet delay over four sub-windows, and plays every circuit out one byte per
TDM frame to the mapper, six cycles after each request. It is one flat block
in sky130hd at 75 MHz with ten SRAM macros, taken to sign-off in a functional
and a scan shift mode.

![Routed layout](doc/layout.png)

The routed layout (`make layout-picture`): three rows of SRAMs with the logic
in the channels between them, lanes on the west edge, playout on the east,
the register port on the north, and the process monitor corner clear at the
top right.

**Status: not signed off.** The full RTL passes its testbench, the Murphi models
and the equivalence proof. The last whole sign-off run (run 11) found the
routed layout clean in DRC, LVS, antennas and routing but ended SIGNOFF FAIL
on shift-mode timing and slew. The final layout meets every setup and hold
check in both modes at every corner, and the quick sign-off run on the final layout (run 15) still
fails on scan enable slew and five lane 1 port buffers; the own clock script
reads core_clk insertion 29 ps over its limit. These misses stand in
`signoff/pending`, and the release waits for a whole run that passes.
Figures below come from the layout built by commit 0b1cc24 from the RTL
frozen at cd6305f, unless a row names run 11.

## Targets and results

Sign-off runs are recorded in `runs/runs.csv` and `runs/*.rst`. Run 11 is
the last whole run of the sign-off command; run 15 ran its slack, electrical,
structure, clocks, sdc, constrained and exceptions checks on the final
layout. "Own" marks the project's own scripts (`doc/signoff.rst`) on the
final layout.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at ss, func | slack >= 0 (0.4 ns uncertainty, 5% OCV) | +1.139 ns | run 15 |
| Setup at ss, shift | slack >= 0 | +1.058 ns | run 15 |
| Hold at ss and ff, func | slack >= 0 (50 ps uncertainty) | +0.368 / +0.098 ns | run 15 |
| Hold at ss and ff, shift | slack >= 0 | +1.002 / +0.282 ns | run 15 |
| Lane capture window | >= 0.3 ns each side | setup >= 2.156 ns, hold >= 1.254 ns | own, `runs/lane_table.rst` |
| Skew, lane clocks | <= 0.5 ns | <= 0.416 ns at ss | own |
| Skew, core_clk | <= 0.7 ns | 0.569 ns at ss | own |
| Insertion, lane clocks | <= 3.0 ns | <= 1.854 ns at ss | own |
| Insertion, core_clk | <= 3.5 ns | **3.529 ns at ss** at an SRAM clock pin; mean arrival 3.40 ns | own; pending |
| Port budgets | 6.0 ns east, 7.0 ns north | in the constraints; sdc check passes | run 15 |
| Slew, capacitance, fanout | Liberty and constraints | **15 slew pins at 0.579 ns**, 5 ports without buffer | run 15; pending |
| Starting utilization, outline | 46%, 1.25:1 | 45.97%, core 2761.84 x 2211.36 um (1.249:1) | own |
| Routing layers | signals met1 to met4 | no wire on met5 | run 11 |
| Static IR drop | <= 3% per rail | 0.49% (8.9 mV) | run 11 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | run 11 |
| Lane words per core cycle | >= 1.0 | 1.0 | bench, `test=linerate` |
| Arrival interval | <= 4 cycles | 4 | bench |
| Playout interval | <= 4 cycles | 4 | bench |
| Playout latency | 6 cycles | 6 (asserted on every request) | bench |
| Size | about 35,000 cells | 40,258 cells after synthesis, 9,774 registers | synthesis of cd6305f |
| Burst FIFO depth | 32 to 56 words | 40 | `doc/plan.rst`, Size |
| Coverage | 90% lines and branches | 99.8% / 98.7% | run 11 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | run 11 |

The SRAMs have typical-only timing views, so every path and power figure
through a macro is an estimate. The measured size is above the planned
35,000 cells because the circuit table keeps 21 bits for each of 256
circuits in flip-flops; `doc/plan.rst` (Size) gives the corrected planned
size and the choice of BURST_DEPTH.

## What is closed and what is open

Closed:

- The specification, interface, design review (three reviews, each finding
  with its fix and covering run) and the two Murphi models, which pass
  (`doc/models.rst`).
- The full RTL, frozen at cd6305f with the die at 2783.92 x 2233.12 um
  (`doc/plan.rst`, RTL freeze). Its nine testbench runs pass in about 12 s,
  with the figures above.
- CI: the sign-off lock, design, bench, coverage and mutant checks, the flow through
  placement with its own stops, equivalence of the placed netlist, the early
  sign-off run and the floorplan check with its bad cases.
- The layout through scan stitching, clock trees, routing, the ECO stage and
  GDS, the hand-off views (`make handoff`), and the own scripts: scan shift
  through all eight chains (also with rx_rst_n low), clock skew and
  insertion, the lane table and the outline.

Open (`signoff/pending`):

- Slew on 15 scan enable repeater pins at ss (0.579 ns against 0.5 ns).
- Five lane 1 inputs (rx_ctl1, rx_data1[3:0]) with no port buffer on the
  final layout, cause not yet found.
- core_clk insertion 3.529 ns at ss at one SRAM clock pin (limit 3.5 ns),
  since the leaf clusters went from 20 to 14 registers to meet the fanout
  limit.
- No whole sign-off run on the final layout, so `runs/signoff.csv` has no
  figures yet and DRC, LVS, IR and power rest on run 11.
- Two mutants survive that no interface-level test reaches: a stuck bit of
  lane 2's read pointer synchronizer, which only matters with that lane FIFO
  full, and a burst FIFO entry written without its enable, which only matters
  with the FIFO full at that entry.
- Known weaknesses, listed in the documents: a silence of exactly a multiple
  of eight sub-windows is not seen as stale; the FRAMING count after a lone
  start bit on one lane is left open by the interface; the floorplan check
  traces scan chains only before hold buffers are added, and the scan shift
  simulation covers the final netlist.
- Flat timing across a hierarchy does not apply to this flat block.

## Running it

You need the sign-off command `signoff` (the project's sign-off: only its
SIGNOFF PASS counts), OpenROAD, KLayout, Verilator, Python 3, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. `make model` also needs Debian's rumur.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command, as CI runs it: sign-off lock, design, testbench, coverage and mutants; the flow through placement; equivalence; early sign-off; floorplan checks and their bad cases |
| `make bench` | The nine testbench runs |
| `make place` | Synthesis, floorplan, grid, scan swap and placement, in `build/flow` |
| `make gds` | Scan stitching, clock trees, routing, the timing ECO and the GDS |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own sign-off scripts |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, constraints, pin order and lane table, in `build/handoff` |
| `make model` | The two Murphi models (outside CI, about 11 minutes) |

`build/` is made by the flow and never committed.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/cases/` | The self-checking testbench and the inputs it reads, generated from the reference model |
| `model/` | The Python reference model and the Murphi models |
| `constraints/` | One SDC for each mode |
| `flow/` | The layout stages in Tcl and the floorplan, pin and hand-off scripts in Python |
| `scripts/` | The floorplan check and the own sign-off scripts |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `tools/` | Everything that names a particular tool, with versions and log excerpts |
| `doc/` | The specification (`plan.rst`), the interface, physical design, design review, models, sign-off and integration notes |
| `runs/` | The table of runs and the record of each run that decided something |
