.. ============================================================================
.. plan.rst : slice specification, floorplan and clocking
.. ============================================================================

=====================================
Yellowfin-UNBRX slice specification
=====================================

1 Design
========

The slice covers 12.8 kHz of a random-frequency DBPSK uplink at 100 b/s. It
stores the last 2.56 s of 16-bit complex samples in a sample ring, turns every
128 samples into one waterfall column of 128 bins of 100 Hz, finds bursts as
tracks of bins above a running noise floor, and decodes each closed track. A
decoded burst is then regenerated, subtracted from the ring and transformed
again, so that search can find weaker bursts under it. Four receiver chips of
the base station carry 16 identical slices.

A frame is a 16-bit sync word, a length byte L (1 to 16), L payload bytes and
a CRC-16, so 48 to 168 bits, sent as one more DBPSK symbol than bits. One
symbol lasts 128 samples (one column), so a frame lasts 0.49 to 1.69 s and
covers up to N+2 columns, because it starts anywhere inside a column.

clk_core runs at 102.4 MHz, which is 8,000 cycles a sample at 12.8 kS/s. Tests
may feed one sample a cycle, and every budget below is stated for that
fastest feed. The ports, records, configuration and arithmetic are given in
the interface datasheet.

2 Units
=======

The slice contains the following units. The estimate is the plan's figure
before any RTL existed; the synthesized count is each unit alone at the slow
corner before scan (run r01 in runs/).

==============  ========  ====================================================  ========  ===========
Unit            Domain    Function                                              Estimate  Synthesized
==============  ========  ====================================================  ========  ===========
ingest          VDD       AXI4-Stream slave, configuration beats, packing       600       975
ring_ctrl       VDD       8 bank ports, arbiters, bank-side registers, return   2,700     5,149
                          mux, overwrite guard
live_fft        VDD       128-point FFT, one butterfly, log power, writes       5,500     14,780
wf_ctrl         VDD       4 bank ports and arbiter, column and status readback  1,200     4,925
track_search    VDD       noise floor, SEARCH_LANES bins a cycle, linking       6,000     10,011
burst_engine    VDD       mixer, decimator, PLL, demodulator, frame sync, CRC,  4,500     18,700
                          duplicate filter, job queue
host_if         VDD       record arbiter, asynchronous frame FIFO, m_axis       1,000     2,632
pwr_ctrl        VDD       handshake, job issue and progress, column counter,    900       2,431
                          partition clock gate
mbist           VDD       two March C- controllers                              800       254
unbrx_cancel    VDD_SW    regenerator with re-tracking, subtract, recompute     11,500    18,052
                          FFT, log power, waterfall rewrite
==============  ========  ====================================================  ========  ===========

The estimates could not be met without cutting function, because the flops
that the function needs already exceed several of them (the 128 noise floors
and the 32-entry candidate table alone are 3,357 flops). SEARCH_LANES is 8,
the value of the accepted range (8 to 32) that brings the count closest to the
planned size. The planned size is therefore corrected: about 78,000 standard
cells at the top level and 20,000 in the partition after placement and repair
(fill, tap and decap cells not counted), of which a fifth are switched.

3 Memories
==========

Every SRAM is an IHP macro behind a wrapper, with A_DLY tied high. Each macro
has its own BIST comparator beside it.

=================  ================================  ===================================
Instance           Macro                             Content
=================  ================================  ===================================
ring bank 0 to 7   RM_IHPSG13_1P_1024x64_c2_bm_bist  4 samples a word, column c in bank
                                                     c/32 at words 32(c mod 32) + w
waterfall 0 to 3   RM_IHPSG13_1P_1024x64_c2_bm_bist  8 bins a word, group g of column c
                                                     in bank g mod 4 at word 4c + g/4
live FFT buffer    RM_IHPSG13_1P_64x64_c2_bm_bist    2 points a word, in place
cancel buffer 0,1  RM_IHPSG13_1P_64x64_c2_bm_bist    2 points a word, ping-pong
=================  ================================  ===================================

Both stores are circular over 256 columns. The 1024x64 macro gives read data
7.3 ns after its clock at the slow corner, so every read is captured in a
register at the macro pins with no logic in front.

4 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other. Scan shift runs both at 25 MHz.

==========  =============  ===========  =======================================
Clock       Port (edge)    Period       Use
==========  =============  ===========  =======================================
clk_core    west           9.765625 ns  everything but the host side
clk_host    east           20 ns        frame FIFO read side and m_axis
shift       both           40 ns        scan shift of every chain
==========  =============  ===========  =======================================

The partition clock is clk_core behind a clock gate in pwr_ctrl. Crossings
between the clocks pass two-stage synchronizers or the Gray-coded FIFO
pointers, and are bounded by one clk_core period with no hold check. The
reset rules and minimum lengths are given in the interface datasheet.

Sign-off uses four modes, named alike in every SDC and limits file.

==========  =================  ==============================================
Mode        Clocks             Case analysis
==========  =================  ==============================================
func        102.4 and 50 MHz   test_mode 0, scan_en 0, pwr_iso_en timed
func_swoff  102.4 and 50 MHz   test_mode 0, scan_en 0, pwr_iso_en 1
shift       25 MHz on both     test_mode 1, scan_en 1
capture     102.4 and 50 MHz   test_mode 1, scan_en 0
==========  =================  ==============================================

pwr_iso_en is given its port budget in func instead of a constant, so that the
paths from the port through every clamp to the always-on registers are timed.
A clamp that switched after part of a write request would otherwise write a
residual word to a wrong address.

5 Port budgets
==============

Budgets count from the mean clock arrival at the port registers. Every input
is driven by sg13g2_buf_4 and every output loads 10 fF.

=================  =====  ==========  ====================================
Group              Edge   Clock       Budget outside the slice
=================  =====  ==========  ====================================
s_axis_*           west   clk_core    45% (4.39 ns)
m_axis_*           east   clk_host    40% (8.0 ns)
pwr_*              east   clk_core    50% (4.88 ns)
test, scan, mbist  east   clk_core    50%, and 50% of 40 ns in shift
rst_core_n         west   async       9.765625 ns bound
rst_host_n         east   async       9.765625 ns bound
=================  =====  ==========  ====================================

The partition's ports are budgeted at half the period outside it on each
side. An input leaves an always-on register and crosses up to 3 mm of
channel (about 3.4 ns); an output passes a clamp and the same channel.

6 Ring read to write-back
=========================

The subtract reads a ring word, subtracts four regenerated samples and writes
the word back, 7 cycles from the edge at which the bank samples the read to
the edge at which it samples the write.

====  =====================================================  ========
Edge  Register                                               Domain
====  =====================================================  ========
-2    partition read request, then clamp                     VDD_SW
-1    bank-side request register                             VDD
0     bank samples the read                                  VDD
1     read capture at the macro pins                         VDD
2     return mux register at the partition edge              VDD
3     partition input register                               VDD_SW
4     subtract result                                        VDD_SW
5     partition write register, then clamp                   VDD_SW
6     bank-side write register                               VDD
7     bank samples the write                                 VDD
====  =====================================================  ========

Reads fall on even and writes on odd edges, so one bank alternates read and
write with no bubble, and the latency must stay odd. A lease covers one
column (32 reads and 32 writes in 71 cycles). At the slow corner the macro
read takes about 8.3 of the 9.77 ns and each 3 mm leg about 3.4 ns, so no stage
has room for more logic.

7 Throughput
============

One cancelled column is counted from its lease request to its last waterfall
write, against the 850-cycle target.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
lease grant behind one ingest write and one live FFT read    40
subtract, 32 words with 7 cycles of latency                  71
recompute FFT, 6 radix-2 stages of 64 butterflies            432
last stage into log power, 16 waterfall writes               110
total                                                        653
===========================================================  ======

The live FFT must finish a column in 640 cycles, because it sets the fastest
feed: load 64, three radix-4 passes of 128 buffer cycles, the radix-2 pass
into log power 64, drain about 32 and a lease wait of 71 give 615. Search
takes about 128/SEARCH_LANES cycles a column plus its linking, and the burst
engine mixes one sample a cycle (6,272 cycles for a 48-bit frame).

The power-cycling simulation fits in 50,000 cycles. A 48-bit frame with two
lead-in columns (53 columns) is fed in about 34,000 cycles and decoded in
6,300. VDD_SW goes off after two cancelled columns and the drained third
(2,000 cycles), stays off for 2,000 and powers up in about 100. Cancellation
resumes near cycle 44,400 and two more columns complete by about 45,800.

8 Power domains
===============

VDD feeds the always-on logic, all twelve 1024x64 macros and the live FFT
buffer. VDD_SW feeds unbrx_cancel alone. VSS is shared and joined in metal.
Clamps are AND or OR gates in the always-on logic at the partition edge: every
output clamps to 0 but the two BIST fail flags, which clamp to 1 so that a
switched-off buffer reads as failed. The partition's chain outputs are also
held low outside test mode, so pwr_iso_en has no path to the scan outputs in
the functional modes. Inputs are not clamped. Every partition
output comes from a register with reset, and the partition clock runs while
the domain reset is asserted, so no unknown reaches a clamp when the clamps
open. The UPF in upf/ describes both domains.

The static IR-drop limit is 2% at 1.25 times peak power, which is 1.6% at
peak. It is shared as 1.2% for the slice's own grid and 0.4% for the
partition, because the drops of the levels add.

9 Test
======

Scan flops replace every flop after the floorplan, and chains are stitched by
placement. Chains never mix clocks or power domains, and none is longer than
800 flops. Shift at 25 MHz leaves 20 ns for each chain's port paths.

=========  ===========  ==========  ==============================
Chains     Clock        Domain      Ports
=========  ===========  ==========  ==============================
0 to 17    clk_core     VDD         scan_in[17:0], scan_out[17:0]
18         clk_host     VDD         scan_in[18], scan_out[18]
19 to 22   clk_core     VDD_SW      scan_in[22:19], scan_out[22:19]
=========  ===========  ==========  ==============================

The always-on logic holds about 13,300 flops after synthesis, so 18 chains of
at most 800 are needed on clk_core, with room for about 1,100 more flops.

Clock gates take scan_en or test_mode on their test pin, and resets are taken
from the port when test_mode is 1. Memory BIST broadcasts one March C- to all
macros of a shape, with a comparator and a fail flag for each macro (section
10 of the interface datasheet). This applies to memories the idea that
"Test Time Minimization for Hybrid BIST with Test Pattern Broadcasting"
describes for cores in its Hybrid BIST Architecture Overview: one generator
feeds every unit of a kind at once.

10 Floorplan
============

The outline is 4:1 with the long axis east-west. Utilization counts standard
cells and macros over the core. The macros take 12 x 784.48 x 336.46 um plus
3 x 784.48 x 64.36 um, 3.32 mm2, and the cells about 1.08 mm2 after scan,
clock tree and repair, so 52% gives a core of about 8.46 mm2, 5,816 x 1,454
um. Dimensions below are in um.

=============  ================  ==================================================
Region         Place             Content
=============  ================  ==================================================
north strip    top 336           ring 0, ring 1, waterfall 0, waterfall 1, ring 2,
                                 ring 3 from west to east, pins facing south
south strip    bottom 336        ring 4, ring 5, waterfall 2, waterfall 3, ring 6,
                                 ring 7, mirrored, pins facing north
west band      x below 1,450     ingest, live FFT and its buffer
middle band    x 1,450 to 4,360  unbrx_cancel (about 2,400 x 350) in the middle,
                                 always-on channels above and below it
east band      x above 4,360     track search, burst engine, host_if, pwr_ctrl,
                                 mbist, test
=============  ================  ==================================================

Macros stand 40 um apart with no logic in the gaps. Signals use Metal1 to
Metal5, and the grid Metal5 and TopMetal1. TopMetal2 belongs to the chip,
which drops the supply through north-south TopMetal2 straps: six along the
long axis carrying VDD and VSS alternately, and four over the middle half
carrying VDD_SW. The slice's TopMetal1 straps are fed where those straps
cross them, and those crossings are the sources of the IR-drop analysis.
Metal5 stripes run east-west across the macros' Metal4 supply pins. clk_core
enters at the middle of the west edge and drives a balanced trunk.

11 Sign-off levels
==================

Level unbrx_slice is the top (module unbrx_slice) and level unbrx_cancel the
partition. Each has its own sign-off configuration in signoff/, which
includes its locked limits. The testbench prints
``FIGURE cancel_column_cycles N`` in every run that cancels, and the limits
hold the largest to 850.

12 RTL freeze
=============

The RTL is frozen at commit 6a64612, the last commit that changed rtl/.
Later RTL changes need a reason from a sign-off report, a review or a
failing test, and come as patches in eco/ on the frozen design.

The following table gives the standard-cell area after routing (without
fill cells) of the layout of commit 5846e41 (run r12), and the core and die
that 52% utilization gives. Utilization counts standard cells and macros
over the core, and at the top the partition counts as a macro of its full
outline. The die adds a margin of 7.56 um on every side of the core.

==========================  ==============  ==============
Figure                      unbrx_slice     unbrx_cancel
==========================  ==============  ==============
standard cells              87,610          21,036
standard-cell area          1,567,520 um2   306,877 um2
macro area                  4,045,732 um2   100,978 um2
core at 52%                 10,794,715 um2  784,337 um2
core at 4:1 (top)           6,571 x 1,643   set by the band
die at 4:1 (top)            6,586 x 1,658   set by the band
die area at 52%             10.92 mm2       n/a
layout of r12, core         6,588 x 1,648   2,592 x 302.4
layout of r12, die          6,603 x 1,663   2,607 x 317.5
layout of r12, utilization  51.7%           52.0%
==========================  ==============  ==============

The top's outline follows from the measured growth of 1.45 from synthesis
to the routed layout (scan flops, clock tree, repair with its margins), in
place of the 1.25 that section 10 planned. The die at 52% and 4:1,
10.92 mm2, is the outline proposed as the goal on die_area_um2; the layout
of r12 is 0.6% larger (10.98 mm2) because the floorplan sizes the core from
the synthesized area times the growth. The partition's outline follows the
slice's width (section 10), so it is not sized at 4:1.
