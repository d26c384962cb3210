.. ============================================================================
.. integration.rst : hand-off views and chip integration notes
.. ============================================================================

=======================================
Yellowfin-UNBRX slice integration notes
=======================================

1 Design
========

Chip integration receives the slice as one hard block, ``unbrx_slice``. The
switched partition ``unbrx_cancel`` (on VDD_SW) is placed inside it as
instance ``u_cancel`` and is already part of the slice's layout, netlist and
timing models. The slice uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its grid. TopMetal2 belongs to the chip, which feeds the
supplies through it (section 6). Both outlines lie on the kit's placement
grid of 0.48 x 3.78 um (CoreSite), and the partition is placed unrotated
(R0) on the same grid.

Every figure that changes with the layout is collected in section 9, which
names the run it was taken from. The other sections hold the rules, which
do not change with the layout.

``make handoff`` builds the views of both levels from the final layout of
each into build/handoff/LEVEL/ and reads every view back (section 10). The
slice's views are the ones that the chip reads. The partition's views serve
hierarchical timing and verification of the slice.

2 Views
=======

The following table lists the files of each level, with LEVEL the level's
name, ROLE one of slow, typ and fast, CORNER the corner's full name
(section 3) and MODE a sign-off mode (section 4).

=======================  =====================================================
File                     Content
=======================  =====================================================
LEVEL.gds                final layout with the kit's cells and SRAMs and, in
                         the slice, the partition's layout merged in
LEVEL.lef                abstract of the routed layout, every layer in use
                         obstructed over the die, supply pins as straps
LEVEL_ROLE.lib           timing model at each of the three corners
LEVEL_CORNER.spef        parasitics of the final layout at each corner
LEVEL.v                  final netlist, fill cells included, supply pins left
                         out
LEVEL_MODE.sdc           constraints of each mode that the level's sign-off
                         times
LEVEL.upf                power intent of the level
LEVEL_pins.csv           pin order (section 5)
=======================  =====================================================

The slice has SDC files for func, func_swoff, shift and capture. The
partition has func, shift and capture only, because it is switched off in
func_swoff. The modes are taken from the ``[[mode]]`` entries of
signoff/LEVEL.toml, so a mode added to sign-off is handed off as well.

The slice's GDS is streamed by the flow with the partition's final GDS in
place of its abstract. The read-back checks that the partition's cell is
placed exactly once in the slice and holds the same instances and shapes as
the partition's own GDS.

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
The layout flow reads the same spread. The top's repair on the routed
database extracts with a copy of the rules whose capacitance is scaled by
1.12 for setup, and then with one scaled by 0.88 for hold, and the final
reports of both levels time each corner on its own scaled file. A long
buffered wire is timed there as sign-off times it.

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
have no arcs for scan_out[24:21], because those outputs are held low outside
test mode.

4 Clocks, modes and constraints
===============================

4.1 Clocks
----------

The two functional clocks are asynchronous to each other. The following
table lists them.

==========  ======  =============  ===========  ============  ==========
Clock       Edge    Period         Shift        Setup         Hold
                                   period       uncertainty   uncertainty
==========  ======  =============  ===========  ============  ==========
clk_core    west    9.765625 ns    40 ns        0.293 ns      0.05 ns
clk_host    east    20 ns          40 ns        0.600 ns      0.05 ns
==========  ======  =============  ===========  ============  ==========

In shift both setup uncertainties are 1.200 ns. Every mode derates cell and
wire delays by 0.95 early and 1.05 late. Paths between the two clocks pass
synchronizers or Gray-coded FIFO pointers. They are bounded by 9.765625 ns
without clock latency and have no hold check. Both reset ports are asserted
asynchronously and released through synchronizers, and are bounded the
same way.

4.2 Modes
---------

Each mode holds the test pins by case analysis, as the next table shows.

==========  =============  =========  =======  ==========  =====================
Mode        Clocks         test_mode  scan_en  pwr_iso_en  Use
==========  =============  =========  =======  ==========  =====================
func        102.4, 50 MHz  0          0        timed       operation, VDD_SW on
func_swoff  102.4, 50 MHz  0          0        1           operation, VDD_SW off
shift       25, 25 MHz     1          1        0           scan shift
capture     102.4, 50 MHz  1          0        0           scan capture
==========  =============  =========  =======  ==========  =====================

pwr_iso_en is given its port budget in func instead of a constant, so the
paths from the port through every clamp to the always-on registers are
timed while the clamps switch.

4.3 Port budgets
----------------

Budgets are the delay outside the slice, counted from the mean clock
arrival at the slice's registers. Every input is driven by sg13g2_buf_4 and
every output loads 10 fF. The minimum delay outside is 0 ns on every port.
The next table lists the maximum delays.

======================================  ======  ========  ===========  ========
Ports                                   Edge    Clock     func,        shift
                                                          capture
======================================  ======  ========  ===========  ========
s_axis_tvalid, s_axis_tdata,            west    clk_core  4.39 ns      20 ns
s_axis_tuser, s_axis_tready                               (45%)
m_axis_tvalid, m_axis_tdata,            east    clk_host  8.00 ns      20 ns
m_axis_tlast, m_axis_tready                               (40%)
pwr_req, pwr_ack, pwr_iso_en,           east    clk_core  4.88 ns      20 ns
pwr_sw_rst_n, test_mode, scan_en,                         (50%)
mbist_run, mbist_done, mbist_fail,
scan_in and scan_out except bit 25
scan_in[25], scan_out[25]               east    clk_host  10.0 ns      20 ns
                                                          (50%)
rst_core_n, rst_host_n                  west,   async     9.765625 ns  same
                                        east              bound
======================================  ======  ========  ===========  ========

4.4 Constraint files
--------------------

LEVEL_MODE.sdc is written by the layout tool from a session that read the
level's own SDC in that mode, on the slow parasitics. It is plain SDC with
no Tcl, so any timer can read it. The level's own SDC cannot be handed off
as it stands, because it selects the mode from a variable and sources
sign-off's helper for its port budgets. The written file contains the
driving cell, the loads, clocks, case analysis, derates and exceptions.

Every set_input_delay and set_output_delay names a register clock pin
inside the level as its ``-reference_pin``, because the budgets count from
the clock arrival at the registers. The file therefore applies to the
level's own netlist, timed flat. A chip that times the slice as a block uses
its Liberty models instead.

5 Pin order
===========

LEVEL_pins.csv lists every signal pin of the level once, with a header line.
Pins are listed by edge (north, east, south, west) and, on each edge, by
rising position. The supply pins are left out, because they are straps
across the die (section 6). The next table lists the columns.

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

Every signal pin of the slice is a Metal3 shape of 0.72 x 0.20 um at the die
edge. The west edge holds the sample stream and clk_core, the east edge
everything else. The following table gives the order on each edge from
south to north. The positions of run r35 are in section 9.2.

=====  ===========================================================================
Edge   Order from south to north
=====  ===========================================================================
west   s_axis_tvalid, s_axis_tdata[7:0] (bit 7 first), clk_core, rst_core_n,
       s_axis_tuser, s_axis_tready, s_axis_tdata[8:15] (bit 8 first)
east   mbist_fail[14:0] (bit 14 first), mbist_done, mbist_run, then scan_out[k]
       and scan_in[k] in pairs for k from 25 down to 0, scan_en, test_mode,
       pwr_sw_rst_n, pwr_iso_en, pwr_ack, pwr_req, clk_host, rst_host_n,
       m_axis_tdata[0:31] (bit 0 first), m_axis_tready, m_axis_tvalid,
       m_axis_tlast
=====  ===========================================================================

The partition's pins face the slice's channels: the ring pins on its north
edge (Metal2), the waterfall pins on its south edge (Metal2) and clock,
reset, test, scan, job and BIST pins on its east edge (Metal3).

6 Supplies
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
carrying VDD_SW. Each VDD and VSS strap lands on the TopMetal1 strap below
it at a quarter, half and three quarters of the core height, and each
VDD_SW strap at the partition's mid-height. The slice's sign-off takes
these landing points as the sources of its IR-drop analysis, so the chip's
straps must reach every one of them. The floorplan writes the points into
build/flow/LEVEL/power_sources.toml, and section 9.3 gives them with the
current that each carries.

VDD_SW is switched on the board, so the slice contains no switch cell. The
clamps at the partition's outputs are AND and OR gates of the always-on
logic, enabled by pwr_iso_en. Every output clamps to 0 except the two BIST
fail flags, which clamp to 1. unbrx_slice.upf describes the clamps as
isolation strategies with the location parent, and the partition's own
unbrx_cancel.upf holds its single domain PD_SW.

Decap cells take part of the free rows at both levels. The slice holds
14,845 on VDD, 680 pF by the oxide of their gates, and the partition 2,786
on VDD_SW, 128 pF, each about the capacitance that its net switches in one
cycle at the workload's power. They gather where the static drop is largest
(doc/plan.rst, section 10).

7 VDD_SW power sequence
=======================

The chip's power controller drives pwr_req, pwr_iso_en, pwr_sw_rst_n and
the VDD_SW switch, and the slice answers with pwr_ack. All four pins are
synchronous to clk_core (section 4.3), and clk_core must run through the
whole sequence. The following table gives the steps in order.

====  ==========================================  ==========================================
Step  Power down                                  Power up
====  ==========================================  ==========================================
1     raise pwr_req                               switch VDD_SW on, with pwr_iso_en high and
                                                  pwr_sw_rst_n low
2     the slice issues no new column and          hold pwr_sw_rst_n low for at least 16
      completes the column in flight              clk_core cycles once VDD_SW is stable
3     the slice saves the job's progress, gates   raise pwr_sw_rst_n, then lower pwr_iso_en
      the partition clock and raises pwr_ack
4     raise pwr_iso_en, then lower pwr_sw_rst_n   lower pwr_req; pwr_ack falls after the
                                                  next clk_core edge
5     switch VDD_SW off                           the saved job resumes unless it was
                                                  dropped
====  ==========================================  ==========================================

The drain of step 2 takes at most one column of cancellation. The interface
datasheet gives the slice's answer to a withdrawn request and to frames
decoded during the sequence (section 9), and the BIST flags of the cancel
buffers while the clamps are closed (section 10), and also the outcome of a
domain reset or of clamps while a column is in flight (section 9). The
controller must lower pwr_iso_en only after a domain reset, as in power-up.
The partition clock runs while pwr_sw_rst_n is low, so every partition
output holds its reset value when the clamps open.

``make check-power CHECK_STAGE=final`` runs one power cycle on the final
netlists in four states and checks every clamp and always-on register for
unknowns. Its
cycles are in section 9.4.

8 Test
======

8.1 Scan
--------

The slice has 26 scan chains. Chain k runs from scan_in[k] to scan_out[k].
Chains 0 to 20 are always-on flops on clk_core, chains 21 to 24 the
partition's flops on clk_core and chain 25 always-on flops on clk_host. No chain
mixes clocks or domains. The lengths are in section 9.4.

Scan test needs the following conditions for its whole length:

* VDD and VDD_SW on, because chains 21 to 24 lie in the partition;
* test_mode 1, which bypasses the reset synchronizers of both clocks and of
  the partition, so rst_core_n and rst_host_n act directly and must be held
  high except where a pattern drives them (the partition then follows
  rst_core_n, and pwr_sw_rst_n has no effect);
* pwr_iso_en 0, so the partition's chain outputs pass their clamps.

Patterns are shifted with scan_en 1 and both clocks at 25 MHz, and the
longest chain sets the number of shift cycles. Capture runs with scan_en 0
at the functional periods, as the capture SDC times it. Outside test mode
scan_out[24:21] are held low.

``make check-scan CHECK_STAGE=final`` shifts a pattern through every chain
of the final netlists in simulation and measures each chain's length. The chain order is
written by the flow to build/flow/LEVEL/scan_chains.txt and is not yet a
hand-off view (section 11). No test patterns have been generated.

8.2 Memory BIST
---------------

Memory BIST, its fail flags and the length of a run are given in the
interface datasheet, section 10. The macros are numbered as the next table
shows.

=========  ==============================  =========
Bits       Macros                          Domain
=========  ==============================  =========
0 to 7     ring banks 0 to 7 (1024x64)     VDD
8 to 11    waterfall banks 0 to 3          VDD
12         live FFT buffer (64x64)         VDD
13, 14     cancel buffers 0, 1 (64x64)     VDD_SW
=========  ==============================  =========

BIST is run under the following conditions:

* rst_core_n and rst_host_n released, test_mode 0 and scan_en 0;
* clk_core running at no more than 102.4 MHz;
* VDD_SW on with pwr_sw_rst_n high and pwr_iso_en 0, or bits 13 and 14 read
  1;
* pwr_req low for the whole run, because a request gates the partition
  clock, and a run during which pwr_ack was high reports bits 13 and 14 as
  failed;
* no sample stream, because BIST switches every macro to its BIST port.

A run takes about 100 us and destroys the contents of every macro. BIST is
therefore run before samples are fed, and the slice is reset after it.
``make check-mbist`` runs BIST on the netlist, and ``make check-mbist-bad``
gives each macro in turn a stuck bit and requires that macro alone to fail
(both on the final netlists with CHECK_STAGE=final).

9 Figures of the layout
=======================

The figures in this section come from run r42 (the layout of commit
334d908), its hand-off views and its sign-off reports, except the supply
currents of section 9.3, which come from run r38. The outline is the same
as in run r15. The partition's cells and routes are those of run r20 with
the decap cells of run r23, and the top was rebuilt from synthesis with
eco/0015 to eco/0022 in run r42.

9.1 Outline
-----------

The next table gives the outlines of run r42 in um. Positions count from
the die's south-west corner.

====================  ======================  =============================
Figure                unbrx_slice             unbrx_cancel
====================  ======================  =============================
die                   6,603.36 x 1,648.08     2,607.36 x 317.52
core rows             432 of 13,725 sites     80 of 5,400 sites
origin in the slice   0, 0                    1,998.24, 665.28 (R0)
signal pins           133                     390
====================  ======================  =============================

9.2 Pin positions
-----------------

The next table gives the span and pitch of the slice's pins in run r42, in
um along each edge.

=====  ======  ===================  ==================  ===============
Edge   Pins    First and last       Pitch               Layer
=====  ======  ===================  ==================  ===============
west   21      672.42, 1,005.90     16.38 to 18.48      Metal3
east   112     47.04, 1,601.04      13.86 and 14.28     Metal3
=====  ======  ===================  ==================  ===============

clk_core lies at 824.04 on the west edge and clk_host at 1,097.04 on the
east edge. The partition's north pins span 28.80 to 2,578.56 at 17.28 to
17.76 um, its south pins 25.92 to 2,581.44 and its east pins 21.00 to
296.52 at 1.26 to 1.68 um.

9.3 Supply entries and currents
-------------------------------

The currents below are the static currents of sign-off's IR-drop analysis
at the workload's power of run r38 (108.00 mW on VDD in the slice, 18.81 mW
in the partition), with ideal supplies at every landing point. The top's
run (build/signoff/unbrx_slice/ir) gives the VDD and VSS points. The top's
analysis treats the partition as an abstract and draws no current from its
VDD_SW straps, so the VDD_SW points come from the partition's own run of
the same layout (build/signoff/unbrx_cancel/ir), moved into the slice's
frame. The top's analysis also joins the partition's VSS terminal to its
eleven VSS straps at y 822.34 um without resistance, inside the VSS point
at (3,850.68, 824.04), so that point carries the partition's VSS current
and that of the straps joined to it (section 11). The figures are written
by ``python3 scripts/source_current.py build/signoff/unbrx_slice/ir VDD``,
``python3 scripts/source_current.py build/signoff/unbrx_slice/ir VSS
--joint 822.34 15.68`` and ``python3 scripts/source_current.py
build/signoff/unbrx_cancel/ir VDD_SW --offset 1998.24 665.28``, each of
which fails when its points do not carry the net's power over 1.2 V.

The following table lists the six VDD and VSS straps of TopMetal2, each
with the current at its three landing points (mA) and in all.

======  ========  ===========  ===========  ===========  ========
Pin     x (um)    y 415.8      y 824.04     y 1,232.28   Strap
======  ========  ===========  ===========  ===========  ========
VDD     556.68    7.374        12.441       6.169        25.985
VSS     1,654.68  9.413        12.393       9.046        30.851
VDD     2,752.68  10.387       3.548        10.976       24.911
VSS     3,850.68  3.669        46.645       3.799        54.114
VDD     4,948.68  10.650       15.680       12.490       38.820
VSS     6,046.68  6.189        7.345        6.900        20.434
======  ========  ===========  ===========  ===========  ========

The VDD points carry 89.72 mA, which matches the 108.00 mW that the
analysis puts on VDD at 1.2 V, and the VSS points 105.40 mA against the
105.00 mA of its 126.0 mW. The middle VSS point's 46.65 mA is an artefact of
the ideal joint. The flat analysis of this layout with the partition's own
grid in place of it (``make ir-flat`` on the build of run r38) spreads the
VSS current over the three straps as 44.2, 36.0 and 25.2 mA, and the VSS
straps should be sized from that analysis.

The next table lists the four VDD_SW straps, each landing at y 824.04.

========  ===========
x (um)    Current (mA)
========  ===========
2,066.43  2.106
2,889.93  7.125
3,713.43  4.420
4,536.93  2.025
========  ===========

They carry 15.68 mA in all, which matches the partition's 18.81 mW at
1.2 V. With the Metal5 mesh the slice drops 1.00% on VDD and 0.83% on VSS,
and the partition 0.39% on VDD_SW and 0.14% on VSS. Over both levels that
is 1.00% on VDD, 0.96% on VSS and 0.39% on VDD_SW at peak, and 1.25%,
1.20% and 0.48% at 1.25 times peak, against 2%. The VSS figure is low by
the ideal joint: the flat analysis puts the slice's VSS drop at 1.11% to
1.16%, and over both levels at 1.25% to 1.30% at peak and 1.56% to 1.63%
at 1.25 times peak (section 11).

On the layout of run r42 sign-off puts 118.6 mW on the workload of the
slice (both levels), and the slice drops 0.885% on VDD and 1.019% on VSS.
The duplicate filter's banks and the start refinement's earlier samples are
clocked only while they are used. Its supply points were not balanced
against the joint and are not listed.

9.4 Test and sequencing
-----------------------

The next table gives the figures of the test and power procedures that run
r42 measured on its final netlists (build/checks_final) and in its bench.

==========================================  ===================================
Figure                                      Run r42
==========================================  ===================================
chains 0 to 20 (clk_core, VDD)              688 to 792 flops
chains 21 to 24 (clk_core, VDD_SW)          509, 509, 509, 506 flops
chain 25 (clk_host, VDD)                    66 flops
memory BIST                                 no fail flag, mbist_done as in the
                                            interface datasheet, section 10
power down, pwr_req to pwr_ack              618 cycles (a column drained)
power up, VDD_SW on to the job's resume     27 cycles (resumed at cycle 44,870)
ring read to write-back                     7 edges in every lease word
live FFT column                             560 cycles at most (limit 640)
largest column of cancellation (bench)      649 cycles (limit 850)
==========================================  ===================================

9.5 Clock arrival
-----------------

The next table gives the late arrival at the clock pins of each group, from
the clock port, derates included, as ``make check-clock`` measured it on
the final netlists of run r42 with both levels flat. The SRAMs are clocked
ahead of their capture registers on purpose.

=================================  ==================  ==================
Sinks                              Slow (ns)           Fast (ns)
=================================  ==================  ==================
clk_core, top registers            3.682 to 3.761      1.486 to 1.590
clk_core, partition registers      3.700 to 3.788      1.570 to 1.603
clk_core, partition clock pin      2.821               1.175
clk_core, top SRAMs                3.162 to 3.356      1.323 to 1.382
clk_host, registers                0.682 to 0.704      0.275 to 0.284
=================================  ==================  ==================

The clk_core skew over the registers of both levels is 0.106 ns at the slow
corner and 0.117 ns at the fast corner, inside the tree's target of 0.15 ns.

10 Checks of the build
======================

``make handoff`` fails unless the following hold for both levels:

* every signal pin of the final DEF touches exactly one edge of the die, the
  DEF lists each pin once and as many pins as it declares, and the pins
  match the netlist's ports bit for bit, with their directions;
* each of the three models has exactly the ports of the pin order, with the
  same directions, and states the voltage and temperature of its corner;
* every clock-to-output arc is faster at the typical corner than at the slow
  one, and faster at the fast corner than at the typical one;
* no session reported an SDC object that does not exist or timing left open;
* every view is read back without an error, as the next table describes.

Each view is read once by the tool that the chip would read it with. The
following table lists the read-back sessions of each level.

===========  =======================  =========================================
Session      Tool                     Reads and checks
===========  =======================  =========================================
gds          KLayout (scripts/        LEVEL.gds: one top cell named LEVEL, the
             read_gds.py)             outline layer equal to the LEF's SIZE,
                                      shapes on Metal1 to TopMetal1, none on
                                      TopMetal2, pin shapes on every pin layer
                                      of the pin order and a label for every
                                      pin, and in the slice the partition's
                                      cell placed once and equal to
                                      unbrx_cancel.gds
abstract     layout tool (flow/       read_lef of LEVEL.lef and read_liberty
             read_handoff.tcl)        of the three models: a BLOCK macro, and
                                      the same signal pins in the LEF and in
                                      every model
netlist      layout tool (flow/       read_verilog and link_design of LEVEL.v
             read_handoff.tcl)        against the kit's LEF and Liberty and,
                                      in the slice, the partition's hand-off
                                      LEF and models; read_spef of every
                                      corner; read_upf; read_sdc -mode of
                                      every mode; a timing scene of each mode
                                      at the slow and fast corners and of the
                                      first mode at all three
===========  =======================  =========================================

The netlist session requires every loaded net to have parasitics in each
SPEF, every domain element of the UPF to be an instance of the netlist, as
many domains and isolations in the design as the file creates, and a clock
in every mode. The UPF is read with the layout tool's read_upf. Each
isolation's ``-elements`` list is not kept by read_upf, so those names are
not checked. The log of every session fails the read-back on an error, on a
missing SDC object, on open timing or on a SPEF net that the netlist names
otherwise. The netlist session prints the worst setup and hold slack of each
scene for reference only, because sign-off judges timing.

``make handoff-bad`` runs the checks on faulty inputs and passes only when
each of them fails. For the pin order and the models these are copies of
the partition's flow inputs: a DEF without job_busy, a DEF with job_busy
moved into the die, a slow view with job_busy renamed, and the slow view
given as the fast one. For the read-back they are copies of the partition's
hand-off views with one file spoiled: the typical model cut short, job_busy
renamed in the LEF, a netlist cell that no library holds, job_busy renamed
in the slow SPEF, job_busy renamed in the func SDC, the UPF domain given an
instance that does not exist and the GDS cut short. A copy of the slice's
GDS with the partition's cell emptied must fail as well.

HANDOFF_FROM selects the folder of the final layouts (build/flow by
default), HANDOFF the output folder (build/handoff) and HANDOFF_BAD the
folder of the faulty copies.

``make ir-flat`` repeats the slice's static VSS analysis with the
partition's own VSS network in place of the ideal joint that sign-off uses
(section 11). It reads the final databases of both levels and the IR-drop
and power reports of a finished sign-off. The partition's position and VSS
pins are taken from the slice's database, the entry points from the files
that the floorplan writes (power_sources.toml and its source files), and
the joint height from the strap nodes that sign-off's VSS current file
leaves unbalanced. The layout tool's networks are solved again with
ngspice, which must be on the PATH. The target fails unless every network
draws its level's reported power within 0.01%, ngspice matches the tool's
terminal voltages within 10 uV, the entries of every case carry its sinks
within 0.01 mA and sign-off's entries balance once the joint is counted.
Its last lines give the slice's VSS drop scaled to sign-off, and the drop
over both levels at peak and at 1.25 times peak. ``make ir-flat-bad`` runs
each of these checks once on a faulty input and fails unless every one of
them fails. IR_FLAT_SIGNOFF selects the sign-off folder (build/signoff by
default) and IR_FLAT_DIR the output folder (build/flow/ir_flat).

11 Known weaknesses and open items
==================================

The following points are open on the layout of run r42:

* The slice's IR-drop analysis takes the partition's abstract as one VSS
  terminal, joined at y 822.34 um to each of its 11 TopMetal1 VSS pins
  without resistance. One of those nodes lies in the VSS entry at
  (3,850.68, 824.04), so the joint acts as an ideal bus across the
  partition. No current file lists the joint, which is why the VSS entries
  of run r38 add up to 59.94 mA. Counted with the joint
  (``python3 scripts/source_current.py build/signoff/unbrx_slice/ir VSS
  --joint 822.34 15.68``, the second value being the partition's own
  current), they carry 105.40 mA against the 105.00 mA of 126.0 mW. The
  ideal bus also shortens the paths to that entry, so sign-off's VSS drop
  (0.825% in run r38) is too low. With the partition's own grid in place of
  the joint, the layout tool's network of both levels drops 1.346 times as
  much on VSS (``make ir-flat`` on the build of run r38). This puts the
  slice's VSS drop at 1.11% to 1.16% at peak against its 1.2% share, and at
  1.56% to 1.63% over both levels at 1.25 times peak against 2%. The estimate is a ratio taken
  from the layout tool's network, not a solution at sign-off's settings.
  The VSS straps must be sized from the flat currents of that analysis, not
  from sign-off's VSS figures.
* The partition's worst VDD_SW drop rose from 0.285% to 0.386% with the
  decap cells because of the way the sign-off solver cuts Metal1 into
  pieces. Where the right VDD finger of an sg13g2_decap_8 and the left VDD finger
  of the next cell in the row overlap by 5 nm across the rail, the solver
  drops the rail between the two fingers and joins their centres by a piece
  5 nm wide and 1.415 um long (about 38 ohm). At x 389.6 um in the rail at
  y 86.94 um, the rail's 29.8 uA loses 1.15 mV in that piece, and the rail
  east of it inherits the loss. The metal is a continuous 0.44 um rail, so
  the drop there is that of run r20 (3.37 mV). Overlaps of 10 nm between
  ordinary cells cause the same error, estimated at up to 0.9 mV in run r20.
* The top's cells and macros cover 54.8% of its core against the 52% of
  the specification, held to +-2 by the project's check (signoff/pending).
* A cancel job can start one sample off its burst in a few decodes beside a
  strong signal with symbols of its own, and up to a column early in a
  crowd of bursts that lie a tenth of a bin or more off their centres
  (verification document, section 6). Its residue then feeds the rescans.
* The duplicate filter holds 64 frames, so below the live FFT's pace a copy
  found after 64 other frames is sent again, against the rule of 256
  columns (interface datasheet, 7.5, ``make check-dedup-window``, which
  fails, and signoff/pending). Holding every frame of 256 columns needs
  about 224 entries, some 7,400 flops, while the top has 245 logic cells
  left under sign-off's size limit and every SRAM is in use.
* In one of 24 crowd draws a rescan sent another burst's frame as a frame
  of the cancelled burst's bin, 60 bins away, which the duplicate filter
  does not match (verification document, section 6). The cause is not
  established.
* A frame whose job is to be queued waits for a free queue slot (interface
  datasheet, 8.4). While the partition is held in reset without a power
  request the queue does not drain, so the burst engine and then ingest
  wait. The partition should be held in reset only with pwr_req high.
* The currents are static averages at the workload's power. Peak current,
  the dynamic drop that the decap cells are meant to hold, the inrush of
  VDD_SW at power-up and the ramp of the board's switch have not been
  analysed.
* The GDS holds no fill. The kit's density deck (run_drc.py
  --density_only, 50 minutes with four threads) on the slice's hand-off GDS
  of run r38 gives Activ 30.0% against a minimum of 35%, Metal1 to Metal5
  15.4% to 25.5% against 35%, TopMetal1 5.4% against 25% and TopMetal2 0%
  against 25%, with 236 local windows of Metal1 to Metal5 under their
  minimum (240 on the GDS of run r35). GatPoly (23.4%) meets its 15%. The chip's fill must
  bring every layer of the slice's area to its minimum.
* Since eco/0006 the noise floor settles two to four times more slowly when
  it starts far below the noise: 131 columns (1.3 s) from the reset floor
  of 64 on noise of sigma 5, and 137 columns after a noise rise of 12 dB,
  against 46 and 47 before (doc/plan.rst, section 15). Frames can be
  missed while it settles. The host should preset the floor near the
  expected noise level with configuration opcode 2 after every core reset.
* Since eco/0006 a steady carrier that spreads over two bins is no longer
  learned into the floor and holds a search candidate for as long as it
  lasts, and a burst two bins beside a carrier or an older burst can be
  captured by the older track (14 of 400 such bursts lost that decoded
  before, plan section 15).
* The scan chain order is not a hand-off view, and no test patterns exist.
  Only the shift of every chain is simulated.
* Operation after a BIST run without a core reset has not been simulated.
* The stock OpenROAD 26Q2 rejects both UPF files at ``upf_version``, and it
  has no commands for supply ports, supply nets or power states either. The
  files are read back with the layout tool.
* The Liberty models leave out the clock-crossing bounds and the arcs of
  scan_out[24:21] (section 3), and the SDC files apply only to the flat
  netlist (section 4.4).
* In run r12, 13 leaf buffers of the clk_core tree drive nets without a load.
  Their nets carry no parasitics in the slice's SPEF, which the read-back
  reports and accepts.
