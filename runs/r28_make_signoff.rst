.. ============================================================================
.. r28_make_signoff.rst : whole sign-off with the partition aimed late
.. ============================================================================

=====================================================================
r28 make signoff with eco/0005 and the clock balance aimed late
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit be70a36, with an empty build folder. It differs from run r27 in two
commits: the stale crossing entry is gone, and the routed clock balance
aims the partition's pin at the top of its window. The partition's layout
is that of runs r23 and r27 (final DEF md5 2f02f0806bb4), and the top's
final DEF (md5 5a61b5e67dd2) equals that of the working folder's build of
the same commit. The whole run took 7,659 s, of which the top's DRC with
the kit's extra rules took 6,199 s.

1 Clock balance
===============

Run r27's clock report found the partition's registers 0.076 ns ahead of
the top's mean at the slow corner. The balance judges the partition by its
pin plus its view's latency (0.937 ns at the slow corner), but the flat
report, with its derates and the partition's own parasitics, reads 0.920 ns
behind a pin that it times later, so the partition needs to sit above the
middle of the window that the top's leaves fill. Aimed at the top of the
window, the same tree gives the following arrivals (ns, slow corner).

=============================  ==============  ==============
Sinks                          r27             r28
=============================  ==============  ==============
top registers                  3.742 to 3.854  3.742 to 3.853
partition registers            3.673 to 3.762  3.744 to 3.833
partition clock pin            2.795           2.848
skew, slow                     0.181           0.111
skew, fast                     0.075           0.102
flat hold, fast                +0.040          +0.040
flat setup, slow               +0.264          +0.265
=============================  ==============  ==============

The top holds 89,045 cells against 89,345 in r27, because the repair after
the balance took a different course. Sign-off's own timing check of the layout gave +0.342 ns
setup and +0.094 ns hold before the whole run.

2 Sign-off
==========

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    PASS  ir           drop/VDD 0.99275 % (at most 1.2), 11.9 mV at rebuffer1860 (1927.18, 850.946)
    PASS  ir           drop/VSS 0.67992 % (at most 1.2), 8.16 mV at load_slew45709 (4659.06, 755.694)
    PASS  drc          3 of 3 items passed, 6199 s
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

Both levels' records were written to runs/signoff.csv. The top's figures
are those of run r27 within a few per mille: setup +0.342 ns and hold
+0.094 ns over every mode and corner, 114.68 mW at the workload, a VDD drop
of 0.993% and a VSS drop of 0.680%, 110 ps of clock-pin slew and 52.4%
utilization. The partition's figures equal those of r23 and r27, and both
mutation checks draw as in r27 (partition 29 of 30 and 18 of 20, top 29
of 30 and 17 of 20).

3 Own checks on the final netlists
==================================

Every own check passed on the final netlists, and every bad input but one
failed as it must. check-power-bad could not build its faulty netlist:

::

    == check-power-bad
    no bit of bist_fail has a clamp of AND or OR gates

The antenna diodes that the flow places beside the partition's outputs now
read the two bist_fail bits, and the search for the clamp stopped at a cell
that is no gate. Commit a3bd4d6 steps over cells without an output, and the
own checks were then run again in the same clone on the same final
netlists (``make checks`` and the four final-check steps with
CHECK_STAGE=final), with the results below. A whole ``make signoff`` of
commit a3bd4d6 has not been run.

::

    check-power        pass    95 s
    check-power-bad    pass    96 s
    bist_fail[0]: clamp sg13g2_nand2b_2 _065231_ bypassed, B tied to 1'b1
    func        slow       0.265      0    0.146      0     3.003      0    0.362      0           1.588          0.647      0  pass
    func        fast       2.892      0    0.040      0     3.971      0    0.132      0           3.623          0.245      0  pass
    FLAT PASS
    CLOCK PASS

The 23 chains shift (700 to 768 flops on clk_core, 66 on clk_host, 506 to
509 in the partition), every output is known 425 cycles after reset, the
ring's write-back takes 7 edges in every lease word, the live FFT column
takes 623 cycles at most, the hidden and late_miss frames decode, MBIST
passes on all 15 macros after 10,249 cycles, and cancellation resumes at
cycle 43,635 of the power-cycling simulation. Each bad input failed.

4 Not checked
=============

The flat VSS analysis of run r25 was not repeated on this layout, so the
top's VSS drop is known from sign-off's analysis with the ideal joint
(0.68%) and from the estimate of r25 on the r23 layout (0.93% to 1.07%).
Density was not checked on this GDS; the r23 GDS was below the kit's
minima on every metal (doc/integration.rst, section 11). The dynamic drop
remains unanalysed.
