.. ============================================================================
.. r25_ir_analysis.rst : VSS balance and VDD_SW rise of the r23 analysis
.. ============================================================================

=====================================================================
r25 IR drop of run r23: VSS balance and VDD_SW rise
=====================================================================

This record explains two open items of the static IR-drop analysis of the
r23 layout. It reads the sign-off reports of run r23 and of the r20 layout,
and runs the layout tool's analyze_power_grid on copies of the final
databases with the instance powers of sign-off's power reports. The layout
tool's networks were written with write_pg_spice and solved again with
ngspice, which matched the tool's own terminal voltages within 3.0 uV over
422,077 terminals. Neither the design nor the flow was changed.

1 VSS currents of the slice
===========================

The slice's analysis takes the partition's abstract as one VSS terminal,
joined to each of its 11 TopMetal1 VSS pins at y 822.34 um. The current
file lists no piece for these joins, but the pieces of each pin strap
change there, and the partition's terminal reads 45 uV, below every cell
around it. One joined node lies in the VSS entry at (3,850.68, 824.04), so
the joint carries the currents of ten straps and the partition's own
15.68 mA into that entry past the listed pieces.

::

    VSS: 9 sources, 54.10 mA in all, 99.17 mA from 119.00 mW at 1.2 V
      UNBALANCED: the sources miss +45.07 mA, more than 0.62 mA
      pieces on TopMetal1 leave 1.856 mA at 9 nodes of y 822.34
    VSS: 9 sources, 99.28 mA in all, 99.17 mA from 119.00 mW at 1.2 V
      45.19 mA of it through the block's joint at y 822.34
      balance: -0.12 mA, within 0.62 mA

scripts/source_current.py now checks that the entries carry the total
power over the supply voltage, and fails where they do not. Its option
``--joint Y MA`` counts a joint at height Y, with the block's own current
in mA. The check fails without the option and with the partition's current
given as 0, and passes for VDD and for both nets of the partition.

The joint is an ideal bus across 2,440 um of the die, which the real
partition replaces with its own rails and straps. The layout tool's network
of the slice was solved with the joint and again with the partition's VSS
network in place of it (flat). The following table gives the results at the
workload's power (100.33 mW in the slice, 18.81 mW in the partition).

=====================================  ==========  ===========  ===========
Case                                   Entries     Listed       Worst VSS
                                       (mA)        pieces (mA)  of slice
=====================================  ==========  ===========  ===========
slice cells alone                      83.61       83.61        4.055%
partition joined, as sign-off          99.29       50.04        2.957%
flat, partition's own grid             99.29       99.29        4.147%
=====================================  ==========  ===========  ===========

The joined case shows the same shortfall as sign-off, and the flat case
drops 1.40 times as much. Applied to sign-off's 0.666%, that gives 0.93%.
Scaled by the ratio of sign-off's VDD drop to the tool's (1.032% against
3.987%), the flat case gives 1.07%. Both lie inside the slice's 1.2% share.
With the partition's 0.138% the drop over both levels is 1.07% to 1.21% at
peak and 1.34% to 1.51% at 1.25 times peak, against 2%. In the tool's
network the worst point stays east of the partition at (4,660.4, 680.6) in
every case. In the flat case
the VSS entries carry the following currents (mA).

========  ===========  ===========  ===========  ========
x (um)    y 415.8      y 824.04     y 1,232.28   Strap
========  ===========  ===========  ===========  ========
1,654.68  12.42        17.18        10.83        40.43
3,850.68  14.74        7.38         13.66        35.78
6,046.68  7.51         7.62         7.94         23.07
========  ===========  ===========  ===========  ========

2 VDD_SW rise with the decap cells
==================================

The layout tool's own analysis of the partition gives the same VDD_SW and
VSS drop, with the same resistor counts, on the detailed route and on the
final database. The decaps draw 2.1 uW. The rise is in sign-off's solver,
whose network grows from 108,446 to 123,125 resistors.

Along the rail at y 86.94 um, the drop steps between _28359_ (x 388.11) and
_28360_ (x 390.24). The current file routes the rail's 29.79 uA through a
piece from (389.600, 86.265) to (389.605, 87.680), the centres of the right
VDD finger of DECAP_886 and the left VDD finger of _28360_, which overlap by
5 nm. The rail between the fingers is not in the network. At 0.135 ohm per
square the piece has 38 ohm, which gives the 1.15 mV step. The cells east of
it, up to the rail's lowest point near x 460, inherit the step.

=============================  =================  =================
Figure                         r20 layout         r23 layout
=============================  =================  =================
drop at _28359_, _28360_       3.318, 3.332 mV    3.459, 4.607 mV
worst VDD_SW drop              3.417 mV (0.285%)  4.633 mV (0.386%)
worst point                    (487.7, 177.7)     (460.3, 86.3)
pieces over 1 uA, < 20 nm      75                 100
wide
resistors                      108,446            123,125
=============================  =================  =================

The terminals that moved by more than 0.2 mV lie in rows 20, 21 and 74 to
79, 735 of them, by -1.13 to +1.28 mV. OpenROAD's analyze_power_grid on
the DEF files builds the same resistor counts and puts the r23 worst point at
the same row. In its runs the worst drop grew by 1.354 times with the
decaps (sign-off 1.356), and by 1.053 times when a copy of the cell LEF
trimmed the right VDD finger of sg13g2_decap_8 by 10 nm, which removed the
step at x 389.6. Its absolute figures do not match sign-off's settings and
are not used. The rail is one continuous 0.44 um wire under both fingers,
so the drop added by the decaps is an error of the solver.

3 Unchecked
===========

The flat VSS analysis uses the layout tool's network, whose drops are about
four times sign-off's, so the VSS estimate rests on a ratio. The VDD_SW
drop without the solver's error was not computed at sign-off's settings.
The r20 figure (0.285%) still holds the same error at 10 nm overlaps.
