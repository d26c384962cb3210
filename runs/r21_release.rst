.. ============================================================================
.. r21_release.rst : release run of the sign-off command on the r20 layout
.. ============================================================================

=====================================================================
r21 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r20 after it was brought to commit c701179. That commit
adds only records and documents to r20's commit bd7a4e3, so the layout, the
netlists and the hand-off views are those of r20. A release over 10,000
cells leaves out the kit's extra DRC rules, which r20 ran and passed on the
same GDS. Both levels gave the figures that r20 recorded (top setup
+0.137 ns, hold +0.090 ns, 119.13 mW; partition setup +0.888 ns, hold
+0.073 ns).

::

    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  faults       1 of 1 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

At a release the partition's comparator bench does not count, and the
partition's own bench catches 28 of 30 mutants over all modules and 17 of
20 in control logic, above the bars of 85% and 70%. The release run does
not run the project's own checks. Those passed on the same netlists in r20,
clock report included, and signoff/pending is empty, so this layout is
released as 1.2 and signed off in full.
