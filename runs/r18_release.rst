.. ============================================================================
.. r18_release.rst : release run of the sign-off command on the r17 layout
.. ============================================================================

=====================================================================
r18 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r17 after it was brought to commit 9f73797. That commit
adds only records and documents to r17's commit 6ae1a85, so the layout, the
netlists and the hand-off views are those of r17. A release over 10,000
cells leaves out the kit's extra DRC rules, which r17 ran and passed on the
same GDS. Both levels' figures lay within 2% of those that r17 recorded.

::

    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  faults       1 of 1 items passed, 45 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

At a release the partition's comparator bench does not count, and the
partition's own bench catches 28 of 30 mutants over all modules and 17 of
20 in control logic, above the bars of 85% and 70%. The release run does
not run the project's own checks. Of those, only the clock report fails on
the r17 netlists (runs/r17_make_signoff.rst, section 4), so the layout is
released as 1.1 without being signed off in full.
