.. ============================================================================
.. r22_decap_cells.rst : decap cells at both levels, antenna probe
.. ============================================================================

=====================================================================
r22 Decap cells at both levels
=====================================================================

Until run r21 the rows held fill cells alone. This run puts decap cells
into both levels, in four flow builds (dc1 to dc4, each a whole rebuild in
a folder of its own), and probes the Metal1 rules and the antenna rules
that sign-off does not cover. The flow of dc4 is that of commit 1e661ba;
its layout is the one that runs r23 and r24 sign off.

1 Placement of the decaps
=========================

Each level holds about the capacitance that its supply switches in one
cycle at the workload's power, 680 pF on VDD at the top and 128 pF on
VDD_SW in the partition (doc/plan.rst, section 10). The layout tool's
insert_decap places sg13g2_decap_8 and sg13g2_decap_4 by a drop map that
analyze_power_grid computes from the supply entry points of the floorplan.

The following table lists the four builds at the top's final stage, with the
flow's own figures at the slow corner.

=====  ==============================================  ==========  ==========  =============
Build  Change                                          Setup (ns)  Hold fast   Register
                                                                   (ns)        arrival (ns)
=====  ==============================================  ==========  ==========  =============
r20    no decaps                                       +0.234      +0.093      2.731 - 2.819
dc1    decaps after global route, ahead of detailed    -0.625      +0.060      3.257 - 3.340
       routing, at both levels
dc2    dc1 with the top's scan chains folded           -0.054      +0.077      3.255 - 3.338
dc3    decaps in the final stage, after the routed     +0.193      +0.035      3.326 - 3.405
       repair
dc4    dc3, partition views from its detailed route    +0.234      +0.093      2.731 - 2.819
=====  ==============================================  ==========  ==========  =============

In dc1 the decaps filled the free sites round the drop's hot spots, where
the critical paths also lie. The routed repair's first round then failed
to legalize its buffers (DPL-0002) and was undone, which left
scan_out[1] 0.625 ns short behind a chain of 14 inverters from ring bank 0.
The decaps also changed the partition's routes, so its timing views moved
and the top's timing-driven placement took a different course from the
first step on. Its clock tree came out about 0.5 ns longer. Folding the top's
chains so that they end at the east edge (dc2) removed the scan_out path
but not the others, and was taken back.

With the decaps inserted after the routed repair (dc3), the top's repair
was untouched, but the partition's views still moved in the sixth digit,
because the decaps' Metal1 is extracted beside its wires. That was
enough to change the top's placement again. The views are therefore
written from the partition's detailed route (dc4), ahead of the decaps,
which join no signal net. The partition's views then differ from those
of r20 only in the Liberty area, and the top is the same as r20 up to its
routed repair (eco DEF unchanged). dc4 placed 14,845 decap cells at the
top and 2,786 in the partition.

2 Metal1 rules
==============

Decap cells put into a routed layout had once been seen to break rule
M1.b. The kit's DRC, with the Metal1 table alone, found no violation in
the GDS of dc3 at either level (45 s for the partition, 296 s for the top). Both levels of dc4
hold their decaps in the same way, after routing.

::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

3 Antennas across the partition's edge
======================================

The abstract of the partition carries no antenna values, so the top's
check counts no gate behind the partition's inputs, and the kit's deck
passes a gate whose driver is joined only through a higher metal. A
copy of the kit's antenna deck in which neither a diode nor such a
driver protects a gate was run on both GDS files of r20, which have the
same routes as dc4. It reported no marker at either level (3 minutes for
the partition, 30 minutes for the top).

4 DRC and LVS
=============

Sign-off's DRC and LVS of the partition of dc4 (build/so_dc_cancel) and
its LVS of the top (build/so_dc_slice_lvs) passed:

::

    unbrx_cancel
    PASS  lvs          10 of 10 items passed, 229 s
    PASS  drc          3 of 3 items passed, 634 s
    unbrx_slice
    PASS  lvs          12 of 12 items passed, 1287 s

The top's DRC ran in the whole sign-off of run r23.

5 Unchecked
===========

The dynamic drop, which the decaps are meant to hold, has not been
analysed. The decap target is an estimate from the average power, not
from a peak current.
