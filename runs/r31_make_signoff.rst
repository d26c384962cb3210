.. ============================================================================
.. r31_make_signoff.rst : whole sign-off with the link_pair case
.. ============================================================================

=====================================================================
r31 make signoff of commit ad9445b
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ad9445b, with an empty build folder and an empty home folder. It
differs from run r28 in the power-cycling check's bad input (commit
a3bd4d6), in the link_pair case of the bench's single run (commit ad9445b)
and in documents. The final DEF of the top (md5 5a61b5e67dd2) and of the
partition (md5 2f02f0806bb4) equal those of runs r28 and r29, so this is
the layout of release 1.4. The whole run took 6,947 s, of which the top's
DRC with the kit's extra rules took 5,574 s, and make ended with status 0.

Run r30, the same command on commit b7ebc60, was stopped in the top's
sign-off so that the whole run would hold the new case. Its partition had
passed, and its final DEF files equalled those above.

1 Sign-off
==========

Both levels passed, and their records in runs/signoff.csv are unchanged
from r28.

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    PASS  ir           drop/VDD 0.99275 % (at most 1.2), 11.9 mV at rebuffer1860 (1927.18, 850.946)
    PASS  ir           drop/VSS 0.67992 % (at most 1.2), 8.16 mV at load_slew45709 (4659.06, 755.694)
    PASS  mutants      2 of 2 items passed, 680 s
            note: survivor 92 (control): cancel_subtract.sv:83: u_cancel.u_subtract.input_first is never reset
            note: survivor 93 (control): cancel_regen.sv:181: u_cancel.u_regen.second_1 is never reset
    PASS  drc          3 of 3 items passed, 5574 s
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

The following table compares the figures with those of run r28.

==================================  ===================  ===================
Figure                              r28                  r31
==================================  ===================  ===================
top setup, hold (ns)                +0.342, +0.094       +0.342, +0.094
partition setup, hold (ns)          +0.888, +0.073       +0.888, +0.073
top power (mW)                      114.68               114.68
top VDD, VSS drop                   0.993%, 0.680%       0.993%, 0.680%
top mutants, all and control        29 of 30, 17 of 20   30 of 30, 18 of 20
partition mutants                   29 of 30, 18 of 20   29 of 30, 18 of 20
DRC markers, LVS                    0, clean             0, clean
==================================  ===================  ===================

The top's mutation check now catches the stuck tie-break level bit (7) and
the next_level register loaded while the link is busy (102) in the single
run, through the link_pair case (doc/verification.rst, section 4.1). The
two survivors are the lost resets of section 6 of that document.

2 Own checks on the final netlists
==================================

Every own check passed and every bad input failed as it must, the
power-cycling check's included.

::

    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    resumed at cycle 43635
    POWER PASS
    func        slow       0.265      0    0.146      0     3.003      0    0.362      0           1.588          0.647      0  pass
    func        fast       2.892      0    0.040      0     3.971      0    0.132      0           3.623          0.245      0  pass
    FLAT PASS
      pass  skew clk_core slow           0.111 ns    at most 0.150
      pass  skew clk_core fast           0.102 ns    at most 0.150
    CLOCK PASS

The 23 chains shift (700 to 768 flops on clk_core, 66 on clk_host, 506
to 509 in the partition), every output is known 425 cycles after reset,
the ring's write-back takes 7 edges in every lease word, the live FFT
column takes 623 cycles at most, and the hidden and late_miss frames
decode. ``make ir-flat`` on this run's build is recorded in run r32.

3 Not checked
=============

The sign-off command's DRC notes that density was not checked. The GDS
holds no fill, and the kit's density deck (run_drc.py --density_only,
2,629 s) on this run's hand-off GDS of the slice finds every metal below
its minimum: Activ 29.9% against 35%, Metal1 to Metal5 15.2% to 25.1%
against 35%, TopMetal1 5.4% and TopMetal2 0% against 25%, and 239 local
windows of Metal1 to Metal5 under their minimum. GatPoly (23.6%) meets its
15%. The dynamic drop remains unanalysed.
