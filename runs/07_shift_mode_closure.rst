Shift mode closure
==================

The first whole sign-off run (run 11, Butare-JBM run record "First routed
layout and full sign-off run") passed every functional-mode timing item but
failed shift mode on recovery and setup by up to 21 ns. Three more layouts
were built from RTL cd6305f, each judged by the sign-off command's slack,
electrical, structure, clocks, sdc, constrained and exceptions checks. None
of them was a whole run: the other checks rest on run 11.

Run 13 took out the reset inputs' 20 ns input delay in shift (and 6.667 ns
in func), which stood under their 13.333 ns bound. They now count 0 ns from
the clock's source edge. Recovery passed at once. Shift setup then showed
the lane pins, whose half-period budget left the falling-edge capture
registers short, and shift hold missed on 5 lane capture inputs::

    fail setup/shift/ss_100C_1v60: -1.7525 ns, rx_data2[0] to g_lane[2].u_capture.fall_nibble[0]$_DFF_N_/D
    fail hold/shift/ff_n40C_1v95: -0.0559 ns, rx_data2[2] to g_lane[2].u_capture.rise_nibble[2]$_DFF_P_/D

In shift the lane pins reach only inputs that scan_en deselects, so run 14
took them out of shift timing with a false path. That left one path, from
scan_in[0] to the falling-edge register at the head of chain 0, which can
never fit: scan_in may arrive half the shift period late, exactly when a
falling-edge register samples::

    fail setup/shift/ss_100C_1v60: -2.8059 ns, scan_in[0] to g_lane[3].u_capture.fall_nibble[0]$_DFF_N_/SCD

Run 15 heads chain 0 with a rising-edge register and puts the falling-edge
lane registers right behind it. It also clusters at most 14 registers on a
clock leaf, because each SRAM clock pin joins a register leaf afterwards and
a leaf had reached 17 pins against the fanout limit of 16, and it keeps the
core fixed at RTL freeze, since the changed constraints had moved the
synthesized area and with it the die by 0.46 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 15
   * - Setup slack, func ss (ns)
     - 1.152
     - 1.139
   * - Setup slack, shift ss (ns)
     - -15.674
     - 1.058
   * - Hold slack, func ff (ns)
     - 0.134
     - 0.098
   * - Hold slack, shift ff (ns)
     - -0.024
     - 0.282
   * - Slew misses at ss
     - 51 pins
     - 15 pins, 0.579 ns
   * - Fanout misses
     - none
     - none
   * - core_clk insertion at ss, own script (ns)
     - 3.12
     - 3.529 (limit 3.5)

Still failing in run 15: slew on 15 scan enable repeater pins, five lane 1
inputs with no port buffer, and, in the own clock script, core_clk insertion
of 3.529 ns at an SRAM clock pin, which the deeper tree of 14-register leaves
brought over the 3.5 ns limit. These stand in signoff/pending. The whole
sign-off run has not been repeated on this layout, so DRC, LVS, antennas, IR
drop, power, equivalence and gate-level simulation were last run on the
layout of run 11.
