.. ============================================================================
.. r27_make_signoff.rst : whole sign-off of the top rebuilt with eco/0005
.. ============================================================================

=====================================================================
r27 make signoff with eco/0005
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit e9ad1d0, with an empty build folder, on the RTL with
eco/0005-burst-engine-acquisition-gate.patch (run r26) and the bench with
the stopped reset of its resets run. The partition's layout is that of run
r23 (final DEF md5 2f02f0806bb4), and the top was rebuilt from synthesis
(final DEF md5 11c204ff219c, the same as the working folder's build of run
r26). The whole run took about 2 hours 10 minutes, of which the top's DRC
with the kit's extra rules took 6,388 s.

1 Sign-off
==========

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    FAIL  crossings    13 of 14 items passed, 222 s
            fail other/rst_core_n#2: rst_core_n, u_cancel.rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL unbrx_slice (not signed off): 30 passed; failed: crossings;
      not applicable: frozen, rebuilt, record

The entry that failed took the redundant rst_core_n term that timing repair
had built into the partition reset's test-mode mux since run r15. The
rebuilt top's repair builds that mux without the term, so no func or
func_swoff path runs from rst_core_n to u_cancel.rst_n, and an entry that
matches nothing fails. Commit 63921cb removes the entry, and the crossings
check alone (``--only crossings``) then passes with 13 of 13 items on the
same layout. Every other check of the top passed.

2 Own checks on the final netlists
==================================

Every own check passed with its bad input failing, except the clock
report. The 23 chains shift (700 to 768 flops on clk_core, 66 on clk_host,
506 to 509 in the partition), every output is known 425 cycles after
reset, the ring's write-back takes 7 edges in every lease word, the live
FFT column takes 623 cycles at most, MBIST passes on all 15 macros after
10,249 cycles, cancellation resumes at cycle 43,635 of the power-cycling
simulation, and the late_miss case passes (check-late). Flat timing
passes with setup +0.264 ns at the slow corner and hold +0.040 ns at the
fast corner.

::

    slow    clk_core  top registers         13369   3.742   3.854   3.791   0.111    0.091
    slow    clk_core  partition registers    2033   3.673   3.762   3.715   0.089    0.071
    slow    clk_core  all registers         15402   3.673   3.854   3.781   0.181    0.144
    fast    clk_core  all registers         15402   1.490   1.565   1.531   0.075    0.066
      FAIL  skew clk_core slow           0.181 ns    at most 0.150
    CLOCK FAIL: skew clk_core slow

The top's and the partition's registers each spread less than 0.12 ns, but
the partition's lie 0.076 ns below the top's mean at the slow corner. The
routed clock balance of the flow aims the partition's pin, plus its view's
mean latency, at no less than 0.02 ns below the middle of a window that the
top's leaves fill with their latest arrival. In its own extraction the
window was 3.564 to 3.644 ns, and the final netlists give the top's
registers 3.742 to 3.854 ns but the partition's pin and latency 3.732 ns,
so from the balance's extraction to the final one the partition's registers
moved later by less than the top's (0.09 to 0.15 ns against 0.18 to 0.21
ns).
Run r23 gave 0.123 ns with the same balance, its partition lying 0.02 ns
below the top's mean. Commit be70a36 aims the partition's pin at the top
of the window instead, and run r28 signs off the layout that follows.

3 Figures against run r23
=========================

The following table gives the top's figures that changed.

=====================================  ==============  ==============
Figure                                 r23             r27
=====================================  ==============  ==============
setup, hold (sign-off, all modes)      +0.137, +0.090  +0.342, +0.094
cells, cell area (um2)                 89,140,         89,345,
                                       1,608,001       1,589,623
utilization                            52.6%           52.4%
power of the top (workload)            119.15 mW       114.73 mW
IR drop VDD, VSS at the top            1.032%, 0.666%  1.000%, 0.680%
clock-pin slew (typical)               129 ps          112 ps
mutants, all and control               30/30, 18/20    29/30, 17/20
flat setup (slow), hold (fast)         +0.504, +0.040  +0.264, +0.040
clock skew, slow and fast              0.123, 0.087    0.181, 0.075
=====================================  ==============  ==============

The VDD entries carry 79.92 mA for 95.90 mW, and the VSS entries 95.60 mA
for 115.0 mW once the partition's joint is counted
(``scripts/source_current.py ... VSS --joint 822.34 15.68``, run r25).

4 Not checked
=============

The flat VSS analysis of run r25 was not repeated on this layout. Density
was not checked on this GDS, and the dynamic drop remains unanalysed.
