.. ============================================================================
.. r39_crowd_repairs.rst : repairs for crowds of bursts, flow and first sign-off
.. ============================================================================

=====================================================================
r39 Repairs for crowds of bursts and late copies
=====================================================================

The layout of run r38 still failed legal inputs in three ways. Cancel jobs
started one to three samples off their burst when another burst started
near it in the band, closed live tracks waited in the candidate table
behind closed rescan tracks, and the duplicate filter forgot frames after
32 others had been sent. Five patches mend them, each with a testbench case
that fails on the layout of r38 and passes after the patch.

==========================================  =====================================================
Patch                                       Cause and fix
==========================================  =====================================================
0015-burst-start-from-symbol-edges          The first sample was interpolated from window
                                            energies that other signals also feed. It is now
                                            moved to the edge that the decoded symbol flips show
                                            on the ring samples, mixed at the burst's own
                                            frequency.
0016-link-hands-live-tracks-first           The table handed over whichever closed entry reached
                                            its head. A closed entry now waits while a closed
                                            entry of a lower pass is in the table.
0017-dedup-holds-more-frames                The filter kept 32 frames. It keeps 64 in four banks
                                            that shift every cycle without an enable.
0018-job-queue-wait                         A frame was sent with its job dropped when the queue
                                            of four was full. It now waits for a free slot.
0019-scan-ports-for-more-chains             The added flops put 836 on each of 19 chains. The
                                            slice has 26 scan ports, numbered by domain.
==========================================  =====================================================

The following table gives the new cases and what the layout of r38 gave on
them.

===============  ==========  =====================================================
Case             Run         Layout of r38
===============  ==========  =====================================================
start_pair       config      ts_drop 10 against at most 4, both frames at column 2,
                             job 0 rewrote columns 2 to 51
start_six        config      frame 0 at column 2, job 0 on columns 2 to 51
start_beside     config      rewritten column 11 with a mean level of 93.1 away
                             from every signal, above 88, in 8 columns
handover         midcol      frames 6, 8 and 11 only at pass 1, frames 13 to 15
                             never sent, ts_drop 255, dup 9
dedup_span       collision   52 frames sent again at pass 1, the copy of the frame
                             in bin 28 41 frames after it
===============  ==========  =====================================================

With eco/0016 alone the handover case ran 10 of its 16 jobs and dropped 6
at the full queue, which eco/0018 removes. The bench's summary and jq_full
accounting had been switched off in every run by the host reset of the
power-on sequence, and runs again.

1 Flow
======

The top was rebuilt from synthesis. The first layout missed setup by
2.42 ns on one path, from pwr_iso_en to scan_out[23]. The renumbering of
the scan ports had written the false path from pwr_iso_en to the
partition's scan outputs as scan_out[21], [22], [25] and [24]. With the
list mended the layout closed (setup +0.375 ns, hold +0.067 ns at the fast
corner) at 54.3% utilization.

``make ci`` on that commit (7b45fbe) failed in two steps, both on the
filter's entries, which had no reset::

    POWER FAIL monitor at cycle 42494, power-down: always-on registers known
      at pwr_req now unknown: u_burst.u_dedup.g_bank[0].kept[2][0] ...
    Verdict: INCONCLUSIVE (exit 2): ... 2112 registers of the golden stayed unknown

The banks shift every cycle, so an unwritten entry carried its unknown
value through every register of its bank. The entries are now reset. The
equivalence of the top then still stayed open on the flip register of
eco/0015, whose read of a 49-entry vector with a 6-bit index could fall
outside it (synthesis warning SV-276). The vector now has 64 entries, and
both levels are proved equivalent. The netlist itself did not change.

2 Sign-off of commit d35acce
============================

A ``make signoff`` in a clean clone of commit d35acce passed the partition
(28 checks) on the unchanged partition layout. The top's run failed its
size check::

    FAIL  size         1 of 2 items passed, 21 s
            fail cells: 64505 cells (at most 63900), buffers and ties aside; 42600 planned

The five patches add 1,974 logic cells to the 62,531 of run r38, most of
them in the edge refinement of eco/0015. The run was stopped after its
routing check. Synthesis of the top at the highest effort gives 63,214
cells with the same RTL, and run r40 signs that off. The partition keeps
the default effort and its netlist.

3 Not checked
=============

The start figures in crowds come from descriptors printed by a copy of the
RTL, not from the bench (doc/verification.rst, section 6). The kit's
density deck was not run again.
