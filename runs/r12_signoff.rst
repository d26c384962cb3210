.. ============================================================================
.. r12_signoff.rst : both levels re-floorplanned and signed off whole
.. ============================================================================

====================================================
r12 Both levels at the frozen RTL, whole sign-off
====================================================

Run r11 left the top at 54.1% utilization and with one unlisted crossing.
This run sizes the top's core from the measured growth and keeps the
test-mode reset muxes (commit 5846e41), and takes both levels through their
whole sign-off. The partition's outline follows the slice's width, so it
was laid out again as well.

1 Changes
=========

The core is sized from the synthesized area times 1.45, the growth that
scan, the clock tree and the repairs gave in r11, in place of 1.25. The top
grew from 6,471 x 1,633 um to 6,603 x 1,663 um, and the partition from
2,547 x 325 um to 2,607 x 318 um. The five muxes that test_mode selects are
set dont-touch before the first repair, so no repair rebuilds the reset
bypass into gates that test_mode no longer cuts. The partition's supply
entry points are now written by the floorplan for both levels, because the
first partition run of this layout stopped at IR on points typed for the
old outline.

2 Partition
===========

The partition's whole sign-off gives SIGNOFF PASS with 28 checks.

::

    PASS  slack        63 of 63 items passed, 125 s
    PASS  lvs          10 of 10 items passed, 214 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  mutants      2 of 2 items passed, 655 s
    PASS  drc          3 of 3 items passed, 870 s
    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

3 Top level
===========

The top's whole sign-off (build/so_top_r12, with --record) passed every
check but IR drop, and its verdict is SIGNOFF FAIL with 30 checks passed.
DRC found no marker in any deck (7,072 s, most of it in one extra deck). The
following lines are taken from its report.

::

    PASS  bench        16 of 16 items passed, 34 s
    PASS  crossings    13 of 13 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  electrical   37 of 37 items passed, 512 s
    PASS  slack        114 of 114 items passed, 518 s
    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  exceptions   3 of 3 items passed, 806 s
    FAIL  ir           2 of 3 items passed, 1144 s
            fail drop/VDD: 1.2735 % (at most 1.2), 15.3 mV at clkbuf_8_5_0_clk_core (1944.92, 812.247)
    PASS  rtl          7 of 7 items passed, 1251 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  lvs          12 of 12 items passed, 1525 s
    PASS  drc          3 of 3 items passed, 7072 s
    SIGNOFF FAIL unbrx_slice (not signed off): 30 passed; failed: ir; not applicable: frozen, rebuilt, record

Setup slack is +0.066 ns and hold slack +0.079 ns over all four modes at the
slow and fast corners. Coverage is 99.1% of lines and 98.4% of branches, and
27 of 30 mutants over all modules and 16 of 20 in control logic are caught.
VSS drops 0.90%, and the workload's power is 104 mW (86 mW in r10, with
fewer buffers). The IR item was entered in signoff/pending after this run
had started, so the run counts it as failed rather than open.

4 Figures
=========

The following table compares the top's figures with r10 and r11 (ns, slow
corner setup and fast corner hold as sign-off reads them).

==========================  ===========  ===========  ===========
Figure                      r10          r11          r12
==========================  ===========  ===========  ===========
setup slack                 -0.358       +0.046       +0.066
hold slack                  +0.083       +0.096       +0.079
standard cells              80,847       88,761       87,610
utilization                 52.8%        54.1%        51.7%
die (um)                    6,471x1,633  6,471x1,633  6,603x1,663
crossings                   pass         fail (1)     pass
IR drop VDD (limit 1.2%)    1.154%       not reached  1.2735%
clock skew, all registers   n/m          0.325        0.298
==========================  ===========  ===========  ===========

The project's own checks on the final netlists all pass except the skew
target (make checks, make check-flat, make check-clock, build/checks_final):
every one of the 23 chains shifts intact, no output is unknown after reset,
all 15 macros pass memory BIST and each corrupted macro fails alone, and the
power cycle resumes cancellation at cycle 43,635. Flat timing meets in all
eight mode and corner pairs, with a worst setup of +0.042 ns at the slow
corner, a worst hold of +0.040 ns at the fast corner and +0.220 ns of hold
at the partition's boundary.

5 What remains
==============

VDD drops 1.2735% against the top's 1.2% share. The worst point lies west
of the partition at mid-height, about 800 um from the nearest VDD strap that
the chip feeds. The core grid carries the supply east-west only on its
Metal1 rails and on the Metal5 stripes over the macro strips. A Metal5 mesh
joined to TopMetal1 was tried in three forms: with stacks to the rails along
its length it walled off Metal2 to Metal4 and global routing overflowed
(GRT-0116); without them, the grid builder could not repair the channels
west and east of the strips (PDN-0179). Rows in the 40 um gaps between
macros, which no strap of VSS crosses, had to go first (rows now end 20 um
from a macro's sides). The mesh is the next change to the grid.

Register skew is 0.298 ns at the slow corner against the 0.15 ns that the
tree builder is asked for. The partition's registers arrive 0.15 ns ahead of
the top's mean, because the top balances the partition's pin with the
insertion delay of its view. Sign-off's own port-register skew passes.
