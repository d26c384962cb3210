.. ============================================================================
.. r05_partition_routed.rst : partition routed to GDS and signed off
.. ============================================================================

==========================================
r05 partition to GDS, first whole sign-off
==========================================

The partition was taken from its legal placement through the clock tree,
global and detailed routing and fill to GDS, and its abstract and three
timing views were written from the routed database. The top was then placed
on those views and taken through its clock tree and global route.

Both corners are timed from the clock tree on, with 0.1 ns of hold margin for
the SRAM inputs. The partition's stages run in the SDC's flow mode, so scan_en
is timed and its hold repair covers the shift paths. Every port got a buffer
of its own before the tree, because two scan outputs shared their last flop
with a functional output (job_inc_out[2], job_phase_out[3]).

The following table gives the partition at each stage (ns, slow and fast
corner).

============  ======  ==========  ==========  ==========  ==========  ======  =====
Stage         Time    Setup slow  Setup fast  Hold slow   Hold fast   Cells   Util.
============  ======  ==========  ==========  ==========  ==========  ======  =====
placement     4 s     +1.291      n/m         n/m         n/m         20,026  50.6%
clock tree    3 s     +1.089      +2.974      +0.167      +0.101      20,845  51.5%
global route  2 s     +0.960      +3.236      +0.237      +0.100      21,158  51.9%
final         2 s     +0.784      +3.258      +0.235      +0.087      21,158  51.9%
sign-off      13 min  +0.677      +3.284      +0.298      +0.092      21,158  51.9%
============  ======  ==========  ==========  ==========  ==========  ======  =====

Global routing ended without overflow (Metal3 38% used, the most). Detailed
routing left no violation, and 27 antenna faults were cured by jumpers. The
final cell area is 306,064 um2 without fill cells. The clock tree has 342
buffers in 6 levels. Sign-off reads 1.02 ns of latency and 62 ps of skew.

1 Sign-off
==========

The whole run gave SIGNOFF FAIL, with 21 checks passed, among them slack,
electrical, clocks, equivalence, rtl, routing, antenna, grid, DRC and LVS. The
following table gives each failed check and its state after the checks named
were run again alone.

=================  ============================================  ============
Check              Cause in the whole run                        Run again
=================  ============================================  ============
bench              The workload case failed its residual bounds  passes
                   on column 30, in the RTL. The testbench and
                   its cases were being changed meanwhile.
gatesim            The same workload failure.                    passes (24)
coverage, mutants  The same workload failure.                    not run
power, ir          Not measured, because the workload failed.    pass
structure          test_mode and job_seq are unread. They are    passes
                   now listed with a reason.
record             The run was made without --record.            not run
=================  ============================================  ============

2 Supply drop
=============

The workload takes 18.56 mW at the typical corner. The partition's share of
the drop is 0.4%. The following table gives the drop for two sets of VSS
feed points.

=================================  ==========  ==========
VSS feed points                    VDD_SW      VSS
=================================  ==========  ==========
the one strap under a chip strap   0.288%      2.619%
all eleven VSS straps              0.288%      0.134%
=================================  ==========  ==========

VDD_SW is fed in both cases under the chip's four straps, at the partition's
mid-height, because the chip feeds it straight onto those straps. The
partition's VSS straps are the slice's own VSS straps, drawn through in full,
so the slice feeds every one of them and its share of the drop ends there.
The configuration therefore places VSS sources on all eleven straps. Fed
from the single strap under a chip strap, the current crosses up to 1.8 mm
of Metal1 rails, because the core grid has nothing else between its
TopMetal1 straps. The slice's own VSS grid has the same gap, and its
sign-off will show it.

3 Top at global route
=====================

The top stays in its functional mode after placement. In the flow mode its
scan outputs and reset bypass were timed at the functional period, and repair
spent itself on them (-3.1 ns). The following table gives the top at each
stage (ns), placed on the routed partition's views.

==============  ======  ==========  ==========  ==========  ==========  ======
Stage           Time    Setup slow  Setup fast  Hold slow   Hold fast   Cells
==============  ======  ==========  ==========  ==========  ==========  ======
placement       17 s    +0.464      n/m         n/m         n/m         75,103
clock tree      26 s    +0.285      +2.301      +0.198      +0.100      80,144
global route    18 s    +0.426      +2.613      +0.201      +0.100      81,124
==============  ======  ==========  ==========  ==========  ==========  ======

Global routing ends with 344 tracks of overflow on 400 gcell edges, most of
them along the partition's west end and its north edge. The clk_core tree
reaches 13,371 sinks with 2.15 to 3.03 ns of latency, 0.88 ns apart, well over
the 0.15 ns asked for. Neither was mended in this run.

4 Not done
==========

The top was not routed. Shift-mode hold at the top is not repaired, because
its stages run in the functional mode alone. No antenna diodes stand beside
the partition's inputs at the top, and its abstract carries no antenna areas.
The top's test_mode net is not buffered, because it is under case analysis.
