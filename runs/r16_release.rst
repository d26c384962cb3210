.. ============================================================================
.. r16_release.rst : release run of the sign-off command at both levels
.. ============================================================================

=====================================================================
r16 Release run, both levels
=====================================================================

This run is ``signoff run --release`` on the partition and then on the top,
in the clean clone of run r15 after it was brought to commit b52780d. That
commit adds the testbench cases of commit cfbfb7e, the fault entry fixed
after r15 and the figures that r15 recorded. The layout, the netlists and
the hand-off views are those of r15. A release over 10,000 cells leaves out
the kit's extra DRC rules, which r15 ran and passed on the same GDS.

::

    SIGNOFF PASS unbrx_cancel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  faults       1 of 1 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS unbrx_slice: 32 passed; not applicable: frozen, rebuilt

The next table compares the testbench figures of r15 and this run.

==========================  ====================  ====================
Figure                      r15                   r16
==========================  ====================  ====================
partition mutants           28 of 30, 17 of 20    29 of 30, 17 of 20
top mutants                 28 of 30, 16 of 20    30 of 30, 18 of 20
top lines, branches         99.1%, 98.4%          99.1%, 98.4%
partition lines, branches   99.1%, 99.1%          99.1%, 99.1%
setup, hold (top)           +0.078, +0.087 ns     +0.078, +0.087 ns
==========================  ====================  ====================

The partition's survivors are 16, 91, 96 and 111, and the top's 92 and 93,
each argued in doc/verification.rst. The release run does not run the
project's own checks. Of those, flat timing and the clock report fail on
the r15 netlists, and the whole-pass gated BIST is a listed miss
(signoff/pending), so the design is released as 1.0 without being signed
off.
