.. ============================================================================
.. r42_signoff.rst : start refinement over the sync word
.. ============================================================================

=====================================================================
r42 Sign-off of commit 334d908
=====================================================================

This run lays out and signs off one repair of the layout of run r41. Six
48-bit bursts on bin centres 20 apart, all from sample 0 of column 3, moved
each other's first sample by one to three samples, and jobs that started a
column early found that column replaced (status 2). Every frame opens with
the same sync word, so bursts that start together flip together over it,
and a burst a whole number of bins away added the same term to every such
flip of a projection onto the burst's own reference. A filter to the
burst's band does not separate those terms, because in the band a flip of
another burst at the same instant looks like an impulse at the edge,
which is also what a shifted edge looks like. eco/0022 reads the sync
word's boundaries first and multiplies each sample around them by the
sample one symbol earlier, cut to four bits, so that bursts sharing the
flips add products of one sign before the edge and the other after it. The
products are kept when the outer samples agree with one edge for 7/8 of
their sum, and otherwise every flip is projected as in run r41, which a
strong signal with symbols of its own and a weak burst need. The top was
rebuilt from synthesis. The partition's netlist and layout are unchanged
(final DEF md5 2f02f0806bb4), and the top's final DEF has md5
0c9fd35f2094.

The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 334d908 with an empty home folder, which signs off the
partition and then the top and runs the project's checks on the final
netlists. CI passed on commits f917885 and da23613 (.ci/run in a clean
clone, 1,147 s and 1,155 s), which add the decode-time measurement and the
start sweeps to the same design and flow.

1 Sign-off
==========

Both levels passed::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record
    PASS  size         2 of 2 items passed, 12 s      (63655 cells, at most 63900)
    PASS  slack        114 of 114 items passed, 610 s
    PASS  ir           3 of 3 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  lvs          12 of 12 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 6782 s

The next table compares the top with run r41.

=========================  ================  ================
Figure                     r41               r42
=========================  ================  ================
setup slack, slow          +0.393 ns         +0.509 ns
hold slack                 +0.103 ns         +0.100 ns
static drop, VDD           0.884%            0.885%
static drop, VSS           0.913%            1.019%
power on the workload      121.6 mW          118.6 mW
logic cells (synthesis)    62,858            63,655
routed cells               96,733            97,640
utilization                54.5%             54.8%
=========================  ================  ================

The worst setup path is s_axis_tdata[15] to u_ingest.s_axis_tready
(+0.509 ns). The eighteen-bit product of the first draft of the repair
took the top's logic cells to 65,410, over the limit of 63,900, so the
earlier samples are cut to four bits as they are stored and take the
reference's place in the existing projection, and the profile is cleared
by turning it with zeros. The synthesis of the repaired design leaves 245
logic cells under the limit. The store of 128 flops is clocked through a
gate of its own, whose latch sign-off and the reset check allow.

The top's mutation check caught 28 of 30 mutants over all modules and 17
of 20 in control logic, with survivors 6, 16, 91, 92 and 95 as in run
r41. The partition caught 29 of 30 and 18 of 20. The gate-level runs of
the bench on the final netlist include the config run, whose start_header
case gives every frame and job its burst's start there as well.

2 Own checks on the final netlists
==================================

Every check passed and failed on its bad input, except the clock report,
which fails on the top's utilization (signoff/pending)::

    chain  0  length  777  measured  777  pass         (26 chains, all pass)
    RESET PASS: every output known in 425 cycles from cycle 16, resets released at cycle 40
    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    timeline: stimulus fed at 6843, pwr_req 42221, pwr_ack 42839, VDD_SW off 42842 to 44843,
      clamps open 44865, pwr_req low 44867, resumed 44870, summary 46224, end 46908
    func        slow       0.444      0    0.257      0 ...  pass
    func        fast       2.872      0    0.040      0 ...  pass
      pass  skew clk_core slow           0.106 ns    at most 0.150
      pass  skew clk_core fast           0.117 ns    at most 0.150
      FAIL  utilization unbrx_slice         54.8%          52% +-2

The power-cycling check ends at cycle 46,908 against its bound of 50,000,
where run r41 ended at 49,388, because the decode that precedes the power
request refines its start over 7 windows of the sync word in place of
about 22 flips.

3 Bench and tests
=================

The twelve bench runs pass, the largest cancel column taking 649 cycles.
The new case start_header (config run) fails on the design without
eco/0022 and passes with it. ``make check-start-header`` gives the
following draws.

===========================  =========================  =========================
Sweep                        without eco/0022           with eco/0022
===========================  =========================  =========================
start_header, 12 draws       10 fail (17 jobs off)      none fail
start_header_phases, 24      24 fail (32 frames a       1 fails, on a rescan
                             column early, 54 jobs      frame of another bin
                             off)                       (seed 4604)
start_strong, 16             1 fails (4111)             1 fails (4111)
start_strong_before, 16      4 fail, none on a start    the same 4
start_spread, 16             not run                    none fail
start_six, 16                2 fail (1 frame, 2 jobs)   none fail
start_pair, 16               none fail                  none fail
handover, 8 (starts only)    5 with starts off (3       2 with starts off (2
                             frames, 8 jobs)            frames, 2 jobs)
===========================  =========================  =========================

The handover crowd's twelve bursts lie 0.05 to 0.15 bin off their centres
in either direction, so their carriers turn by up to about 110 degrees
against each other from one symbol to the next, and the products over the
sync word are no longer squares for every pair. The crowd item stays open
for such bursts.

In draw 4604 a rescan at pass 1 on the cancelled burst of bin 25 sent the
frame of bin 85 as a frame of bin 25, which the duplicate filter does not
match. The same was seen once on the design without eco/0022 (start_header,
seed 4509). Its cause is not established, and the design is unchanged for
it. ``make check-decode-time`` measures one 48-bit frame of amplitude 20,
fed one sample every five cycles: it is sent 13,201 to 13,222 cycles after
the column that follows it, of which 1,178 or 1,179 refine the start,
against 15,065 to 15,993 and 3,038 to 3,969 without eco/0022.

``make check-dedup-window`` fails on this design, as expected: three short
frames are sent again 64 to 66 frames after their first record, because
the filter holds 64 frames (interface datasheet, 7.5). It is not a
sign-off run, and signoff/pending lists it.

4 Not run
=========

``make ir-flat`` and the kit's density deck were not run on this layout.
The start_crowd sweep (``make sweep-crowd``) was not run again. The
utilization was not brought back to its target, and no layout was tried
for it.
