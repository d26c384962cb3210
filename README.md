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

![Routed slice of run r35: macro strips north and south, the partition in the middle band, cell density in blue (decap and fill cells not counted), fenced SRAM-pin registers in green, pins in red](runs/unbrx_slice_r35.png)

## Status: signed off, release 1.6

The figures below come from run r35, one `make signoff` from a clean clone
of commit c2ea40b (runs/r35_make_signoff.rst). It gave **SIGNOFF PASS** at
unbrx_cancel (28 checks) and at unbrx_slice (31 checks, DRC with the kit's
extra rules and LVS included), on one layout of both levels. The project's
own checks passed on the final netlists, and each of them failed on its bad
input: scan shift, reset, ring bound, live FFT column, hidden and
late-start frames, memory BIST, power cycling, flat timing and the clock
report. make ended with status 0. Nothing stands in signoff/pending.
Commit a111894 is release 1.6: the release run of the sign-off command in
the clone of r35 at that commit gave SIGNOFF PASS at both levels (run r36,
runs/r36_release.rst).

Release 1.6 differs from release 1.5 (runs r31 and r33) in the top alone,
which was rebuilt from synthesis with
eco/0006-search-floor-beside-detection.patch. A bin now keeps its noise
floor while a neighbour is detected. Before, the bin beside a burst that
starts inside a column learned the burst's skirt into its floor, so that
frames starting 32 to 96 samples into a column were rarely tracked. The
slice now decodes 13,266 of the 13,440 frames of the start-offset sweep,
against 9,789 with release 1.5 and 13,374 for the reference model
(runs/r34_floor_rule.rst, doc/plan.rst section 15). The partition's layout
is unchanged (final DEF md5 2f02f0806bb4), and the top's final DEF has md5
047d45cd9027. The RTL is frozen at commit 6a64612 (doc/plan.rst, section
12), and the flow, the checks and sign-off read a copy with the five ECO
patches that eco/series lists. The outline is fixed at 6,603.36 x
1,648.08 um.

Known weaknesses stand in doc/integration.rst (section 11),
doc/verification.rst (section 6) and doc/plan.rst (section 15). With
eco/0006 the frames still missed most often start 104 samples or more into
a column 0.3 to 0.45 bin off a bin centre, whose track opens more than a
bin off, beyond the range of acquisition's frequency detector (338 to 375
of 400 decoded at 104 to 124 samples). The same patch makes the noise
floor settle two to four times more slowly when it starts far below the
noise (131 columns from the reset floor against 46), so the host should
preset the floor after a reset, and it lets an older carrier's or burst's
track capture a burst two bins beside it more often (review cases S8 and
S9 in doc/design_review.rst). Sign-off's VSS drop at the top is
too low, because its analysis joins the partition's VSS straps without
resistance. `make ir-flat` puts the top's VSS drop at 0.86% to 1.04% on the
layout of r35, still inside its 1.2% share, but the figure is a ratio
taken from the layout tool's network, not a solution at sign-off's
settings. The partition's VDD_SW figure of 0.386% holds an error of the
same analysis at a 5 nm overlap of two pin fingers. The GDS holds no fill
and is below the kit's density minima on every metal (measured on the
hand-off GDS of r35, doc/integration.rst section 11), and the dynamic drop
is not analysed. Two control mutants of the top (lost resets in the
partition) and three of the partition survive, each argued in
doc/verification.rst (section 6).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top +0.353 ns setup, +0.096 ns hold | sign-off, r35 |
| Flat timing across both levels | setup and hold in every mode and corner | setup +0.325 ns (slow), hold +0.040 ns (fast) | make check-flat, r35 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Sample-ring read to write-back | at most 7 cycles | 7 edges in every lease word | make check-ring, final netlist, r35 |
| Live FFT column | at most 640 cycles | 622 cycles | make check-column, final netlist, r35 |
| Outline | 4:1, die at most 10,920,000 um2 | die 6,603.36 x 1,648.08 um, 10,882,866 um2 (4.01:1) | make check-placed, sign-off goals |
| Utilization (cells and macros over core) | 52% | top 52.5%, partition 52.0% (routed, decap and fill cells not counted) | make check-clock, r35 |
| Static IR drop at peak | 1.2% top, 0.4% partition | top VDD 1.031%, VSS 0.702% at 114.7 mW; partition VDD_SW 0.386%, VSS 0.138% | sign-off ir, r35 |
| IR over both levels | 2% at 1.25 x peak | VDD 1.03% (1.29% at 1.25 x peak), VSS 0.70% + 0.14% = 0.84% (1.05%), VDD_SW 0.39% (0.48%); VSS 1.00% to 1.18% (1.25% to 1.48%) by the flat analysis | r35, make ir-flat |
| MBIST on the final netlist | all 15 macros pass | 15 pass after 10,249 cycles; each corrupted macro fails alone | make check-mbist, r35 |
| Power cycling on the final netlist | at most 50,000 cycles, no unknown past a clamp | cancellation resumed at cycle 43,635, no unknown | make check-power, r35 |
| Scan | switched flops on their own chains | 23 chains shift, 4 of them in the partition | make check-scan, r35 |
| Clock skew over the registers of both levels (tree target, no limit of the specification) | 0.15 ns | 0.137 ns slow, 0.074 ns fast | make check-clock, r35 |
| Clock-pin slew | 150 ps at the typical corner | 132 ps | sign-off clocks, r35 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 89,246, partition 21,036 (routed, without fill and decap cells) | r35 |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | partition 99.1% lines and branches, 29 of 30 (28 by its own bench) and 18 of 20 mutants; top 99.1% lines, 98.4% branches, 30 of 30 and 18 of 20 mutants | sign-off, r35 |
| DRC and LVS | clean | both levels 0 DRC markers, LVS clean | sign-off, r35 |
| Frames of the start-offset sweep (no limit of the specification) | | 13,266 of 13,440 decoded (model 13,374) | make sweep-offset, r34 |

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
