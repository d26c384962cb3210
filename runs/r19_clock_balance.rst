.. ============================================================================
.. r19_clock_balance.rst : register clock leaves balanced on the routed top
.. ============================================================================

=====================================================================
r19 Clock tree balanced on the routed wires
=====================================================================

This run rebuilt both levels with the flow of commit bd7a4e3. The
partition's layout is unchanged (final DEF md5 05a93ecaf0ec); only its
view's clock latency was measured again. The top was laid out anew (final
DEF md5 42c15964d4b4). The first build of the new stage, at commit 1ce98a9,
gave the same top DEF in two build folders. It is the fourth attempt at the clock
skew target, after the partition pin alignment, the layout tool's own tree
repair on the routed wires and a lower placement density (run r14).

1 Cause
=======

On the r17 layout make check-clock read 0.359 ns of clk_core skew at the
slow corner. Grouped by leaf buffer, the registers of one leaf arrived
within 7 ps of each other, and the 1,680 leaves spread from 3.155 ns to
3.514 ns. The spread is therefore between leaves, set by the routes of the
upper tree round the partition and the SRAM strips, and not inside them.
The tree builder had balanced the leaves to 0.133 ns on placement
estimates.

The layout tool's tree repair on the routed wires judged skew over every
clock pin of clk_core. The SRAMs are clocked up to 0.45 ns ahead of their
capture registers and the partition's pin about 1 ns ahead of the top's
registers, both on purpose, so its skew figure stayed above 0.7 ns, no
round could reach its 0.15 ns limit, and it kept rounds by slack alone.
Between the global routes and its end, the routed stage of r17 also made
the tree about 0.45 ns longer.

The partition entered the alignment with the latency of its view, 1.011 ns,
measured with the SDC's driving cell on the clock port. Flat timing across
both levels put the partition's registers 0.924 ns behind its pin. The
difference is the driving cell's own delay, which the top's tree already
holds.

2 Fix
=====

flow/clock_balance.tcl takes the place of the tool's repair in the top's
routed stage. It judges each leaf buffer by the late arrival at its
registers at the slow corner, and the partition by its pin plus its view's
latency. Leaves later than the rest get a stronger buffer where that brings
in the latest of them and of their siblings. Every other leaf that lies
below a window of 0.08 ns under the latest gets a weaker buffer, and where
that is not enough, buffers ahead of it, each size picked by timing the
trial. The cell on the parent's net is never larger than the tree's own
buffer, because a larger input delays the siblings. A leaf buffer keeps its
registers' edge within 0.20 ns at the slow corner (section 3). The
partition is aimed at the middle of the window. Three routed rounds follow,
each of which places the new buffers, routes the changed nets again and
extracts. The first round inserted 1,953 buffers and changed 3,589 cells,
and the second and third only 41 and 23.

The view stage now measures the partition's latency from its pin, without
the driving cell but with the 0.13 ns edge that the top's last clock buffer
gives the pin (0.133 ns measured on this layout). The latency became
0.937 ns. At 0.1 ns the same session gave 0.922 ns, next to flat timing's
0.924 ns.

The flow's log of the rounds:

::

    clock balance: before, 1680 leaves, late arrival 2.467 to 2.811 ns, spread 0.344 ns
    clock balance: after 3589 changed cells, 1953 inserted, 1680 leaves, late arrival 2.732 to 2.860 ns, spread 0.128 ns
    clock balance: round 1 routed, 1680 leaves, late arrival 2.728 to 2.857 ns, spread 0.129 ns
    clock balance: round 2 routed, 1680 leaves, late arrival 2.731 to 2.863 ns, spread 0.132 ns
    clock balance: round 3 routed, 1680 leaves, late arrival 2.731 to 2.819 ns, spread 0.087 ns

3 Clock-pin slew
================

The first balanced layout (commit 1ce98a9, top DEF md5 10af5cce3b38) gave
0.119 ns of skew at the slow corner and 0.118 ns at the fast one. A sign-off
run of its layout and timing checks passed setup (+0.137 ns) and hold
(+0.101 ns) but failed the clock-pin slew at the typical corner:

::

    FAIL  clocks       28 of 32 items passed, 461 s
        fail slew/func/typ_1p20V_25C: 266.42 ps (at most 150), u_ring.cx_rdata[40]$_DFF_PP0_/CLK; 3701 of 13420 pins over

The stage had slowed many leaves by sizing their buffers down to buf_1 or
buf_2. On that layout the slow corner read 1.47 to 1.55 times the typical
slew at every register clock pin, so a leaf buffer now keeps its registers'
edge within 0.20 ns at the slow corner, and delay beyond that comes from
the buffers ahead of it. The largest typical slew at a top register is now
0.134 ns in the flow's extraction.

4 Result
========

make check-clock and make check-flat on the final databases of this run:

::

    slow    clk_core  top registers         13353   2.868   2.981   2.917   0.112    0.081
    slow    clk_core  partition registers    2033   2.858   2.946   2.900   0.089    0.071
    slow    clk_core  all registers         15386   2.858   2.981   2.915   0.123    0.083
    fast    clk_core  all registers         15386   1.144   1.231   1.185   0.087    0.074
      pass  skew clk_core slow           0.123 ns    at most 0.150
      pass  skew clk_core fast           0.087 ns    at most 0.150
    CLOCK PASS

The following table compares the r17 layout with this one. Flow figures
are those of the top's final stage.

=====================================  ==============  ==============
Figure                                 r17             r19
=====================================  ==============  ==============
clk_core skew, slow (check-clock)      0.359 ns        0.123 ns
clk_core skew, fast (check-clock)      0.158 ns        0.087 ns
top registers, slow                    0.359 ns        0.112 ns
partition mean less top mean, slow     -0.107 ns       -0.017 ns
register insertion delay, slow         3.155-3.514 ns  2.858-2.981 ns
flow setup, slow                       +0.087 ns       +0.234 ns
flow hold, fast                        +0.094 ns       +0.093 ns
flat setup, slow                       +0.504 ns       +0.504 ns
flat hold, fast                        +0.040 ns       +0.040 ns
flat recovery, slow                    +0.072 ns       +0.186 ns
routed cells                           87,448          89,140
cell area                              1,568,719 um2   1,608,001 um2
=====================================  ==============  ==============

The SRAMs are now clocked 0.2 to 0.7 ns ahead of the registers, against
0.3 to 0.45 ns on r17, because the leaves were delayed and the SRAM taps
were not. Sign-off times those paths. The 1,977 inserted buffers raised the
top's utilization from 52.2% to 52.6%.

5 Not checked here
==================

This run has no sign-off of its own. Run r20 signed off its layout from a
clean clone.
