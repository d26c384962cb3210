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

## Status: SIGNOFF PASS at both levels, one own check open

The figures below come from run r38, one `make signoff` from a clean clone
of commit 5ec5510 (runs/r38_make_signoff.rst). It gave **SIGNOFF PASS** at
unbrx_cancel (28 checks) and at unbrx_slice (31 checks, DRC with
the kit's extra rules and LVS included), on one layout of both levels. The
project's own checks passed on the final netlists, and each of them failed
on its bad input, except the clock report: the clk_core skew over the
registers of both levels is 0.172 ns at the slow corner against the 0.15 ns
that the tree is built to (0.137 ns in run r35), so make ended with status
2, and the item stands in signoff/pending. Setup and hold close at both
levels and in the flat timing check. Release 1.6 (commit a111894, run r36)
is the last release. The layout of r38 has had no release run of the
sign-off command.

The layout of r38 repairs the faults of review cases S10 to S16 and S3 in
doc/design_review.rst, each with a test that fails on release 1.6 and
passes now (runs/r37_rtl_repairs.rst): a domain reset without a power
request no longer hangs a waiting job, ingest and pwr_ack; pwr_sw_rst_n is
sampled before it resets the partition, whose requests the slice ignores
until the partition is out of reset; a lone burst's cancel job starts at
its first sample; a job holds its columns from the one before its first
until its rescan, and is dropped once that column is replaced; the
duplicate filter keeps 32 frames for 256 to 512 columns; new candidates
open in order of falling power; and each half of the frame FIFO is
cleared at an edge of its own clock. The patches eco/0007 to eco/0014
carry them, and eco/0013 adds a 24th scan port, because the added flops
would have put more than 800 on a clk_core chain. The top was rebuilt from
synthesis (final DEF md5 c83a841c5e8f). The partition's netlist and layout
are unchanged (final DEF md5 2f02f0806bb4). The RTL is frozen at commit
6a64612 (doc/plan.rst, section 12), and the flow, the checks and sign-off
read a copy with the thirteen ECO patches that eco/series lists. The outline
is fixed at 6,603.36 x 1,648.08 um.

Known weaknesses stand in doc/integration.rst (section 11),
doc/verification.rst (section 6) and doc/plan.rst (section 15). Twelve
bursts that start together lose frames with cancellation on that single
pass decodes (14 of 128 lost and 12 delayed to pass 1 over eight seeds),
because closed tracks reach the burst engine in table order while rescans
fill the table (review case S17, `make sweep-crowd`), and their jobs can
start 1 to 7 samples off. The duplicate filter holds 32 frames, which
covers every frame of 256 columns at the fastest feed but not at every
slower one. A column with a long rising run of detections needs more
linking cycles than a column lasts at the fastest feed. Frames that start
104 samples or more into a column 0.3 to 0.45 bin off a bin centre are
still missed most often (338 to 375 of 400 decoded), the noise floor
settles slowly from far below the noise, so the host should preset it
after a reset, and an older track can capture a burst two bins beside it
(review cases S8 and S9). Sign-off's VSS drop at the top is too low,
because its analysis joins the partition's VSS straps without resistance.
`make ir-flat` puts the top's VSS drop at 1.11% to 1.16% on the layout of r38,
inside its 1.2% share, but the figure is a ratio taken from the layout
tool's network, not a solution at sign-off's settings. The partition's
VDD_SW figure of 0.386% holds an error of the same analysis at a 5 nm
overlap of two pin fingers. The GDS holds no fill and is below the kit's
density minima on every metal (measured on the hand-off GDS of r38,
doc/integration.rst section 11), and the dynamic drop is not analysed.
One mutant of the top over all modules (the tie of equal levels in the
linker's swap, caught by `make check-link` but by no bench run), two control
mutants of the top (lost resets in the partition) and three of the
partition survive, each argued in doc/verification.rst (section 6).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top +0.222 ns setup, +0.101 ns hold | sign-off, r38 |
| Flat timing across both levels | setup and hold in every mode and corner | setup +0.164 ns (slow), hold +0.040 ns (fast) | make check-flat, r38 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Sample-ring read to write-back | at most 7 cycles | 7 edges in every lease word | make check-ring, final netlist, r38 |
| Live FFT column | at most 640 cycles | 560 cycles | make check-column, final netlist, r38 |
| Outline | 4:1, die at most 10,920,000 um2 | die 6,603.36 x 1,648.08 um, 10,882,866 um2 (4.01:1) | make check-placed, sign-off goals |
| Utilization (cells and macros over core) | 52% | top 53.5%, partition 52.0% (routed, decap and fill cells not counted; the floorplan allows 52% +-2) | make check-clock, r38 |
| Static IR drop at peak | 1.2% top, 0.4% partition | top VDD 0.997%, VSS 0.825% at 126.5 mW; partition VDD_SW 0.386%, VSS 0.138% | sign-off ir, r38 |
| IR over both levels | 2% at 1.25 x peak | VDD 1.00% (1.25% at 1.25 x peak), VSS 0.83% + 0.14% = 0.96% (1.20%), VDD_SW 0.39% (0.48%); VSS 1.25% to 1.30% (1.56% to 1.63%) by the flat analysis | r38, make ir-flat |
| MBIST on the final netlist | all 15 macros pass | 15 pass, mbist_done 10,249 cycles after the check first drives mbist_run; each corrupted macro fails alone | make check-mbist, r38 |
| Power cycling on the final netlist | at most 50,000 cycles, no unknown past a clamp | cancellation resumed at cycle 43,659, no unknown | make check-power, r38 |
| Scan | switched flops on their own chains, none over 800 flops | 24 chains shift (720 to 770 flops on clk_core, 66 on clk_host), 4 of them in the partition | make check-scan, r38 |
| Clock skew over the registers of both levels (tree target, no limit of the specification) | 0.15 ns | **0.172 ns slow (open, signoff/pending)**, 0.080 ns fast | make check-clock, r38 |
| Clock-pin slew | 150 ps at the typical corner | 126 ps | sign-off clocks, r38 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 94,897, partition 21,036 (routed, without fill and decap cells) | r38 |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | partition 99.1% lines and branches, 29 of 30 and 18 of 20 mutants; top 99.2% lines, 98.3% branches, 29 of 30 and 18 of 20 mutants | sign-off, r38 |
| DRC and LVS | clean | both levels 0 DRC markers, LVS clean | sign-off, r38 |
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
