Functional mends (release 2.4)
==============================

Release 2.4 is release 2.3's function, the revision 0x4A424D02 and the lane
FIFO full flag, with five functional faults of its RTL mended, laid out anew
from synthesis. Release 2.3's patches of the RTL, the reference model and
the testbench are folded into rtl/, model/ and tb/, and its metal-only
stages, patches and configuration stay in the tree outside make and CI, at
commit 01811d8. Each fault was first shown at the ports by a new check of
the testbench, which fails on the unmended RTL, and each check was then seen
to fail with its own mend taken out of the mended RTL.

The five faults
---------------

.. list-table::
   :header-rows: 1

   * - Fault, rule
     - Cause
     - Mend
     - Check (run)
   * - A frame strobe counted from the second cycle after it (Butare-JBM
       interface, Stream positions and delay: a strobe in cycle s counts
       from cycle s + 1)
     - frame_timer registered pl_frame, found the edge from that register
       and stepped the count at the end of the next cycle
     - The count plus one and its index are kept in registers beside the
       count and its index, and the edge found from the capture register
       and the one behind it selects them in cycle s + 1, for the
       timestamp, a request and the index alike
     - A jitter-free stream with H = 0 requested 1 to 40 cycles after each
       strobe, starting at a request one cycle after a strobe (recenter)
   * - First packets left the payload writer at one per five cycles, so
       3-word first packets at line rate overflowed the arrival queue
       (Packet checks: at line rate, packets of three words or more are
       taken without loss)
     - The commit stage spent a second COMMIT_DRAIN cycle only to see its
       count at zero, and the next last word waited for COMMIT_IDLE
     - COMMIT_DRAIN ends in the cycle in which the last entry lands, and the
       stage takes the next last word or disable in the cycle in which it
       ends the one before. A first packet commits in three cycles with
       nothing in the way, and D is still written (A3 + 3) before the
       context (A3 + 5 at the earliest)
     - 120 3-word first packets back to back with a request every four
       cycles (linerate), and 60 16-word first packets beside the disable
       walk of 200 pages (disable_walk); OVERFLOW must stay 0
   * - A CIRCUIT read racing a first packet showed arrival active with a
       stale D (Meeting points: the value before or after the arrival)
     - arrival_active is set in A3, and the new D is written in A6
     - While a first packet's D is on its way, the register port reads the
       circuit as not arrival active with D at 0, its value before the
       packet. A re-synchronization now sets restart_pending in A6 with its
       D, so a read never shows pending beside the old D
     - Reads of CIRCUIT[c] 0 to 15 cycles after the lane cycle behind a
       first packet's last word, on 16 circuits re-enabled after a stream
       (read_after_request)
   * - A disable that met requests on a superseded stream counted a repeat
       (Playout: the stream that is playing plays the bytes buffered before
       the re-synchronization without repeats or drops)
     - The disable's arrival slot cleared restart_pending, while
       playout_active stayed set until the walker took the circuit
     - restart_pending is cleared with playout_active when the walker takes
       the circuit, and by a restart move as before
     - 16 re-synchronized circuits playing their old stream with H = 0,
       each disabled 0 to 15 cycles after its first request; REPEATS and
       DROPS must not move (resync)
   * - A CONTROL write between A4 and A5 gave a D that neither GUARD gives
       (Meeting points: the packet takes GUARD as CONTROL holds it before or
       after the write)
     - A4 added GUARD to Dmax and A5 compared the spread plus GUARD with
       255, each reading CONTROL in its own cycle
     - A4 registers the GUARD that its sum takes, and A5 clamps with it
     - GUARD written from 255 to 0 at offsets 0 to 15 after each of a
       circuit's 1-word packets whose delays spread by 10 frames; D must
       read 0x163 or 0x06E (recenter)

Each check failed on the RTL of commit d4485aa, with all five faults, and
then with its own mend alone taken out of the mended RTL (a revert of that
mend's commit, and for the GUARD mend, whose lines the CIRCUIT read mend
touches after it, the clamp put back on GUARD by hand). The first error of
each run::

   strobe     recenter            circuit 70 request of cycle 74388: expected data fb underrun 0, seen e7 1
   commit     linerate            read of 0x016 (OVERFLOW): expected 0 to 0, seen 23
   commit     disable_walk        read of 0x016 (OVERFLOW): expected 0 to 0, seen 1
   CIRCUIT    read_after_request  read of 0x131: expected 00000021 or 0cea0027 under mask 0fff01fb, seen 000a0023
   disable    resync              read of 0x01b (REPEATS): expected 5 to 5, seen 13
   GUARD      recenter            read of 0x148: expected 01630017 or 006e0017 under mask 0fff01ff, seen 016d0017

With all five mends the twelve runs and the silences run pass. The disable
walk case loses one packet on the unmended RTL, so a small change of the
bench's timing could stop it failing; the linerate case, which loses 23, is
the sharper check. The commit mend was also tried on inputs outside the
bench: 240 circuits of 3-word first packets at 75 MHz with lanes at 16 ns
lost 3 packets before and none after, and the same burst at 10 ns with
lanes at the core period lost 17 before and none after, with or without a
request every four cycles. Not tested at the ports: a packet whose last
word is written in the cycle after a strobe, since the interface does not
fix the time from a lane word to the burst FIFO write and the bench keeps
strobes 40 cycles clear of last words, and a disable with packets queued
ahead of it that meets requests on a superseded stream.

The review of the changed plan (design review F1 to F7) found no failing
case in the design, and five places where the plan left open a choice under
which a design would fail. The plan now states the design's choice in each.

Layout
------

The first form of the frame timer mend found the edge from the pin and
selected, at the end of cycle s, values computed from registers in the same
cycle. Synthesis folded the strobe into the incrementer and the shifter,
and its routed layout (run 69) missed setup by 1.438 ns from pl_frame to
``u_frame_timer.subwindow[1]``, whose registers stood 1.9 mm from the pin.
The mend as built keeps pl_frame on its capture register alone.

The first routed layout of the mended RTL with release 2.2's flow (run 70)
missed setup by 0.413 ns at ss::

   -0.413  u_core_reset.second_stage -> u_circuit_table.g_circuit[209].length_row[0]/RESET_B (recovery)
   -0.342  pl_req -> u_playout_engine.served[1]/D
   -0.240  pl_req -> u_playout_engine.spaced[1]/D

The reset branch passed 33 buffers and 4.3 mm of wire to a register 250 um
from the tree's root: the tree's median cuts had put pins of the channels
above and below an SRAM row into one group, and its levels crossed the row
in turn. The playout engine's served and spaced registers, one gate behind
pl_req, stood a millimetre inside the east edge, with a hold delay cell at
the pin. Run 71 split the tree groups at the widest gap between pins above
100 um and fenced the registers one logic cell behind a north or east input
beside their pins (22 east registers, was 12). It met setup by 0.126 ns on
the flow's extraction, and the command's slack check passed on it with its
own extraction (+0.126 ns setup, +0.158 ns hold), but its electrical check
failed on fanout: six spare tap buffers had joined two core_clk nets above
twelve leaf cells each, 18 pins against 16. A variant that cut at a gap
only with four pins or more on each side (run 72) took 2,334 scan_en
buffers against 2,526 and missed setup by 0.063 ns, and was not kept.

Run 73 kept taps off clock nets at the fanout limit, which left no slew,
load or fanout miss but missed setup by 0.046 ns (cfg_wdata[16], behind a
1.30 ns delay cell at the pin). Its core_clk tree, like run 71's, had 10
levels and reached 3.25 to 3.45 ns at the builder's estimate, against 2.56
to 2.74 ns in release 2.2, and after routing the latest register clock came
at 3.92 ns, over the 3.5 ns insertion limit, so the port budgets, which
count from the registers' mean arrival, moved 0.4 ns later against the port
registers. The builder on run 73's stitched layout (``make tree-trial`` with
the spare registers taken off, as the clock stage does) drew:

.. list-table::
   :header-rows: 1

   * - Largest cluster span
     - Levels
     - Latency at the estimate
   * - 100 um (runs 70 to 73)
     - 10
     - 3.249 to 3.446 ns
   * - 125 um
     - 10
     - 2.758 to 2.948 ns
   * - 150 um
     - 9
     - 2.704 to 2.863 ns
   * - 200 um
     - 10 to 11
     - 2.987 to 3.153 ns

Run 74 took 150 um. It meets setup by 0.255 ns and hold by 0.117 ns after
routing on the flow's extraction, with no slew, load or fanout miss, and
the timing ECO found nothing to mend. The spread of the table is the
builder's depth draw that release 2.1's run record describes, so a later
change of the sinks can move the tree again; ``make tree-trial`` shows the
draw before routing.

Run 75 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 49e552a. Its flow rebuilt run 74's final DEF byte for byte, and under
``signoff/butare_jbm_100mhz.toml`` 26 checks had passed, mutants, LVS, IR
and gate simulation among them, when the electrical check failed::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_rdata[24], cfg_rdata[25], ...

The registers behind cfg_rdata[24] to cfg_rdata[31] drove the port's net
and, from it, their own hold mux and the next scan register, since the
flow buffered input ports only. The runs were stopped, and from commit
4915346 placement buffers the output ports too. That layout meets setup by
0.082 ns and hold by 0.104 ns on the flow's extraction, and the command's
slack, electrical and clock checks passed on it (+0.085 ns setup at ss,
+0.104 ns hold at ff).

Run 76, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 4915346, gave SIGNOFF PASS under both configurations (30 checks
passed each, power 138.21 mW, setup +0.085 ns at ss, hold +0.104 ns at
ff), but the project's clock script failed::

   FAIL func ss_100C_1v60 core_clk skew: 0.870 ns over 10436 clock pins
        (spare_042_sdfrtp_0/CLK 2.461 ns to u_circuit_table.g_circuit[36].length_row[1]$_DFF_PP0_/CLK 3.330 ns), limit 0.7 ns

The registers alone spanned 2.824 to 3.330 ns (0.506 ns). Five spare groups
hung on early tree nets, and the slowest trim of their tap buffer left them
up to 0.45 ns ahead of the registers' mean at the tree stage, 0.62 ns after
routing. From commit 01c8a75 each group's clock cell is trimmed together
with its tap buffer, and every group lies within 0.179 ns of the mean at
the estimate. On that layout with the command's parasitics the clock script
gave 0.605 ns of skew and 3.318 ns of insertion at ss, and the command's
slack, electrical and clock checks passed (+0.107 ns setup, +0.104 ns
hold).

Sign-off (run 77)
-----------------

Run 77 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 01c8a75 with an empty build folder. Its flow rebuilt the working
layout's final DEF byte for byte (sha256 2c979a73...8a1bb9f2a72). It gave
SIGNOFF PASS under both configurations, with 30 checks passed each and the
lock compared, and every project script passed on the same layout with no
pending item for either configuration (``tb/pending`` held only release
2.3's row, which names the ECO configuration, and is empty from the next
commit)::

   SIGNOFF PASS butare_jbm_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS butare_jbm: 30 passed; not applicable: frozen, rebuilt, levels, record
   own sign-off scripts PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 59)
     - Release 2.4 (run 77)
   * - Power on the workload
     - 138.54 mW
     - 138.13 mW (90.54 mW in the SRAMs, estimates)
   * - Setup at ss, func / shift
     - +0.316 / +1.296 ns
     - +0.107 / +1.408 ns
   * - Hold at ff, func / shift
     - +0.111 / +0.145 ns
     - +0.104 / +0.145 ns
   * - core_clk skew and insertion at ss (own)
     - 0.531 / 3.064 ns
     - 0.605 / 3.318 ns
   * - Cells at synthesis, registers
     - 34,625, 10,587
     - 34,565, 10,619
   * - Cell area after routing
     - 652,236 um2
     - 667,714 um2
   * - Static IR drop
     - 0.40%
     - 0.40% (7.2 mV)
   * - Coverage, lines / branches
     - 99.44% / 98.97%
     - 99.45% / 98.80%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (96.7% and 95.0% with the twelve runs alone)
   * - Lane capture, least setup / hold (own)
     - 2.175 / 1.161 ns
     - 2.185 / 1.131 ns
   * - Scan chains (own)
     - 1,355 in chains 0 to 6, 1,348 in chain 7
     - 1,358 in chains 0 to 6, 1,357 in chain 7
   * - Spare groups (own)
     - 123 groups, 2,091 cells, farthest row 184 um
     - 122 groups, 2,074 cells, farthest row 184 um

The least setup slack at ss is the core reset's recovery at the register
port's CONTROL register (+0.107 ns). The cell area grew by the trees' buffers (2,526 on scan_en
and 691 on the core reset, against 1,587 and 395 in run 59) and the output
port buffers. The faults check caught both test faults, and the goals
passed with power_mw at 138.13 against at most 150. The rtl check again
rested expected_product[9] on random cycles.

After sign-off: the current sub-window case
-------------------------------------------

The recenter run ends with a case for the rule that a packet in the same
sub-window as the last one updates that sub-window's own slot (Butare-JBM
interface, Stream positions and delay). With K = 2 and in each of the four
slots, circuits 80 to 87 each get a first packet and, in the same
sub-window, a second one: late and 12 frames above it with GUARD 8, where D
shows the largest delay, or in order and 4 frames below it with GUARD 255,
where D shows the smallest. A third packet after a silence of three
sub-windows clears every slot but the first packet's, so D keeps the second
packet's delay only if that slot took it. The case follows the run's last
sweep, so the commands before it are unchanged.

With tests/faults/current_subwindow_slot.patch, which compares each slot
with bit 0 of the sub-window index alone, the twelve runs and the silences
run passed before the case was added; with it, recenter fails on circuits
82, 83, 86 and 87 (D 24 for 28 and 275 for 271), and passes on release
2.4's RTL at 10 ns and at 13.333 ns. The patch is a ``[[fault]]`` of both
configurations.

On a clean clone of commit 3bd71b3, ``signoff run
signoff/butare_jbm_100mhz.toml --only lock,design,bench,coverage,mutants``
gave SIGNOFF PARTIAL with those five checks passed: lines 99.453%,
branches 98.8%, mutants 100% and 100% in control (96.7% and 95.0% with the
twelve runs alone), as in run 77. On commit 182e43c, ``--only faults``
passed 3 of 3 faults under butare_jbm_100mhz and under butare_jbm. No
layout check was run again: the RTL and the layout are run 77's.

Not run
-------

The two Murphi models now hold the walker's clear of restart_pending, and
the pipeline model also restart_pending set in A6 and the writer's commit
stage (Butare-JBM models, Release 2.4). ``make model`` passed with every
cover hit and a counterexample for each of the ten rules (messages 6,958,558
states, pipelines 3,678,417, pipelines_pages 4,882,172). With 5-word packets
the commit stage always ends before the next last word, so the models do
not reach a 1-word first packet's D at A3 + 3 against its context at
A3 + 5. Density of the metal layers was not checked, and DRC
and LVS took the SRAMs as black boxes. No run covers design review G6, and
the disable against a first packet's context write of design review F1 is
covered by the design's rule, not by a run.
