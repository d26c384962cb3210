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
S9. Each row gives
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
     - Floor preset by configuration; timeline recomputed (resume near cycle
       44,400).
     - make check-power (cancellation resumes at cycle 43,635, limit
       50,000)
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
     - A duplicate filter keeps the last eight frames sent and discards a
       matching decode.
     - +test=workload, +test=overlap (every frame exactly once)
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
