.. ============================================================================
.. r37_rtl_repairs.rst : resets, holds, duplicates, linking and job starts
.. ============================================================================

=====================================================================
r37 Repairs of resets, holds, duplicates, linking and job starts
=====================================================================

Release 1.6 failed its datasheet on legal inputs in eight cases, worked
through the RTL and listed as review cases S10 to S16 and the changed row S3
(doc/design_review.rst). Each was repaired by an ECO patch on the frozen RTL
(specification, section 12), and each got a test that fails on release 1.6
and passes after. The top was then rebuilt from synthesis. The partition's
synthesized netlist is unchanged, because its only change is an assertion.

1 Causes and fixes
==================

The next table gives each patch with the cause that it removes.

==========================================  =====================================================
Patch                                       Cause and fix
==========================================  =====================================================
0007-partition-reset-from-synchronizer      Jobs were issued on the pwr_sw_rst_n pin, so a job
                                            issued as the pin rose reached a partition still held
                                            in reset and pwr_job waited for good. The pin also
                                            cleared the partition's requests part way through a
                                            cycle. The pin is now sampled by a register, jobs
                                            follow the synchronized reset, and the ring and
                                            waterfall take no partition request from that edge
                                            until the partition is out of reset. The read latency
                                            assertion allows a read that the clamps withheld.
0008-burst-timing-frame-windows             The decode pass summed the windows before the
                                            reference symbol but not their counterparts after the
                                            last symbol, so the start leaned a sample early. The
                                            pass now also sums the three windows that start
                                            inside the last symbol.
0009-job-holds-from-first-column            A job held only the column it worked on, so its
                                            rescan read columns that ingest had replaced. A job
                                            now holds from the column before its first column
                                            until search takes its rescan, and is dropped when
                                            that column is overwritten.
0010-dedup-256-columns                      The duplicate filter kept eight frames. It keeps 32
                                            for 256 to 512 columns and checks them in one turn.
0011-search-opens-by-power                  New entries were opened in bin order, and the defer
                                            stack of four reordered only short rising runs. A
                                            stronger new detection now displaces the weakest
                                            entry opened in its column from a full table, and the
                                            defer stack is as deep as the table.
0012-fifo-reset-in-step                     Each reset cleared the other clock's FIFO half
                                            through its clear pins. Each half is now cleared at
                                            an edge of its own clock from a synchronizer of the
                                            other side's reset.
==========================================  =====================================================

The twelve bench runs that the sign-off design check allows were all taken,
so the new cases run inside existing runs, each after a power-on of the
slice (doc/verification.rst, sections 4.5 to 4.7). The bench's reset
monitors now judge an output 1 ps after an edge at which the bench itself
asserted the reset, because the sign-off simulator ran the monitor before
the reset had reached the flops in one run of resets_min.

2 Tests before and after
========================

Each line below was printed by the named run on the series without the
patch and with it.

=================================  ===============================================  ========================
Run (case)                         Without the patch                                With it
=================================  ===============================================  ========================
power, resets (pair), 0007         job 1 dropped although VDD_SW was never off;      BENCH PASS
                                   job 0: no summary record within 150000 cycles
                                   (test mode); s_axis_tready held low for 159428
                                   cycles (reset between columns)
mbist (workload), 0007             cancel_subtract.sv:198 concurrent assertion       BENCH PASS, exit 0
                                   failed, exit status 1
config (start_inside), 0008        rewritten column 27: 32 bins outside the          BENCH PASS
                                   residual bounds, 16 allowed
overlap (rescan_lap), 0009         complete job 0 (columns 3 to 172) reported        BENCH PASS
                                   after ingest took 42880 samples, up to column
                                   334; unexpected frame column 8 pass 1
longoff (rescan_power), 0009       the same, and job 0 ends with status 0, 2         BENCH PASS
                                   expected
collision (dedup), 0010            duplicate frame: column 4 bin 30 CRC af36 pass    BENCH PASS, dup 1
                                   0, first seen pass 0
midcol (open_order), 0011          frame 0 (column 5, bin 116, length 1, CRC         BENCH PASS
                                   7c8b) not decoded
midcol (link_run), 0011            status counts 2 dropped detections, 1 expected    BENCH PASS
make check-link, 0011              FAIL: 227 errors (opening), 86 errors (rising     PASS, 0 errors
                                   runs)
make check-resets, 0007 and 0012   6 violations, among them u_host_into_core and     RESETS PASS
                                   u_partition_reset driven from
                                   rst_host_n and pwr_sw_rst_n
make check-fifo-reset, 0012        39 errors: record starts with beat 00000000       FIFO RESET PASS
                                   after the core reset 1.440 ns before a clk_host
                                   edge
=================================  ===============================================  ========================

Over the 256 starts of a lone 48-bit burst in a column, the job's first
sample was exact in 41 and one sample early in 215 before eco/0008, and
exact in all 256 after. The sweeps ran in a scratch folder and are not part
of the tree.

3 Layout of the repaired top
============================

The top was built from synthesis with the whole series. The flow's own
figures at its final stage are given in the next table, against run r34,
which built release 1.6.

============================  ==============  ==============
Figure                        r34             r37
============================  ==============  ==============
flops at synthesis            13,449          14,509
cells at synthesis            62,558          66,761
cell area at synthesis        1,109,466 um2   1,188,111 um2
utilization (routed)          52.5%           53.6%
setup WNS, slow (flow)        +0.085 ns       +0.055 ns
hold WNS, fast (flow)         +0.095 ns       +0.085 ns
============================  ==============  ==============

The duplicate filter adds 802 flops and the defer stack 227. Utilization
stays inside the floorplan's 52% +-2. The first build put 803 to 833 flops
on each of the 18 clk_core chains, over the limit of 800, so
eco/0013-scan-port-for-nineteenth-chain.patch adds scan_in[23] and
scan_out[23]: chains 0 to 18 now hold 705 to 788 flops, and the clk_host
chain moved to port 23. The table gives the build with that patch (commit
6f9b35e). Run r38 signs off the layout with eco/0014 added.

4 Not covered
=============

Bursts that start at the same sample a few bins apart can still start one
sample off (7 of 32 jobs of two bursts on a column boundary ten bins apart,
as before the patch), and the start_boundary case passes on release 1.6
too. The duplicate filter holds 32 frames, which covers every frame of 256
columns at the fastest feed but not at every slower feed. Columns with a
long rising run of detections need more linking cycles than a column lasts
at the fastest feed, as before. The domain reset's timing is covered by the
structural check alone, and the FIFO reset simulation runs host_if without
wires. doc/verification.rst, section 6, lists these.
