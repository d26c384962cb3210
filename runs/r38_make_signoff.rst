.. ============================================================================
.. r38_make_signoff.rst : whole sign-off of the repaired top
.. ============================================================================

=====================================================================
r38 make signoff of commit 5ec5510
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5ec5510, with an empty home folder. It is the first whole sign-off of
the top rebuilt with eco/0007 to eco/0014 (run r37). The final DEF of the
top has md5 c83a841c5e8f, and the partition's 2f02f0806bb4, unchanged since
run r28. Two earlier starts of the same run did not finish. The first was
stopped to add eco/0014 and left files of its interrupted DRC in the
partition's sign-off folder, which the second start refused (``SIGNOFF
ERROR: ... holds files that signoff did not write``). That start's
partition run then failed its netlist simulation from all-ones flops,
because two assertions added by eco/0007 and eco/0011 were judged at the
first clock edge, before the power-on reset had reached the synchronizers
(``search_link.sv:335: Assertion failed ... turn_pop``). The testbench now
starts its reset ports high, so that the power-on reset is an edge (commit
5ec5510), and this run started from an empty sign-off folder on the same
flow build. The partition's sign-off took about 10 minutes and the top's about
8,000 s, ending with its DRC with the kit's extra rules, while other runs
shared the machine.

1 Sign-off
==========

Both levels passed.

::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 7974 s
    PASS  lvs          12 of 12 items passed, 1876 s
    note: survivor 7 (all): search_link.sv:52: 'level == other_level' stuck at 0 in 'level == other_level && bin < other_bin', in the logic of u_search.u_link.swap
    note: survivor 91 (control): cancel_subtract.sv:83: u_cancel.u_subtract.input_first is never reset
    note: survivor 92 (control): cancel_regen.sv:181: u_cancel.u_regen.second_1 is never reset
    SIGNOFF PASS unbrx_slice: 31 passed; not applicable: frozen, rebuilt, record

The following table compares the figures with those of run r35.

==================================  ===================  ===================
Figure                              r35                  r38
==================================  ===================  ===================
top setup, hold (ns)                +0.353, +0.096       +0.222, +0.101
partition setup, hold (ns)          +0.888, +0.073       +0.888, +0.073
top cells, cell area (um2)          89,246, 1,601,420    94,897, 1,709,439
top utilization                     52.5%                53.5%
top power (mW)                      114.73               126.48
top VDD, VSS drop                   1.031%, 0.702%       0.997%, 0.825%
partition VDD_SW, VSS drop          0.386%, 0.138%       0.386%, 0.138%
clock-pin slew, typical (ps)        132                  126
top mutants, all and control        30 of 30, 18 of 20   29 of 30, 18 of 20
partition mutants                   29 of 30, 18 of 20   29 of 30, 18 of 20
top lines, branches covered         99.1%, 98.4%         99.2%, 98.3%
DRC markers, LVS                    0, clean             0, clean
==================================  ===================  ===================

The top's setup slack fell by 0.13 ns with the added logic, and its worst
paths end at the ring banks' request registers and at scan_out[4]
in the flow's own report. The survivor over all modules is caught by ``make
check-link`` (doc/verification.rst, section 6).

2 Own checks on the final netlists
==================================

Every own check passed and every bad input failed as it must, except the
clock report, which failed on the skew at the slow corner.

::

    SCAN PASS: 24 chains, 1026 shift cycles
    RESET PASS: every output known in 425 cycles from cycle 16, resets released at cycle 40
    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    timeline: stimulus fed at 6843, pwr_req 41011, pwr_ack 41628, VDD_SW off 41631 to 43632, clamps open 43654, pwr_req low 43656, resumed 43659, summary 45014, end 45697
    POWER PASS
    func        slow       0.164      0    0.257      0     0.694      0    0.756      0           1.989          0.656      0  pass
    func        fast       2.795      0    0.040      0     6.028      0    0.254      0           3.573          0.252      0  pass
      FAIL  skew clk_core slow           0.172 ns    at most 0.150  earliest u_cancel/u_regen.nco_phase_odd[10]$_DFFE_PN0P_/CLK, latest u_search.u_link.g_entry[13].u_entry.entry[17]$_DFF_PP0_/CLK
      pass  skew clk_core fast           0.080 ns    at most 0.150
    CLOCK FAIL: skew clk_core slow

The chains hold 720 to 770 flops on clk_core, 66 on clk_host and 506 to
509 in the partition, the ring's write-back takes 7 edges in every lease
word, the live FFT column takes 560 cycles at most, the reset-crossing
check passes at both levels and the FIFO reset simulation finds no
malformed record. The top's own registers spread 0.140 ns at the slow
corner and the partition's lie 0.039 ns below the top's mean, so the skew
over both levels exceeds the tree's target of 0.15 ns (0.137 ns in run
r35). It stands in signoff/pending. Setup and hold close in sign-off and
in the flat timing check, so the excess costs margin only.

3 Flat VSS drop
===============

``make ir-flat`` on this run's build solves the slice's VSS with the
partition's own grid in place of sign-off's ideal joint.

::

    worst VSS of the slice, flat: 4.050%
    sign-off VSS 0.8251%, VDD 0.9968%, partition VSS 0.1380%; tool VDD 3.4735%
    flat over joined 1.3462
    slice VSS by the ratio 1.1108%, by the VDD scale 1.1623%
    both levels 1.2488% to 1.3003% at peak, 1.5609% to 1.6253% at 1.25 x peak

The slice's VSS drop is thus 1.11% to 1.16% against its 1.2% share, and
over both levels 1.25% to 1.30% at peak and 1.56% to 1.63% at 1.25 times
peak against 2% (0.86% to 1.04% and 1.25% to 1.48% in run r35). The flat
currents of the three VSS straps are 44.24, 35.95 and 25.21 mA from west
to east. The slice draws 108.0 mW on VDD against 95.9 mW in run r35.

4 Not checked
=============

The kit's density deck (run_drc.py --density_only with four density
threads, 3,002 s) on this run's hand-off GDS of the slice gives Activ 30.0%
against 35%, Metal1 to Metal5 15.4% to 25.5% against 35%, TopMetal1 5.4%
and TopMetal2 0% against 25%, and 236 local windows of Metal1 to Metal5
under their minimum. GatPoly (23.4%) meets its 15%. The GDS holds no fill.
The dynamic drop remains unanalysed. No release run of the sign-off
command was made on this layout.
