Release 1.0
===========

Release 1.0 is the layout of run 24, built from RTL ce54940 and the flow of
commit 8915735. It is not signed off: the project's outline and floorplan
checks keep one item open, the starting utilization of 46.50% against the
specification's 46% (``signoff/pending``, runs/08_closure.rst has its cause
and the three attempts).

Run 24 was the ``make signoff`` run from a clean checkout with an empty build
folder. Every figure in the README was taken from it and its own scripts,
and compared with them once more for this record. Run 25 then ran the
sign-off command's release bars on the same built layout, from the checkout
at commit 6b3c6b2, which adds the recorded figures to 8915735 and changes no
design input::

    signoff run signoff/butare_jbm.toml --release
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 3465 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS butare_jbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's figures equal run 24's: setup slack 0.804 ns, hold slack
0.088 ns, cell area 700,524 um2, 0 DRC violations, 175.8 mW, 0.49% of IR
drop and a clock skew figure of 0.548 ns. The record check found all 19
recorded figures within 2%.

The hand-off views were built from the same layout by ``make handoff``.
``make handoff-check`` passes every item but the timing views at scan_in[0]
(Butare-JBM integration notes, Trying the views), and ``make
handoff-selftest`` fails each bad input as it should. The own scripts were
not run again for run 25, since the layout and the parasitics are those of
run 24.
