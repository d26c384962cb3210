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

![Routed slice of run r40: macro strips north and south, the partition in the middle band, cell density in blue (decap and fill cells not counted), fenced SRAM-pin registers in green, pins in red](runs/unbrx_slice_r40.png)

## Status: partition signed off, top open on setup and VDD drop

The figures below come from run r40 (runs/r40_signoff.rst), the sign-off of
commit d6e2d0a in a clean clone with an empty home folder, on one layout of
both levels. The partition gave **SIGNOFF PASS** (28 checks). The top did
not pass: one memory BIST compare path misses setup at the slow corner by
0.172 ns and its static VDD drop is 1.336% against 1.2%. Its LVS stopped
on the partition, because the two levels were signed off side by side and
the top found no sign-off of the partition yet, and passed when run again
alone after the partition (`signoff run --only lvs`). The project's own checks
passed on the final netlists and each failed on its bad input, except two.
The check of the frame FIFO's reset stopped, because the new synthesis
setting gave units outside the two levels no effort, and passed after the
fix of commit 2697f17 on the same design. The clock report failed on the
top's utilization, 54.6% against 52% +-2. The
clk_core skew over both levels is now 0.137 ns (0.15 ns allowed). Each open
item stands in signoff/pending. Run r38 (commit 5ec5510) is the last layout
with SIGNOFF PASS at both levels, and release 1.6 (commit a111894, run r36)
is the last release. Commits after d6e2d0a change documents and the
synthesis default of units outside the two levels only.

The repairs of run r39 (runs/r39_crowd_repairs.rst) mend three faults that
legal inputs showed on the layout of r38, each with a testbench case that
fails there and passes now: a cancel job's first sample is refined at the
decoded symbol flips on the burst's own frequency, so bursts that start
together no longer shift each other's start; closed live tracks are handed
to the burst engine ahead of rescan tracks, and a frame whose job is to be
queued waits for a free queue slot, so every burst of a crowd that single
pass decodes is sent at pass 0 and cancelled; and the duplicate filter
holds 64 frames. The patches eco/0015 to eco/0018 carry them, and eco/0019
widens the scan ports to 26, numbered by domain, because the added flops
would have put more than 800 on a clk_core chain. The top was rebuilt from
synthesis at the highest effort, which keeps it under its sign-off's cell
limit (final DEF md5 3687e40cab61). The partition's netlist and layout are
unchanged (final DEF md5 2f02f0806bb4). The RTL is frozen at commit 6a64612
(doc/plan.rst, section 12), and the flow, the checks and sign-off read a
copy with the eighteen ECO patches that eco/series lists. The outline is
fixed at 6,603.36 x 1,648.08 um.

The open items have known causes. The flow extracts the slow corner with
nominal RC where sign-off scales it by 1.12, so its routed repair left the
BIST path at +0.313 ns. The duplicate filter's banks shift in every cycle,
which draws about 9.8 mW and raises the VDD drop. The two levels must be
signed off in order, as `make signoff` does. None of the fixes has been run.

Known weaknesses stand in doc/integration.rst (section 11),
doc/verification.rst (section 6) and doc/plan.rst (section 15). The
duplicate filter holds 64 frames, which covers every frame of 256 columns
at the fastest feed but not at every slower one, and holding every frame of
256 columns at every feed would take about 224 entries, which the outline
does not hold. A cancel job's first sample is exact beside a few bursts of
similar level but can be off in crowds (374 of 480 jobs exact over forty
crowd seeds of `make sweep-crowd`). A column with a long rising run of
detections needs more linking cycles than a column lasts at the fastest
feed. Frames that start 104 samples or more into a column 0.3 to 0.45 bin
off a bin centre are still missed most often (338 to 375 of 400 decoded
before eco/0007), the noise floor settles slowly from far below the noise,
so the host should preset it after a reset, and an older track can capture
a burst two bins beside it (review cases S8 and S9). Sign-off's VSS drop at
the top is too low, because its analysis joins the partition's VSS straps
without resistance (`make ir-flat`, doc/integration.rst section 11). The
GDS holds no fill and is below the kit's density minima on every metal
(measured on the hand-off GDS of r38), and the dynamic drop is not
analysed. One mutant of the top over all modules (the tie of equal levels
in the linker's swap, caught by `make check-link` but by no bench run), two
control mutants of the top (lost resets in the partition) and three of the
partition survive, each argued in doc/verification.rst (section 6).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top **-0.172 ns setup (one BIST path, open, signoff/pending)**, +0.100 ns hold | sign-off, r40 |
| Flat timing across both levels | setup and hold in every mode and corner | setup +0.005 ns (slow), hold +0.040 ns (fast), with the flow's nominal RC | make check-flat, r40 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Sample-ring read to write-back | at most 7 cycles | 7 edges in every lease word | make check-ring, final netlist, r40 |
| Live FFT column | at most 640 cycles | 578 cycles at most | make check-column, final netlist, r40 |
| Outline | 4:1, die at most 10,920,000 um2 | die 6,603.36 x 1,648.08 um, 10,882,866 um2 (4.01:1) | make check-placed, sign-off goals |
| Utilization (cells and macros over core) | 52% | **top 54.6% (open, signoff/pending)**, partition 52.0% (routed, decap and fill cells not counted; the floorplan allows 52% +-2) | make check-clock, r40 |
| Static IR drop at peak | 1.2% top, 0.4% partition | **top VDD 1.336% (open, signoff/pending)**, VSS 0.91%; partition VDD_SW 0.385%, VSS 0.138% | sign-off ir, r40 |
| MBIST on the final netlist | all 15 macros pass | 15 pass, mbist_done 10,249 cycles after the check first drives mbist_run; each corrupted macro fails alone | make check-mbist, r40 |
| Power cycling on the final netlist | at most 50,000 cycles, no unknown past a clamp | cancellation resumed at cycle 45,142, end at 47,178, no unknown | make check-power, r40 |
| Scan | switched flops on their own chains, none over 800 flops | 26 chains shift (665 to 784 flops on clk_core, 66 on clk_host), 4 of them in the partition (506 to 509) | make check-scan, r40 |
| Clock skew over the registers of both levels (tree target, no limit of the specification) | 0.15 ns | 0.137 ns slow, 0.132 ns fast | make check-clock, r40 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 97,472, partition 21,036 (routed, without fill and decap cells); the top's logic cells pass sign-off's size limit | r40 |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | partition 99.1% lines and branches, 29 of 30 and 18 of 20 mutants; top passes every run, its coverage and 29 of 30 and 18 of 20 mutants | sign-off, r40 |
| DRC and LVS | clean | partition 0 DRC markers, LVS clean; top LVS clean in a run of its own after the partition's (the side-by-side run stopped on it), top DRC not finished when these notes were written | sign-off, r40 |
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
together (about 2 minutes), `make ir-flat` solves the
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
