.. ============================================================================
.. r26_start_offset.rst : decode rate against start offset, eco/0005
.. ============================================================================

=====================================================================
r26 Start offset and the acquisition gate
=====================================================================

The late cases of the bench had been given seeds that the slice decodes,
because over seeds 1100 to 1279 of their generator it decoded all four
frames in only 56. This run measures the decode rate against the start
offset inside a column, finds where each missed frame is lost, and adds
eco/0005-burst-engine-acquisition-gate.patch for the one loss that is a
defect of the RTL. The layout of the top was rebuilt with the patch.

1 Where frames are lost
=======================

On seeds 1100 to 1279 the RTL with patches 0001 to 0004 decodes 529 of 720
frames, and the reference model 567. A probe copy of the testbench, which
looks inside the design, sorted the 191 misses as follows.

==============================================  ======  =============
Loss                                            Frames  Model decodes
==============================================  ======  =============
no track: the floor of the next bin learns      115     2
the burst's skirt, and the candidate closes
track ends before the frame, CRC fails          34      1
track on the far side, acquisition makes no     39      36
update
no sync word                                    3       0
==============================================  ======  =============

The first two classes are the specified search (interface datasheet, 7.3),
which the model implements bit for bit, so they are a limit of the method
(plan, section 15). The third is a defect of the burst engine. A track that
opens on the far side of its burst starts the carrier loop 1.15 to 1.3
bins off, and with a peak of 192 or 193 none of 31 such tracks passed a
single acquisition window, against 83 of 93 with lower peaks. The loop gate
is 2^(peak[7:4] + 6), so it doubles between peaks 191 and 192, and a
stronger burst was harder to acquire than a weaker one.

2 Fix
=====

eco/0005 gates acquisition at (16 + peak[3:0]) << (peak[7:4] + 1), which
equals the old gate at the top of each step and follows the peak between
steps. Tracking keeps the old gate, so that the job descriptors of the
bench's cases, which the exact comparison of rewritten columns reads, do
not change. The patch adds four flops and a compare in place of a 26-bit OR
reduction. ``make check-late`` runs the late_miss case (seed 1111), whose
frame in bin 53 is tracked from bin 54 with a peak of 192:

::

    note at core cycle 40319: frame: column 2 bin 53 increment 6987 length 1 pass 0 CRC d581 = expected frame 1, increment 0 from the burst
    BENCH PASS

and without the patch ``make check-late-bad`` sees
``frame 1 (column 2, bin 53, length 1, CRC d581) not decoded``. The
following table gives the effect.

==================================  ==========  ==========  ======
Figure                              0001-0004   0001-0005   Model
==================================  ==========  ==========  ======
late seeds 1100-1279, frames        529 of 720  568 of 720  567
late seeds with all four decoded    56          71          69
sweep of plan section 15, frames    9,057       9,789       9,888
of 13,440
far-side tracks with peak 192-193   0 of 31     31 of 31
acquired
==================================  ==========  ==========  ======

The sweep row comes from ``make sweep-offset`` (16 minutes on five
cores), run once with eco/series and once with ECO_SERIES naming a series
file that lists patches 0001 to 0004 alone. It prints the counts of each
group and offset that the plan's section 15 gives, and its total line
reads as follows for the two runs.

::

    all              13440   9057   9888
    all              13440   9789   9888

Three frames of the sweep that decoded before are lost with the patch, all
at 112 samples and tracked 1.15 to 1.37 bins off, where acquisition takes
more windows and ends further from the burst. The twelve runs of
design.json pass on the patched RTL. The late and late_link seeds were
kept: over seeds 1100 to 2100, 410 decode all four frames with the patch,
and none makes the tie-break level stuck (mutant 7) or the linker's early
next_level load (102) miss a frame, so both now survive the top's mutation
check (29 of 30, 17 of 20).

3 Layout
========

Only the top changes. The flow (``make route``, 6 minutes on 4 threads)
rebuilt it from synthesis, and the partition's stages stayed as they were.
The following table compares the top's final reports and the sign-off
command's timing check (``--only slack``) with run r23.

==============================  ===========  ===========
Figure                          r23          with 0005
==============================  ===========  ===========
cells (without fill, decap)     89,140       89,345
cell area (um2)                 1,608,001    1,589,623
flow setup, slow (ns)           +0.234       +0.052
flow hold, fast (ns)            +0.093       +0.096
sign-off setup, all modes (ns)  +0.137       +0.342
sign-off hold, all modes (ns)   +0.090       +0.094
==============================  ===========  ===========

The flow's worst setup path is the partition's reset pin (u_cancel/rst_n),
as in r23. The whole sign-off of this layout is run r27.

4 Unchecked
===========

The sweep's model column matches frames by payload, and 27 of its 3,540
cases repeat a one-byte payload, so it can read slightly high. The three
frames that the patch loses were not analysed beyond the end of their
acquisition. The variant of the search in which the bins beside a
detection keep their floor was run in the model alone.
