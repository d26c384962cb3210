.. ============================================================================
.. r36_release.rst : release run of the sign-off command on the r35 build
.. ============================================================================

=====================================================================
r36 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clone of run r35 after it was brought to commit a111894. That commit
adds to r35's commit c2ea40b only records and documents, so the layout, the
netlists and the hand-off views are those of r35. A release over 10,000
cells leaves out the kit's extra DRC rules, which r35 ran and passed on the
same GDS. Both levels gave the figures that r35 recorded (top setup
+0.353 ns, hold +0.096 ns, 114.73 mW; partition setup +0.888 ns, hold
+0.073 ns, 18.81 mW). The partition took 271 s and the top 1,387 s.

::

    PASS  mutants      2 of 2 items passed, 181 s
            note: survivor 4 (all): cancel_buffers.sv:69: u_buffers.bist_clear_1 stuck at 1
            note: survivor 16 (all): cancel_rewrite.sv:130: bit 7 of the value after 'pack_low[8*lane +: 8] <= power;' inverted
            note: survivor 91 (control): cancel_fft.sv:127: u_fft.read_enable stuck at 1
            note: survivor 96 (control): cancel_subtract.sv:58: u_subtract.lease_request stuck at 1
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 761 s
            note: survivor 92 (control): cancel_subtract.sv:83: u_cancel.u_subtract.input_first is never reset
            note: survivor 93 (control): cancel_regen.sv:181: u_cancel.u_regen.second_1 is never reset
    PASS  ir           3 of 3 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  lvs          12 of 12 items passed, 1334 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

As in run r33, the partition's comparator bench does not count at a
release, and the partition's own bench catches 28 of 30 and 18 of 20
mutants, above the bars of 85% and 70%. The top catches 30 of 30 and 18
of 20. The survivors are those of section 6 of doc/verification.rst. The
release run does not run the project's own checks. Those passed on the
same netlists in r35, clock report included, and signoff/pending is
empty, so commit a111894 is released as 1.6 with the layout of r35.
