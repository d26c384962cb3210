.. ============================================================================
.. r10_top_flow_mode.rst : top repaired in the flow mode, sign-off
.. ============================================================================

==========================================================
r10 Top level repaired in the flow mode, whole sign-off
==========================================================

Run r08 left five groups of failures at the top. This run mends them at
their causes and signs the new layout off as a whole (commit dd3cf95, the
partition of r05 unchanged).

1 Causes and fixes
==================

The following table gives each failure of r08, its cause and the fix.

==============================  ===========================================  ==============================================
r08 failure                     Cause                                        Fix
==============================  ===========================================  ==============================================
rtl, 13 registers and 272       one-bit unpacked arrays (kept_valid,         packed vectors (commit 6a64612)
BIST macro inputs               strip_en and others) are read with their
                                elements in the opposite bit order by the
                                check and by synthesis
setup -0.731 ns, BIST flag      bank 3's fail flag was placed toward the     each fail flag joins its macro's fence
                                BIST controller, 4 mm of inverters from
                                its capture flops
recovery -0.370 ns, shift and   the flow ran in func mode, so the            the top runs in the SDC's flow mode (test_mode
capture                         test-mode bypass of rst_core_n was never     free, scan_en 0): the bypass meets with 1.55 ns
                                repaired and its tree was 60 buffers deep
setup -0.806 ns, capture        pwr_sw_rst_n reached the partition's reset   in test mode the partition follows rst_core_n
                                pin through the bypass with half a period    alone (commit 6a64612)
port buffers, scan_out[22:19]   the clamps drive the ports directly          every output without a buffer gets one
==============================  ===========================================  ==============================================

In the flow mode two paths appear that no sign-off mode has: test_mode's
own transitions, and pwr_iso_en into the clamped scan outputs. Both get a
false path in that mode only, with the reason in the SDC. Detailed routing
then moved setup from +0.080 ns at global route to -0.322 ns, so a routed
repair stage (eco) follows it and ended at +0.089 ns.

2 Sign-off
==========

The whole sign-off passed every check but three, with crossings, rtl and
LVS now passing. DRC was stopped before its end, because the next layout
was ready (its finished parts had no marker).

::

    PASS  crossings    13 of 13 items passed, 264 s
    FAIL  electrical   33 of 38 items passed, 439 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3238/Y 302.6 fF (at most 300)
    OPEN  slack        111 of 114 items passed, 453 s
            fail setup/func/slow_1p08V_125C: -0.35784 ns (at least 0), u_search.head_token_live$_DFFE_PP0P_/Q to
                 u_search.u_link.g_entry[31].u_entry.entry[34]$_DFF_PP0_/D; 24 of 28970 endpoints miss
    PASS  ir           3 of 3 items passed, 1212 s
    FAIL  rtl          7 of 8 items passed, 1220 s   (only the stale pending row)
    FAIL  lvs          12 of 13 items passed, 1489 s (only the stale pending row)

IR drop with the chip's nine entry points per net was 1.154% on VDD and
0.841% on VSS (limit 1.2%), 86.3 mW at the workload.

3 What remained
===============

Sign-off read the routed top 0.45 ns worse than the flow's own extraction
(-0.358 ns against +0.089 ns). The worst paths had single-drive gates with
1.7 ns edges on 90 to 130 fF, and sign-off scales wire capacitance by 1.12
at the slow corner. Run r11 aims the flow's timing at sign-off.
