.. ============================================================================
.. r09_partition_signoff_pass.rst : partition whole sign-off, passed
.. ============================================================================

==================================
r09 Partition whole sign-off, PASS
==================================

The routed partition of run r05 (its final DEF, GDS and views unchanged
since then) was signed off as a whole with --record at commit b4091b5. The
only open item of r06 was the mutation bar, 25 of 30 mutants caught against
26 needed. Mutant 14 (a BIST compare stage of a switched buffer that is
never reset) survived because the clock runs through every reset and
flushes the stage. The mbist bench run now cuts a BIST run with a core
reset at its minimum length while clk_core is stopped in test mode, where
the reset ports act directly, and requires the fail flags to stay clear.
The testbench changed and the design did not.

The verdict is SIGNOFF PASS with 28 checks passed. The following lines are
taken from the report.

::

    PASS  bench        15 of 15 items passed, 730 s
    PASS  coverage     3 of 3 items passed, 919 s
    PASS  slack        63 of 63 items passed, 613 s
    PASS  lvs          10 of 10 items passed, 317 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1315 s
    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The following table compares the figures with r06.

=====================  ============  ============
Figure                 r06           r09
=====================  ============  ============
mutants, all modules   25 of 30      26 of 30
mutants, control       14 of 20      14 of 20
lines, branches        n/r           99.1%, 99.1%
setup slack            +0.677 ns     +0.677 ns
hold slack (fast)      +0.092 ns     +0.092 ns
IR drop, VDD_SW        0.288%        0.288%
DRC violations         0             0
=====================  ============  ============

Survivors 2 and 10 (a tracking bit and an NCO bit) move rewritten bins by
at most 7 and 21 steps, and mutant 29 moves levels 44 to 47 by 4 steps. The
model re-tracks phase and amplitude its own way and differs from the
partition by up to 61 steps in single bins, so no bound taken from it
separates these. Mutant 16 is probably equivalent. Catching a stopped-clock
reset fault needs test mode, and outside test mode a register that misses
its reset is still not seen by the bench (doc/verification.rst, section 6).
