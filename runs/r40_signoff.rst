.. ============================================================================
.. r40_signoff.rst : sign-off of the repaired layout
.. ============================================================================

=====================================================================
r40 Sign-off of commit d6e2d0a
=====================================================================

This run signs off the layout of the repairs of run r39, with the top
synthesized at the highest effort so that its logic cells stay under the
63,900 of its configuration. It ran in a clean clone of commit d6e2d0a with
an empty home folder, on the flow build of the same commit (final DEF md5
3687e40cab61 for the top, 2f02f0806bb4 for the partition, unchanged since
run r28). To save time the two levels were signed off side by side, with
``signoff run ... --record`` for each, and the project's own checks on the
final netlists ran once the partition had passed (``make checks
CHECK_STAGE=final`` and the flat timing and clock reports).

1 Sign-off
==========

The partition passed. The top failed three checks::

    SIGNOFF PASS unbrx_cancel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  size         2 of 2 items passed, 23 s
    FAIL  slack        111 of 114 items passed, 1540 s
            fail setup/func/slow_1p08V_125C: -0.17229 ns (at least 0), u_waterfall.strip_expect[1][2]$_DFF_PP0_/Q
              to u_waterfall.g_bank[2].u_check.fail$_DFFE_PP0P_/D; 1 of 34046 endpoints miss
    FAIL  ir           2 of 3 items passed, 2612 s
            fail drop/VDD: 1.3356 % (at most 1.2), 16 mV at clkbuf_leaf_711_clk_core (6206.36, 925.647)
    ERROR lvs          12 of 13 items passed, 2645 s
            error inside/unbrx_cancel: nothing shows that this macro is clean: give its SPICE as netlist,
              or give its gds and sign that off first

The failing path carries the expected word of the memory BIST from the
controller to the comparator of waterfall bank 2 through about 8.8 ns of
buffered wire. The flow's final report and its flat check gave it +0.313
ns and +0.005 ns, because the flow extracts the slow corner with the
nominal RC of the kit's rules, where sign-off scales the capacitance by
1.12 at that corner. The routed repair of the flow must work on the slow
corner's scaled RC to see such paths.

The VDD drop was 0.997% on the layout of r38. The duplicate filter of
eco/0017 shifts its four banks in every cycle, so that no bit needs an
enable multiplexer, and its instances draw about 9.8 mW in sign-off's power
analysis, the second largest unit after the detector of search. A clock
gate that runs the banks only while a check or a write needs them would
remove most of it without adding cells.

LVS of the top needs the partition signed off first, which ``make
signoff`` does by running the levels in order. The side-by-side runs broke
that order, so the top's LVS stopped on the partition. Run again alone once
the partition had passed, it is clean::

    signoff run signoff/unbrx_slice.toml --only lvs --out build/signoff_lvs/unbrx_slice
    PASS  lvs          12 of 12 items passed, 1854 s

The remaining checks of the top's run (DRC among them) had not finished
when this record was written.

The top's mutation check caught 29 of 30 mutants over all modules and 18
of 20 in control logic, with the survivors of run r38 (7, 91 and 92). The
partition's caught 29 of 30 and 18 of 20, with survivors 16, 91 and 96,
each argued in doc/verification.rst (section 6).

2 Own checks on the final netlists
==================================

::

    chain  3  length  784  measured  784  pass         (26 chains, all pass)
    RESET PASS: every output known in 425 cycles from cycle 16, resets released at cycle 40
    MBIST PASS: 15 macros, mbist_done after 10249 cycles, mbist_fail 0000
    timeline: stimulus fed at 6843, pwr_req 42493, pwr_ack 43111, VDD_SW off 43114 to 45115,
      clamps open 45137, pwr_req low 45139, resumed 45142, summary 46496, end 47178
    func        slow       0.005      0    0.240      0 ...  pass
    func        fast       2.907      0    0.040      0 ...  pass
      pass  skew clk_core slow           0.137 ns    at most 0.150
      pass  skew clk_core fast           0.132 ns    at most 0.150
      FAIL  utilization unbrx_slice         54.6%          52% +-2

Every check failed on its bad input. check-fifo-reset stopped at
synthesis, because the synthesis effort of the two levels left the frame
FIFO, which it synthesizes alone, with none. With the default effort for
such units (commit 2697f17) it passed on the same design, and its bad
input failed. The clk_core skew over both levels, 0.172 ns on the layout
of r38, is now inside the tree's 0.15 ns. The top's utilization of 54.6% is
over the floorplan's 52% +-2, and stands in signoff/pending.

The following table compares the figures with those of run r38.

==================================  ===================  ===================
Figure                              r38                  r40
==================================  ===================  ===================
top setup, hold (ns)                +0.222, +0.101       -0.172, +0.100
partition setup, hold (ns)          +0.888, +0.073       +0.888, +0.073
top routed cells                    94,897               97,472
top utilization                     53.5%                54.6%
top VDD, VSS drop                   0.997%, 0.825%       1.336%, 0.91%
partition VDD_SW, VSS drop          0.386%, 0.138%       0.385%, 0.138%
clk_core skew, slow and fast (ns)   0.172, 0.080         0.137, 0.132
longest clk_core chain              770                  784
cancellation resumes at cycle       43,659               45,142
==================================  ===================  ===================

3 Not checked
=============

The top's DRC and the figures that sign-off writes at the end of its run
are missing from this record. ``make ir-flat`` and the kit's density deck
were not run on this layout. No release run was made.
