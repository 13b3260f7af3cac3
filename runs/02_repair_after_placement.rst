Repair after global placement
=============================

RTL 23635d8 connects the arrival pipeline and reads the circuit table twice
a cycle. It synthesized to 40,589 cells with 10,048 registers, which grew the
core to 2765.52 x 2214.08 um at 46.0%. The whole flow passed its checks, and
the placed netlist was proved equal to the RTL.

The first placement missed setup at the slow corner by 2.21 ns on one path,
the playout engine's read of a circuit's desired delay from the circuit
table::

    Startpoint: u_playout_engine.circuit_1[3]$_DFFE_PP_
    Endpoint: u_playout_engine.desired_2[11]$_DFFE_PP_
     1    0.07    2.10    1.73   13.30 ^ _55982_/Y (sky130_fd_sc_hd__o21ai_1)
                                 -2.21   slack (VIOLATED)

The select of that 256-row multiplexer fans out from the playout engine in
C1 to rows of flip-flops spread over C2, and timing-driven placement had left
an o21ai_1 driving 70 fF with a 2.1 ns slew, four times the 0.5 ns limit of
the constraints. The flow now runs the router's slew, load and fanout repair
right after global placement, before it times the design. That resized 1,029
cells and added 1,507 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS (ns)
     - -2.213
     - -0.338
   * - Setup TNS (ns)
     - -2.574
     - -0.338
   * - Hold WNS (ns)
     - 0.159
     - 0.159
   * - Cell area with taps and buffers (um2)
     -
     - 687,472

The one failing path is still the same read, with 10 levels of logic
(and2b, or2b, and2b, a221oi, nand4, or4b, a22oi, o21ai, o21ai, nand2) and
about 25 buffers and inverters on the wire between the channels. Its slack
of -0.34 ns is within the 0.67 ns (5% of the period) allowed at placement,
but it is the first path to watch. Registering the table's read data next
to the table, or keeping the desired delays in the playout engine's own
channel, would take the wire out of it.

Not checked here: the clock tree, routing, chain stitching and hold after
the tree. The SRAM arcs are typical-only, so paths through them are
estimates.
