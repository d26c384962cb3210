.. ============================================================================
.. r33_release.rst : release run of the sign-off command on the r31 build
.. ============================================================================

=====================================================================
r33 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r31 after it was brought to commit 41a2988. That commit
adds to r31's commit ad9445b only the ``make ir-flat`` analysis, records and
documents, so the layout, the netlists and the hand-off views are those of
r31, which equal those of release 1.4. A release over 10,000 cells leaves
out the kit's extra DRC rules, which r31 ran and passed on the same GDS.
Both levels gave the figures that r31 recorded (top setup +0.342 ns, hold
+0.094 ns, 114.68 mW; partition setup +0.888 ns, hold +0.073 ns,
18.81 mW).

::

    PASS  mutants      2 of 2 items passed, 226 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 822 s
            note: survivor 92 (control): cancel_subtract.sv:83: u_cancel.u_subtract.input_first is never reset
            note: survivor 93 (control): cancel_regen.sv:181: u_cancel.u_regen.second_1 is never reset
    PASS  ir           3 of 3 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1265 s
    PASS  lvs          12 of 12 items passed, 1312 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

At the top, the bench's own runs now catch 30 of 30 mutants over all
modules and 18 of 20 in control logic, against 29 and 17 in run r29,
because the single run holds the link_pair case. As in r29, the
partition's comparator bench does not count at a release, and the
partition's own bench catches 28 of 30 and 18 of 20 (survivors 4 and 16
over all modules), above the bars of 85% and 70%. The release run does
not run the project's own checks. Those passed on the same netlists in
r31, clock report included, and signoff/pending is empty, so commit
41a2988 is released as 1.5 with the layout of release 1.4.
