.. ============================================================================
.. r15_make_signoff.rst : whole sign-off of both levels from a clean clone
.. ============================================================================

=====================================================================
r15 make signoff from a clean clone
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit edc83a1, with an empty build folder. It rebuilt both levels to GDS,
wrote and read back the hand-off views, signed off the partition and then
the top, and ran the project's own checks on the final netlists. The flow
gave the final DEFs of r13 and r14 again (unbrx_cancel md5 05a93ecaf0ec,
unbrx_slice md5 de28e88236d9), so the layout is the one of r14. The whole
run took 8,692 s on one machine, most of it the top's DRC (7,521 s).

1 Sign-off
==========

The partition passed every check. The top failed one:

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 7521 s
    FAIL  faults       0 of 1 items passed, 23 s
            fail wrong_column_count: no item of bench went from pass to fail
    SIGNOFF FAIL unbrx_slice (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record

The fault patches rtl/pwr_job.sv, but since the ECO mechanism (run r14)
the bench reads the copy in build/eco/rtl, which the fault's copy of the
project took over unpatched. The fault now writes that copy again from the
patched RTL before the bench runs (commit 19ce6fc). The faults check alone
then passed (build/so_faults):

::

    PASS  faults       1 of 1 items passed, 62 s

A first attempt at commit 8d8de70 was stopped when the top's sign-off
process was killed by the kernel for lack of memory at 1,425 s, with every
check up to IR passed. A second DRC of the same GDS ran beside it. From
then on one sign-off ran at a time.

The following table gives the main figures of the top. Mutants are those of
this run's testbench; the cases added at commit cfbfb7e catch four more
(doc/verification.rst).

=====================================  ==============================
Figure                                 unbrx_slice
=====================================  ==============================
setup, worst mode and corner           +0.078 ns
hold, worst mode and corner            +0.087 ns
IR drop VDD, VSS, VDD_SW               0.762%, 0.752%, 0.0003%
power (workload)                       105.39 mW, 18.81 in partition
DRC, LVS                               0 markers, clean
routed cells, cell area                86,888, 1,566,968 um2
utilization                            52.2%
lines and branches                     99.1%, 98.4%
mutants, all and control               28 of 30, 16 of 20
=====================================  ==============================

2 Own checks on the final netlists
==================================

Scan shift through all 23 chains (674 to 770 flops on clk_core, 66 on
clk_host, 506 to 509 in the partition), no unknown output after reset at
both levels, the ring's 7 edges in every lease word, the live FFT column
(623 cycles at most), the hidden frame, the memory BIST of all 15 macros
(each corrupted macro failing alone) and power cycling (cancellation
resumed at cycle 43,635) passed, and each of their bad inputs failed. Two
checks failed:

::

    func        slow      -0.233      1    0.254      0 ...  FAIL
    FLAT FAIL: 3 of 8 mode and corner pairs fail
      FAIL  skew clk_core slow           0.257 ns    at most 0.150
    CLOCK FAIL: skew clk_core slow

The flat failure is one endpoint, scan_out[2] in func, func_swoff and
capture at the slow corner. Its path runs from ring bank 0's rdata[17]
across the die to the east edge through 15 repair inverters. Sign-off's
slack check of the same layout passes this path at +0.078 ns, its worst.
Both sessions hold the port to the mean clock arrival by a reference
register, but not the same one. Sign-off takes u_host.u_fifo.entries[8][26],
whose clock arrives at 4.784 ns and carries no on-chip derate. The flat
session takes u_burst.u_jobs.slot_phase[3][0] at 4.199 ns, with the early
derate of 5% on its clock path. The data path itself differs by 0.1 ns. The clock
skew is the miss of r14. Both stand in signoff/pending.

3 Not checked
=============

The top's DRC of this run includes the kit's extra rules. Density was not
checked. Operation after a BIST run without a core reset, peak currents and
the inrush of VDD_SW remain unanalysed (doc/integration.rst, section 11).
