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

The partition clock is clk_core behind a clock gate in pwr_ctrl. The banks
of the duplicate filter take clk_core behind a gate of their own, which runs
only while a check or a write needs them, and so do the burst engine's 16
earlier samples of the start refinement, only while they are stored or read.
All three gates take scan_en on their test pin. Crossings
between the clocks pass two-stage synchronizers or the Gray-coded FIFO
pointers, and are bounded by one clk_core period with no hold check. A reset
reaches the other clock only as data through such a synchronizer, so every
clear pin is driven by its own clock's reset port or registers of its own
clock (make check-resets). The reset rules and minimum lengths are given in
the interface datasheet.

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
residual word to a wrong address. For the same reason pwr_sw_rst_n, a clk_core
input, is sampled by a register before it reaches the partition's reset, and
the partition's ring and waterfall requests are not taken from that edge until
the partition is out of reset.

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

The power-cycling simulation fits in 50,000 cycles. A lone 48-bit frame of
amplitude 20, fed one sample every five cycles, reaches the host port
13,201 to 13,222 cycles after the last sample of the column that follows
it, of which 1,178 or 1,179 refine the first sample over the sync word
(make check-decode-time, eight noise draws). VDD_SW goes off after two
cancelled columns and the drained third (2,000 cycles), stays off for 2,000
and powers up in about 100. In run r42, on the final netlists, cancellation
resumes at cycle 44,870 and the simulation ends at cycle 46,908.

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
0 to 20    clk_core     VDD         scan_in[20:0], scan_out[20:0]
21 to 24   clk_core     VDD_SW      scan_in[24:21], scan_out[24:21]
25         clk_host     VDD         scan_in[25], scan_out[25]
=========  ===========  ==========  ==============================

The always-on logic holds about 15,880 clk_core flops after synthesis, so 21
chains of at most 800 are needed, with room for about 900 more flops. A chain
closes once it reaches its share of the flops, and runs of flops that feed
only one another (up to 32) are never split, so a chain can exceed the share
by up to 31.

Clock gates take scan_en or test_mode on their test pin, and resets are taken
from the port when test_mode is 1. Memory BIST broadcasts one March C- to all
macros of a shape, with a comparator and a fail flag for each macro (section
10 of the interface datasheet). No run may report a macro that it did not
test as passing. The comparators of the cancel buffers sit in the partition
and are held clear by its reset, so the always-on controller records whether
the partition was in reset at any time during a run and then sets both of
their flags. This applies to memories the idea that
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

The tree is built on placement estimates, where its 1,680 register leaves
lie within about 0.13 ns, and the routes round the partition and the macro
strips then spread them to about 0.35 ns. The routed top therefore brings
every register leaf within 0.08 ns of the latest, by the size of the leaf
buffer and by buffers ahead of it, in three routed rounds. The partition
counts as one leaf, its pin plus the latency from its pin to the mean of
its registers, and is aimed at the latest end of the window, because the
flat timing of both levels, with its derates, reads that latency about
0.06 ns shorter than the view gives it. The SRAMs and the partition's pin are clocked early on
purpose and are not balanced against the registers. The tree is held to
0.15 ns of skew over the registers of both levels at both corners.

The chip feeds each of VDD and VSS at three TopMetal1 straps, 2,196 um
apart, and the slice's own TopMetal1 straps of a net stand 244 um apart
between them. Current therefore crosses up to 1,098 um east-west to the
unfed straps, and the core grid carries it on Metal5 straps joined to every
TopMetal1 strap that they cross. With a peak current I of about 73 mA on
VDD spread evenly over the core width W of 6,588 um and n straps of width w
on Metal5 (0.103 ohm a square), the drop at the middle between two feeds is

    V = (I / (W n)) (0.103 / w) L^2 / 2,  with L = 1,098 um.

The following table gives the drop of the mesh alone for the straps that
fit the rows. The core holds 432 rows of 3.78 um, and a strap lies on a
rail of its own net, so that it clears the other net's via stacks.

===========================  ============  ============  =================
Straps of one net            w (um)        n             V (mV, % of VDD)
===========================  ============  ============  =================
every 28 rows (105.84 um)    3             15            15.3, 1.27%
every 14 rows (52.92 um)     3             31            7.4, 0.62%
every 14 rows (52.92 um)     4             31            5.5, 0.46%
every 10 rows (37.8 um)      3             43            5.3, 0.44%
===========================  ============  ============  =================

Straps of 3 um every 14 rows are used. The rails and the TopMetal1 straps
carry part of the current as well, and the two nets' straps take about 13%
of the Metal5 tracks, which the channels need for their east-west routes.
The straps stop 5 um short of every macro and of the partition, whose own
grid holds Metal5, and each crossing with a TopMetal1 strap has two rows of
six TopVia1 cuts beside the rail's own stack. The VDD straps of TopMetal1
cross the partition, so the middle band is fed from the strap over its
middle as well.

Decap cells take part of the free rows once the routed repair is done. At
the workload's power the slice's VDD switches about 680 pF in each cycle
(100 mW / ((1.2 V)^2 x 102.4 MHz)) and the partition's VDD_SW about 128 pF,
and each level holds that much decap. A cell counts the oxide of its gates
at about 17 fF/um2, 48 fF for sg13g2_decap_8 and 24 fF for sg13g2_decap_4.
The flow's drop map from the supply entry points places them, so they
gather where the static drop is largest. Inserted ahead of detailed routing
they took the free sites beside the critical cells, and the routed repair
could no longer place its buffers.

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
failing test, and come as patches in eco/ on the frozen design. make
applies those that eco/series lists to a copy (build/eco/rtl), which the
flow, the checks and sign-off read. The following table lists them.

==========================================  ===========  ===========================================
Patch                                       Level        Reason
==========================================  ===========  ===========================================
0001-bist-untested-switched-buffers         top          bench run +test=mbist: a BIST run during a
                                                         domain reset reported the cancel buffers
                                                         as passed
0002-burst-engine-reacquire                 top          make check-hidden: a rescan window that
                                                         starts on residue was never decoded
0003-cancel-regen-clamp (not applied)       partition    sample wrap at an amplitude that the ring
                                                         cannot hold (section 14)
0004-bist-stopped-partition-clock           top          bench run +test=mbist: a BIST run with the
                                                         partition clock stopped reported the
                                                         cancel buffers as passed
0005-burst-engine-acquisition-gate          top          make check-late: a track opened on the far
                                                         side of its burst with a peak of 192 was
                                                         never acquired (section 15)
0006-search-floor-beside-detection          top          make check-late: a frame starting 96
                                                         samples into a column was never tracked,
                                                         because the floor beside it learned its
                                                         skirt (section 15)
0007-partition-reset-from-synchronizer      top          bench runs power and resets: a job issued
                                                         after a domain reset reached a partition
                                                         still in reset and hung; make
                                                         check-resets: pwr_sw_rst_n cleared the
                                                         partition's requests part way through a
                                                         cycle; bench run mbist: an assertion of
                                                         the partition failed under early clamps
0008-burst-timing-frame-windows             top          bench runs workload and config: a cancel
                                                         job started one sample before its burst,
                                                         so its rewritten columns held a pulse at
                                                         every phase flip
0009-job-holds-from-first-column            top          bench runs overlap and longoff: a rescan
                                                         read ring columns that newer samples had
                                                         replaced and sent a frame again
0010-dedup-256-columns                      top          bench run collision: a copy decoded after
                                                         eight other frames was sent again
0011-search-opens-by-power                  top          bench run midcol: with 31 entries held, a
                                                         weak detection in a lower bin took the
                                                         last entry and a frame was lost
0012-fifo-reset-in-step                     top          make check-resets, make check-fifo-reset:
                                                         a reset of one side cleared the other
                                                         side's FIFO half part way through a cycle
0013-scan-port-for-nineteenth-chain         top          make check-placed: with the flops of
                                                         eco/0007 to eco/0012, 18 clk_core chains
                                                         held up to 833 flops, over 800
0014-job-queue-late-push                    top          a case of twelve bursts at one start: a
                                                         job whose start lay before its track was
                                                         queued after its column had been replaced
                                                         and completed
0015-burst-start-from-symbol-edges          top          bench run config (start_pair, start_six,
                                                         start_beside): bursts that start together
                                                         a few bins apart shifted each other's
                                                         first sample by 1 to 3 samples
0016-link-hands-live-tracks-first           top          bench run midcol (handover): closed rescan
                                                         tracks were handed over ahead of waiting
                                                         live tracks, so frames came at pass 1 or
                                                         were lost (review case S17)
0017-dedup-holds-more-frames                top          bench run collision (dedup_span): a rescan
                                                         sent frames again that were sent 41 to 48
                                                         frames earlier
0018-job-queue-wait                         top          bench run midcol (handover): 6 of 16 jobs
                                                         of a crowd were dropped at the full queue
0019-scan-ports-for-more-chains             top          eco/0015 to eco/0018 bring the always-on
                                                         clk_core flops to about 15,880, over 19
                                                         chains of 800
0020-burst-start-in-band                    top          bench run config (start_strong,
                                                         start_spread): a DBPSK signal three bins
                                                         away at 2.5 times a burst's amplitude
                                                         moved its job's first sample by up to 11
                                                         samples (review case S11)
0021-dedup-clock-gate                       top          sign-off ir of run r40: the duplicate
                                                         filter's banks shifted in every cycle and
                                                         took the top's VDD drop to 1.336%
0022-burst-start-header-products            top          bench run config (start_header): six
                                                         bursts on bin centres that start
                                                         together moved each other's first sample
                                                         over the common sync word, and jobs that
                                                         started a column early were dropped
                                                         (review case S11)
==========================================  ===========  ===========================================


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
10.92 mm2, is the goal on die_area_um2 in the locked limits. The layout of
r12 was 0.6% larger (10.98 mm2), so the floorplan now fixes the top's core
at 6,588 x 1,632.96 um, a die of 6,603.36 x 1,648.08 um (10.88 mm2). The partition's outline follows the
slice's width (section 10), so it is not sized at 4:1.

13 Cancellation
===============

A weaker burst within a bin of a decoded one is recovered only when it lies
inside the columns of the stronger burst's cancel job. The rescan reads those
columns alone, and the burst engine decodes a track only from one column
before its first to one column after its last. A frame is therefore lost when
its CRC, or any sync bit after the first three, falls outside the job
(interface datasheet, section 7.5). At 2 bins, search sees a
burst 6 dB under directly (pass 0 in every seed), while at 14 and 18 dB
under, half or more of those found need the rescan. Inside the job the
limits are the power ratio, at which the weak burst nears the noise, and
the slice's tracking loops, which settle in a few hertz. They leave the
strong burst's residue in its own bin while it drifts, and neither slice
run with the weak burst 0.1 bin (10 Hz) away recovered it.

The following table gives the decoded frames of a 48-bit frame under a
168-bit frame with warm-up drift (the collision case). Spacing is counted
from the strong burst's settled frequency. The model columns come from
``python3 model/sweep_hidden.py`` (seeds 1000 to 1005, six a point) with the
ideal canceller (true parameters) and with the model's re-tracked canceller.
The slice column comes from the testbench run ``+test=collision`` on cases
written from the same points, with the testbench's drain lengthened to
300,000 quiet cycles, and from collision seeds 303 to 322 for the 0.32 to
0.42 bin row.

===========  =======  ==============  =========  ==========  ====================
Inside job   Ratio    Spacing (bins)  Ideal      Re-tracked  Slice
===========  =======  ==============  =========  ==========  ====================
all          6 dB     0.1 to 1        36 of 36   33 of 36    1 of 2 at 0.4
all          10 dB    0.1             6 of 6     6 of 6      0 of 2
all          10 dB    0.32 to 0.42    20 of 20   15 of 20    8 of 20
all          10 dB    0.2 to 1        30 of 30   27 of 30    2 of 4 at 0.6 and 1
all          14 dB    0.1 to 1        36 of 36   31 of 36    0 of 2 at 0.4
all          18 dB    0.1 to 0.4      18 of 24   3 of 24     not run
all          18 dB    0.6 to 1        9 of 12    9 of 12     not run
80%, 50%     6-18 dB  0.1 to 1        0 of 288   0 of 288    0 of 2 (50%, 10 dB)
20%          6-18 dB  0.1 to 1        0 of 144   0 of 144    not run
===========  =======  ==============  =========  ==========  ====================

A hidden burst is therefore recovered with margin in the model from 6 to
14 dB under and from 0.1 to 1 bin away, when it lies inside the job. The
slice recovers 8 of 20 at 10 dB and 0.32 to 0.42 bin. Of its 12 misses,
five are tracks that start on the residue and which the burst engine
acquires on their first 24 columns only, a defect that
eco/0002-burst-engine-reacquire.patch removes (13 of 20 with it), and seven
are residue that breaks the weak burst's track or outweighs it at
acquisition.

14 Cancellation engine
======================

This section gives the regenerator, its tracking loops and the subtract of
unbrx_cancel bit for bit, as the frozen RTL implements them
(cancel_regen.sv, cancel_track.sv, nco_sincos.sv, cancel_subtract.sv, and
the column sequencing of pwr_job.sv). The recompute FFT and its log power
are those of the interface datasheet, section 7.1. model/cancel_exact.py
follows this section and is the reference of the bench (verification,
section 3.5). Numbers are two's complement where signed; ``>>`` is an
arithmetic shift (a floor division by a power of two) and every state
wraps modulo 2^width unless a clamp is given.

14.1 Columns of a job
---------------------

A cancel job carries the start column c0, the first sample s (0 to 127) of
the reference symbol in c0, the symbol count N = 8L + 41, the symbol states
b(0) to b(N-1) (b(0) the reference symbol, 1 for an inverted carrier), the
increment W and phase P at the reference symbol's first sample (16 bits,
2^16 a turn a sample) and the amplitude A (12 bits, 16 a unit of sample
amplitude). The job has K = N + (1 if s > 0) columns, c0 to c0 + K - 1.
Before the first column pwr_ctrl steps the phase back to sample 0 of c0,
P0 = (P - s W) mod 2^16. The next table lists the inputs of column k.

=================  =============  ==============  ==============
Column k           Mask           Sign below s    Sign from s
=================  =============  ==============  ==============
0                  s to 127       0 (masked)      b(0)
1 to K-2           0 to 127       b(k-1)          b(k)
K-1, s > 0         0 to s-1       b(K-2)          0 (masked)
K-1, s = 0         0 to 127       none            b(K-1)
=================  =============  ==============  ==============

Sample n (0 to 127) of a column takes the sign below s when n < s and the
sign from s otherwise. Column 0 starts from (P0, W, A); every later column
starts from the state that the previous column returned (14.7).

14.2 Carrier table
------------------

The carrier of a 16-bit phase t is read from a quarter-wave table of 257
entries, T(n) = round(2047 sin(2 pi n / 1024)) for n = 0 to 256. With q =
t[15:14] and o = t[13:6] (t[5:0] are not used), the cosine C and sine S
(12 bits signed) are as the next table gives.

======  ============  ============
q       C             S
======  ============  ============
0       T(256 - o)    T(o)
1       -T(o)         T(256 - o)
2       -T(256 - o)   -T(o)
3       T(o)          -T(256 - o)
======  ============  ============

14.3 State and word widths
--------------------------

A column is worked in 32 words of four samples, sample n = 4k + j of word k
(j = 0 to 3). The next table lists the state and the quantities of a word.

==========  ======  ===============================  ===================================
Name        Bits    Format                           Meaning
==========  ======  ===============================  ===================================
F(k)        24      unsigned, 16.8                   phase at sample 4k
D(k)        24      unsigned, 16.8                   increment a sample in word k
G(k)        16      unsigned, 256 a unit             amplitude after k detector updates
C9, S9      9       signed, 256 a unit               signed carrier of a sample
a           12      unsigned, 16 a unit              amplitude of the regenerator
x           9       signed                           regenerated sample, I and Q
u           8       signed, 128 a unit               unit reference of the detector
R(k), I(k)  18      signed                           detector sums of word k
e(k)        21      signed                           amplitude error
p(k), f(k)  24      signed                           phase and increment corrections
==========  ======  ===============================  ===================================

A column starts with F(0) = P' x 2^8, D(0) = W' x 2^8 and G(0) = A' x 2^4,
where (P', W', A') is its starting state.

14.4 Regeneration and subtract
------------------------------

Sample n = 4k + j has the phase t = (F(k) + j D(k))[23:8] and the carrier
(C, S) of t (14.2). With sg = 1 when the sample's sign (14.1) is 1, the
carrier is cut to 9 bits and the sign applied as a ones' complement:

- C9 = C >> 3 when sg = 0, and -(C >> 3) - 1 when sg = 1; S9 alike;
- a = G(max(0, k - 3))[15:4];
- x_I = ((C9 a + sg a + 2048) >> 12) mod 2^9, read as 9 bits signed, and
  x_Q alike with S9.

The added sg a completes the negation, so x = round(A cos) with the symbol's
sign. A ring sample y = (y_I, y_Q) inside the column's mask is replaced by
(sat(y_I - x_I), sat(y_Q - x_Q)), where sat limits to -128 to 127. A
sample outside the mask is written back unchanged.

14.5 Detectors
--------------

The detector of word k takes its samples j = 0 and 2, and only those inside
the mask, m(k) of them (0 to 2). Each takes the unit reference u_c = C9 >>
1 and u_s = S9 >> 1 of its own sample (so the sign is applied) and the ring
sample y as read, before the subtract:

- R(k) = sum of (y_I u_c + y_Q u_s), I(k) = sum of (y_Q u_c - y_I u_s);
- e(k) = 2 R(k) - m(k) G(k) + 128;
- G(k+1) = G(k) + (e(k) >> 8), limited to 0 to 65535;
- o(k) = 0 when G(k) < 32, else the position of the leading one of G(k)
  less 4 (1 to 11);
- p(k) = (I(k) x 2^10) >> o(k), limited to -(2^22 - 1) to 2^22 - 1;
- f(k) = p(k) >> 9.

A word with m(k) = 0 gives e(k) = 128 and no change of G, and p(k) = f(k) =
0. The normalization by o(k) keeps the loop gain within a factor of two of
its design value at every burst level.

14.6 Update order
-----------------

The corrections of a word reach the phase and increment seven words later,
and its amplitude update reaches the next word's detector and the
regenerator four words later (14.4):

- F(k) = F(k-1) + 4 D(k-1) + p(k-7), for k = 1 to 31;
- D(k) = D(k-1) + f(k-7), for k = 1 to 31;

with p(i) = f(i) = 0 for i < 0. The sums are taken modulo 2^24. The
delays follow from the pipeline: a word takes two cycles, and its
correction is ready eleven cycles after its first step, in the second step
of word k + 5, and is added at the second step of word k + 6.

14.7 Returned state
-------------------

At the end of a column every pending correction has been added:

- F_end = F(31) + 4 D(31) + p(25) + p(26) + ... + p(31);
- D_end = D(31) + f(25) + f(26) + ... + f(31);

and the column returns P' = F_end[23:8] (truncated), W' = (D_end +
128)[23:8] (rounded) and A' = G(32)[15:4] (truncated), which pwr_ctrl
carries into the next column of the job and through a power-down.

14.8 Deviations from the datasheet
----------------------------------

The datasheet (section 7.6) describes the burst as A e^(j(phi + omega t))
times the symbol sign. The RTL departs from it in one corner: when a >=
4,088 (an amplitude of 255.5 or more) and the carrier is at -2047 with the
sign 1, C9 a + a + 2048 reaches 2^20 and x wraps from +256 to -256. The
8-bit ring holds no burst above 181 (127 on both components), so the
amplitude loop settles below a = 2,896, and a descriptor amplitude of 4,095
comes only from the burst engine's overflow clamp. The defect is therefore
latent. eco/0003-cancel-regen-clamp.patch saturates x at 255, and it is not
in eco/series, because it would rebuild the partition's layout for a case
that the ring cannot hold.

15 Start offset
===============

A frame that starts on a column boundary is decoded in every case measured.
Elsewhere a column holds the end of one symbol and the start of the next,
and a phase flip between them spreads the burst over its own bin and the
bin beside it. The bin beside a burst 0.15 bin or more off a bin centre then
carries the burst's skirt. While that bin updated its noise floor whenever
it was not detected itself, its floor came within the threshold of the
skirt over some tens of columns. A column whose flip moved the peak into
that bin then held no detection, because the bin was below its floor plus
threshold and its neighbour was no local maximum. The candidate closed, so
the track was shorter than 40 columns and was discarded, or it ended before
the frame and the CRC failed. The loss was worst where a column holds a
quarter and three quarters of two symbols (32 and 96 samples), and grew with
the distance from the bin centre. The reference model lost the same frames,
because its search is the slice's bit for bit. Since
eco/0006-search-floor-beside-detection.patch a bin keeps its floor when
either neighbour is detected, as the detected bin does (interface
datasheet, 7.3), and these frames are tracked.

The rule has a cost on noise alone. While the floor lies far below the
noise, many bins are detected in every column, and their neighbours keep
their floors as well, so fewer bins learn in each column. The next table
gives the columns after a start or a change of the noise until ten
successive columns hold fewer than ten detections on average, for the rule
before and after eco/0006 (``python3 model/floor_settle.py``, with
``--before`` for the old rule, run r34).

=========================================  ===========  ==========
Start or change                            Before 0006  With 0006
=========================================  ===========  ==========
reset floor (64), noise of sigma 5 (93)    46           131
floor preset 0, noise of sigma 5           80           306
noise rises by 6 dB                        30           58
noise rises by 12 dB                       47           137
=========================================  ===========  ==========

Until the floor settles, the candidate table fills with noise tracks and
new detections are dropped, so a frame can be missed. A floor preset near
the noise level (configuration opcode 2, interface datasheet section 4)
avoids the wait at start-up.

The rule also keeps a low floor in the bin between two signals two bins
apart, because that bin lies beside a detection in nearly every column. When
the two skirts add there, the bin is detected, and linking (interface
datasheet, 7.4) gives the detection to the older of the two candidates one
bin away. The burst's own candidate then misses a column and closes, and the
older track ends on the burst's bin, two bins from where it opened, so the
decode fails. A carrier that spreads over two bins is no longer learned
into the floor either, and holds a candidate for as long as it lasts. The
next table gives the outcome of a burst two bins beside a carrier or beside
an older burst, 400 random cases of each (``python3
model/floor_neighbours.py``, run r34). Captured means that an older track
covers the burst's start and ends within a bin of it.

=================  ===========  =======  ========  =====
Burst beside       Rule         Decoded  Captured  Other
=================  ===========  =======  ========  =====
carrier            before 0006  194      59        147
carrier            with 0006    242      80        78
older burst        before 0006  87       85        228
older burst        with 0006    118      150       132
=================  ===========  =======  ========  =====

More such bursts are decoded with the change, but 14 beside a carrier and
9 beside a burst that decoded before are lost. A tie-break of the linking
rule by peak level reduced the captures in the model and is not
implemented.

A frame that starts 104 samples or more into a column fills only the last
few samples of its first column, whose spectrum is too wide to put the peak
in the burst's own bin. The track then often opens one bin beside the
burst, and the carrier loop starts up to 1.45 bins off. The frequency
detector of acquisition compares windows 32 samples apart with their angles
folded into 90 degrees, so it is ambiguous beyond one bin. Before
eco/0005-burst-engine-acquisition-gate.patch the loop gate was
2^(peak[7:4] + 6) in acquisition too, which doubles between track peaks of
191 and 192. A burst tracked from the far side with a peak of 192 or more
then passed no window, and acquisition made no update (none of 31 such
tracks over seeds 1100 to 1279 of the late case, against 83 of 93 with
lower peaks). The patch gates acquisition at
(16 + peak[3:0]) << (peak[7:4] + 1), which is the old gate at the top of
each step and follows the peak in between. Tracking keeps the old gate.

The following table gives the decoded frames for bursts 0.15 to 0.3 bin off
a bin centre at amplitudes 26 to 36 with noise of sigma 5, as in the late
case, 400 frames a row (100 seeds of four 48-bit frames in bins at least 12
apart, all starting at the given sample of column 2). The slice columns come
from the testbench run ``+test=single`` with ``+case`` set to each generated
case, on the RTL with the patches named, and the model columns from the
reference model on the same samples, with the floor rule before and after
eco/0006 (``make sweep-offset``, runs r26 and r34).

======  ==========  ==========  ==========  ============  ======
Offset  Slice,      Slice,      Slice,      Model, rule   Model
        0001-04     0001-05     0001-06     before 0006
======  ==========  ==========  ==========  ============  ======
0       400         400         400         400           400
32      58          58          400         66            400
64      338         338         400         338           400
96      59          61          398         61            400
104     344         364         400         367           400
112     374         399         399         384           384
120     369         400         400         400           400
124     381         399         399         400           400
======  ==========  ==========  ==========  ============  ======

The next table gives the slice with eco/0006 and the model, in that order,
for other distances from the bin centre (400 frames a row, amplitudes 26 to
36) and other amplitudes (240 frames a row, 0.15 to 0.3 bin). The figures
before eco/0006 stand in run r26.

======  ==========  ==========  ===============  ===============
Offset  0.05-0.15   0.3-0.45    Amplitude 18-24  Amplitude 40-50
        bin         bin
======  ==========  ==========  ===============  ===============
0       400, 400    400, 400    240, 240         240, 240
32      400, 400    400, 400    240, 240         240, 240
64      400, 400    400, 400    240, 240         240, 240
96      399, 398    396, 400    237, 240         239, 240
104     400, 399    375, 400    240, 240         240, 240
112     400, 397    338, 394    240, 223         239, 231
120     400, 395    354, 400    240, 240         240, 240
124     400, 393    374, 400    240, 240         239, 240
======  ==========  ==========  ===============  ===============

Over all 13,440 frames the slice decodes 9,057 with patches 0001 to 0004,
9,789 with 0005 and 13,266 with 0006, and the model 9,888 with the floor
rule before eco/0006 and 13,374 with it. Over seeds 1100 to 1279 of the
late case the slice with 0006 decodes all 720 frames (568 before) and the
model 716. The rest of the gap to the model lies at 0.3 to 0.45 bin and
104 samples or more, in tracks that start 1.3 to 1.45 bins off, beyond the
one-bin range of the frequency detector. At 112 samples the slice decodes
more than the model, whose search is the slice's bit for bit but whose
acquisition is not. The model's count matches frames by payload, and 27 of the 3,540
generated cases repeat a one-byte payload (55 frames), so it can read
slightly high.
