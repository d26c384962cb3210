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

![Routed slice of run r23: macro strips north and south, the partition in the middle band, cell density in blue (decap and fill cells not counted), fenced SRAM-pin registers in green, pins in red](runs/unbrx_slice_r23.png)

## Status: signed off, release 1.3

The figures below come from run r23, one `make signoff` from a clean clone
of commit 1e661ba (runs/r23_make_signoff.rst). It gave **SIGNOFF PASS** at
unbrx_cancel (28 checks) and at unbrx_slice (31 checks, DRC with the kit's
extra rules and LVS included), on one layout of both levels, and every one
of the project's own checks passed on the final netlists: scan shift,
reset, ring bound, live FFT column, hidden frame, memory BIST, power
cycling, flat timing and the clock report, each with its bad input
failing. Nothing stands in signoff/pending. The design is therefore signed
off in full.

This layout is release 1.3, and the release run of the sign-off command on
it gave SIGNOFF PASS at both levels (run r24, commit 9eb1131,
runs/r24_release.rst). It is the layout of release 1.2 (runs r20 and r21)
with decap cells added after the routed repair: 680 pF on VDD at the
top and 128 pF on VDD_SW in the partition, placed by the static drop map
(runs/r22_decap_cells.rst). Timing, the clock tree and every own check are
unchanged. A stricter copy of the kit's antenna deck found no violation
across the partition's edge. The RTL is frozen at commit 6a64612
(doc/plan.rst, section 12), and the flow, the checks and sign-off read a
copy with the three ECO patches that eco/series lists. The outline is fixed
at 6,603.36 x 1,648.08 um.

Known weaknesses stand in doc/integration.rst (section 11) and
doc/verification.rst: the VSS currents of the top's IR-drop analysis add up
to about half of its power, the partition's VDD_SW drop rose to 0.386% of
its 0.4% share with the decaps for a reason not found, the dynamic drop is
not analysed, and frames that start late in a column are often missed. One
crossing of the top (a redundant rst_core_n term of the repaired partition
reset mux) is listed in its sign-off configuration with its reason.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top +0.137 ns setup, +0.090 ns hold | sign-off, r23 |
| Flat timing across both levels | setup and hold in every mode and corner | setup +0.504 ns (slow), hold +0.040 ns (fast) | make check-flat, r23 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Sample-ring read to write-back | at most 7 cycles | 7 edges in every lease word | make check-ring, final netlist, r23 |
| Live FFT column | at most 640 cycles | 623 cycles | make check-column, final netlist, r23 |
| Outline | 4:1, die at most 10,920,000 um2 | die 6,603.36 x 1,648.08 um, 10,882,866 um2 (4.01:1) | make check-placed, sign-off goals |
| Utilization (cells and macros over core) | 52% | top 52.6%, partition 52.0% (routed, decap and fill cells not counted) | make check-clock, r23 |
| Static IR drop at peak | 1.2% top, 0.4% partition | top VDD 1.032%, VSS 0.666% at 119.1 mW; partition VDD_SW 0.386%, VSS 0.138% | sign-off ir, r23 |
| IR over both levels | 2% at 1.25 x peak | VDD 1.03% (1.29% at 1.25 x peak), VSS 0.67% + 0.14% = 0.80% (1.01%), VDD_SW 0.39% (0.48%) | r23 |
| MBIST on the final netlist | all 15 macros pass | 15 pass after 10,249 cycles; each corrupted macro fails alone | make check-mbist, r23 |
| Power cycling on the final netlist | at most 50,000 cycles, no unknown past a clamp | cancellation resumed at cycle 43,635, no unknown | make check-power, r23 |
| Scan | switched flops on their own chains | 23 chains shift, 4 of them in the partition | make check-scan, r23 |
| Clock skew over the registers of both levels (tree target, no limit of the specification) | 0.15 ns | 0.123 ns slow, 0.087 ns fast | make check-clock, r23 |
| Clock-pin slew | 150 ps at the typical corner | 129 ps | sign-off clocks, r23 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 89,140, partition 21,036 (routed, without fill and decap cells) | r23 |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | partition 99.1% lines and branches, 29 of 30 (28 by its own bench) and 17 of 20 mutants; top 99.1% lines, 98.4% branches, 30 of 30 and 18 of 20 mutants | sign-off, r23 |
| DRC and LVS | clean | both levels 0 DRC markers, LVS clean | sign-off, r23 |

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
bound, live FFT column time, memory BIST, power cycling), each with its bad
input. It takes about 15 minutes.

`make signoff` builds both levels to GDS with their hand-off views, runs the
sign-off command on the partition and then on the top, and runs the
project's checks on the final netlists, flat timing and the clock report
included (`make check-flat`, `make check-clock`). `make handoff` writes
GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF and the pin order of
both levels into build/handoff (doc/integration.rst). `make route` builds
both levels to GDS in about 6 minutes on 4 threads, `make picture` draws
the layout, and `python3 -m model.selftest` checks the reference model and
the generated cases.

Required tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools that tools/ names with their versions (tools/README.rst),
OpenROAD, KLayout through `$PYTHON_EXE`, Verilator 5, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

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
