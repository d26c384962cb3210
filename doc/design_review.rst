.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=========================
Design review of the plan
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases S1 to S6. Case S7 came from the start-offset sweep of run r26 and
changed the noise floor rule of the interface datasheet (7.3). A review of
that change, which worked cases through the model and the RTL, added S8 and
S9. Cases S10 to S16 came from legal inputs worked through the signed-off
RTL, and each was repaired by an ECO patch (specification, section 12). A
measurement of crowds of bursts after those repairs added S17. Legal inputs
worked through the layout of those repairs extended S3, S11 and S17, whose
fixes came as further patches, and inputs worked through the layouts of
runs r40 and r41 extended S3 and S11 once more.
Each row gives
the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Runs are testbench runs of tb/unbrx_tb.sv named
by their +test argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At one sample a cycle the ring laps while two overlapping 168-bit frames
       are cancelled, so the second job subtracts from new samples and the
       host gets that frame twice.
     - serious
     - Overwrite guard in ring_ctrl holds s_axis_tready while the next word
       would overwrite a held column.
     - +test=overlap
   * - R2
     - A job saved across a long power-off resumes on a column four laps newer
       and paints a phantom track.
     - serious
     - Jobs carry 16-bit sequence numbers and are marked dropped when their
       columns are overwritten; the summary reports the drop.
     - +test=longoff
   * - R3
     - A fixed phase model leaves 159 degrees of error after a warm-up drift,
       so a burst 10 dB under stays hidden.
     - serious
     - The regenerator re-tracks phase, frequency and amplitude on the samples
       it reads; the state is carried from column to column.
     - +test=collision
   * - R4
     - Column time taken between records reads 1,350 to 2,765 cycles when no
       column took over 653.
     - serious
     - pwr_ctrl counts each column at the partition boundary; summaries carry
       the largest count; trace records carry a sequence number.
     - +test=workload, +test=backpressure, +test=power (FIGURE
       cancel_column_cycles), and the fault that corrupts a count
   * - R5
     - rst_host_n alone with the FIFO empty at pointer 12 replays three frames.
     - serious
     - Each reset also clears the other half through a synchronizer; neither
       side transfers until both are out of reset.
     - +test=resets, +test=resets_min
   * - R6
     - Unknown read data of the switched buffers crosses the clamps after
       power-up.
     - serious
     - BIST comparators of the switched buffers sit in the partition; every
       output is registered with reset; the clock runs during the domain
       reset.
     - make check-reset (no unknown output after reset, both levels);
       make check-power (four-state netlist, clamp monitor, no unknown at
       any clamp or always-on register)
   * - R7
     - The core was sized from pre-scan area, giving 55% instead of 52%.
     - serious
     - The core is sized from area after scan, tree and repair; the count held
       to 32,000 is placed cells after repair.
     - placed-design check in CI, which also holds the die to the locked
       area goal; instance counts in runs/; routed utilization 52.6% in the
       fixed outline (run r20)
   * - R8
     - A burst starting mid-column leaves half a column uncancelled.
     - minor
     - A job spans every column the burst touches, with the first and last
       masked.
     - +test=midcol
   * - R9
     - A domain reset at word 12 leaves a torn column that a resume subtracts
       twice.
     - minor
     - The job is aborted, the written words are counted from the bank-side
       strobe and reported.
     - +test=power (abort cases)
   * - R10
     - The power-cycling timeline assumed 3,000 decode cycles and no lead-in.
     - minor
     - Floor preset by configuration; timeline recomputed (in run r42
       cancellation resumes at cycle 44,870 and the simulation ends at cycle
       46,908).
     - make check-power (run r42: cancellation resumes at cycle 44,870, end
       at cycle 46,908, limit 50,000)
   * - R11
     - Live FFT and log power left out buffer cycles, giving 672 to 743 cycles
       a column.
     - minor
     - The last pass feeds log power directly; budget 615 with a lease.
     - make check-column (largest 622 cycles, overlap case, run r35)
   * - S1
     - A track open for 256 columns (a steady carrier) holds the guard for
       ever and hangs intake.
     - serious
     - A track closes at 170 columns, the longest frame, and a new one may
       start.
     - +test=overlap (170-column tracks close and are handed over);
       +test=mbist (carrier case, a steady carrier over 434 columns, ingest
       held 170 columns apart at columns 257 and 427)
   * - S2
     - Supply straps assumed along the slice, while the chip feeds it at six
       points along its length.
     - serious
     - TopMetal2 modelled as north-south straps at six positions, four for
       VDD_SW; sources only there.
     - power grid stage; sign-off IR with the chip's entry points as
       sources (partition 0.285% VDD_SW, top 1.03% VDD and 0.68% VSS in
       run r20)
   * - S3
     - Search on the residual finds a burst already sent and sends it again.
     - serious
     - A duplicate filter keeps the last 64 frames sent, each for 256 to 512
       columns, and discards a decode whose CRC, start within two columns and
       bin within two bins (modulo 128) match one of them. 64 covers the 16
       frames that the burst engine can send in 256 columns at the live FFT's
       pace (eco/0010-dedup-256-columns.patch,
       eco/0017-dedup-holds-more-frames.patch). The banks are clocked only
       while a check runs or a write waits
       (eco/0021-dedup-clock-gate.patch). At slower feeds a copy decoded
       after 64 other frames is sent again, which is open. Holding every
       frame of 256 columns at every feed needs about 224 entries (7,400
       flops), while the top's netlist has about 1,000 logic cells left
       under its sign-off size limit and every SRAM is in use.
     - +test=workload, +test=overlap (every frame exactly once),
       +test=collision (dedup case: a copy decoded 14 frames after its frame
       is discarded; dedup_span case: copies decoded 41 to 48 frames after
       theirs are discarded; dedup_late case: the same CRC 1,024 columns
       later is sent), make check-dedup-window (fails: four copies decoded
       64 to 66 frames after theirs are sent again)
   * - S4
     - A core reset alone leaves the host with a record without its last beat.
     - serious
     - The host side ends a cut record with an abort beat; after a host reset
       the core side restarts at the next record.
     - +test=resets
   * - S5
     - No mode times pwr_iso_en switching, so a clamp can split a write
       request.
     - serious
     - func mode times pwr_iso_en with its port budget instead of a constant.
       The flow times it 0.6 ns tighter, because sign-off read the path to
       the ring banks 0.59 ns slower than the flow.
     - sign-off timing in func (whole sign-off, run r20)
   * - S6
     - After 655 s of power-off, 16-bit sequence numbers wrap and an old job
       resumes on new samples.
     - serious
     - A job is marked dropped in always-on state as soon as ingest opens a
       column it needs.
     - +test=longoff, pwr_ctrl unit test
   * - S7
     - A frame starting 32 or 96 samples into a column, 0.15 to 0.3 bin off a
       bin centre, is tracked in 58 and 61 of 400 cases, because the floor of
       the bin beside the burst learns its skirt.
     - serious
     - A bin keeps its floor while it or a neighbour is detected
       (eco/0006-search-floor-beside-detection.patch); 400 and 398 of 400
       are then decoded.
     - make check-late (late_miss case), +test=single (late_edge case),
       make sweep-offset (run r34)
   * - S8
     - A burst at bin +14.16 (amplitude 32.6) starting at column 23 beside a
       carrier at bin +12.36 (amplitude 21.8): bin 13 keeps a low floor, is
       detected where the skirts add and is linked to the carrier's older
       candidate, so the burst's own track closes and the frame is lost. The
       rule before S7 decoded it.
     - minor
     - None in the RTL. With the change 242 of 400 such bursts are decoded
       against 194, but 14 that decoded before are lost. A tie-break of the
       linking rule by peak level would reduce the captures and needs its
       own review.
     - python3 model/floor_neighbours.py (plan, section 15)
   * - S9
     - The floor starts far below the noise (reset floor 64 under noise of
       sigma 20, or a preset of 0), or the noise rises by 30 dB over 60 bins:
       bins beside detections learn slowly, the candidate table drops far
       more detections, noise tracks of 40 columns or more reach the burst
       engine, and a few more frames are lost than with the old rule.
     - minor
     - None in the RTL. The host presets the floor near the noise after
       every core reset (integration notes, section 11).
     - python3 model/floor_settle.py (full-band cases only)
   * - S10
     - pwr_sw_rst_n pulsed without a power request while a second job waits:
       the job is issued while the partition is still in reset, never starts,
       and ingest and pwr_ack wait for it for good. The same in test mode.
     - serious
     - Jobs are issued and aborted on the partition's synchronized reset, and
       test mode ignores the pin (eco/0007-partition-reset-from-synchronizer.patch).
     - +test=power and +test=resets (pair case: reset during write-back, while
       idle, held over a decode, in test mode, between two columns)
   * - S11
     - A lone 48-bit burst starting at sample 85 of column 3: the job
       descriptor starts at sample 84, because the decode pass sums the
       windows before the reference symbol and not their counterparts after
       the last symbol, so the residue holds a pulse at every phase flip and
       the rescans detect it. Six bursts on bin centres 20 apart from
       sample 0 of column 3: the sync word's common flips move the start of
       some of them one to three samples, and a job that starts a column
       early is dropped.
     - serious
     - A pass that starts before the reference symbol also sums the three
       windows that start inside the last symbol
       (eco/0008-burst-timing-frame-windows.patch). The start is then
       refined around the symbol boundaries: over the sync word by products
       with the samples one symbol earlier, which bursts that flip together
       cannot move, where their signs agree with one edge, and otherwise by
       projections of every flip onto a whole-symbol reference, which a
       signal with symbols of its own cannot move
       (eco/0015-burst-start-from-symbol-edges.patch,
       eco/0020-burst-start-in-band.patch,
       eco/0022-burst-start-header-products.patch).
     - +test=config (start_inside, start_boundary, start_pair, start_six,
       start_beside, start_strong, start_spread and start_header cases),
       make check-start-header, +test=workload and +test=overlap (exact
       rewritten columns)
   * - S12
     - A long job runs 255 columns behind ingest, and its rescan reads columns
       that newer samples have replaced, so a later frame is sent twice.
     - serious
     - A job holds from the column before its first column until search takes
       its rescan, and is dropped once that column is overwritten
       (eco/0009-job-holds-from-first-column.patch).
     - +test=overlap (rescan_lap case), +test=longoff (rescan_power case)
   * - S13
     - 31 entries held, a weak new detection at a low bin and a frame at a
       higher bin in one column: the weak one takes the last entry and the
       frame is lost.
     - serious
     - A new detection that finds the table full displaces the weakest entry
       opened in the same column when it is stronger
       (eco/0011-search-opens-by-power.patch).
     - +test=midcol (open_order and open_pair cases), make check-link
   * - S14
     - pwr_iso_en raised 12 cycles before the domain reset near the start of a
       column: the partition's read latency assertion fails although the
       datasheet allows the input.
     - minor
     - The assertion allows a read that the clamps withheld, and an exact
       check at the top sees the clamps (eco/0007).
     - +test=mbist (clamp_early case)
   * - S15
     - A reset of one side cleared the other side's FIFO half part way
       through a cycle, so a frame could reach the host without its header or
       a beat partly cleared.
     - serious
     - Each half is cleared at an edge of its own clock from a synchronizer
       of the other side's reset (eco/0012-fifo-reset-in-step.patch).
     - make check-resets, make check-fifo-reset
   * - S16
     - pwr_sw_rst_n, a clk_core input with half a period outside, cleared the
       partition's ring and waterfall requests part way through a cycle, so
       a bank could write a torn word.
     - serious
     - The pin is sampled by a clk_core register, and the requests are not
       taken until the partition is out of reset (eco/0007).
     - make check-resets
   * - S17
     - Twelve 48-bit bursts starting together, iteration limit 1: rescans of
       the columns of bursts not yet cancelled fill the candidate table with
       closed pass-1 tracks, which are handed to the burst engine in entry
       order, so some pass-0 tracks wait to the end of the case. 14 of 128
       frames that single pass decodes are lost and 12 come at pass 1.
     - serious
     - A closed track is handed over only while no closed track of a lower
       pass waits (eco/0016-link-hands-live-tracks-first.patch), and a frame
       whose job is to be queued waits for a free slot in the job queue
       (eco/0018-job-queue-wait.patch), so every burst of the crowd is sent at
       pass 0 and cancelled (interface datasheet, 7.4 and 8.4).
     - +test=midcol (handover case), make sweep-crowd (measurement, not in
       CI)
