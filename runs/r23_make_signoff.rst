.. ============================================================================
.. r23_make_signoff.rst : whole sign-off with decap cells
.. ============================================================================

=====================================================================
r23 make signoff from a clean clone, with decap cells
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 1e661ba, with an empty build folder. It rebuilt both levels to GDS
with the decap cells of run r22. The top's final DEF (md5 f5f5076fa513) and
the partition's (md5 2f02f0806bb4) equal those that r22 built in the working
folder, and both layouts equal those of r20 apart from the decap cells and
the fill that they displace. The whole run took 7,897 s, of which the top's
DRC with the kit's extra rules took 6,047 s. make ended with status 0.

1 Sign-off
==========

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    PASS  ir           drop/VDD_SW 0.38608 % (at most 0.4), 4.63 mV at _25174_ (464.27, 86.608)
    PASS  drc          3 of 3 items passed, 809 s
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record
    PASS  ir           drop/VDD 1.0319 % (at most 1.2), 12.4 mV at _090369_ (1944.46, 843.363)
    PASS  lvs          12 of 12 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 6047 s

Both levels' records were written to runs/signoff.csv. The following table
gives the figures that changed against r20. Timing, slew, mutants,
coverage, cells and area are those of r20.

=====================================  ==============  ==============
Figure                                 r20             r23
=====================================  ==============  ==============
power of the top (workload)            119.13 mW       119.15 mW
power of the partition                 18.81 mW        18.81 mW
IR drop VDD, VSS at the top            1.027%, 0.684%  1.032%, 0.666%
IR drop VDD_SW, VSS in the partition   0.285%, 0.138%  0.386%, 0.138%
top DRC with extra rules               6,648 s         6,047 s
=====================================  ==============  ==============

The decaps draw 2.1 uW in the partition's power analysis and did not change
the power of any other cell. The supply grid of both levels is unchanged
(the partition's special nets are identical). Yet the partition's worst
VDD_SW point moved from (487.7, 177.7) to a row at y 86.3 between the first
two entry points, where the decap cells DECAP_896 to DECAP_899 stand, and
the rail there reads 1.26 mV lower than in r20. The cause has not been
found. The drop stays under the partition's 0.4% share, and over both levels
VDD_SW drops 0.39% at peak and 0.48% at 1.25 times peak, against 2%.

2 Own checks on the final netlists
==================================

Every check passed, and each bad input failed. The figures equal those of
r20: 23 chains shift (722 to 752 flops on clk_core, 66 on clk_host, 506 to
509 in the partition), every output is known 425 cycles after reset, the
live FFT column took 623 cycles at most, MBIST passed on all 15 macros after
10,249 cycles with each corrupted macro failing alone, and cancellation
resumed at cycle 43,635 of the power-cycling simulation.

::

    FLAT PASS
    func        slow       0.504      0    0.256      0     0.186      0    0.375      0
    func        fast       2.988      0    0.040      0     2.768      0    0.119      0
    slow    clk_core  all registers         15386   2.858   2.981   2.915   0.123    0.083
    fast    clk_core  all registers         15386   1.144   1.231   1.185   0.087    0.075
    CLOCK PASS

3 Not checked
=============

Density was not checked. The dynamic drop that the decaps are meant to hold,
peak currents and the inrush of VDD_SW remain unanalysed (doc/integration.rst,
section 11). The VSS currents of the top's analysis still add up to about half
of its power (54.10 mA against 99.17 mA).
