.. ============================================================================
.. r20_make_signoff.rst : whole sign-off of the balanced clock tree
.. ============================================================================

=====================================================================
r20 make signoff from a clean clone
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit bd7a4e3, with an empty build folder. It rebuilt both levels to GDS
with the layout of run r19: the partition's final DEF is that of r15 again
(md5 05a93ecaf0ec), and the top's final DEF (md5 42c15964d4b4) equals the
one that r19 built in the working folder. The whole run took 8,209 s, of
which the top's DRC with the kit's extra rules took 6,648 s. make ended
with status 0.

1 Sign-off
==========

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    PASS  clocks       32 of 32 items passed, 844 s
    PASS  ir           3 of 3 items passed, 1225 s
    PASS  lvs          12 of 12 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 6648 s
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

The partition's figures are those of r17, since its layout and bench are
unchanged: setup +0.888 ns, hold +0.073 ns, VDD_SW 0.285% and VSS 0.138%,
29 of 30 mutants (28 by the top's bench alone) and 17 of 20 in control
logic. The top's mutation check catches 30 of 30 and 18 of 20, with 99.1%
of lines and 98.4% of branches covered. Both levels' records were written
to runs/signoff.csv.

The following table gives the main figures of the top against r17.

=====================================  ==============  ==============
Figure                                 r17             r20
=====================================  ==============  ==============
setup, worst mode and corner           +0.128 ns       +0.137 ns
hold, worst mode and corner            +0.086 ns       +0.090 ns
clock-pin slew, typical                n/m             129 ps
IR drop VDD, VSS                       0.899%, 0.554%  1.027%, 0.684%
power (workload)                       104.24 mW       119.13 mW
DRC, LVS                               0, clean        0, clean
routed cells                           87,448          89,140
cell area                              1,568,719 um2   1,608,001 um2
global-route overflow (tracks)         40              40
utilization                            52.2%           52.6%
=====================================  ==============  ==============

The balanced tree costs power. The workload's power rose by 14.9 mW, and
the VDD analysis of the top now carries 100.00 mW against 85.40 mW on r17.
The worst VDD drop lies west of the partition (1,944, 843), where it was in
r12, at 1.027% of the top's 1.2% share. Over both levels the drop is 1.03%
on VDD, 0.82% on VSS and 0.285% on VDD_SW at peak, and 1.28%, 1.03% and
0.36% at 1.25 times peak, against the specification's 2%.

2 Own checks on the final netlists
==================================

Every check passed, and each bad input failed:

::

    chain 17  length  722  measured  722  pass
    chain 18  length   66  measured   66  pass
    chain  5  length  742  measured  495  FAIL        (check-scan-bad)
    RESET PASS: every output known in 425 cycles from cycle 16, resets released at cycle 40
    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    POWER PASS
    FLAT PASS
    CLOCK PASS

Scan shift through all 23 chains (722 to 752 flops on clk_core, 66 on
clk_host, 506 to 509 in the partition), no unknown output after reset at
both levels, the ring's 7 edges in every lease word, the live FFT column,
the hidden frame, the memory BIST of all 15 macros (each corrupted macro
failing alone), power cycling and flat timing passed. The live FFT column
took 623 cycles at most and cancellation resumed at cycle 43,635, as in
r17, so the figures of doc/integration.rst (section 9.4) are unchanged.

The clock report, which failed on r17, now passes:

::

    slow    clk_core  top registers         13353   2.868   2.981   2.917   0.112    0.081
    slow    clk_core  partition registers    2033   2.858   2.946   2.900   0.089    0.071
    slow    clk_core  all registers         15386   2.858   2.981   2.915   0.123    0.083
    fast    clk_core  all registers         15386   1.144   1.231   1.185   0.087    0.074
      pass  skew clk_core slow           0.123 ns    at most 0.150
      pass  skew clk_core fast           0.087 ns    at most 0.150
      pass  utilization unbrx_slice         52.6%          52% +-2

Flat timing across both levels gave setup +0.504 ns (slow), hold +0.040 ns
(fast, inside the partition), recovery +0.186 ns and removal +0.119 ns.
The clock skew target leaves signoff/pending, which is now empty.

3 Not checked
=============

Density was not checked. Operation after a BIST run without a core reset,
peak currents and the inrush of VDD_SW remain unanalysed
(doc/integration.rst, section 11). The VSS currents of the top's analysis
still add up to about half of its power (53.99 mA against 99.17 mA).
