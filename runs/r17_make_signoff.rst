.. ============================================================================
.. r17_make_signoff.rst : whole sign-off after the flat port fix and eco/0004
.. ============================================================================

=====================================================================
r17 make signoff from a clean clone
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit b3b5cc0, with an empty build folder, completed at commit 6ae1a85. It
follows two changes to the r15 layout, each made for one open item of r15,
and rebuilt both levels to GDS. The partition's RTL and constraints are
unchanged, so its final DEF is the one of r15 again (md5 05a93ecaf0ec). The
top was laid out anew (final DEF md5 ea3f1b779865).

The first attempt at b3b5cc0 signed off the partition and then failed the
top's crossing check (section 3), and was stopped in the top's DRC. The
entry of commit 6ae1a85 changes only the top's sign-off configuration. The
clone was brought to that commit and ``make signoff`` run again in the same
build folder, where the flow found every layout stage's inputs unchanged
and rebuilt no layout (only the top's hand-off SDC files were written
again), so both levels were signed off again on the same layout.
That second pass took 8,395 s, 6,966 s of it the top's DRC with the
kit's extra rules.

1 Flat timing at scan_out[2]
============================

In r15 the flat check of both levels missed setup by 0.233 ns at
scan_out[2] in func, func_swoff and capture at the slow corner, while
sign-off passed the same path at +0.078 ns. The path runs from the last
register of chain 2, rdata[17] of ring bank 0 at the west end, to the east
edge. Both sessions count the output budget from a reference register near
the mean clock arrival. The flat session, which holds the registers of
both levels, chose a register whose clock arrives 0.59 ns earlier than
sign-off's, so it gives the path 0.59 ns less.

The flow mode of the top's SDC now times the clk_core control outputs
(pwr_ack, mbist_done, mbist_fail and the clk_core scan outputs) 0.6 ns
earlier, as it already did for pwr_iso_en (review case S5). Placement and
routing repair then rebuffered the scan output paths. Sign-off itself reads
the unchanged func, shift and capture modes.

The following table gives the flat check's worst slack before and after.

=====================================  ==============  ==============
Flat check                             r15             r17
=====================================  ==============  ==============
setup, func and capture, slow          -0.233 ns       +0.504 ns
hold, every mode, slow                 +0.254 ns       +0.251 ns
recovery, func, slow                   +2.405 ns       +0.072 ns
hold, every mode, fast                 +0.040 ns       +0.040 ns
=====================================  ==============  ==============

::

    mode        corner     setup  fails     hold  fails  recovery ...  result
    func        slow       0.504      0    0.251      0     0.072 ...  pass
    capture     slow       0.504      0    0.251      0     0.271 ...  pass
    func        fast       2.975      0    0.040      0     2.736 ...  pass
    FLAT PASS

2 Memory BIST with a stopped partition clock
============================================

With pwr_req raised 12 cycles into a BIST run and held past its end,
pwr_ack rises and the partition clock stops, so the two cancel buffers are
never tested. The r15 RTL still reported them as passing (mbist_fail 0000,
expected 6000), against the rule of the interface datasheet (section 10)
that a run never reports a macro that it did not test as passing.
eco/0004-bist-stopped-partition-clock.patch extends the rule of eco/0001 to
the clock: the always-on BIST controller sets bits 13 and 14 when pwr_ack
was high at the start of a run or at any time during it. The whole-run
gated pass is now part of the bench's mbist run and passes.

Every pass that can disturb the cancel buffers now sets their bits in the
controller, so no run of the bench needs their comparators to report a
failure. The clear input of those comparators stuck at 1 (partition mutant
4) would then survive. A bench of the partition alone,
tests/mbist_fault_tb.sv, drives its BIST port, misses a compare on purpose
and catches that mutant. It counts for the mutation check but not at a
release.

3 Sign-off
==========

The first attempt gave SIGNOFF PASS at the partition and failed the top's
crossing check, with every other check up to LVS passed:

::

    FAIL  crossings    11 of 13 items passed, 242 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
          rst_core_n (asynchronous) to u_cancel.rst_n (clk_core).

Timing repair had rebuilt the partition reset's test-mode mux
(rst_out_n = test_mode ? rst_in_n : s, with rst_in_n the AND of rst_core_n
and pwr_sw_rst_n and s the synchronizer's last stage) as
(rst_in_n & (s | test_mode)) | (s & !test_mode). With test_mode 0 this is
(rst_in_n & s) | s, which is s, but case analysis leaves the redundant
term, so the check traced rst_core_n to the partition's reset pin. The same
term puts pwr_sw_rst_n on a combinational path into the partition's reset
tree, which is now the top's worst setup path (+0.134 ns in func at the slow
corner) and the flat check's worst recovery (+0.072 ns). Both pass. The
crossing is listed in the top's configuration with its reason (scheme
other), and the final netlist's equivalence to the RTL covers the
function.

The second pass gave:

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    PASS  crossings    14 of 14 items passed, 255 s
    PASS  drc          3 of 3 items passed, 6966 s
    PASS  faults       1 of 1 items passed, 27 s
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

The partition's mutation check catches 29 of 30 mutants over all modules
(28 by the top's bench alone, which binds at a release) and 17 of 20 in
control logic. The top's catches 30 of 30 and 18 of 20, with 99.1% of lines
and 98.4% of branches covered. Both levels' records were written to
runs/signoff.csv.

The following table gives the main figures of the top against r15.

=====================================  ==============  ==============
Figure                                 r15             r17
=====================================  ==============  ==============
setup, worst mode and corner           +0.078 ns       +0.128 ns
hold, worst mode and corner            +0.087 ns       +0.086 ns
IR drop VDD, VSS                       0.762%, 0.752%  0.899%, 0.554%
power (workload)                       105.39 mW       104.24 mW
DRC, LVS                               0, clean        0, clean
routed cells                           86,888          87,448
cell area                              1,566,968 um2   1,568,719 um2
global-route overflow (tracks)         281             40
utilization                            52.2%           52.2%
=====================================  ==============  ==============

4 Own checks on the final netlists
==================================

Scan shift through all 23 chains (722 to 752 flops on clk_core, 66 on
clk_host, 506 to 509 in the partition, 1,008 shift cycles), no unknown
output after reset at both levels, the ring's 7 edges in every lease word,
the live FFT column (623 cycles at most), the hidden frame, the memory BIST
of all 15 macros (each corrupted macro failing alone), power cycling
(cancellation resumed at cycle 43,635) and flat timing passed, and each of
their bad inputs failed. The clock report failed:

::

    slow    clk_core  top registers         13353   3.155   3.514   3.369   0.359    0.235
    slow    clk_core  partition registers    2033   3.220   3.309   3.262   0.089    0.071
      FAIL  skew clk_core slow           0.359 ns    at most 0.150
      FAIL  skew clk_core fast           0.158 ns    at most 0.150
    CLOCK FAIL: skew clk_core slow, skew clk_core fast

The top's own registers now spread 0.359 ns, against 0.212 ns on the r15
layout, from u_waterfall.bank_addr[1][6] (earliest) to
u_ring.u_be_queue.out_col[4] (latest). The specification sets no skew
limit, and setup and hold pass in sign-off and in flat timing with it. The
tree target has had its three attempts (run r14) and stays in
signoff/pending with this figure and its best, 0.257 ns on r15.

5 Not checked
=============

The top's DRC of this run includes the kit's extra rules. Density was not
checked. Operation after a BIST run without a core reset, peak currents and
the inrush of VDD_SW remain unanalysed (doc/integration.rst, section 11).
