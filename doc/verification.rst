.. ============================================================================
.. verification.rst : top-level testbench, checks and runs
.. ============================================================================

=====================================
Yellowfin-UNBRX slice top-level bench
=====================================

1 Testbench
===========

The testbench ``unbrx_tb`` (tb/unbrx_tb.sv) instantiates ``unbrx_slice`` as
``dut`` and sees only its ports. It was written from the interface datasheet
and not from the RTL. clk_core runs at the period given by ``+period_ns``
(9.765625 ns by default) and clk_host at 20 ns, started 3.7 ns late so that
the two clocks drift against each other. The mbist run stops clk_core twice,
held low, around a core reset (3.6). Every run starts from a power-on reset
of both domains and of the partition.

The bench is built from these parts:

* a sample stream driver that offers one beat in every clk_core cycle and
  honours s_axis_tready, with a queue of configuration beats of its own that
  are slipped in between case beats;
* a host model that drives m_axis_tready from a ready pattern and passes
  every beat to a record parser;
* record checkers for frames, cancel summaries, trace, column and status
  records;
* a power handshake driver, reset drivers and a memory BIST sequence;
* a watchdog that fails a run past its cycle budget (700,000 clk_core
  cycles, 900,000 for longoff, unless ``+budget`` is given) or with s_axis
  stalled for 300,000 cycles while no record arrived.

The stall limit follows from the overwrite guard. An open candidate holds
its first column until it closes 170 columns later, and the live FFT needs
up to 640 cycles a column, so ingest can legally wait 172 x 640 = 110,080
cycles plus the decode with no record on m_axis. Once a job runs, its trace
records show progress. The rescans after the jobs send nothing for the
copies they decode, and after the six jobs of start_header they keep ingest
waiting about 170,000 cycles with no record, so the limit is 300,000.

A run prints ``BENCH PASS`` as its last line when no check failed. The first
failure prints ``BENCH FAIL`` with the cycle and the step of the run, and ends
the run. A run that cancels prints ``FIGURE cancel_column_cycles N``, the
largest column count seen in summary and trace records.

2 Input cases
=============

The reference model writes each case into tests/cases/NAME/, read with
``$readmemh`` from the project root. A case that is missing fails the run.
The next table lists the words of meta.hex.

=====  ======================================================================
Word   Content
=====  ======================================================================
0      stimulus beats in stim.hex
1      expected frames in frames.hex
2      checked columns in columns.hex
3      seed of the case
4      iteration limit
5      first column sequence at which a power-down may start (0 if none)
6      hidden frames
7      rewritten columns in residual.hex
=====  ======================================================================

stim.hex holds one s_axis beat a line, tuser in bit 16 and tdata in bits 15
to 0. frames.hex holds eight words a frame: start column and length, bin,
flags (bit 0 hidden, bit 1 optional) and the first sample of the reference
symbol (bits 22 to 16), four payload words, the CRC and the NCO
increment of the burst's true start frequency (512 a bin, modulo 2^16).
columns.hex holds 33 words a column: the sequence number and the 32 beats of
its column record. Columns are read after all records have stopped, so they
hold the final waterfall, after every rewrite. The columns of columns.hex are
never rewritten and are compared exactly.

residual.hex holds 129 words for each rewritten column: the sequence number
and one word a bin. A bin word with bit 24 set holds the exact level of the
bin in bits [7:0] and [15:8]. Otherwise it holds a low bound in bits [7:0],
a high bound in bits [15:8] and a ceiling in bits [23:16]. The model picks
the first, second, middle and last column of each complete cancel job that
the ring still holds at the end, so the masked first and last columns of a
job are covered. A case whose folder holds jobs.txt, the cancel jobs
recorded from a bench run (3.5), gets exact levels; the generator derives
the bounds of other cases as tests/cases/README.txt describes.

The bench inserts a trace-on beat ahead of every case and, in some runs,
status reads, no-operation and reserved beats. None of them enters the ring,
so the samples reach the slice exactly as the model fed them.

3 Checks
========

3.1 Ports
---------

The following table lists the checks made in every cycle.

=====================  =====================================================
Port or group          Check
=====================  =====================================================
s_axis                 no beat taken while rst_core_n is asserted, tready
                       low at the first three clk_core edges after release
m_axis                 tvalid low while rst_host_n is asserted and for two
                       clk_host edges after, tvalid, tdata and tlast held
                       until taken, tdata known while tvalid is high
pwr_ack                sampled at each clk_core fall, high only when
                       pwr_req was high at the previous fall, so it is low
                       after the first rise that samples pwr_req low, and
                       low while rst_core_n is asserted
control outputs        s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack,
                       mbist_done and mbist_fail never unknown once reset
                       has acted
mbist_done,            0 from the fourth clk_core edge after a core reset
mbist_fail             (or the start of the run) until the next mbist_run
                       pulse, bits 13 and 14 only once pwr_iso_en has been
                       low for four edges
=====================  =====================================================

Column record data beats may be unknown, because a column that was never
written can be read. Bits 13 and 14 of mbist_fail read 1 through the clamps
while pwr_iso_en is high, so they are left out of the BIST flag check until
the clamps have been released for four edges. The power pins are sampled at
the fall because the bench drives pwr_req at a rise, and a driving task can
commit that update before an always block at the same rise reads the pin.

3.2 Records
-----------

The parser takes the record type from each header and knows the beat count
of every type, so tlast must come exactly on the last beat and records can
never interleave unnoticed. An abort beat is accepted only to end a record
that a core reset cut short, and after the reset only that abort beat may
follow. A record cut by a core reset must end with that abort beat before the
run goes on, and no record may start while rst_core_n is asserted. Status
and column records must answer a read in order, once each. A read counts
as issued when the slice takes its beat, and the bench waits for a held
read beat before it checks the answer. Reads issued before a reset may be
lost.

The next table lists the checks of each record type.

=========  ==================================================================
Record     Check
=========  ==================================================================
frame      reserved bits and padding zero, CRC recomputed by the bench over
           the length byte and payload, payload, length and CRC equal to an
           expected frame whose start is within 2 columns and bin within 2
           bins, NCO increment within 32 of the expected frame's (3.5), no
           frame matched twice and no unmatched frame, hidden frames decoded
           with pass 1 or more, every frame that is neither optional nor
           hidden decoded
summary    one record per job number, status 1 only after a domain reset or
           early clamp of a column in flight, with that column and at most
           32 words, status 2 only after VDD_SW was off, jobs-dropped count
           never falling, a complete job matching a decoded frame in start
           and column count, largest count between 71 and 850
trace      trace on, count between 71 and 850, sequence number never
           repeated, gaps summed as drops, and the cross-check of 3.3
column     header column, all 32 beats equal to columns.hex where checked,
           rewritten columns equal to residual.hex, or inside its bounds
           for a case without recorded jobs (3.5)
status     header and reserved bits, counters never falling since reset,
           all zero after a core reset, trace drops equal to the gaps seen
=========  ==================================================================

At the end of a case the bench reads the status record. The number of
summary records may not exceed the decodes that can have queued a job, and
together with the full-queue count it must cover every decode that surely
queued one. A decode counts as sure when its pass is below the iteration
limit and no power event or change of the limit came within 3,000 cycles of
its record.

3.3 Column cycle cross-check
----------------------------

The partition starts a column only after the previous one is done, so the
count of column k+1 can never exceed the time between the done events of
columns k and k+1. The bench sees these events only as record arrivals. A
record is fresh when m_axis_tvalid was low in the clk_host cycle before its
header, so it waited behind no other record and reached m_axis after a fixed
delay plus the jitter of the clock crossing. The plan (section 7) counts a
column from its lease request to its last waterfall write, and pwr_ctrl
issues the next column of a job as soon as the previous one is done, so
between two columns of one job only the issue latency is left uncounted.

The checks are made on two trace records with consecutive sequence numbers
when no power pin changed and no reset came within 1,000 cycles before the
first one. The interval is the number of clk_core cycles between their
headers. A pair is back to back when both records are fresh, no other record
came between them and their columns follow each other. The next table lists
the bounds on the count of the second record.

========================  =====================================  =================
Pair                      Bound                                  Catches
========================  =====================================  =================
first record fresh        count <= interval + 16                 count too high
back to back              count >= interval - 24                 count too low
chain of back-to-back     sum of counts <= sum of intervals + 8  count high by a
pairs                                                            few cycles
========================  =====================================  =================

The 16 and 8 cycles cover the crossing jitter, which is at most about two
clk_host cycles. Along a chain the arrival delays cancel, so the jitter
enters the sum once. The 24 cycles allow for the issue latency, which is 1
to 5 cycles in the current design. The summary of each job must give a
largest count no smaller than any trace count of its columns, and equal to
the largest when every column was traced.

The trace record of a job's last column arrives about 4 cycles after the
job's summary. The first trace record after a summary is therefore checked
against that summary when it names the summary's last column, and is not
counted for the next job. Before this, the equality above was reached only
when the next job's columns held that column. A copy of the RTL that
reports the largest count one cycle high now fails the workload run with
``job 0: every column traced, largest 647, summary gives 648``.

The fault tests/faults/wrong_column_count.patch halves every count that the
slice reports, in trace and summary records alike. The workload, collision
and power runs then fail on the back-to-back bound.

3.4 Power handshake
-------------------

The bench drives the sequence of the datasheet, section 9. For power-down it
raises pwr_req, waits up to 4,000 cycles for pwr_ack, then raises
pwr_iso_en and lowers pwr_sw_rst_n. For power-up it holds pwr_sw_rst_n low
for 20 cycles, raises it, lowers pwr_iso_en two cycles later and pwr_req two
cycles after that. At most one trace record may arrive between pwr_req and
300 cycles after pwr_ack, and none from then until power-up. After power-up
the first trace record must be the column after the last one seen before,
unless the job ended. A domain reset or early clamp is placed 10 to 90
cycles after a trace record, inside the next column's subtract.

3.5 Rewritten columns and NCO increment
---------------------------------------

After the frame and status checks of a case, the bench reads every column of
residual.hex with a column read. No bin may be unknown, and every bin whose
word carries bit 24 must read exactly its level. The workload, collision,
overlap, power and midcol cases are exact in all 128 bins of every column
they list (27 columns and 3,456 bins over the five cases). A
mismatch prints the number of differing bins, the first of them, its level
and the expected level.

The generator computes the exact levels with model/cancel_exact.py, which
follows the regenerator, its tracking loops and the subtract bit for bit as
section 14 of the specification (doc/plan.rst) gives them, and fft.py for
the recompute FFT and log power. The model needs the job descriptor that
the burst engine queued, and this is the one input the specification
leaves free: the datasheet (7.5) does not give the acquisition, carrier
loop and fit to the bit, and their phase, increment and amplitude depend on
the cycles at which the burst reader gets its ring words, which the model
does not follow. ``make capture-jobs`` therefore runs the bench as sign-off
builds it, with tests/cancel_capture.sv bound into pwr_job and the
partition, for the runs that read rewritten columns. It records each job
as pwr_ctrl takes it, replays every column that the partition worked
through the exact model (write-back, the 16 waterfall groups and the
returned state), requires runs that share a case (midcol and backpressure)
to queue the same jobs, writes tests/cases/NAME/jobs.txt and generates the
cases again. On the frozen RTL all 1,206 columns of the six runs replay
exactly. ``make capture-check`` does the same without writing the cases.
The model refuses a recorded job whose number, frame bits or start column
(within 2) do not match its own decode.

The bench does not see the descriptor. A change of the burst engine, of the
ring arbitration or of the bench's beat timing that changes a descriptor
therefore fails the exact check like an error of the partition;
``make capture-check`` then tells the two apart, because its replay takes
the recorded descriptor of the new run.

Bounds remain only for a case without jobs.txt (at present the cases that
no run of section 4 reads rewritten columns of, and new cases until their
jobs are recorded). For such a bin, no bin may be above its ceiling, no bin
with a low bound above 0 may read 0 (a power of exactly zero), at most 16
of the 128 bins may lie outside their low and high bounds, and no bin may
lie more than 64 log-power steps (24 dB) outside them. The bounds span the
ideal and the model's re-tracked canceller, which re-tracks with line fits
of its own, so errors of the slice's loops up to about 60 steps pass them.

The NCO increment of a frame record is compared with 512 times the true start
frequency of its burst in bins, within 32 (1/16 bin, 6.25 Hz). An error of
that size turns the carrier by 22.5 degrees a symbol, which a locked carrier
loop does not leave standing.

3.6 Memory BIST
---------------

Each BIST run must end with mbist_done high between 10,150 and 10,650 cycles
after mbist_run rises and with the expected mbist_fail, and both must hold
for 200 cycles. The mbist run makes the following passes, the last three
after the carrier case (3.7) and a core reset.

==========================================  ================  ===================
Pass                                        VDD_SW            Expected mbist_fail
==========================================  ================  ===================
plain run                                   on                0000
partition clock gated from cycle 320        on                6000
partition clock gated over the whole run    on                6000
domain reset 320 cycles into the run        on                6000
plain run                                   off (clamped)     6000
plain run                                   on again          0000
domain reset held through the run           on                6000
domain reset from cycle 320 to the end      on                6000
plain run, domain reset released            on                0000
==========================================  ================  ===================

March C- makes 10 operations a word, so its pass over the 64-word cancel
buffers takes 640 cycles. Its second to fifth elements, each of which writes,
span cycles 64 to 576, and a domain reset of 16 cycles at cycle 320 makes the
buffers miss some of these writes. Their
later reads then fail, so bits 13 and 14 must be set. A reset in the first
element would not show, because the previous run leaves every word at 0.

Since eco/0001-bist-untested-switched-buffers.patch, a run with a domain
reset sets bits 13 and 14 in the always-on controller, and since
eco/0004-bist-stopped-partition-clock.patch so does a run during which
pwr_ack was high, whatever the buffers' comparators report. No pass of the
mbist run therefore needs the comparators to report a failure, and the bench
may not reach inside the design to plant one. A second bench of the
partition alone (tests/mbist_fault_tb.sv, listed as an extra bench in the
partition's sign-off configuration) drives the BIST port of unbrx_cancel. It
writes a word of zeros and then of ones into both buffers, compares each
against both values, and requires bist_fail 00 after a matching compare,
11 after a missed one, the flags held through a later matching compare and
cleared by bist_clear. With the comparators' clear input stuck at 1 it fails
with ``zeros read against ones: bist_fail 00, expected 11``.

The gated passes leave the domain reset and the clamps off. The first
raises pwr_req at cycle 320 and lowers it 128 cycles after pwr_ack, the
second raises it at cycle 12 and lowers it 10,300 cycles after pwr_ack, past
the end of the run. While pwr_ack is high pwr_ctrl stops the partition
clock, so the buffers miss March operations, and in the second pass every
one of them. The frozen RTL with eco/0001 reports the second pass as
``mbist_fail 0000, expected 6000``. eco/0004 sets bits 13 and 14 in the
always-on controller when pwr_ack was high during the run, and with it both
passes give 6000.

In the two held passes pwr_sw_rst_n is low with pwr_iso_en low, from 16
cycles before mbist_run or from cycle 320, and is released only after the
200-cycle hold check. The buffers are then not tested, and the datasheet
(section 10) requires both flags to be set. The frozen RTL reports them as
passed (mbist_fail 0000 in both passes), so the mbist run fails there with
``memory BIST, expecting 6000, domain reset held from cycle 0: mbist_fail
0000, expected 6000``. eco/0001-bist-untested-switched-buffers.patch sets
the flags in the always-on controller, and with it the run passes.

After the last pass the run starts two more BIST runs and cuts each with a
core reset while clk_core is stopped. test_mode is raised with mbist_run,
and the clock is stopped after the edge 256 (then 257) cycles after
mbist_run rises, in the read-1 element of the cancel buffers' pass. The
clock stays low for one period, rst_core_n is low for 156 ns, and the clock
resumes one period after its release, so no clock edge falls inside the
reset. With test_mode high the reset ports act directly (datasheet, section
3), so every register must be cleared by the reset alone. mbist_done and
mbist_fail must then read 0 as after any core reset (3.1), and they are
checked again 20 cycles after the clock resumes, when test_mode is lowered.

Two neighbouring cycles are used because reads and writes alternate in that
element, and a BIST compare stage that kept its value shows only when the
clock stopped after a read. Outside test mode the synchronizers hold the
partition in reset for two edges after the clock resumes, which flushes such
a stage, so the test needs test_mode.

3.7 Steady carrier
------------------

The carrier case holds an unmodulated carrier on a bin centre from column 2
to column 435, with noise and no frame. Its tracks never end on their own,
so each must close when it reaches 170 columns (datasheet, section 7.4),
and the next one opens in the following column. An open track holds the
column before its first one, and the burst engine holds it while it tries
to decode the closed track, so ingest stops when the next sample word would
enter the column 256 above it. With tracks of 170 columns, ingest stops at
columns 257 and 427. The bench records the column of every stall of
s_axis_tready longer than 4,000 cycles during the case. It requires at
least two such stalls, each 170 columns after the previous one, and the
whole stimulus to be taken within the stall limit of section 1. The
waterfall columns of the case are compared as in any other case.

The check was seen to fail on copies of the RTL with the track limit
changed. At 171 columns the run fails with ``ingest held at columns 257 and
428, so a carrier track lasted 171 columns, not 170``, and at 256 columns
the first track never closes and the stall limit ends the run at core cycle
225,385.

4 Runs
======

The sign-off configuration runs the following entries, each with
``+period_ns`` appended. The review column names the finding of the design
review that the run answers.

=============================  ===========  ==============================================  ===========
Plusargs                       Case         Covers                                          Review
=============================  ===========  ==============================================  ===========
+test=workload +seed=1         workload     collision-heavy traffic with continuous         R4
                                            cancellation, the throughput figure
+test=single +seed=1           single,      one burst at iteration limit 0, random
+ready_pct=70                  late,        m_axis_tready at 70%, then after core
                               late_link,   resets frames that start late in a column,
                               masked,      so that tracks open a bin beside their
                               link_pair,   burst (4.1), a frame sent below the
                               late_edge    threshold that no rescan may reach (4.2),
                                            two frames whose tracks must open on
                                            the stronger of two candidates (4.1), and
                                            frames whose neighbour bin lies across a
                                            search step boundary (4.3)
+test=collision +seed=1        collision,   drifting burst over a weaker one, hidden        R3, S3
                               dedup,       frame decoded after cancellation, then a
                               dedup_late,  copy decoded 14 frames after its frame
                               dedup_span   (discarded and counted), a frame with
                                            the same CRC 1,024 columns later (sent),
                                            and a long job whose rescan finds 46
                                            frames again (4.8)
+test=overlap +seed=1          overlap,     two overlapping 168-bit frames and a hidden     R1, S12
                               rescan_lap   third, each decoded exactly once, then a
                                            168-bit job that the ring laps with VDD_SW
                                            on, every frame sent once at pass 0
+test=power +seed=1            power,       withdrawn request, power cycle during a         R4, R10,
                               pair         subtract, resume at the saved column, then      S10
                                            a domain reset in the write-back of a
                                            column while a second job waits, and one
                                            between two columns of a job
+test=longoff +seed=1          longoff,     VDD_SW off for 260 columns, job reported        R2, S12
                               rescan\_     dropped, no resume, then a long job whose
                               power        columns are replaced while VDD_SW is off,
                                            dropped, and the later frame sent once
+test=midcol +seed=1           midcol,      burst at a mid-column offset, last column       R8, S13,
                               open\_       and its rewrite, then a frame and a weaker      S17
                               order,       tone opening in one column with one entry
                               open_pair,   free, a rising run of six detections, and
                               link_run,    twelve bursts at one start with four later
                               handover     ones, each sent at pass 0 and cancelled
                                            (4.8)
+test=resets +seed=3           workload,    host reset just after a frame, domain reset     R5, R9
                               single       and early clamp at three word positions,
                                            core reset in test mode with clk_core stopped
                                            in a rewrite (4.4), core reset in mid-record,
                                            first-cycle access, clean restart, then a
                               pair         domain reset while idle, held over a decode     S10
                                            and in test mode (4.5)
+test=resets_min +seed=4       none         both resets at minimum length from a random     R5
                                            start, each reset in every cycle of a status
                                            record transfer, one in every cycle of a
                                            column record transfer
+test=backpressure +seed=1     midcol       host stalls of 9,000 clk_host cycles, full      R4
                                            FIFO, trace drops as sequence gaps, reads
                                            during stalls
+test=config +seed=1           config,      configuration beats mid-burst, reserved and     S11
                               start\_      no-operation beats, status and column reads,
                               inside,      then bursts whose jobs must start at their
                               start\_      first sample, inside a column, on a column
                               boundary,    boundary, beside other bursts that start
                               start_pair,  with them, beside a signal without a
                               start_six,   frame, beside a stronger one three bins
                               start\_      away, six bursts fed one sample a cycle,
                               beside,      and six on their bin centres fed past the
                               start\_      ring (4.8)
                               strong,
                               start\_
                               spread,
                               start\_
                               header
+test=mbist +seed=1            carrier      memory BIST with VDD_SW on, with the            S1
                                            partition clock gated and a domain
                                            reset in mid-run, off and on again, two
                                            runs cut by a core reset in test mode with
                                            clk_core stopped (3.6), a core reset and a
                                            steady carrier over 434 columns (3.7), then
                                            BIST with the domain reset held (3.6), then
                               workload     pwr_iso_en 12 cycles ahead of the domain        S14
                                            reset near the start of a column
=============================  ===========  ==============================================  ===========

The sign-off design check allows twelve runs, and all twelve are taken, so
later cases run inside an existing run, each after a power-on of the slice,
and the carrier case is run inside the mbist run instead of the noise case
that ended it before. It takes about 300,000 of the run's 385,000 clk_core cycles
and 1.1 s of its 1.7 s. The late, masked, link_pair and late_edge cases are
run inside the single run for the same reason, and take about 453,000 of its
498,000 cycles.

Every case run also checks the waterfall columns of its case, and the
workload, collision, overlap, power, midcol and backpressure runs read
rewritten columns too. The minimum
reset lengths are 16 clk_core cycles for rst_core_n and pwr_sw_rst_n and 8
clk_host cycles for rst_host_n. The reset runs apply them measured on the
clock as it runs, because delays are rounded to 1 ps.

4.1 Late starts and candidate pairs
-----------------------------------

The late and late_link cases each hold four 48-bit frames at amplitudes 26
to 36, in bins at least 12 apart and 0.15 to 0.3 bin off a bin centre, that
start 96 to 123 samples into column 2. A burst then fills only the last 5 to
32 samples of its first column, whose spectrum is too wide to put the peak
in the burst's own bin, and its track can open one bin beside it. The burst
engine then starts the carrier loop more than a bin off, and acquisition
must pull it in on windows that straddle the phase flips of the reference
symbol and sync word. The generator accepts a track one bin beside its
burst in these two cases, and requires at least one. The bench compares
the bin within 2, as for every frame.

The seeds were chosen by simulation of the single run's bench on the RTL
with the acquisition gate that follows the track's peak in full, and on
copies with one change each. Of seeds 1100 to 1400, the slice decoded all
four frames in 121, and the generator accepts 102 of them. In late_link,
one burst opens candidates one bin below and one above a detection in
column 3. The model's search was run with a log of every detection that
lies one bin from two candidates of equal rank, and for seed 1122 it
shows the candidate opened first being extended and decoded. The next
table lists the frame of each case that shows the changes.

=========  ====  =================  =============================================
Case       Seed  Frame              Outcome
=========  ====  =================  =============================================
late       1176  bin 58.16,         tracked from bin 57 with a peak of 187,
                 CRC f7d3           acquisition ends 24 increment steps (0.05
                                    bin) off, decoded
late_link  1122  bin 23.81,         column 2 opens candidates in bins 23 and 25,
                 CRC e7f2           a detection in bin 24 extends the one in
                                    bin 23, acquisition ends 15 steps off,
                                    decoded
=========  ====  =================  =============================================

The frame of late is missed when the frequency detector takes every
window. Acquisition then ends 106 to 130 steps (0.2 to 0.25 bin) off, the
retry on the last columns ends further off, and no sync word is found.
This holds whether the detector's flag is held at 1 or only its magnitude
test is removed.

The late cases do not show a stuck tie-break level bit or a linker that
loads its next level while it is busy. With bit 2 of the tie-break level
stuck at 1, the candidate in bin 25 of late_link is extended, and
acquisition pulls in from bin 25 to 50 steps off. With the next level
loaded while the link is busy, the peak of the late frame's track reads
192 instead of 187, and acquisition still ends 24 steps off. Both frames
are decoded with the same record as on the RTL, and neither change made a
frame go missing on any of the 410 seeds from 1100 to 2100 whose four
frames the slice decodes.

The link_pair case makes the choice between two candidates decide whether
a frame is decoded. It holds two 48-bit frames, single pass, that start up
to 15 samples into column 5, 0.05 to 0.15 bin off the centres of bins 29
and 91 and away from bins 30 and 90. Column 3 holds one-column tones on
the centres of bins 29 and 31 and of bins 89 and 91, and column 4 a tone in
bins 30 and 90, which therefore lies one bin from two candidates opened in
the same column. The tone on the side of the frame is two steps stronger,
so its candidate is the older one and must be extended, and the track opens
in the frame's own bin. A track that opens on the other candidate is two
bins off its frame. Trial cases built the same way with the stronger tone
on the far side gave nine such tracks, 1.7 to 2.3 bins off, and the slice
decoded none of their frames. A carrier in bin 79 over columns 2 to 4 is
extended in column 3 just before bin 89 is linked, so that this detection
waits in the linker while the detection in bin 91 is offered. The
generator rejects a seed unless the search makes exactly the planned
detections in columns 0 to 4, at the planned levels, because the order in
which the candidates pass the head of the table follows from them. The
following table lists the plan.

======  ==========================================================
Column  Detections, bin (level)
======  ==========================================================
2       79 (185)
3       29 (189), 31 (187), 79 (185), 89 (187), 91 (189)
4       30 (190), 79 (185), 90 (190)
======  ==========================================================

Seed 1531 is the first from 1515 that the generator accepts. Both changes
were made as one-line edits of a copy of the RTL with the patches of
eco/series, and the single run was simulated on each. The next table lists
the outcome of the link_pair case.

==============================  ================================================
RTL                             Outcome
==============================  ================================================
with the patches of eco/series  bins 30 and 90 extend the candidates in bins 29
                                and 91, both frames decoded, BENCH PASS
bit 2 of the tie-break level    the candidates in bins 31 and 89 (level 187)
stuck at 1                      pass the head first and read as 191, so they
                                are extended, neither frame decoded
next_level loaded while the     bin 89 opens with the level 189 of bin 91, the
link is busy                    equal levels go to the lower bin, the frame in
                                bin 91 not decoded
==============================  ================================================

A run on either change fails with ``frame 0 (column 5, bin 91, length 1,
CRC 021c) not decoded``. The stuck bit shows only when the weaker candidate
of a pair passes the head of the table first. The candidate in bin 89 is
opened one table position ahead of the one in bin 91, so it passes first
unless the choice starts in exactly one of the 32 cycles of a turn. The
candidate in bin 31 passed first in the very cycle that the choice started,
so the pair at bin 30 shows the stuck bit only at the present timing.

4.2 Masked frame
----------------

The masked case holds a 48-bit frame in columns 2 to 51, sent while the
threshold is 255, so that it is never detected. The threshold returns to 32
at column 56, and a 48-bit frame from column 60 and an 80-bit frame from
column 100 follow, at iteration limit 1. The frames.hex file lists only the
two later frames. Each rescan covers the columns of its own job, so the
first frame may never be decoded, and a frame record for it fails the run
as an unexpected frame. The 80-bit frame's job runs while the search
rescans the columns of the 48-bit one, so its trace records arrive until
that rescan has ended. A case otherwise ends 4,000 cycles after its last
record, which can be before the last rescan has ended.

The two jobs share columns 100 to 108, so the trace record of the first
job's last column, which arrives after that job's summary, also names a
column of the second job, and the case exercises the attribution of 3.3.
When pwr_job does not load the first column of the job it takes, every
rescan starts at column 0, and the run fails with ``unexpected frame:
column 2 bin 44 length 1 CRC 2e9f pass 1``.

4.3 Late starts and the noise floor
-----------------------------------

The late_miss case holds the four frames of late-case seed 1111, which start
97 to 117 samples into column 2. The first (bin 82, CRC 5218) is tracked
only if the bins beside a detection keep their floor (interface datasheet,
7.3). Before eco/0006-search-floor-beside-detection.patch the floor of the
bin beside it learned its skirt until a column held no detection (plan,
section 15), and the case listed the frame as one that may be missed. It is
now expected. The frame in bin 53 (CRC d581) is tracked from bin 54, 1.24
bins off, with a peak of 192. Without
eco/0005-burst-engine-acquisition-gate.patch acquisition passes none of its
windows.

``make check-late`` runs the single run on the case and needs ``BENCH
PASS``. ``make check-late-bad`` runs it twice, each time on a copy of the
RTL with one of the two patches taken off again, and needs the frame line of
that patch and no pass: ``frame 1 (column 2, bin 53, length 1, CRC d581)
not decoded`` without eco/0005 and ``frame 0 (column 2, bin 82, length 1,
CRC 5218) not decoded`` without eco/0006. The testbench ends a failing run
with status 0, so this check reads the log alone.

Search takes eight bins a step, bins 8c-1 to 8c+6 (track_search). The floor
of the last bin of a step is written before the next step detects the bin
to its right, and the first bin of a step needs the detection of the bin to
its left from the step before. The late_edge case (seed 1932) holds four
48-bit frames starting about 32 or 96 samples into column 2, two in bins
8c+7 leaking into 8c+6 (bins 111 and 47) and two in bins 8c+6 leaking into
8c+7 (bins 14 and 78). The next table lists the single run on the case for
the patched RTL and for copies with one of these paths cut.

==========================================  ========================================
RTL                                         Result of +test=single +case=late_edge
==========================================  ========================================
eco/series                                  BENCH PASS
restore of the last bin of a step removed   frame 0 (bin 111, CRC 6caa) not decoded
left detection into a step tied to 0        frame 1 (bin 14, CRC 8104) not decoded
eco/0006 taken off                          frame 0 (bin 111, CRC 6caa) not decoded
==========================================  ========================================

``make check-floor`` tests the floors directly. tests/search_floor_tb.sv
drives track_search alone with 200 columns of levels that
tests/search_floor.py writes, near the preset floor with peaks placed
mostly on bins 8c+6 and 8c+7 and on bins 0, 1, 126 and 127. The waterfall
port answers after a random delay and the track port stalls at random, so
the next step often comes one ring turn late. After every column the bench
writes the detections and all 128 floors, and the script compares them
with the model. The next table lists the runs.

====  =========  ========  =====================  =========  ====================
Run   Waterfall  Link      Floor preset           Restores   Result
      ready      ready                            (late)
====  =========  ========  =====================  =========  ====================
1     60%        40%       80 at start            328 (177)  200 columns equal
2     20%        5%        80 at start            324 (197)  200 columns equal
3     90%        95%       80 at start            322 (172)  200 columns equal
4     30%        10%       80 at start            344 (185)  200 columns equal
5     60%        40%       80, 70 at column 100   477 (352)  199 columns equal
====  =========  ========  =====================  =========  ====================

A late restore is one whose step came more than one cycle after the step
before. ``make check-floor-bad`` removes the write-back and runs the first
run, which must fail (232 errors, the first in column 0). The floors of
the late_miss, late and single cases were also compared with the model's
once, through a hierarchical probe in the full testbench, and were equal
in all 176 live columns.

``make sweep-offset`` writes the cases of model/sweep_offset.py (four
frames starting at one offset of column 2, for each offset, distance from
the bin centre and amplitude range of the plan's section 15), runs the
single run on each and counts the frames that the slice and the model
decode.

4.4 Stopped reset in a rewrite
------------------------------

After the three aborts the resets run reads waterfall column 0, waits for a
trace record and raises pwr_req. pwr_req falls five cycles after pwr_ack
rises, so the next column of the job is issued a fixed number of cycles
later, and clk_core stops after the edge 533 cycles after the fall. In the
following cycle the rewrite holds a bin group that it has read from the FFT
buffer and not yet moved into its waterfall register. test_mode rises while
the clock is stopped, rst_core_n is low for 16 periods with no clock edge,
the clock resumes one period after the release, and test_mode falls 20
cycles later. Column 0 is read again before any sample is offered, and both
reads must agree in every beat.

The workload case holds 256 columns and no frame in column 0, so column 0
holds the live transform of sequence 0 from early in the case and is never
rewritten. With test_mode high the core reset acts on the partition
directly (datasheet, section 3), so a register of the partition that kept
its value would act at the first edge after the clock resumes.

The offset of 533 cycles was taken from a simulation of the RTL. The
rewrite holds each group for one cycle, and these cycles lie 3 to 12 cycles
apart. On a copy of the partition whose rewrite flag held is not reset
(mutant 111 of the partition's mutation check), stops 533, 537, 549 and 553
cycles after the fall of pwr_req fail with ``column 0 beat 1 changed across
the core reset: 00000000, before it 51594c35``, and stops 529 to 532, 534 to
536 and 545 pass. The stale flag moves group 0 with the reset data into
column 0, so bins 0 to 7 read level 0.

4.5 Domain resets between and during jobs
-----------------------------------------

The pair case holds two 48-bit frames in different bins at iteration limit 1,
so the second frame is decoded while the first job runs and its job waits
in the queue. Five sequences run on it, each from a power-on, with
pwr_sw_rst_n driven 0.05 to 0.45 of a period after a clk_core edge: a domain
reset of 16 cycles during the write-back of a column of the first job, one
while no job runs and the first frame is decoded, one that aborts the first
job and is held while the second frame is decoded, one held in test mode
with scan_en low, and one between two columns of a job. The last parks the
job with pwr_req and pauses the feed meanwhile, because the holds fall while
pwr_req is high and the job's first column would be overwritten at one
sample a cycle. Each sequence requires one summary record a job, the abort
(status 1) only where a column was in flight, status 0 for every other job,
all 280 columns taken by ingest, and pwr_ack to answer a later pwr_req.
Before eco/0007-partition-reset-from-synchronizer.patch the waiting job
never started, or a job was dropped although VDD_SW was never off. The
early clamp sequence runs inside the mbist run on the workload case and
raises pwr_iso_en 12 cycles before the domain reset near the start of a
column. It needs the simulator's exit status as well as the verdict, since
an assertion of the partition that fails stops the run.

4.6 Rescans of replaced columns
-------------------------------

Both cases hold a 168-bit frame from column 3 and a 48-bit frame from
column 264, whose samples replace ring columns 8 to 57 of the long job. In
rescan_lap, with VDD_SW on throughout, a 48-bit frame from column 200 runs
its job between the two. In rescan_power, VDD_SW goes off after the long
job's 100th traced column while ingest is held at column 258, columns 259 to
334 arrive while it is off, and the later frame is sent before the
power-up. Every frame must be sent once, at pass 0, the long job must end
with status 0 in rescan_lap and 2 in rescan_power, and, in every run of
test_plain and both cases, ingest must not have taken a sample of column
c0 + 256 when a complete job's summary arrives.

4.7 Duplicates, linking order and job starts
--------------------------------------------

The dedup case holds a 48-bit frame in bin 28 from column 2, a copy of it
(same payload) in bin 30 from column 4 continued by a carrier, and 14 other
bursts from column 3. The bench reads the status after every frame and
requires the copy to be counted as a duplicate and at least eight frames
between the two. dedup_late repeats a frame 1,024 columns later, which must
be sent. open_order and open_pair hold 31 entries with steady tones before
a frame and a weaker tone in a lower bin open in one column, and need the
frame decoded and ts_drop 4 and 1. link_run holds a rising run of six
detections two bins apart with one candidate free, and needs ts_drop 1.
``make check-link`` feeds the search testbench 200 columns of wandering
tones and fresh peaks, and rising runs of 6 to 33 detections, and compares
the open candidates, the drops and the tracks with the model after every
column. ``make check-link-bad`` takes the displacement and then the deeper
defer stack out of eco/0011-search-opens-by-power.patch, and both must
fail. start_inside holds one burst from sample 85 of column 3 and
start_boundary two bursts on the boundary of column 3, ten bins apart. The
rewritten columns of start_inside are held to the residual bounds, which a
start one sample early breaks at every phase flip, and ts_drop must stay at
4 or below.

4.8 Starts beside other bursts, crowds and late copies
------------------------------------------------------

The start cases hold bursts whose first sample other signals in the band
could move. start_pair holds two 48-bit bursts ten bins apart from sample 0
of column 3 (amplitude 10, noise of sigma 1, iteration limit 1), start_six
six such bursts 20 bins apart (amplitude 14), and start_beside one burst at
bin 17.9 from sample 91 of column 6 (amplitude 31, sigma 3) with a DBPSK
signal that carries no frame ten bins below it (amplitude 27), which begins
362 samples earlier and ends after the burst. Every frame must give its
burst's start column, every job must end with status 0 and rewrite exactly
the columns that its true first sample gives (8L + 41, one more when the
first sample is not 0), and ts_drop must stay at the single-pass figure
(start_six, start_beside) or at 4 or below (start_pair). The rewritten
columns of start_pair and start_beside are exact, and start_beside also
holds the mean level of the bins away from every signal in each rewritten
column to 88 or below, which a start one sample off breaks at the phase
flips. The generator refuses a jobs.txt whose first sample or start column
differs from its burst's, so exact levels can only come from jobs that start
at the first sample.

start_strong holds one 48-bit burst in bin 51 from sample 1 of column 6
(amplitude 21.2, sigma 2) and, three bins below it, random DBPSK symbols
without a frame at 2.5 times its amplitude, from two columns after the
burst's first column to past its end. Its rewritten columns are exact. start_spread holds six 48-bit bursts 20 bins apart (bins 5 to 105)
from sample 0 of column 3, amplitude 14, sigma 1, fed one sample a cycle, so
that a job whose start is a column early finds that column already replaced. Both cases check
the start column of every frame, the status of every job and the rewritten
columns as start_pair does.

start_header holds six 48-bit bursts on the centres of bins 5 to 105 from
sample 0 of column 3 at fixed carrier phases (amplitude 14, sigma 1), fed
one sample a cycle over 383 columns at threshold 24, and its frames and
jobs are checked as in start_spread, without the bound on ts_drop.
``make check-start-header`` runs it over twelve noise draws from its base
seed, and ``make check-start-header HEADER_NAME=start_header_phases
HEADER_DRAWS=24`` over draws whose carrier phases are drawn from the seed
as well. The second fails in one draw of 24 (seed 4604) for a reason other
than the start (section 6). HEADER_NAME also takes start_strong,
start_strong_before, start_spread, start_six, start_pair and handover,
whose draws run the same checks. Every handover draw fails the bound of 4
on ts_drop, which the handover run itself does not apply, so only its
starts count there.

``make check-decode-time`` runs the decode case (one 48-bit burst of
amplitude 20 from sample 0 of column 2, sigma 1, iteration limit 0, fed one
sample every five cycles) over eight noise draws with +test=decode. For
each draw it reports the cycles from the last sample of the column after
the burst to the frame's record at the host port, and the cycles that the
burst engine's sequencer spends in EDGE_START and EDGE_RUN to refine the
first sample, which a probe bound into the burst engine counts
(tests/refine_probe.sv, compiled by this check alone), and it fails when a draw is not decoded or a figure is
missing.

The handover case holds twelve 48-bit bursts ten bins apart, all from sample
0 of column 3 (amplitude 10, sigma 1, iteration limit 1), and four later
bursts in other bins outside every job's columns. Every frame must be sent
once, at pass 0, and the job of every frame must end with status 0.

The dedup_span case holds a 168-bit burst of amplitude 30 from column 3 and,
inside its columns, 46 48-bit bursts of amplitude 12 in five groups 26
columns apart, fed one sample every 64 cycles at iteration limit 0. Once the
short frames are sent, the bench pauses and raises the iteration limit to 1,
so the long frame alone gets a job, whose rescan decodes the short bursts
again. No frame may be sent twice, dup must count the copies, and more than
32 frames must be sent before the rescan.

The dedup_window case tests the duplicate rule over 256 columns and runs
alone (``make check-dedup-window``), outside the sign-off runs, because the
filter does not meet it. A 168-bit burst of amplitude 30 from column 3 is
joined by 65 48-bit bursts of amplitude 12 in waves from columns 6 to 200,
fed one sample every 128 cycles at iteration limit 0. After column 167 the
bench pauses and raises the limit to 1, and right after the long frame it
raises pwr_req with VDD_SW left on, so the long frame's job is saved while
the later waves are sent, and resumes when pwr_req falls at column 257. Its
rescan decodes the first waves again. No frame may be sent twice. The run
fails: three short frames of column 6 are sent again 64 to 66 frames after
their first record, and the bench finds at most 66 frames first sent within
256 columns.

5 Options
=========

The following plusargs are read.

================  ===========================================================
Plusarg           Meaning
================  ===========================================================
+test=NAME        run of section 4
+seed=N           seed of $urandom
+case=NAME        case used in place of the run's own
+ready_pct=N      share of clk_host cycles with m_axis_tready high (100)
+stall_high=N     with stall_low, a ready pattern of N cycles high
+stall_low=N      and N cycles low
+budget=N         watchdog limit in clk_core cycles
+max_errors=N     failures printed before the run ends (1)
+verbose          every record and configuration beat reported
+period_ns=T      clk_core period, added by the sign-off tool
================  ===========================================================

6 Known weaknesses
==================

The bench has these known weaknesses:

* Over 16 draws each, start_spread, start_six and start_pair pass in all,
  and start_strong in all but 4111, whose job starts one sample off. Over 8
  draws of handover, whose twelve bursts lie 0.05 to 0.15 bin off their
  centres in either direction, 2 draws hold a frame that starts a column
  early with its job (5 draws and 8 jobs without eco/0022). The products
  over the sync word are squares only for bursts whose carriers turn alike
  from one symbol to the next, and a tenth of a bin turns a burst by 36
  degrees a symbol. start_strong_before gives
  every decoded frame and job its burst's start, but 4 of its 16 draws fail
  other checks of the start cases: 4201 is not decoded, 4204, 4206 and 4213
  drop 6 to 14 detections against the bound of 4, and a rewritten column of
  4213 differs from the ideal canceller's. The design without
  eco/0022-burst-start-header-products.patch fails the same draws in the
  same way.
* In draw 4604 of start_header_phases a rescan at pass 1 on the cancelled
  burst of bin 25 sends the frame of the burst in bin 85 (its CRC, start
  column 3) as a frame of bin 25, which the duplicate filter does not match
  because the bins differ. Its cause is not established. Bin 85 lies 60
  bins from bin 25, a multiple of the 4 bins over which the burst engine's
  32-sample block sums alias. The same was seen once before the sync-word
  refinement (start_header, seed 4509). The design is unchanged for it, and
  the draw stays a failing one.

* A column count that is off by less than the issue latency (too high by up
  to 3 cycles) or too low by up to about 20 cycles is not caught, and the
  lower bound rests on the count as the plan defines it, which the datasheet
  does not give.
* The bench cannot see a column's start or the live FFT's progress, so a
  stall of s_axis that goes on while records still arrive is caught only by
  the cycle budget.
* Columns are read only after all records have stopped, so a waterfall
  column before its rewrite is never compared.
* Rewritten columns are compared exactly only given the job descriptor
  recorded by ``make capture-jobs`` (3.5). An error of the burst engine or
  pwr_ctrl in the descriptor is seen through the frame's NCO increment and
  later decodes, and through an exact mismatch that ``make capture-check``
  must then explain. The bench reads 27 of the 1,206 columns that the six
  runs cancel; the replay of ``make capture-check`` covers all of them but
  is not part of the bench.
* The partition's mutation check catches 29 of 30 mutants drawn over all
  modules (26 before the exact comparison) and 18 of 20 in control logic.
  The error in the tracking loop (mutant 2, imag_word[2] inverted) is
  caught by the power run, and those in the regenerator's NCO (mutant 10,
  cos_out[3] stuck at 0) and in the rewrite's log power (mutant 29, levels
  44 to 47 read as 40 to 43) by the midcol and collision runs. The clear
  input of the cancel buffers' BIST comparators stuck at 1 (mutant 4) is
  caught by the comparator bench of the partition (3.6), which counts for
  the mutation check but not at a release, where the partition's own bench
  catches 28 of 30. The rewrite's
  held flag without reset (111) is caught by the stopped reset of the
  resets run (4.4). Two control mutants survive, and neither changes an
  output of the slice.

  With the FFT buffer read enable stuck at 1 (91), both buffers are read in
  every cycle at the last read address, and a write to the buffer being
  read passes through to the capture register. The FFT takes each capture
  exactly two cycles after its own read, which no other access can reach.
  The rewrite moves a group from the capture register into its waterfall
  register three cycles after the read, as long as the waterfall port is
  free then. The port's request buffer holds one group and empties within
  two cycles, because the live FFT's request buffer offers a write in at
  most every second cycle, and the rewrite reads a group at most every third
  cycle. A simulation of the workload, overlap, midcol and power runs with
  a monitor on the partition found all 15,776 groups moved in their first
  held cycle. While the final stage runs, its reads
  turn the read port back to buffer 0 in the cycle after each group read,
  so a group write can pass through to the capture register only after the
  stage's last read. The last group before the final pair is read one cycle
  before that read, and the final pair is written nine cycles after it, so
  the groups would have to wait at least seven cycles in all, which this
  port never gives. At the partition's own ports wf_ready is free, so the
  check's proof cannot exclude it.

  With the ring column register loaded in every cycle (96), ring_col
  follows job_col one cycle late. job_col is the column of pwr_job, which
  changes only when it takes a job or when job_done ends a column. The
  partition raises ring_req on the job_start after that change and drops it
  after the last write-back, before job_done, and the ring controller reads
  the column only while ring_req is high or a granted lease is in use. A
  domain reset clears ring_req, and in the handshake of the datasheet
  (section 9) the domain reset always falls before the clamps open. A clamp
  that opened again without a domain reset would let pwr_job take the next
  job while the partition still leases the aborted column. The datasheet
  forbids that order (section 9), and the bench does not make it.
* An inverted bit 7 in one byte lane of the rewrite's pack register
  (mutant 16) survives and is equivalent. Yosys's mux of the lane drives
  the register's D input, so the inverted bit loads the inverted level and
  then inverts the register's bit in every cycle until the next load. The
  last FFT stage has no stall: its slot counter advances in every cycle,
  it reads in every even slot, its reads win over the rewrite's group reads,
  and the butterfly and the log power unit have fixed latency without
  enables. Low-half bins therefore reach the pack register every second
  cycle, byte b of a group 2(7 - b) cycles before byte 7, whose arrival
  writes the group. The bit is thus inverted an even number of times, once
  at the load and 13 - 2b times after it, when the group is written, and
  pack_low is read nowhere else. None of the 3,456 exact bins changed.
* The top's mutation check, run on the RTL with the patches of eco/series,
  catches 28 of 30 mutants over all modules and 17 of 20 in control logic
  in runs r41 and r42 (29 and 18 in runs r38 and r40). One survivor over
  all modules (mutant 6 in runs r41 and r42, 7 before) takes the tie of
  equal levels out of the swap of search_link, so that a new detection no
  longer displaces one of equal level in a higher bin. No case of the bench
  holds two new detections of equal level that compete for the last
  entry, but ``make check-link`` catches it: on a copy of the RTL with the
  mutation its runs 1:60 and 2:20 fail with 14 and 18 errors. The other
  (16) leaves the kept entries of one bank of the duplicate filter without
  reset. An entry is compared only once a frame was written to it, because
  the match is gated by its age against the count of entries written since
  reset, so the mutant changes nothing at the ports. Two control survivors
  (91 and 92) are the lost resets of input_first and second_1 described
  below. The third (95) inverts, for the retry count of the start
  refinement alone, the condition under which DEC_SOLVE clears it. The
  timing estimate takes at least four cycles after DEC_SOLVE is entered,
  so the count is cleared in the cycles before the estimate is done in
  either case, and the mutant changes nothing at the ports. The
  mutants named in the rest of this item by number are those of run r35,
  whose list was drawn over the RTL before eco/0007. There the check caught
  30 of 30 and 18 of 20. The fit sum of the decimator (mutant 20) and the carrier loop held in
  acquisition (91) are caught by the exact comparison of rewritten columns,
  which sees their effect on the job descriptor. The frequency detector
  taking windows across a phase flip (14) misses the frame in bin 58 of late
  (4.1). On bursts 0.05 to 0.15 bin off a bin centre, whose tracks open in
  their own bin, every run passed with 14 and every NCO increment was
  unchanged. pwr_job's first column not loaded when it takes a job (95)
  starts every rescan at column 0 and decodes the masked frame (4.2). The
  collision run caught it in run r12, and on the current RTL and cases no
  run did before the masked case was added. The tie-break level with bit 2
  stuck at 1 (7) and the linker's next_level register loaded while the link
  is busy (102) were caught through the late cases until eco/0005, because
  each made a track's acquisition fail. With the acquisition gate of
  eco/0005 the late frames are acquired and decoded with the record of the
  RTL. The link_pair case (4.1) catches both, because each opens a track two
  bins off its frame, which is not decoded. Two survive. The lost
  resets of input_first in cancel_subtract (92) and of second_1 in
  cancel_regen (93) change no output of the slice. Outside test mode every
  reset holds the partition for at least two clock edges, and both registers
  then load 0, because active and second_0 are reset. In test mode a core
  reset with clk_core stopped leaves them as they were, and the stopped
  reset of the resets run (4.4) comes with second_1 at 1. A stale second_1
  reaches only second_2, carrier_second and sample_second, and regen_word
  takes sample_second only with sample_valid, which is reset. A stale
  input_first gives buffer writes to words 0 and 1 of the residual buffer,
  which the next column's subtract writes again before the FFT reads them.
  It also gives a ring write that the ring controller drops, because the
  core reset has cleared its lease, and one tracking correction of zero,
  because the ring data, the reference and the amplitude state are reset.
  The next job's load replaces the tracking state in any case.

* A case ends 4,000 cycles after its last record once its frames and jobs
  are complete, which can be before the rescan of its last job has ended.
  A frame that this rescan decodes wrongly is then not seen. The masked
  case avoids this for the rescan it tests (4.2).
* Frames that start inside a column were often missed before
  eco/0006 (plan, section 15). With it the slice decodes 13,266 of the
  13,440 frames of the start-offset sweep and all 720 of seeds 1100 to 1279
  of the late cases' generator. Most of the frames that it still misses
  start 104 samples or more into a column 0.3 to 0.45 bin off a bin centre,
  where the track opens more than a bin off and acquisition cannot pull it
  in. No case of the bench holds such a frame.
* Every case presets the noise floor at its settled level, so no case
  sends a frame while the floor settles after a reset or a rise of the
  noise, which takes two to four times longer since eco/0006 (plan,
  section 15).
* No case holds a burst two bins beside a carrier or an older burst, which
  eco/0006 can lose to the older track (review case S8), or a noise rise
  over part of the band (S9). Both are studied in the model alone.
* A register that misses its reset is caught after a core reset only in test
  mode (3.6 and 4.4). Outside test mode the synchronizers give at least two clock
  edges inside every reset, and a register whose input other reset logic
  holds at its reset value is flushed by them unseen.
* The stopped reset of the resets run (4.4) hits the one cycle in which
  the rewrite holds a group only because the next column starts a known
  number of cycles after pwr_req falls. A change of one cycle in the lease
  grant or in the partition's pipeline moves that cycle, and the check
  then passes with the flag's reset removed. The run cannot see the cycle
  at its ports.
* The reset runs do not check rewritten columns, so a column cancelled after
  a domain reset or an early clamp is checked only through later decodes.
* The longoff case relies on ingest being held by the overwrite guard near
  column 261 at the power-down. The case holds 540 columns, so the
  power-down may come up to 20 columns later before the run fails.
* Scan is not exercised. The four-state power-cycling check of the design
  review (R6) is a netlist simulation of its own (section 9).
* A BIST run made while pwr_sw_rst_n holds the partition in reset (with
  pwr_iso_en low) reports both switched buffers as passing without testing
  them, because their comparators are held clear. The datasheet now
  requires them to be reported as failed, and the mbist run fails on the
  frozen RTL (3.6). eco/0001-bist-untested-switched-buffers.patch, which
  eco/series applies, makes it pass. The netlist BIST check (section 7)
  does not yet hold the domain reset through a run.
* Over collision seeds 303 to 322 the slice decodes the hidden frame in 8
  of 20, and the model's re-tracked canceller in 15 (plan, section 13). In
  five misses the rescan track starts on the host's residue 27 to 80
  columns ahead of the frame, and the burst engine acquires on its first 24
  columns only. ``make check-hidden`` runs one of them (case
  collision_residue), which fails on the frozen RTL and passes with
  eco/0002-burst-engine-reacquire.patch. In the seven others the residue
  breaks the track or outweighs the frame. Five of the eight decodes, and
  every decode that the patch adds, come later than 30,000 cycles after the
  last record, so the bench now waits 150,000 quiet cycles before it ends a
  case with frames missing, trace records on or not. Two more seeds
  fail because a rewritten bin reads level 0 where the low bound is 18 or
  60. The collision run passes for seed 304 alone of the 20.

* The duplicate filter holds 64 frames. At the fastest feed the burst
  engine sends at most 16 in 256 columns, but at slower feeds more can be
  sent, and a copy decoded after 64 other frames is sent again, as the
  dedup_window case shows (``make check-dedup-window`` fails). The
  dedup_span case decodes copies up to 48 frames after their frames. A copy
  that a rescan loses is neither sent nor counted, so the case checks that
  dup counts copies, not how many.
* A job's first sample is refined at the symbol flips of the first 48
  symbol boundaries, on a reference summed over the whole symbol before each
  flip (eco/0015, eco/0020). Beside random DBPSK symbols three bins away at
  2.5 times the amplitude of a 48-bit burst (amplitude 20 to 30, sigma 2),
  15 of 16 noise draws start exactly and one a sample early (2 of 16 before
  eco/0020). With those symbols starting before the burst, 15 of 16 start
  exactly and the 16th frame is not decoded, before or after. Six bursts 20
  bins apart fed one sample a cycle start exactly in 239 of 240 jobs over
  40 draws (237 before). In the handover case 15 of 16 jobs start exactly
  and the one in bin 48 a sample late, before and after eco/0020, which the
  case does not check. The early one comes from a coarse start 6 samples
  late that the refinement moved by 7, and the six-burst miss from the
  first of the six to be decoded, moved by one sample where two were
  needed. The figures come from descriptors printed by a copy of the RTL in
  the simulator, not from the bench. The start_crowd figures of ``make
  sweep-crowd`` (374 of 480 jobs exact) were measured before eco/0020 and
  have not been taken again.
* With many bursts at one start and cancellation on, the rescans of the
  bursts not yet cancelled still fill the candidate table with closed
  pass-1 tracks once the live tracks have left, and ts_drop reads 255 in the
  handover and dedup_span cases. No live burst arrives in those spells in
  either case, and neither case checks ts_drop.
* A frame whose job is to be queued waits for a free queue slot (eco/0018),
  so while the partition is held in reset without a power request the queue
  does not drain, and the burst engine and then ingest wait.
* eco/0014-job-queue-late-push.patch has no case in the bench. The
  640-column crowd case of ``make sweep-crowd`` (seed 3000) showed the fault
  and showed the jobs dropped after the patch. It has not been run since
  eco/0015 to eco/0018.
* A column whose detections hold a long rising run needs up to about 1,030
  cycles of linking (2,176 by analysis for a run of 33), more than the 622
  cycles of a column at the fastest feed. This was so before
  eco/0011-search-opens-by-power.patch as well. A closed track keeps its
  entry until the burst engine takes it, while the model frees it at once,
  so make check-link runs with the hand-over always ready.
* The bench cannot see the partition's requests, so the timing of the domain
  reset against them is covered by make check-resets alone (section 10). A
  clamp that opens without a domain reset lets the partition go on with the
  column it held. The datasheet forbids that order, and no run makes it.

7 Memory BIST of the netlist
============================

The testbench ``mbist_netlist_tb`` (tests/mbist_netlist_tb.sv) runs one BIST
pass on the netlist of ``unbrx_slice`` with the partition's netlist inside,
on the kit's cell and SRAM models in four states and without delays.
``make check-mbist`` takes the placed netlists, and ``CHECK_STAGE=final``
selects the routed ones. Both resets and pwr_sw_rst_n are held low for 40
clk_core cycles and then released. test_mode, scan_en and pwr_iso_en stay
0, so VDD_SW is on and the two cancel buffers take part. mbist_run rises 20
cycles after the resets and stays high.

The run passes when every check in the following table holds.

=========================  ===================================================
Step                       Requirement
=========================  ===================================================
before mbist_run           mbist_done and mbist_fail read 0
end of the pass            mbist_done high within the window of section 3.6
at mbist_done              every bit of mbist_fail reads 0, none unknown
200 cycles after           mbist_done and mbist_fail unchanged
=========================  ===================================================

The bench prints one line for each macro, with its number as in section 10
of the interface datasheet, its instance in the netlist and pass, fail or
unknown. The last line is ``MBIST PASS`` or ``MBIST FAIL``.

``make check-mbist-bad`` runs the same pass once for each macro, with one
read data bit of that macro forced to a constant at its A_DOUT pin. The bit
moves with the macro number, and odd macros stick at 1, so both read values
of the comparators are exercised. Each run must end with ``MBIST FAIL``,
its own macro reported as failed and the other 14 as passed.
``MBIST_FAULT_MACROS`` selects fewer macros.

Note that a stuck read bit is a fault of the read path only. A cancel
buffer also reads as passed when the partition is held in reset for the
whole pass, because its comparator is held cleared. The bench therefore
releases pwr_sw_rst_n before the run.

8 Flat timing and clock tree
============================

The sign-off of the top times the partition by its timing view, so a path
that crosses the partition's ports is timed against the view's arcs and not
against the partition's own tree and wires. Two checks time the routed
layout flat instead. They read the top's final netlist with the partition's
final netlist inside it as u_cancel, and each level's own parasitics. They
need a routed layout, which CI does not build, so they are run with the
final checks and not with ``make checks``.

8.1 Flat timing
---------------

``make check-flat`` times each of the four modes with the top's SDC and
propagated clocks at the slow corner (slow_1p08V_125C) and at the fast
corner (fast_1p32V_m40C, with the SRAMs' fast_1p32V_m55C views). Each mode
and corner is timed in a session of its own. The parasitics are extracted
from each level's final database with the platform's rules, which are
nominal, and the capacitance is scaled by 1.12 at the slow corner and by
0.88 at the fast one, as sign-off scales it. FLAT_INPUTS, or the
FLAT_TOP_* and FLAT_BLOCK_* variables, name other netlists and SPEF files.

The check prints FLAT PASS only when setup, hold, recovery and removal
slack are 0 or more in every mode and corner, and FLAT FAIL otherwise. Its
summary (build/checks/flat_timing/summary.txt) gives for each mode and
corner the worst slack and the number of failing endpoints of each check,
the worst setup and hold slack of the paths that cross the partition's
ports, and the start and end of every worst path.

8.2 Clock tree
--------------

``make check-clock`` reads the same data in func at both corners. For each
clock it reports the late arrival from the clock's rising edge, derates
included, at the registers of each level, over all registers and at the
SRAM clock pins. Each group gets its least, largest and mean arrival, its
skew (largest less least) and the spread between the 1st and 99th
percentile. The check also reports the utilization of each level, standard
cells and macros over the core of its final DEF, fill and decap cells left
out. It prints CLOCK PASS only when every item of the following table is
met.

=======================  ===============  ============================================
Item                     Bound            Reason
=======================  ===============  ============================================
register skew of each    0.15 ns          no document bounds the skew, so the check
clock at each corner                      takes the bound given to the tree builder
                                          at both levels
utilization of each      52% +- 2 points  the specification's 52% (section 10), with
level                                     room for the tree and repair
=======================  ===============  ============================================

The skew counts the registers of both levels together, because the paths
between the levels see it. The SRAMs are reported and not judged, since
their clock is tapped ahead of their capture registers on purpose (0.2 to
0.7 ns at the slow corner on the layout of run r19).

8.3 Faulty inputs
-----------------

Each check has a target that runs it on a faulty copy of the layout and
passes only when the check fails on the fault. The delay cells' nets are
added to a copy of the parasitics, so the faulty runs are fully annotated.

===============  =========================================  ====================================
Target           Fault                                      Required result
===============  =========================================  ====================================
check-flat-bad   clock pin of the partition's register      FLAT FAIL, with a failing hold check
                 mask_last[3] behind four delay cells       at that register on a path that
                 (sg13g2_dlygate4sd3_1)                     crosses the partition's ports
check-clock-bad  clock pin of the top's register            CLOCK FAIL, with that register the
                 u_power.u_job.job_mask_last[3] behind two  latest of clk_core at every corner
                 delay cells
===============  =========================================  ====================================

Slew, capacitance, fanout and pulse width are left to sign-off. The layout
tool's extraction is not sign-off's, so the default run does not give
sign-off's slack exactly. The SDC's port budgets count from the mean clock
arrival of all registers, which in flat timing include the partition's.

9 Power cycle of the netlist
============================

The testbench ``power_cycle_tb`` (tests/power_cycle_tb.sv) switches VDD_SW
off and on in the middle of a cancel job, on the netlist of
``unbrx_slice`` with the partition's netlist inside as u_cancel, on the
kit's cell and SRAM models in four states and without specify blocks.
``make check-power`` takes the placed netlists, and ``CHECK_STAGE=final``
selects the routed ones. The run must end within 50,000 clk_core cycles,
and cancellation must resume at the saved column. The run prints
``resumed at cycle N``, the cycle of the first job_start at the partition
after the power-up, and ``POWER PASS`` or ``POWER FAIL``. The target fails
when the resume line is missing.

9.1 Case and sequence
---------------------

The case in tests/cases/power_cycle/ is written by
model/gen_power_cycle.py, and ``python3 -m model.selftest power_cycle``
checks it. It holds the 48-bit burst of the power case in columns 2 to 50
of 53, with the noise floor preset, iteration limit 1 and trace on. The
model's records assume a job that a domain reset aborts after the twelfth
word of its sixth column, because a job of 49 columns cannot end within
the cycle budget. The bench feeds one beat a cycle, keeps m_axis_tready
high and drives the handshake of section 9 of the interface datasheet.
The next table lists the steps with the cycles of the run on the placed
and on the routed netlists of run r07, which were equal.

======  ===================================================
Cycle   Step
======  ===================================================
6,843   last beat taken
40,986  pwr_req, 20 cycles after the second trace record
41,604  pwr_ack, third column drained
41,605  pwr_iso_en high, then pwr_sw_rst_n low and VDD_SW off
        a cycle apart
43,608  VDD_SW on with pwr_sw_rst_n low
43,630  pwr_sw_rst_n high after 20 cycles, pwr_iso_en low 2
        cycles later
43,632  pwr_req low
43,635  first column after the power-up (resume)
44,969  domain reset after the twelfth write strobe of the
        sixth column
44,989  summary record
45,673  last rewritten column read, end of the run
======  ===================================================

Cancellation resumes 765 cycles ahead of the plan's estimate (section
7), because the frame record comes at cycle 39,665 and the power-up takes
27 cycles. Four columns that no write-back touches are read while VDD_SW is
off, and the five rewritten columns are read at the end.

9.2 Switched-off partition
--------------------------

While VDD_SW is off, every output port of u_cancel is forced to X, and the
bench checks that all 209 bits read X on the top's nets. At power-up,
before the forces are released, the notifier of every storage cell of the
partition's netlist is changed, which the kit's cell tables turn into an
unknown state, and every word and the read register of both cancel
buffers are set to X. The domain reset is still asserted then, and the
tables give their reset row priority, so a flop with its reset asserted
takes 0 at once. The bench checks that exactly the flops whose reset pin
is not low are unknown. In the r07 netlists all 2,033 flops have their
reset asserted at power-up, so only the buffers keep an unknown. The same
task on the partition's netlist alone, with its reset released, left all
2,033 flops unknown.

The names come from scripts/power_cycle_nets.py, which reads both
netlists and the kit's cell models and writes an include file beside the
log. Every kit cell with a notifier counts as storage, and a cell of the
partition that is neither a kit cell nor an SRAM stops the run.

9.3 Monitor
-----------

The monitor samples at every clk_core fall from 16 cycles after the
resets and prints ``POWER FAIL monitor`` at the first hit of each group in
the following table.

===========  ==============  ================================================
Group        When            Requirement
===========  ==============  ================================================
clamps       pwr_iso_en low  no unknown on the 209 partition output bits at
                             the top's nets, which are the clamp inputs
outputs      always          no unknown on s_axis_tready, m_axis_tvalid,
                             m_axis_tlast, pwr_ack, mbist_done, mbist_fail
                             and scan_out[24:21], nor on m_axis_tdata while
                             m_axis_tvalid is high
watched      always          no unknown in the registers of pwr_ctrl, mbist
                             and host_if without the frame FIFO's storage,
                             the reset synchronizers and every register that
                             a partition output reaches through logic alone
                             (1,402 registers)
always-on    from pwr_req    no register of the top (13,410) that was known
                             at pwr_req becomes unknown
===========  ==============  ================================================

Synthesis merges the clamps into the logic behind them (into AOI gates,
for example), so their outputs are not nets of the netlist. A clamp passes
its input while pwr_iso_en is low, so the inputs are watched then. An
unknown that passes a closed clamp is caught where it reaches an output
or a watched register. The scan outputs of the always-on chains are left
out, because their last flops are unknown in the functional modes.

9.4 Records and columns
-----------------------

The records are compared with the model's as the following table gives.

=========  ====================================================================
Record     Check
=========  ====================================================================
frame      every beat equal to the model's, but the NCO increment, which must
           lie within 32 of the burst's true start frequency (3.5)
trace      header equal to the model's (sequence number and column), count
           between 71 and 850, the third within 300 cycles of pwr_ack, none
           while VDD_SW is off, the fourth on the saved column
summary    equal to the model's (status 1, job 0, 5 columns, column 7, 12
           words, no job dropped), largest count equal to the largest trace
           count
column     the four untouched columns equal to the model's live waterfall,
           the five rewritten columns inside the bounds of 3.5
=========  ====================================================================

pwr_ack must rise within 4,000 cycles of pwr_req and fall one cycle after
pwr_req falls. mbist_done and mbist_fail[12:0] stay 0, and mbist_fail[14:13]
reads 11 once the clamps have been closed for four edges and 00 once they
have been open for four edges.

9.5 Faulty input and run time
-----------------------------

``make check-power-bad`` runs the same case on a copy of the top's netlist
in which the clamp of bist_fail[0], a two-input OR, has its pwr_iso_en
input tied to 0. ``POWER_BAD_PORT`` selects another output whose clamp is
a gate of that kind. The target passes only when the run fails with a
monitor line. On the r07 netlists the monitor fails one cycle after
VDD_SW goes off, with mbist_fail[13] unknown at the output and in
u_mbist.mbist_fail[13].

Both targets are steps of ``make checks``. The following table lists the
run times on 4 threads, the writing of the include file and the netlist
copy included, on a machine shared with other runs.

=========================  ===========  ===============
Netlists of run r07        check-power  check-power-bad
=========================  ===========  ===============
placed                     102 s        88 s
routed                     162 s        120 s
=========================  ===========  ===============

9.6 Known weaknesses
--------------------

The check has these known weaknesses:

* Inside the partition the netlist goes on evaluating while VDD_SW is off.
  Only its outputs are forced, and its storage is made unknown at
  power-up.
* A flop whose reset is asserted at power-up takes 0 at once, so an
  unknown after power-up can only come from the buffers or from a flop
  without an asserted reset.
* The kit's SRAM model takes an unknown enable as no access and drops a
  write to an unknown address, so an unknown strobe or address does not
  corrupt a macro and is seen only in the registers in front of it.
* An unknown that passes a closed clamp and reaches no watched register
  or output, such as an unknown job_done while pwr_ctrl waits to issue a
  column, is not caught. Only one clamp is bypassed in the faulty run.
* There is one power cycle, with pwr_req 20 cycles after a trace record
  arrives, one domain reset at one word, and no BIST run, scan or early
  clamp.
* The job is cut after six columns, so no rescan and no decode after
  cancellation is seen on the netlist.
* The models have no delays, so a glitch of a clamp while pwr_iso_en
  switches is not seen.

10 Reset crossings
==================

``make check-resets`` reads each level's netlist with the kit's Liberty
files and traces every clear and preset pin of a register back through
combinational logic. A pin of a register of clock X may depend only on the
reset port of X (rst_core_n or rst_host_n), test_mode and registers of X
whose own clears pass, and pwr_sw_rst_n counts as data. At the top the
partition's rst_n counts as a clear of clk_core registers. A latch other
than the partition clock gate's fails, and so does a netlist that cannot be
read. On the synthesized netlist of the design before
eco/0007-partition-reset-from-synchronizer.patch and
eco/0012-fifo-reset-in-step.patch the check listed six violations: both
synchronizers between the FIFO halves and the 552 clk_core and 24 clk_host
registers that they cleared, the partition reset synchronizer driven from
pwr_sw_rst_n and the partition's rst_n behind it. ``make check-resets-bad``
writes a nine-register netlist in which one register is cleared from
rst_host_n, one from pwr_sw_rst_n and one is a latch, and needs exactly those
three listed.

``make check-fifo-reset`` synthesizes host_if alone, annotates its cells
with slow-corner delays from an SDF, and steps each side's reset through the
last 3 ns before an edge of the other clock while a record is in flight. No
record may reach m_axis malformed, and each record cut by a core reset must
end with one abort beat. Before eco/0012 it failed with 39 errors (a frame
without its header, partly cleared beats). ``make check-fifo-reset-bad``
takes eco/0012 out again and needs the run to fail. The simulation has no
wires and no metastability, and it models the burst engine behind fr_ready
as a fixed 0.3 ns.
