.. ============================================================================
.. r29_release.rst : release run of the sign-off command on the r28 layout
.. ============================================================================

=====================================================================
r29 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r28 after it was brought to commit 3431183. That commit
adds to r28's commit be70a36 only the power-cycling check's fix of its bad
input and records and documents, so the layout, the netlists and the
hand-off views are those of r28. A release over 10,000 cells leaves out
the kit's extra DRC rules, which r28 ran and passed on the same GDS. Both
levels gave the figures that r28 recorded (top setup +0.342 ns, hold
+0.094 ns, 114.68 mW; partition setup +0.888 ns, hold +0.073 ns,
18.81 mW).

::

    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed, 244 s
    PASS  drc          3 of 3 items passed, 326 s
    PASS  record       15 of 15 items passed, 0 s
    PASS  ir           3 of 3 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  lvs          12 of 12 items passed, 1276 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

As in r24, the partition's comparator bench does not count at a release,
and the partition's own bench catches 28 of 30 mutants over all modules
and 18 of 20 in control logic, above the bars of 85% and 70%. The release
run does not run the project's own checks. Those passed on the same
netlists after r28 (runs/r28_make_signoff.rst), clock report included, and
signoff/pending is empty, so this layout is released as 1.4.
