.. ============================================================================
.. interface.rst : ports, records, configuration and unit interfaces
.. ============================================================================

=========================================
Yellowfin-UNBRX slice interface datasheet
=========================================

1 Overview
==========

The slice receives 16-bit complex samples on an AXI4-Stream slave on clk_core
and sends typed records on a 32-bit AXI4-Stream master on clk_host. A power
handshake on the east edge switches the cancellation partition (unbrx_cancel,
on VDD_SW) off and on. Test pins give scan and memory BIST. Everything that a
testbench can see is given here. Timing and floorplan are in the plan.

2 Top-level ports
=================

The following table lists every port of ``unbrx_slice``.

===================  =====  ======  ==========  ===========================================
Port                 Dir    Width   Clock       Function
===================  =====  ======  ==========  ===========================================
clk_core             in     1                   core clock, 102.4 MHz
rst_core_n           in     1       async       core reset, low active
s_axis_tvalid        in     1       clk_core    sample or configuration beat offered
s_axis_tready        out    1       clk_core    beat taken in a cycle with tvalid
s_axis_tdata         in     16      clk_core    sample {Q[7:0], I[7:0]} or configuration
s_axis_tuser         in     1       clk_core    1 marks a configuration beat
clk_host             in     1                   host clock, 50 MHz
rst_host_n           in     1       async       host reset, low active
m_axis_tvalid        out    1       clk_host    record beat offered
m_axis_tready        in     1       clk_host    host takes the beat
m_axis_tdata         out    32      clk_host    record beat
m_axis_tlast         out    1       clk_host    last beat of a record
pwr_req              in     1       clk_core    request to switch VDD_SW off
pwr_ack              out    1       clk_core    partition drained and saved
pwr_iso_en           in     1       clk_core    clamps enabled
pwr_sw_rst_n         in     1       clk_core    partition reset, low active
test_mode            in     1       clk_core    scan test mode
scan_en              in     1       clk_core    scan shift enable
scan_in              in     26      clk_core    chain inputs (chain 25 on clk_host)
scan_out             out    26      clk_core    chain outputs (chain 25 on clk_host)
mbist_run            in     1       clk_core    rising edge starts memory BIST
mbist_done           out    1       clk_core    BIST finished, held until next run
mbist_fail           out    15      clk_core    sticky fail flag for each macro
===================  =====  ======  ==========  ===========================================

I and Q are two's complement. A beat is taken in every cycle with
s_axis_tvalid and s_axis_tready high, so a test may send one beat a cycle.

3 Resets
========

rst_core_n and rst_host_n are asserted asynchronously and released through a
two-stage synchronizer of their own clock. Each also reaches the other clock's
half of the frame FIFO as a level, through a two-stage synchronizer of that
clock, so that half is cleared and released at an edge of its own clock.
pwr_sw_rst_n is a clk_core input. The partition's reset is asserted at the
clk_core edge that samples it low and released at the third edge after it
rises. With test_mode high the synchronizers of rst_core_n, rst_host_n and the
partition are bypassed and the reset ports act directly. The partition then
follows rst_core_n alone, and pwr_sw_rst_n has no effect. The synchronizers
between the FIFO halves are not bypassed.

==============  ============================  ===========================================
Reset           Minimum length                Clears
==============  ============================  ===========================================
rst_core_n      16 clk_core cycles (156 ns)   all clk_core logic, the partition, the core
                                              half of the frame FIFO and, through a
                                              synchronizer, the host half
rst_host_n      8 clk_host cycles (160 ns)    the host half of the frame FIFO and m_axis,
                                              and, through a synchronizer, the core half
pwr_sw_rst_n    16 clk_core cycles            the partition alone
==============  ============================  ===========================================

The minimum length of rst_core_n covers its own synchronizer and the clearing
of the host half, at most four clk_host cycles (80 ns) after rst_core_n is
asserted. The minimum length of rst_host_n covers its own synchronizer and the
clearing of the core half, at most four clk_core cycles after rst_host_n is
asserted.

While rst_core_n is asserted, s_axis_tready is low, and it rises no earlier
than the third clk_core edge after rst_core_n is released. While rst_host_n or
its synchronized copy is asserted, m_axis_tvalid is low. While the clk_host
copy of rst_core_n is asserted and rst_host_n is not, a beat already offered
stays until it is taken, and the abort beat is the only other beat offered. New
records are offered only once both halves of the frame FIFO are out of reset.

A core reset alone discards every record that the frame FIFO holds when its
host half is cleared. If the host
has taken some beats of a record without its last beat, the host side ends
that record with one abort beat (section 5.5) before it goes idle, so the host
never joins two records. A host reset alone discards the FIFO and m_axis. The
core side then drops the rest of any record that it was writing and starts
again at the next record. A frame is lost only in these two cases. A host
reset also loses the records of column and status reads that are in the frame
FIFO or on m_axis, or have begun to enter the FIFO, when the core half is
cleared. The records of all other reads are sent after the reset.

4 Configuration beats
=====================

A beat with s_axis_tuser high is a configuration beat. It does not enter the
ring. Bits [15:12] hold the opcode and bits [11:0] the value. Value bits
outside an opcode's field are ignored. A configuration beat takes effect in
the cycle after it is taken. A column read or status read beat is not taken
(s_axis_tready stays low) while a read of either kind is still waiting to
start, so a read is lost only at a reset (section 3), and the records leave in
the order of their beats. Thresholds and the floor
apply from the next column that search reads, so a beat in the middle of a
burst changes detection only from that column.

======  =============  ============  =============================================
Opcode  Name           Value bits    Effect
======  =============  ============  =============================================
0       no operation                 none
1       threshold      [7:0]         detection threshold above the noise floor, in
                                     log-power steps (reset 24)
2       floor preset   [7:0]         every bin's noise floor is set to the value
                                     (reset 64)
3       iteration      [1:0]         iteration limit (reset 1); 0 means single pass
4       trace          [0]           trace records on (reset 0)
5       column read    [7:0]         send a column record of ring column [7:0]
6       status read                  send a status record
7-15    reserved                     ignored
======  =============  ============  =============================================

5 Records on m_axis
===================

Every record starts with a header beat whose bits [31:28] give the type, and
ends with m_axis_tlast. Records are never interleaved. Frame, summary, column
and status records are never dropped; the core side waits for FIFO space.
Trace records are dropped when the trace buffer is still occupied, and the
drop is counted.

5.1 Frame record (type 1)
-------------------------

=====  ===========================================================================
Beat   Content
=====  ===========================================================================
0      [31:28] 1, [27:26] pass, [25:24] 0, [23:16] length L, [15:0] start column
       sequence number
1      [31:16] NCO increment at the start, [15:9] 0, [8:2] bin at the start,
       [1:0] 0
2..    payload bytes, byte 4k+i in bits [8i+7:8i] of beat 2+k, last beat padded
       with zeros
last   [31:16] 0, [15:0] received CRC-16
=====  ===========================================================================

A frame record has 3 + ceil(L/4) beats. Only frames whose CRC checks are sent.
The start column is the column of the reference symbol's first sample, and the
bin is the NCO increment at the start divided by 512 and rounded, modulo 128.
The pass is 0 for a first decode, and for a decode made in a rescan one more
than the pass of the frame whose job rewrote those columns (at most 3).

5.2 Cancel summary record (type 2)
----------------------------------

=====  ===========================================================================
Beat   Content
=====  ===========================================================================
0      [31:28] 2, [27:24] status (0 complete, 1 aborted, 2 dropped), [23:16] job
       number, [15:0] columns done
1      [31:16] largest column cycle count, [15:0] sequence number of the last
       column worked on
2      [31:24] 0, [23:16] words written back in an aborted column, [15:0] jobs
       dropped since reset
=====  ===========================================================================

Every queued cancel job ends with exactly one summary record, which follows its
frame record. A job dropped at a full queue (section 8.4) gets no job number
and no summary record. It is counted by jq_full, not by job_drop.

5.3 Trace record (type 3)
-------------------------

=====  ===========================================================================
Beat   Content
=====  ===========================================================================
0      [31:28] 3, [27:16] trace sequence number, [15:0] column sequence number
1      [31:16] 0, [15:0] column cycle count
=====  ===========================================================================

The trace sequence number counts every cancelled column while trace is on,
including dropped records, so the host sees a drop as a gap.

5.4 Column record (type 4) and status record (type 6)
-----------------------------------------------------

A column record has a header beat ``{4'h4, 20'h0, col[7:0]}`` followed by 32
beats, in which beat 1+k holds bins 4k to 4k+3, bin 4k in bits [7:0]. A column
read that meets the live FFT's or the canceller's rewrite of its column returns
each group of eight bins wholly from before or wholly from after the rewrite,
so one record can hold groups of both, in any pattern.

A status record has a header ``{4'h6, 28'h0}`` and two beats: ``{ts_drop, dup,
jq_full, trace_drop}`` (one byte each, most significant first) and ``{24'h0,
job_drop}``. All counters saturate at 255.

5.5 Abort beat (type 5)
-----------------------

``{4'h5, 28'h0}`` with m_axis_tlast high. It ends a record that a core reset
cut short (section 3).

6 Frame format on air
=====================

A frame is a 16-bit sync word 0x1ACF, a length byte L (1 to 16), L payload
bytes and a CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final XOR) over the length byte and payload. Bits are sent most significant
first. The bits are DBPSK coded: a 1 flips the carrier phase by 180 degrees,
and one reference symbol precedes the first bit. A symbol lasts 128 samples
(10 ms) with a rectangular pulse.

7 Signal processing
===================

7.1 FFT and log power
---------------------

Both FFTs compute the same 128-point radix-2 decimation-in-frequency transform
with identical rounding, so the live and the recompute transforms give
bit-identical results on the same input. The input point n is the sample
``{I, Q}`` shifted left by 7 into 16-bit two's complement. Stage s (1 to 7)
has span h = 128 >> s. For each group start g (multiple of 2h) and j from 0 to
h-1, with a = x[g+j] and b = x[g+j+h]:

- x[g+j] = (a + b) >>> 1, on each component;
- d = (a - b) >>> 1, on each component;
- for s < 7, x[g+j+h] = d * W(j << (s-1)); for s = 7, x[g+j+h] = d.

W(k) = C(k) - j S(k), with C(k) = round(32767 cos(2 pi k / 128)) and S(k) =
round(32767 sin(2 pi k / 128)). The product is re = (dr C + di S + 2^14) >>> 15
and im = (di C - dr S + 2^14) >>> 15. No result leaves 16 bits. The output at
position p is bin bitreverse7(p). The live FFT groups stages 1 and 2, 3 and 4,
5 and 6 into radix-4 passes with the same arithmetic.

Log power of a bin is P = re^2 + im^2. L = 0 if P = 0; otherwise, with m the
position of the leading one of P and f the three bits below it (zeros beyond
bit 0), L = 8m + f. L fits in 8 bits.

7.2 Waterfall
-------------

Column c of the waterfall holds the log power of ring column c. Bin group g
(bins 8g to 8g+7, bin 8g in bits [7:0]) is word 4c + (g >> 2) of waterfall
bank g mod 4.

7.3 Noise floor and detection
-----------------------------

Each bin has a noise floor F of 12 bits (8 integer, 4 fraction). A floor
preset sets F = value << 4. For each live column, a bin k with log power L is
detected when L >= (F >> 4) + threshold, L >= L[k-1] and L > L[k+1] (bins
outside 0 to 127 read 0 and are never detected). A bin updates F = F + (((L
<< 4) - F) >>> 4) when neither it nor bin k-1 nor bin k+1 is detected in
that column, and otherwise keeps F. Rescans of rewritten columns read the
floor but never update it.

7.4 Track linking
-----------------

The candidate table has 32 entries. A candidate can be extended in a column
when its last column is the previous column and its last bin is within one
bin of a detection. Linking does not wrap, so bins 127 and 0 are not within
one bin of each other. Detections are linked in order of falling log power, and
of equal powers the lower bin first. Each detection extends the candidate at
its own bin if there is one, else the older of the candidates one bin below
and one bin above that no stronger detection has extended. The older
candidate is the one with the earlier first column, and of two opened in the
same column the one opened first. A detection that extends no candidate opens
a new one. A candidate is extended at most once a column.

A candidate closes at the end of the second column without a detection, so a
candidate that misses one column is never extended again. It also closes when
it reaches 170 columns. A closed candidate of 40 columns or more is passed to
the burst engine, and shorter ones are discarded. A closed candidate keeps its
entry until the burst engine takes it, and it is passed only while no closed
candidate of a lower pass waits, so live tracks go ahead of rescan tracks and
earlier rescans ahead of later ones. Within one pass the order is free, and
the up to three tracks that the burst engine has already taken are decoded
first. When the table is full, the weakest new
detections of the column are dropped, and each is counted. Live columns and rescans have separate
sets of open candidates, marked by pass, and the last column of a rescan
closes every candidate of its set.

7.5 Burst decode
----------------

The burst engine mixes the ring samples from one column before the track's
first column to one column after its last, starting at the track's first bin
(NCO increment 512 times the bin, 16-bit phase). The mixer output is summed
over blocks of 32 samples, and symbols of 128 samples are formed at four
timing offsets. For each offset, the differential product of successive symbols
gives the bits; the first offset whose bits hold the sync word followed by a
valid length and a good CRC wins. The sync register starts at zeros, and the
sync word begins with three zeros, so a frame whose first three sync bits
precede these columns is still found. Its start column then lies up to three
columns before them. A phase-locked loop, decision-directed on
the symbols, tracks the carrier. The job descriptor holds the start column,
the first sample of the reference symbol in it, the symbol count, the symbol
phases, the NCO increment and phase at the start, and the amplitude. The first
sample is interpolated from the window magnitudes at the four offsets, summed
alike at both ends of the frame, and then refined on the ring samples around
the symbol boundaries, mixed at the increment found at the sync word. The
refinement first reads the sync word's boundaries at which the flip differs
from the one before (boundaries 4, 6, 7, 8, 9, 11 and 13) and multiplies
each of the 8 samples before and after the nominal boundary by the sample
one symbol earlier, cut to four bits. Bursts that start together flip together over the sync
word, so each product has one sign before the edge and the other after
it, at any carrier phases. The
products are kept when the four outer samples at each end carry the
expected sign for at least 7/8 of their sum. Otherwise every flip of the
decoded symbols among the first 48 boundaries is read, and its samples are
projected onto the sum of the 128 samples of the symbol before the flip,
which ends 10 samples before the nominal boundary. The first sample then
moves by up to 8 samples to where the running sum over the boundaries peaks
(the earlier of equal peaks). A peak 8 samples out reads the boundaries
again around the new start, at most twice, so the refinement reaches 24
samples. The start is the burst's first sample in a crowd of bursts on bin
centres that start together, at any carrier phases, and beside a signal
three or more bins away, also one 2.5 times stronger than the burst, except
in a few decodes beside such a signal in which it is one sample off. In a
crowd whose bursts lie a tenth of a bin or more off their centres, in
different directions, a burst can still start up to one column early.

A decode whose CRC, start within two columns and bin within two bins match
one of the last 64 frames sent is discarded and counted as a duplicate. The
bin distance is taken modulo 128, so bins 127 and 0 are neighbours. A frame
stays in the filter for 256 to 512 columns after it was sent, or until 64
newer frames have been sent. The burst engine sends at most 16 frames in 256
columns at the live FFT's pace, so at the fastest feed every frame sent in
the last 256 columns is held. At slower feeds more than 64 frames can be
sent in 256 columns, and a copy decoded after 64 other frames is sent again.

7.6 Cancellation
----------------

For each column of a job, the partition regenerates A e^{j(phi + omega t)}
times the symbol sign for each sample t in the column mask, re-tracks phase,
frequency and amplitude on the ring samples it reads, subtracts, writes the
residual back to the ring and into its buffer, transforms the residual as in
7.1, and rewrites all 16 bin groups of that waterfall column. The first and
last columns of a job are masked to the burst's own samples. The tracking state
(phase, increment, amplitude) at the end of a column is returned to pwr_ctrl
and carried into the next column.
Section 14 of the slice specification (plan.rst) gives the regenerator, its
tracking loops and the subtract bit for bit.

8 Arbitration
=============

8.1 Ring banks
--------------

Each of the eight banks takes one access a cycle. When requests meet on one
bank in one cycle, the order is: the cancellation lease (exclusive for its
whole column once granted), ingest write, live FFT read, burst engine read. A
lease is granted when the bank has no access in flight. Requests on different
banks proceed in the same cycle. A read returns its data a fixed time later,
in request order.

8.2 Waterfall banks
-------------------

Each of the four banks takes one access a cycle, in the order: live FFT write,
cancellation rewrite, search read, readback read. A search read of
SEARCH_LANES/8 groups is granted only when all its banks are free.

8.3 Overwrite guard
-------------------

s_axis_tready is low while the next sample word would enter a ring column
whose sequence number is 256 below a column still held. Columns are held by
the live FFT (the oldest column not yet loaded), by open candidates (the
column before the oldest first column, which the burst engine reads too), by the burst engine (the track being decoded and those
waiting), by queued and running cancel jobs while pwr_req and pwr_ack are low,
and by a complete job until search takes its rescan, which then holds each
column until it has read it. A domain reset or closed clamps alone keep these
holds. A job holds from the column before its first column c0, because the
burst engine reads that column for a rescan track. A job whose column before
c0 is overwritten, before it is queued or while it is queued, running or
saved, is marked dropped at once, gets no rescan, and ends with a summary
record of status 2. The summary is sent,
and job_drop counts the drop, only when the job's turn to be issued comes with
pwr_req and pwr_ack low. Saved progress also waits until the partition is
usable again (pwr_iso_en low and the partition out of reset).

8.4 Full queues
---------------

A frame whose job is to be queued (its pass below the iteration limit,
pwr_req and pwr_ack low) waits until the cancel job queue (4 jobs) has a free
slot. While it waits, the burst engine holds its track's columns, and ingest
waits at the overwrite guard (8.3) once the ring reaches them. A frame that
starts while pwr_req or pwr_ack is high does not wait. If both have fallen by
its last beat, its job is queued then, or dropped and counted when the queue
is full. A full frame FIFO stalls the burst engine, never the records. A full candidate table drops detections as 7.4 gives.

9 Power handshake
=================

===  =========================================  =========================================
     Power down                                 Power up
===  =========================================  =========================================
1    pwr_req rises                              VDD_SW is switched on, pwr_sw_rst_n low
2    no new column is issued; the column in     the partition clock runs while
     flight completes                           pwr_sw_rst_n is low
3    progress is saved, the partition clock is  pwr_sw_rst_n rises after 16 cycles, then
     gated, pwr_ack rises                       pwr_iso_en falls
4    pwr_iso_en rises, pwr_sw_rst_n falls,      pwr_req falls, pwr_ack falls, the saved
     VDD_SW is switched off                     job resumes if it was not dropped
===  =========================================  =========================================

A request that falls before pwr_ack rises lets the slice go on without a power
cycle. So does a request that falls after pwr_ack has risen, with VDD_SW left
on, pwr_iso_en low and pwr_sw_rst_n high, and the saved job then resumes.
If pwr_sw_rst_n is sampled low or pwr_iso_en rises while a column is in
flight, the job is aborted: the column keeps the words already written back,
which pwr_ctrl counts from the bank-side write strobe, and the summary record
gives status 1, the column and the word count. From the edge that samples
pwr_sw_rst_n low until the partition is out of reset, the slice takes no ring
or waterfall request from the partition, and a write that reached the
bank-side registers before that edge is still written and counted. A domain
reset or closed clamps while no column is in flight abort nothing, and a
waiting or running job issues its next column once the partition is out of
reset and the clamps are open. pwr_iso_en must fall only after a domain reset,
as in power-up, because a partition whose clamps open without one goes on
with the column it held. A frame whose record ends while
pwr_req or pwr_ack is high queues no job, and no counter counts it, so the
slice runs single-pass while VDD_SW is off. The block follows pwr_req through
a register, so a record that ends at the edge that first samples pwr_req high
still queues its job.
pwr_ack is a register: when pwr_req is sampled low at a clk_core edge, pwr_ack
is low after that same edge, so it is seen low one cycle after pwr_req.

10 Memory BIST
==============

A rising edge on mbist_run starts one March C- pass on all twelve 1024x64
macros at once and, in parallel, on the three 64x64 macros. mbist_fail[k] is
set when macro k reads a wrong value and stays set until the next run.
mbist_done rises at the 10,247th clk_core edge after the edge that samples
mbist_run high: one edge to start, 10,240 March operations (ten on each of
1,024 words) and six edges for the last compares to reach the flags. After a
core reset, mbist_fail and mbist_done are 0 until a run sets them, except bits
13 and 14, which read 1 whenever pwr_iso_en is high. Like the other flags they
are registered, so they follow pwr_iso_en at the next clk_core edge. The
macros are numbered: 0 to 7 ring banks, 8 to 11 waterfall banks, 12 live FFT
buffer, 13 and 14 cancel buffers. The contents of every macro are lost.

A run never reports a macro that it did not test as passing. The domain reset
holds the comparators of the cancel buffers clear, and a stopped partition
clock leaves them idle. Bits 13 and 14 are therefore set at the end of a run
when the partition's reset (pwr_sw_rst_n, synchronized) was asserted, or
pwr_ack was high, at its start or at any time during it, even with
pwr_iso_en low. The other thirteen bits are not affected. To test the cancel
buffers, rst_core_n must have been released at least four clk_core cycles,
and pwr_sw_rst_n high and pwr_iso_en and pwr_ack low at least three, before
mbist_run rises, and all must stay so until mbist_done rises.
