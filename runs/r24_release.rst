.. ============================================================================
.. r24_release.rst : release run of the sign-off command on the r23 layout
.. ============================================================================

=====================================================================
r24 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r23 after it was brought to commit 9eb1131. That commit
adds only records and documents to r23's commit 1e661ba, so the layout, the
netlists and the hand-off views are those of r23. A release over 10,000
cells leaves out the kit's extra DRC rules, which r23 ran and passed on the
same GDS. Both levels gave the figures that r23 recorded (top setup
+0.137 ns, hold +0.090 ns, 119.15 mW; partition setup +0.888 ns, hold
+0.073 ns, 18.81 mW).

::

    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed, 317 s
    PASS  drc          3 of 3 items passed, 392 s
    PASS  record       15 of 15 items passed, 0 s
    PASS  ir           3 of 3 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  lvs          12 of 12 items passed, 1598 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

As in r21, the partition's comparator bench does not count at a release,
and the partition's own bench catches 28 of 30 mutants over all modules
and 17 of 20 in control logic, above the bars of 85% and 70%. The release
run does not run the project's own checks. Those passed on the same
netlists in r23, clock report included, and signoff/pending is empty, so
this layout is released as 1.3 and signed off in full.
