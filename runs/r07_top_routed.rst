.. ============================================================================
.. r07_top_routed.rst : top level global route cleared and routed to GDS
.. ============================================================================

==========================================
r07 Top level routed to GDS
==========================================

Run r05 left the top at global route with 344 tracks of overflow and the
clk_core tree reported at 0.88 ns of skew. This run finds the cause of both,
mends them in the top's flow, and takes the top through detailed routing,
fill and GDS on the unchanged partition of r05 (its final DEF, LEF and three
timing views came out byte for byte the same).

1 Overflow
==========

A congestion map of the r05 global route (``flow/picture.py --congestion``)
puts the overflow in two places: vertical edges in the 300 um west of the
partition, over its whole height, and horizontal edges where the channel
north of the partition opens at its two corners. Tracing the nets of those
edges to their registers gave the same picture at both places (table below for the west end). The ring's
read-data return (each bank's capture registers to cx_rdata, be_data and
lf_data) is placed west of the partition, next to its consumers, so the read
data of all eight banks and the write data of the lease fan-out turn round
the partition's west end and its two north corners.

===============================================  =====  ======
Nets over the west end (821 in all)              Nets   Share
===============================================  =====  ======
bank capture registers to the read-data return   496    60%
ring_wdata and ingest write data to the banks    53     6%
clock, waterfall, search and others              272    33%
===============================================  =====  ======

Four changes to the top cleared it, each tried at global route.

- The partition's halo grew from 10 to 50 um. With cells 10 um from its edge,
  the gcells at its corners had 8 of 20 vertical tracks left.
- Global-route adjustments of 0.45, 0.35, 0.05 and 0.05 on Metal2 to Metal5,
  in place of the partition's 0.65, 0.5, 0.15 and 0.15. The strips close
  Metal1 to Metal4 and the partition Metal2 to Metal5 over half of the core,
  so the channels carry all the traffic, and there the upper layers were
  used to 16 to 20% only.
- The router runs its full rounds (100) and stays on the tracks. By default
  it stopped early, and after nine rounds it routed the upper layers off
  their tracks, which left more overflow. After the repairs the level is
  routed again in full, repaired once more and routed a last time, because
  the incremental update put 50 to 430 tracks back.
- The tree's trunks route on Metal4 and Metal5 (see section 2).

A lower density at the partition's ends only moved the return logic further
from the mouths (971 tracks), and a placement density of 0.45 in place of
0.55 left -0.143 ns of setup at global route. Neither was kept. The following lines are from the last
global route.

::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
    Metal2          933366        167835           17.98%             0 /  2 /  8
    Total          6615532       1247031           18.85%             0 /  2 / 10

The 10 remaining tracks lie on single edges under the TopMetal1 straps,
whose via stacks to Metal1 leave 2 or 3 of the adjusted tracks, and on the
partition's north-west corner. The router counts no edge short of real
tracks, and detailed routing ended with no violation, so these were not
chased further.

2 Clock tree
============

The 0.88 ns of r05 is the range of pin arrivals that the tree builder
reports, from the partition's clock pin (2.15 ns) to the latest register
(3.03 ns). The partition adds its own tree behind that pin, 0.92 ns at the
slow corner by its view, so its registers arrive with the top's. What was
truly spread were the top's registers on global routes, 0.69 ns, and the
SRAMs, 0.44 ns. The tree was balanced on placement estimates (0.10 ns over
the registers), and its routes round the congested mouths spread it. The partition's clock gate (u_power.u_partition_gate)
sits on the partition's early branch and meets its gating checks with 2.9 ns
(setup) and 0.58 ns (hold).

Three changes followed.

- Each SRAM's clock pins are moved to a buffer of their own that taps the
  tree about 0.3 ns ahead of their leaf. The read path gains that time, the
  hold checks at the SRAM inputs need about 600 fewer hold buffers at the
  tree stage (1,354 against 1,949), and the worst input setup keeps 2.08 ns.
- The trunks (clock nets that reach no register) route on Metal4 and Metal5.
- The tree is evened out again on the global routes, inside the repair.

The skew bound of the tree builder stays at 0.15 ns. A bound of 0.08 ns gave
the same spread after routing and 0.5 ns more latency. The following table
gives the late clock arrival at the slow corner (ns, derates included) on
each stage's parasitics, r05 at global route against this run.

=====================  ===============  ===============  ===============
Group                  r05 groute       r07 groute       r07 extracted
=====================  ===============  ===============  ===============
registers (13,344)     3.013 to 3.702   3.341 to 3.719   3.374 to 3.786
registers, spread      0.689            0.378            0.413
registers, 1 to 99%    0.483            n/m              0.269
SRAMs (13)             3.033 to 3.478   3.133 to 3.355   3.170 to 3.436
partition pin          2.268            2.367            2.413
partition registers    about 3.23       about 3.33       about 3.37
=====================  ===============  ===============  ===============

The partition's registers are its pin plus 0.96 ns (its view's tree at the
pin's 80 ps slew, with the 5% late derate). The extracted stage reports the
groups in build/flow/unbrx_slice/final_clock.rpt. The register spread is
still 0.41 ns, over the 0.15 ns asked. It is spread over the die rather than
at one place (the band south of the partition's middle arrives latest, the
west band earliest), and evening out the routed tree changed nothing.

3 Timing and size
=================

The following table gives the top at each stage (ns, slow and fast corner),
r05 first. Placement is timed at the slow corner with ideal clocks.

============  ==========  ==========  ==========  ==========  ======  =====
Stage         Setup slow  Setup fast  Hold slow   Hold fast   Cells   Util.
============  ==========  ==========  ==========  ==========  ======  =====
r05 place     +0.464      n/m         n/m         n/m         75,103  52.1%
r05 cts       +0.285      +2.301      +0.198      +0.100      80,144  52.9%
r05 groute    +0.426      +2.613      +0.201      +0.100      81,124  53.0%
r07 place     +0.469      n/m         n/m         n/m         75,207  52.2%
r07 cts       +0.201      +2.173      +0.178      +0.101      78,963  52.8%
r07 groute    +0.409      +2.506      +0.196      +0.081      79,974  52.8%
r07 final     +0.122      +2.689      +0.141      +0.071      79,987  52.8%
============  ==========  ==========  ==========  ==========  ======  =====

No total negative slack remains at any stage. The worst setup path at the
end runs into bank 3's BIST compare flag (u_ring.g_bank[3].u_bank.u_cmp.fail),
and the worst hold path into a scan input of bank 2. Detailed routing took
11 s and ended with no violation, no antenna violation and no wiring fault,
and the GDS (the kit's cells and SRAMs and the partition's GDS) was streamed
with no empty cell.

4 Not checked
=============

The top's sign-off was not run, so flat timing, IR drop, DRC and LVS of the
top are open. The final timing above is the flow's own extraction, with the
partition as its slow and fast views. The hold margin of 0.1 ns is not kept
after the last global and detailed routes (0.071 ns at the fast corner).
The partition's inputs still have no antenna diodes at the top.
