.. ============================================================================
.. r06_partition_signoff.rst : whole sign-off of the routed partition
.. ============================================================================

=======================================
r06 Partition whole sign-off, recorded
=======================================

The routed partition of run r05 was signed off again as a whole, with the
testbench's rewritten-column checks in place and --record, at commit 77511ec
(the layout of 02e4479). The verdict is SIGNOFF OPEN: 27 checks passed and
the only open item is the mutation bar, which signoff/pending lists. The
figures went into runs/signoff.csv.

The following lines are taken from the report.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 16 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  crossings    4 of 4 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  macros       7 of 7 items passed, 36 s
    PASS  parasitics   3 of 3 items passed, 41 s
    PASS  corners      15 of 15 items passed, 43 s
    PASS  electrical   28 of 28 items passed, 45 s
    PASS  slack        63 of 63 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  constrained  26 of 26 items passed, 71 s
    PASS  clocks       15 of 15 items passed, 71 s
    PASS  exceptions   3 of 3 items passed, 75 s
    PASS  sdc          32 of 32 items passed, 80 s
    PASS  routing      6 of 6 items passed, 111 s
    PASS  power        3 of 3 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 183 s
    PASS  lvs          10 of 10 items passed, 190 s
    PASS  ir           2 of 2 items passed, 201 s
    PASS  rtl          7 of 7 items passed, 259 s
    OPEN  mutants      1 of 2 items passed, 286 s
    PASS  drc          3 of 3 items passed, 660 s

The following table gives the main figures.

====================  ==========
Figure                Value
====================  ==========
setup slack           +0.677 ns
hold slack            +0.092 ns
clock latency         1.021 ns
clock skew            0.062 ns
port skew             0.032 ns
placed cells          21,158
utilization           51.9%
power (workload)      18.56 mW
IR drop, VDD_SW       0.288%
router violations     0
DRC violations        0
====================  ==========

Unchecked here: the partition's behaviour with VDD_SW off (not judged by the
command) and flat timing with the top, which waits for the routed top.
