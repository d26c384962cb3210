.. ============================================================================
.. r35_make_signoff.rst : whole sign-off with eco/0006
.. ============================================================================

=====================================================================
r35 make signoff of commit c2ea40b
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit c2ea40b, with an empty build folder and an empty home folder. It is
the first whole sign-off of the top rebuilt with
eco/0006-search-floor-beside-detection.patch (run r34). The final DEF of
the top has md5 047d45cd9027, equal to that of run r34's flow, and the
partition's 2f02f0806bb4, unchanged since run r28. The whole run took
7,258 s, of which the top's DRC with the kit's extra rules took 5,801 s,
and make ended with status 0.

1 Sign-off
==========

Both levels passed.

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    drop/VDD   1.0313 % (at most 1.2), 12.4 mV at _090179_ (1915.31, 661.831)
    drop/VSS   0.70158 % (at most 1.2), 8.42 mV at clkbuf_0_clk_core (10.997, 824.342)
    setup/func/slow_1p08V_125C  0.35307 ns (at least 0), u_waterfall.bank_read[0][49]$_DFF_PP0_/Q to u_waterfall.g_bank[0].u_check.fail$_DFFE_PP0P_/D
    slew/func/typ_1p20V_25C  132.38 ps (at most 150), u_waterfall.bank_din[2][13]$_DFFE_PP0P_/CLK; 0 of 13450 pins over
    all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

The following table compares the figures with those of run r31.

==================================  ===================  ===================
Figure                              r31                  r35
==================================  ===================  ===================
top setup, hold (ns)                +0.342, +0.094       +0.353, +0.096
partition setup, hold (ns)          +0.888, +0.073       +0.888, +0.073
top cells, cell area (um2)          89,045, 1,587,439    89,246, 1,601,420
top power (mW)                      114.68               114.73
top VDD, VSS drop                   0.993%, 0.680%       1.031%, 0.702%
partition VDD_SW, VSS drop          0.386%, 0.138%       0.386%, 0.138%
clock-pin slew, typical (ps)        110                  132
top mutants, all and control        30 of 30, 18 of 20   30 of 30, 18 of 20
partition mutants                   29 of 30, 18 of 20   29 of 30, 18 of 20
top lines, branches covered         99.1%, 98.4%         99.1%, 98.4%
DRC markers, LVS                    0, clean             0, clean
==================================  ===================  ===================

The top's worst VDD point moved from (1,927, 851) to (1,915, 662), still
just west of the partition, and rose by 0.04 points with the rebuilt
placement. The survivors of the mutation checks are those of section 6 of
doc/verification.rst.

2 Own checks on the final netlists
==================================

Every own check passed and every bad input failed as it must.

::

    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    timeline: stimulus fed at 6843, pwr_req 40986, pwr_ack 41604, VDD_SW off 41607 to 43608, clamps open 43630, pwr_req low 43632, resumed 43635, summary 44989, end 45673
    POWER PASS
    func        slow       0.325      0    0.243      0     2.306      0    0.539      0           1.991          0.657      0  pass
    func        fast       2.926      0    0.040      0     3.964      0    0.188      0           3.609          0.251      0  pass
    FLAT PASS
      pass  skew clk_core slow           0.137 ns    at most 0.150
      pass  skew clk_core fast           0.074 ns    at most 0.150
    CLOCK PASS

The 23 chains shift (702 to 758 flops on clk_core, 66 on clk_host, 506 to
509 in the partition), every output is known 425 cycles after reset at
both levels, the ring's write-back takes 7 edges in every lease word, the
live FFT column takes 622 cycles at most, and the hidden frame and the
late_miss frames decode. Both bad runs of ``make check-late`` fail, on
the frame in bin 53 without eco/0005 and on the frame in bin 82 without
eco/0006. The clk_core skew over the registers of both levels rose from
0.111 to 0.137 ns at the slow corner, and fell from 0.102 to 0.074 ns at
the fast corner.

3 Flat VSS drop
===============

``make ir-flat`` on this run's build (133 s) solves the slice's VSS with
the partition's own grid in place of sign-off's ideal joint.

::

    worst VSS of the slice, flat: 3.496%
    sign-off VSS 0.7016%, VDD 1.0313%, partition VSS 0.1380%; tool VDD 3.4598%
    flat over joined 1.2239
    slice VSS by the ratio 0.8587%, by the VDD scale 1.0422%
    both levels 0.9967% to 1.1802% at peak, 1.2458% to 1.4752% at 1.25 x peak

The slice's VSS drop is thus 0.86% to 1.04% against its 1.2% share, and
over both levels 1.00% to 1.18% at peak and 1.25% to 1.48% at 1.25 times
peak against 2% (0.94% to 1.04% and 1.34% to 1.47% in run r32). The flat
currents of the three VSS straps are 41.40, 32.81 and 21.40 mA from west
to east.

4 Not checked
=============

The sign-off command's DRC notes that density was not checked. The kit's
density deck (run_drc.py --density_only with four density threads,
2,137 s) on this run's hand-off GDS of the slice gives Activ 29.9% against
35%, Metal1 to Metal5 15.2% to 25.2% against 35%, TopMetal1 5.4% and
TopMetal2 0% against 25%, and 240 local windows of Metal1 to Metal5 under
their minimum. GatPoly (23.6%) meets its 15%. The GDS holds no fill. The
dynamic drop remains unanalysed.
