Lane fences and legal placement
===============================

The plan holds each lane's capture registers within 50 um of their pins,
which keeps the lane tree to one or two levels and the hold window open. On
RTL 23635d8 placement had spread them up to 305 um from their pins, drawn
toward the FIFOs and the parser in C2. The floorplan then got a fence for
each lane's capture cells, 40 um wide against the west edge.

The first fenced run still failed the new check in the floorplan check::

    FAIL lane 0 capture: 20 capture cells, the farthest 243.3 um from a lane pin, against 50 um

The scan swap rebuilds each flop under its own name, and the rebuilt flop
had lost its group. The swap now puts it back into the fence. The fences
of neighbouring lanes first overlapped by 30 um, which the sign-off
placement check reported as seven region faults; they now meet halfway
between the lanes.

Global placement on RTL f9ab696 then met setup by 0.005 ns on the circuit
table read of the playout engine (u_playout_engine.circuit_1 to
u_playout_engine.desired_3). The sign-off grid and macro checks on that DEF
failed, because the repair buffers were not yet on rows: 2,000 supply pins
were cut off, and 495 cells overlapped SRAMs. The place stage now legalizes
after the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - With legalization
   * - Setup WNS / TNS (ns)
     - 0.005 / 0.000
     - 1.422 / 0.000
   * - Hold WNS (ns)
     - 0.156
     - 0.154
   * - Farthest capture cell from its pins (um)
     - 49.6
     - 46.0
   * - Sign-off placement, macros, grid
     - grid and macros fail
     - all pass

The two setup figures come from two placements of the same netlist and
differ by 1.4 ns on the same path, so one run says little about the margin
of that read. The clock tree, routing and chain stitching were not run.
