.. ============================================================================
.. r32_ir_flat.rst : flat VSS drop of the slice on the released layout
.. ============================================================================

=====================================================================
r32 Flat VSS drop of the slice on the layout of runs r28 and r31
=====================================================================

This record repeats the flat VSS analysis of run r25 (section 1) on the
layout of runs r28 and r31, which is release 1.4 (final DEF md5
5a61b5e67dd2 for the top, 2f02f0806bb4 for the partition). Only the top
differs from the r23 layout, and the partition's final database is the same
file as in r23. ``make ir-flat`` (commit 1597856), run in the clone of
run r31 after its ``make signoff``, reads that run's sign-off reports and
runs the layout tool's analyze_power_grid on the
final databases of both levels with the instance powers of sign-off's power
reports. The networks are written with write_pg_spice and solved again with
ngspice, which matched the tool's own terminal voltages within 2.9 uV over
424,130 terminals of the slice and within 1.5 uV over 54,967 terminals of
the partition. Neither the design nor the flow was changed.

1 Instance powers
=================

The powers of the slice are written as one set_pdnsim_inst_power line for
each of the 424,144 instances of sign-off's power report, with the total
power rounded to seven digits. The scripts of r25 do not hold the command
that wrote their powers file. The same rounding of the partition's report
reproduces the r25 table of the partition byte for byte, so it is used at
both levels. The slice draws 95.87 mW (100.33 mW on the r23 layout) and
the partition 18.81 mW, as before.

An instance that is given no power keeps a power that the layout tool
computes itself, and the log names none of them. With every tenth line of
the powers file removed, the sinks of the slice rose from 79.89 mA to
87.01 mA. A VSS network analysed without its power net in the same session
draws its currents at the Liberty's 1.08 V, so its sinks exceed the report
by 11% (17.42 mA in place of 15.68 mA for the partition). The target
therefore analyses the power net first, and checks the sinks of every
network against the power report. They agree within 0.01%, and the r23
networks pass the same check (83.61 mA against 100.33 mW).

2 VSS entries at sign-off
=========================

Sign-off's analysis of the slice still joins the partition's 11 VSS straps
at y 822.34 um without resistance. scripts/source_current.py gives the
following lines for the VSS net of the slice, without the joint and with
the partition's 15.68 mA at it.

::

    VSS: 9 sources, 51.92 mA in all, 95.83 mA from 115.00 mW at 1.2 V
      UNBALANCED: the sources miss +43.91 mA, more than 0.61 mA
      pieces on TopMetal1 leave 1.453 mA at 10 nodes of y 822.34
    VSS: 9 sources, 95.56 mA in all, 95.83 mA from 115.00 mW at 1.2 V
      43.64 mA of it through the block's joint at y 822.34
      strap at x 3850.68: 51.252 mA
      balance: +0.27 mA, within 0.61 mA

The check fails without the option and with the partition's current given
as 0 (the sources miss 15.95 mA). It passes for VDD of the slice
(+0.04 mA) and for VDD_SW and VSS of the partition (-0.01 mA each). The
partition's terminal reads 44 uV in sign-off's voltage file, below every
cell around it (495 uV and more).

3 Flat analysis
===============

The layout tool's VSS network of the slice was solved with the slice's
cells alone, with the partition's current at an ideal joint as sign-off
takes it, and with the partition's own VSS network in place of the joint
(flat). The joint links the node of each strap nearest y 822.34 um, and
one of these nodes is a source of the entry at (3,850.68, 824.04). In the
flat case the partition's pin straps and the slice's straps over them
are chained as one wire at 3.5 mohm/um, which every strap piece of both
networks has. The following table gives the results at sign-off's powers
of run r31 (95.87 mW in the slice, 18.81 mW in the partition).

=====================================  ==========  ===========  ===========
Case                                   Entries     Listed       Worst VSS
                                       (mA)        pieces (mA)  of slice
=====================================  ==========  ===========  ===========
slice cells alone                      79.89       79.89        3.957%
partition joined, as sign-off          95.57       48.71        2.949%
flat, partition's own grid             95.57       95.57        4.055%
=====================================  ==========  ===========  ===========

The joined case shows the same shortfall as sign-off, and the flat case
drops 1.375 times as much. Applied to sign-off's 0.680%, that gives
0.94%. Scaled by the ratio of sign-off's VDD drop to the tool's (0.993%
against 3.865%), the flat case gives 1.04%. Both lie inside the slice's
1.2% share. With the partition's 0.138% the drop over both levels is
1.07% to 1.18% at peak and 1.34% to 1.47% at 1.25 times peak, against 2%.
These sums are taken before rounding. In every case the worst point of
the tool's network lies just east of the partition's north-east corner at
(4,657.1, 960.4), at u_cancel_clock_delay_038880, one of the delay
buffers in front of the partition's clock pin. Sign-off's own worst VSS
point is also east of the partition, at (4,656.96, 756.0). The worst
terminal of the partition in the flat case drops 2.668% at
(2,971.2, 831.4).

In the flat case the VSS entries carry the following currents (mA).

========  ===========  ===========  ===========  ========
x (um)    y 415.8      y 824.04     y 1,232.28   Strap
========  ===========  ===========  ===========  ========
1,654.68  11.72        17.00        10.70        39.42
3,850.68  13.57        7.09         13.28        33.95
6,046.68  7.17         7.30         7.73         22.20
========  ===========  ===========  ===========  ========

4 Against the r23 analysis
==========================

The following table sets the figures of r25 beside those of this run.

=================================  =====================  =====================
Figure                             r23 layout (r25)       r28 layout
=================================  =====================  =====================
slice power                        100.33 mW              95.87 mW
entries, joined and flat           99.29 mA               95.57 mA
listed pieces, joined              50.04 mA               48.71 mA
worst VSS of slice, alone          4.055%                 3.957%
worst VSS of slice, joined         2.957%                 2.949%
worst VSS of slice, flat           4.147%                 4.055%
flat over joined                   1.40                   1.375
sign-off VSS, VDD of the slice     0.666%, 1.032%         0.680%, 0.993%
tool's VDD drop of the slice       3.987%                 3.865%
VSS of the slice, two estimates    0.93%, 1.07%           0.94%, 1.04%
both levels at peak                1.07% to 1.21%         1.07% to 1.18%
both levels at 1.25 x peak         1.34% to 1.51%         1.34% to 1.47%
tool's worst point                 (4,660.4, 680.6)       (4,657.1, 960.4)
=================================  =====================  =====================

The networks have the same resistor counts as on the r23 layout (191,931
for VDD and 193,004 for VSS of the slice, 14,512 and 13,057 for the
partition), the same 28 VSS sources and the same joint nodes. The r25
script that sums the entries gives the same figures on the new networks.
The following did not behave as in r25.

* Sign-off's pieces leave 1.453 mA at 10 nodes of y 822.34 (r23 1.856 mA
  at 9 nodes), and the joint carries 43.64 mA (r23 45.19 mA). The balance
  with the joint is +0.27 mA (r23 -0.12 mA).
* The tool's worst point of the slice moved from (4,660.4, 680.6) to the
  delay buffers in front of the partition's clock pin. The r23 layout had
  one such buffer there, at 36.2 mV in the r25 network of the slice's
  cells alone, and this layout has four (47.5 mV). The worst point is
  still the same in all three cases.
* The flat case drops 1.375 times as much as the joined case, against
  1.40. The slice's VSS estimate by the VDD scale falls from 1.07% to
  1.04%, and the upper end over both levels from 1.21% to 1.18%.

5 Commands
==========

The analysis runs after a finished ``make signoff``, from the same
checkout. On the build of run r31 it took 128 s on three cores, and its
faulty inputs about a minute.

::

    make ir-flat
    make ir-flat-bad

IR_FLAT_SIGNOFF selects the sign-off folder (build/signoff by default) and
IR_FLAT_DIR the output folder (build/flow/ir_flat). The partition's
position and VSS pins are read from the slice's database, the entry points
from the floorplan's power_sources.toml and its source files, and the joint
height from the strap nodes that sign-off's VSS current file leaves
unbalanced, which is 822.34 um on all 11 straps. ``make ir-flat-bad`` runs
each of the nine checks once on a faulty input (a power report without its
total, a powers file without every tenth line, one terminal moved by
20 uV, a slice strap with one piece missing, a deck with a sink that its
solution lacks, an entry point moved by 1 um, the partition moved 10 um
off its straps, sign-off's entries with the joint current set to 0 and an
analysis without the flat case), and every one failed.

6 Unchecked
===========

The estimate still rests on the layout tool's network, whose drops are
about four times sign-off's, so the VSS figure is a ratio and not a
solution at sign-off's settings. The flat case takes the partition's pins
and the slice's straps over them as one wire. The partition's VDD_SW
network is analysed only so that its VSS currents are right, and is not
solved. The VDD_SW error of r25 (section 2) and the dynamic drop were not
looked at.
