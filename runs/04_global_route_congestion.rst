Global route congestion in channel C2
=====================================

The first global route of RTL cd6305f, after chain stitching, the clock
tree and repair, overflowed by 23,402 tracks on 13,289 gcell edges, with
the capacity of met1 to met4 cut by 0.45, 0.35, 0.1 and 0.1::

    [INFO GRT-9038] Overflow: 23402 tracks on 13289 gcell edges, 1581 edges short of tracks.

The congestion report, summed over 200 um tiles, put all of it in channel
C2 east of x = 1200 um and in the middle gap of macro row 3. Counting the
placed cells by band showed why: C2 held 42,520 of the 59,000 cells, C1
held 4,000, C3 1,600 and C0 230. C2 was 300 um high, as the plan sized it
for about 17,000 cells, so its cells stood at about 55% density with the
256-row muxes of the circuit table among them. A global route with every
layer cut by only 0.1 still reported 180% demand near (1324.8, 1573.2), the
foot of the row 3 middle gap.

Three changes followed, each judged at global route:

1. The channel heights became 100, 250 and 480 um for C0, C1 and C2, with C3
   keeping the rest (149 um). C0 carries only the row 1 write buses and C1
   the read buses, and both have room for them at these heights.
2. Placement keeps out of the gaps between neighbouring SRAMs and 20 um
   beyond their ends (soft blockages), and places for routability. The
   remaining overflow had moved into the row 3 middle gap, where placed
   cells took the met1 and met2 tracks of the wires crossing the row.
3. The met1 and met2 cuts went from 0.45 and 0.35 to 0.3 and 0.2. What
   overflowed after the second change was all against the cut capacity,
   with free tracks left on every gcell edge (0 edges short of tracks).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup WNS at ss (ns)
     - Hold WNS ss / ff (ns)
   * - 6
     - as planned
     - 23,402
     - -0.141
     - 0.346 / 0.100
   * - 7
     - C2 at 480 um
     - 4,208
     - 0.543
     - 0.450 / 0.108
   * - 8
     - gaps kept clear
     - 3,632
     - 1.314
     - 0.354 / 0.101
   * - 9
     - met1 0.3, met2 0.2
     - 266 over the cut capacity, none over the tracks
     - 1.309
     - 0.354 / 0.101

Run 9 went on to detailed routing, which ended with no violation after six
iterations. The timing figures are the flow's own, from estimated global
route parasitics, with the typical-only SRAM views, so paths through a
macro are estimates.

The pins were also found to lie half outside the die (the router warned
GRT-0036 on all 288), because each pin shape was centred on the die edge.
The floorplan now moves each shape inside the die.
