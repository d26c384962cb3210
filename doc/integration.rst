.. ============================================================================
.. integration.rst : hand-off views and chip integration notes
.. ============================================================================

=======================================
Yellowfin-UNBRX slice integration notes
=======================================

1 Design
========

Chip integration receives the slice as one hard block, ``unbrx_slice``, of
6,603.36 x 1,663.20 um. The switched partition ``unbrx_cancel`` (2,607.36 x
317.52 um, on VDD_SW) is placed inside it as instance ``u_cancel`` and is
already part of the slice's layout and netlist. The slice uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 belongs
to the chip.

``make handoff`` builds the views of both levels from the final layout of
each into build/handoff/LEVEL/. The slice's views are the ones that the chip
reads. The partition's views serve hierarchical timing and verification of
the slice.

2 Views
=======

The following table lists the files of each level, with LEVEL the level's
name and CORNER the corner's full name (section 3).

=======================  =====================================================
File                     Content
=======================  =====================================================
LEVEL.gds                final layout, with the kit's cells and SRAMs and,
                         in the slice, the partition's layout merged in
LEVEL.lef                abstract of the routed layout, every layer in use
                         obstructed over the die, supply pins as straps
LEVEL_slow.lib           timing model at the slow corner
LEVEL_typ.lib            timing model at the typical corner
LEVEL_fast.lib           timing model at the fast corner
LEVEL_CORNER.spef        parasitics of the final layout at each corner
LEVEL.v                  final netlist, fill cells included, supply pins left
                         out
LEVEL.sdc                constraints of the func mode (section 4)
LEVEL.upf                power intent of the level
LEVEL_pins.csv           pin order (section 6)
=======================  =====================================================

The partition's abstract has no TopMetal1 obstruction, because the slice's
TopMetal1 straps of the same nets cross it. It is the abstract with which the
slice was placed and routed.

3 Timing models and parasitics
==============================

Every model is written in a layout session of its own, with only that
corner's Liberty loaded. With several corners loaded, every model would take
the slow corner's clock-to-output and hide hold misses at the next level.
The next table lists the corners and the kit's views that each session
reads.

======  ================  ==========================  ===================
Model   Corner            SRAM Liberty                Capacitance scale
======  ================  ==========================  ===================
slow    slow_1p08V_125C   slow_1p08V_125C             1.12
typ     typ_1p20V_25C     typ_1p20V_25C               1.00
fast    fast_1p32V_m40C   fast_1p32V_m55C             0.88
======  ================  ==========================  ===================

Parasitics are extracted from the final database with the platform's
extraction rules, which are nominal only. The slow and fast SPEF files
therefore scale every capacitance by 1.12 and 0.88 through their
``*C_UNIT`` line, the spread that sign-off applies to these rules, and each
session times its model on its own corner's file. Resistance is not scaled.

The models describe the func mode (test_mode 0, scan_en 0) and are written
from an SDC without set_driving_cell, so that the next level does not count
the port buffer into every arc.

In the slice's models the partition's instance is timed by the partition's
own flow view of the same corner, which is the view that the slice was
placed, routed and signed off with. Those flow views come from nominal
parasitics at every corner, so they differ slightly from the partition's
hand-off models, which use the scaled files.

Note that the model writer leaves out exceptions given with ``-to`` or
``-through``. The clock-crossing bounds between clk_core and clk_host are
among them, so a model may be tighter than the SDC. The slice's models also
have no arcs for scan_out[22:19], because those outputs are held low outside
test mode.

4 Constraints
=============

LEVEL.sdc is written by the layout tool from a session that read the level's
own SDC in the func mode, on the slow parasitics. It is plain SDC with no
Tcl, so any timer can read it. The level's own SDC cannot be handed off as it
stands, because it selects the mode from a variable and sources sign-off's
helper for its port budgets. The written file contains the driving cell
(sg13g2_buf_4 on every input), the loads, clocks, case analysis, derates and
exceptions.

Port delays count from the mean clock arrival at the level's registers, so
every set_input_delay and set_output_delay names a register clock pin inside
the level as its ``-reference_pin``. The file therefore applies to the
level's own netlist, timed flat. A chip that times the slice as a block uses
its Liberty models instead.

5 Supplies
==========

The slice has three supply pins, each a set of TopMetal1 straps that run
north to south, 6 um wide. The following table lists them.

=======  ======  ==========================================================
Pin      Use     Feeds
=======  ======  ==========================================================
VDD      power   always-on logic, the twelve 1024x64 SRAMs and the live
                 FFT buffer
VSS      ground  both domains
VDD_SW   power   the partition alone, with straps over its outline only
=======  ======  ==========================================================

The chip drops the supplies from north-south TopMetal2 straps: six along the
long axis carrying VDD and VSS alternately, and four over the middle half
carrying VDD_SW. Each lands on the TopMetal1 strap below it. The slice's
sign-off takes these landing points as the sources of its IR-drop analysis,
so the chip's straps must reach them. The next table lists the points of
the layout of run r12 in um from the die's south-west corner; the floorplan
writes them into build/flow/LEVEL/power_sources.toml.

=======  ================================  ==========================
Pin      x                                 y
=======  ================================  ==========================
VDD      556.68, 2,752.68, 4,948.68        419.58, 831.60, 1,243.62
VSS      1,654.68, 3,850.68, 6,046.68      419.58, 831.60, 1,243.62
VDD_SW   2,066.43, 2,889.93, 3,713.43,     831.60
         4,536.93
=======  ================================  ==========================

VDD_SW is switched on the board, so the slice contains no switch cell. The
clamps at the partition's outputs are AND and OR gates of the always-on
logic, enabled by pwr_iso_en, and unbrx_slice.upf describes them as
isolation strategies with the location parent. The partition's own
unbrx_cancel.upf holds its single domain PD_SW.

6 Pin order
===========

LEVEL_pins.csv lists every signal pin of the level once, with a header line.
Pins are listed by edge (north, east, south, west) and, on each edge, by
rising position. The supply pins are left out, because they are straps
across the die (section 5). The next table lists the columns.

============  ==============================================================
Column        Content
============  ==============================================================
pin           port name, one line per bit
direction     input or output
edge          north, east, south or west
layer         layer of the pin shape
position_um   centre of the pin along its edge, in um from the die's west
              edge (north, south) or south edge (east, west)
============  ==============================================================

The following table gives the pins of each level by edge.

============  ========================  ========================
Level         Edge and layer            Pins
============  ========================  ========================
unbrx_slice   west, Metal3              21 (clk_core, rst_core_n,
                                        s_axis)
unbrx_slice   east, Metal3              106 (all others)
unbrx_cancel  north, Metal2             146 (ring)
unbrx_cancel  east, Metal3              166 (clock, reset, test,
                                        scan, job, BIST)
unbrx_cancel  south, Metal2             78 (waterfall)
============  ========================  ========================

7 Checks of the build
=====================

``make handoff`` fails unless the following hold for both levels:

* every signal pin of the final DEF touches exactly one edge of the die, the
  DEF lists each pin once and as many pins as it declares, and the pins
  match the netlist's ports bit for bit, with their directions;
* each of the three models has exactly the ports of the pin order, with the
  same directions, and states the voltage and temperature of its corner;
* every clock-to-output arc is faster at the typical corner than at the slow
  one, and faster at the fast corner than at the typical one;
* no session reported an SDC object that does not exist or timing left open.

The check prints the clock-to-output of the slowest output at each corner.
``make handoff-bad`` runs the same checks on faulty copies of the
partition's inputs (a DEF without job_busy, a DEF with job_busy moved into
the die, a slow view with job_busy renamed, and the slow view given as the
fast one), and passes only when each of them fails.

HANDOFF_FROM selects the folder of the final layouts (build/flow by
default) and HANDOFF the output folder (build/handoff).
