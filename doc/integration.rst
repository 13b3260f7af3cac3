Butare-JBM integration notes
============================

Butare-JBM is delivered as one hardened block in sky130hd with its ten SRAMs
inside. You place it as a macro, connect its ports to the lanes of the
classifier, the TDM mapper, the configuration bus and the chip's scan
controller, and join its grid from met5. The behaviour at the ports is in
Butare-JBM interface. This page gives what you need beside it.

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``butare_jbm.gds``
   * - Abstract
     - ``butare_jbm.lef``
   * - Timing, one file for each corner
     - ``butare_jbm_ss_100C_1v60.lib``, ``butare_jbm_tt_025C_1v80.lib``,
       ``butare_jbm_ff_n40C_1v95.lib``
   * - Netlist
     - ``butare_jbm.v``
   * - Parasitics, one file for each corner
     - ``butare_jbm_CORNER.spef``
   * - Constraints by mode
     - ``butare_jbm_func.sdc``, ``butare_jbm_shift.sdc``
   * - Pin order
     - ``butare_jbm_pins.csv``
   * - Lane table
     - ``lane_table.rst``

Each timing view is written in a session with one corner loaded, because
with several loaded the fast view takes the slow corner's delays.

Pins
----

Pins stand on met2 (north and south edges) and met3 (west and east edges) at
a 10 um pitch. Their order is part of the hand-off and follows the data flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - West, north to south
     - rx_lclk0, rx_data0[3:0], rx_ctl0, then lanes 1, 2 and 3 alike, then
       rx_rst_n
   * - East, north to south
     - pl_frame, pl_req, pl_circuit[7:0], pl_valid, pl_data[7:0],
       pl_underrun
   * - North, west to east
     - cfg_wdata[31:0], cfg_addr[11:0], cfg_write, cfg_req, core_rst_n,
       core_clk at the centre, cfg_ack, cfg_rdata[31:0], all west of the
       process monitor corner
   * - South
     - test_mode and scan_en at the centre, scan_in and scan_out of each
       chain side by side

The die's northeast corner, 200 um square, holds no cells and no met1 to
met3 shapes, and the block's met4 and met5 straps cross it without vias
down. The chip's process monitor goes there.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budget at the pins
   * - core_clk
     - 13.333 ns (func), 40 ns (shift)
     - East ports 6.0 ns, north ports 7.0 ns of input and output delay,
       counted from the mean clock arrival at the block's registers
   * - rx_lclk0 to rx_lclk3
     - 16 ns, both edges
     - Data valid 2.4 ns either side of each edge at the pins

The lane clocks are asynchronous to core_clk and must not be timed against
it at the chip level. Inside the block each crossing is bounded by
set_max_delay -ignore_clock_latency 13.333 ns.

Resets and bring-up
-------------------

Assert core_rst_n and rx_rst_n together at power-up, for at least two lane
cycles and three core cycles, with both clocks running. Configure CONTROL,
then enable the circuits with their lengths. After a lane reset with skewed
lanes, the classifier must send at least four lane cycles with the valid bit
at 0 before the first word (Butare-JBM interface, Resets).

Hold test_mode and scan_en at 0 in functional operation. In scan shift both
are 1, core_clk runs at 25 MHz and clocks every register of the block, lane
registers included.

Page budget
-----------

The block has 512 pages of 16 bytes for all circuits together, and no limit
per circuit. A circuit holds about its desired playout delay D in bytes plus
one packet, rounded up to pages, so 256 circuits fit only with small delays:
at 16-word packets and a spread of a few frames about 85 circuits fill the
memory. A circuit that the mapper never requests keeps its pages until it is
disabled. The mapper must therefore request every enabled circuit once per
frame, and software should watch PAGES and NOPAGE.

Power
-----

The supply enters the block's met5 straps at their west and east ends, where
the chip grid joins them. The static drop limit of 3% per rail applies to the
block alone; the chip's own drop comes on top of it.
