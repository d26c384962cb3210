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

![Placed slice: macro strips north and south, the partition in the middle band, cell density in blue, fenced SRAM-pin registers in green, pins in red](runs/unbrx_slice_placed.png)

## Status

The design is **not signed off**. The trial netlist is complete: every unit is
at full size, the testbench passes all twelve runs, and both levels are placed
with timing met at placement. Clock trees, routing, GDS and the whole
sign-off are the next work. The figures below come from commit `COMMIT`
unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core | 9.765625 ns | met at placement: top +0.206 ns, partition +0.899 ns (slow corner, ideal clocks) | runs/r04 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles (largest over all runs) | bench, FIGURE cancel_column_cycles |
| Live FFT column | at most 640 cycles | 631 cycles in the unit test with a 71-cycle lease | unit test, not yet a project script |
| Utilization (cells and macros over core) | 52% | top 52.3%, partition 50.5% | make check-placed |
| Outline | 4:1, long axis east-west | top die 6,471.36 x 1,632.96 um (3.96:1), partition 2,547.36 x 325.08 um | build/flow/floorplan.txt |
| Placed standard cells | about 32,000 (corrected to about 98,000, see doc/plan.rst section 2) | 75,933 top + 19,800 partition | runs/r04 |
| Scan chains | switched flops on own chains, at most 800 | 18 + 1 always-on chains (longest 767), 4 switched (about 509) | make check-placed |
| Testbench | every run passes | 12 of 12 | signoff --only bench, both levels |
| Line and branch coverage | 90% | passed | signoff --only coverage, top |
| Equivalence, placed netlist against RTL | proved | both levels proved | make equivalence |
| Static IR drop at 1.25 x peak | 2% | not yet measured | open |
| Ring read to write-back | at most 7 cycles | 7 by construction; the project's script is not yet written | open |
| MBIST of 15 macros on the final netlist | passes | passes on RTL (bench run mbist); netlist not yet | open |
| Power cycling, four-state netlist, at most 50,000 cycles | passes | passes on RTL (bench run power); netlist not yet | open |

Open items stand in signoff/pending with their figures. runs/runs.rst has
the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels,
the flow through placement of both levels, equivalence of the placed
netlists, early sign-off of each placed layout, and the placed-design check
with its bad case. `make place` builds both levels through placement (about
40 s on 4 threads), `make picture` draws the layout, and `python3 -m
model.selftest` checks the reference model and the generated cases.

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
| tests/ | generated cases, the placed-check bad case and the fault patches |
| constraints/ | SDC of both levels for every mode |
| upf/ | power intent of both domains |
| flow/ | floorplan, grid, scan, placement and report stages |
| tools/ | tool commands, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface datasheet, verification and review table |
| runs/ | run table, run records and the layout picture |
| scripts/ | design description writer and placed-design check |
