# Yellowfin-UNBRX burst receiver slice

Yellowfin-UNBRX is one slice of an ultra-narrowband burst receiver in IHP
SG13G2. It covers 12.8 kHz of a random-frequency DBPSK uplink at 100 b/s:
samples arrive on an AXI4-Stream port at 12.8 kS/s and are kept for 2.56 s in
a sample ring of eight 1024x64 SRAMs, a live 128-point FFT writes a waterfall
of 256 columns, track search links bins above a running noise floor into
tracks, and the burst engine decodes each track and sends the frame to the
host on clk_host. A switched cancellation partition (unbrx_cancel, on VDD_SW)
then regenerates each decoded burst, subtracts it from the ring and rewrites
its waterfall columns, so that search finds weaker bursts hidden under it.
clk_core runs at 102.4 MHz. The design is signed off at two levels,
unbrx_slice (the top) and unbrx_cancel (the partition).

![Routed slice of run r42: macro strips north and south, the partition in the middle band, cell density in blue (decap and fill cells not counted), fenced SRAM-pin registers in green, pins in red](runs/unbrx_slice_r42.png)

## Status: both levels signed off; utilization, the duplicate rule and starts in crowds off bin centres open

The figures below come from run r42 (runs/r42_signoff.rst), `make signoff`
on commit 334d908 in a clean clone with an empty home folder. Both levels
gave **SIGNOFF PASS** (the partition 28 checks, the top 31), and the
project's own checks passed on the final netlists and failed on their bad
inputs, except the clock report, which fails on the top's utilization,
54.8% against 52% +-2 (signoff/pending). Commits after 334d908 add the
decode-time measurement (a testbench test, a probe bound into the burst
engine and a make target, none of them in the sign-off runs) and sweeps of
the start cases, and change documents, open items and run records. CI
passed on commit da23613, which holds the same design and flow.

Run r42 lays out one repair. Bursts that start together flip together over
the common sync word, which moved each other's first sample when it was
refined by projections onto each burst's own reference. The refinement now
reads the sync word's boundaries first and multiplies the samples around
each by those one symbol earlier, so that such a crowd adds products of the
edge's own sign, and falls back to the projections where those products do
not agree with one edge (eco/0022). Six bursts on bin centres 20 apart from
one sample give every frame and job its burst's start in 12 of 12 noise
draws and in 24 of 24 draws at random carrier phases (`make
check-start-header`), where 10 of 12 and 24 of 24 draws failed before. The
top was rebuilt from synthesis (final DEF md5 0c9fd35f2094), and the
partition's netlist and layout are unchanged (final DEF md5 2f02f0806bb4).
The RTL is frozen at commit 6a64612 (doc/plan.rst, section 12), and the
flow, the checks and sign-off read a copy with the 21 ECO patches that
eco/series lists. The outline is fixed at 6,603.36 x 1,648.08 um. No ECO
script or metal change of an earlier layout is needed by this one.

Three items are open. In a crowd of bursts that start together 0.05 to
0.15 bin off their centres, the products over the sync word are not
squares for every pair, and 2 of 8 draws of twelve such bursts (handover)
still hold a frame that starts a column early, against 5 of 8 before
eco/0022. The duplicate filter holds the last 64 frames, so at
feeds below the live FFT's pace a copy found after 64 other frames is sent
again, against the rule of 256 columns: `make check-dedup-window` shows it
(three copies sent 64 to 66 frames after their first record) and fails.
Holding every frame of 256 columns needs about 224 entries (some 7,400
flops), while the top's netlist has 245 logic cells left under its sign-off
size limit and every SRAM is in use. The top's utilization is 54.8% against
52% +-2, because eco/0015 to eco/0022 added about 1,600 flops and their
buffers to a fixed outline, and the routed clock balance adds about 2,300
delay buffers.

Known weaknesses stand in doc/integration.rst (section 11),
doc/verification.rst (section 6) and doc/plan.rst (section 15). A cancel
job's first sample is still one sample off in a few decodes beside a strong
signal with symbols of its own (15 of 16 noise draws exact three bins away
at 2.5 times the burst's amplitude). In one of 24 crowd draws a rescan sent
another burst's frame as a frame of the cancelled burst's bin, 60 bins
away, whose cause is not established. A column with a long rising run of
detections needs more linking cycles than a column lasts at the fastest
feed. Frames that start 104 samples or more into a column 0.3 to 0.45 bin
off a bin centre are still missed most often (338 to 375 of 400 decoded
before eco/0007), the noise floor settles slowly from far below the noise,
so the host should preset it after a reset, and an older track can capture
a burst two bins beside it (review cases S8 and S9). Sign-off's VSS drop at
the top is too low, because its analysis joins the partition's VSS straps
without resistance (`make ir-flat`, doc/integration.rst section 11; not run
on r42). The GDS holds no fill and is below the kit's density minima on
every metal (measured on the hand-off GDS of r38), and the dynamic drop is
not analysed. One mutant of the top over all modules (the tie of equal
levels in the linker's swap, caught by `make check-link` but by no bench
run) and one that only removes a reset of the filter's unread entries,
three control mutants of the top (lost resets in the partition and the
refinement's retry count cleared on the inverted condition) and three of
the partition survive, each argued in doc/verification.rst (section 6).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top +0.509 ns setup, +0.100 ns hold | sign-off, r42 |
| Flat timing across both levels | setup and hold in every mode and corner | setup +0.444 ns (slow), hold +0.040 ns (fast), on sign-off's capacitance scaling | make check-flat, r42 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Sample-ring read to write-back | at most 7 cycles | 7 edges in every lease word | make check-ring, final netlist, r42 |
| Live FFT column | at most 640 cycles | 560 cycles at most | make check-column, final netlist, r42 |
| Outline | 4:1, die at most 10,920,000 um2 | die 6,603.36 x 1,648.08 um, 10,882,866 um2 (4.01:1) | make check-placed, sign-off goals |
| Utilization (cells and macros over core) | 52% | **top 54.8% (open, signoff/pending)**, partition 52.0% (routed, decap and fill cells not counted; the floorplan allows 52% +-2) | make check-clock, r42 |
| Static IR drop at peak | 1.2% top, 0.4% partition | top VDD 0.885%, VSS 1.019%; partition VDD_SW 0.384%, VSS 0.138% | sign-off ir, r42 |
| MBIST on the final netlist | all 15 macros pass | 15 pass, mbist_done 10,249 cycles after the check first drives mbist_run; each corrupted macro fails alone | make check-mbist, r42 |
| Power cycling on the final netlist | at most 50,000 cycles, no unknown past a clamp | cancellation resumed at cycle 44,870, end at 46,908, no unknown | make check-power, r42 |
| Scan | switched flops on their own chains, none over 800 flops | 26 chains shift (688 to 792 flops on clk_core, 66 on clk_host), 4 of them in the partition (506 to 509) | make check-scan, r42 |
| Clock skew over the registers of both levels (tree target, no limit of the specification) | 0.15 ns | 0.106 ns slow, 0.117 ns fast | make check-clock, r42 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 97,640, partition 21,036 (routed, without fill and decap cells); the top's 63,655 logic cells pass sign-off's size limit of 63,900 | r42 |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | every run passes at both levels, on the RTL and the final netlists; partition 29 of 30 and 18 of 20 mutants, top 28 of 30 and 17 of 20 | sign-off, r42 |
| DRC and LVS | clean | both levels 0 DRC markers, LVS clean | sign-off, r42 |
| Burst start in a crowd that starts together (interface datasheet, 7.5) | every frame and job at its burst's first sample | on bin centres 12 of 12 draws exact, and 24 of 24 at random carrier phases (one of these fails on a rescan frame of another bin); **twelve bursts off their centres (handover) 6 of 8 (open)** | make check-start-header, RTL of 334d908 |
| Duplicate frames over 256 columns (interface datasheet, 7.5) | a copy of a frame sent in the last 256 columns is discarded | **three copies sent again 64 to 66 frames after their frames (open, signoff/pending)** | make check-dedup-window, RTL of 334d908 |
| Frames of the start-offset sweep (no limit of the specification) | | 13,266 of 13,440 decoded (model 13,374), before eco/0007 | make sweep-offset, r34 |

runs/runs.rst has the run table and a record of each run that decided
something.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks on both levels, the flow through placement of both levels (the
partition through routing, because the top is placed with its routed
views), equivalence of the placed netlists, early sign-off of each placed
layout, the placed-design check, and the project's own checks on the placed
netlists (`make checks`: scan shift, reset from unknown, ring write-back
bound, live FFT column time, hidden and late-start frames, search floors
and linking under a full table against the model, memory BIST, power
cycling, the clear pins of every register against its own clock's reset,
records of the frame FIFO across a reset of one side with cell delays),
each with its bad input. It takes about 12 minutes on an idle machine.

`make signoff` builds both levels to GDS with their hand-off views, runs the
sign-off command on the partition and then on the top, and runs the
project's checks on the final netlists, flat timing and the clock report
included (`make check-flat`, `make check-clock`). `make handoff` writes
GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF and the pin order of
both levels into build/handoff (doc/integration.rst). `make route` builds
both levels to GDS in about 6 minutes on 4 threads, `make picture` draws
the layout, `make sweep-offset` measures the decode rate against the start
offset in a column (7 minutes with SWEEP_JOBS=6), `make sweep-crowd`
compares single pass with cancellation on twelve bursts that start
together (about 2 minutes), `make check-start-header` runs the crowd of
six bursts that start together over twelve noise draws (HEADER_NAME and
HEADER_DRAWS select other start cases and counts), `make
check-decode-time` measures the decode time of one frame and its start
refinement over eight draws, `make check-dedup-window` runs the test of the
256-column duplicate rule, which the design fails (section Status), `make
ir-flat` solves the
slice's VSS drop with the partition's own grid after a `make signoff`
(about 2 minutes on three cores, doc/integration.rst section 10), and
`python3 -m model.selftest` checks the reference model and the generated
cases.

Required tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools that tools/ names with their versions (tools/README.rst),
OpenROAD, KLayout through `$PYTHON_EXE`, Verilator 5, Python 3 with NumPy,
ngspice for `make ir-flat` alone, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Path | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the generator of tests/cases/ |
| tests/ | netlist testbenches, the partition's BIST comparator bench, generated cases, the placed-check bad case and the fault patches |
| constraints/ | SDC of both levels for every mode |
| upf/ | power intent of both domains |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, repair and report stages |
| tools/ | tool commands, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface datasheet, integration notes, verification and review table |
| runs/ | run table, run records and the layout picture |
| scripts/ | design description writer, placed-design check, timing and netlist helpers |
| make/ | make rules of the netlist simulations, timing checks and hand-off views |
