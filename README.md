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

The design is **not signed off**. Every unit is at full size, the testbench
passes all twelve runs at both levels, and both levels are placed with timing
met. The partition is routed to GDS, and its whole sign-off gives SIGNOFF OPEN:
27 checks pass, among them slack, DRC, LVS and IR, and the mutation bar is
open (signoff/pending, run r06). The top level is routed to GDS
(run r07: no router violation, +0.122 ns setup and +0.071 ns hold in the
flow's own extraction, 0.41 ns of register skew) and its first whole sign-off
(run r08) fails on four scan-output port buffers, three slack groups, a
register comparison with the RTL and the partition's LVS acceptance; its
crossings and structure failures were mended in the configuration and pass
when run again alone, and every other check passes. Layout figures come from commit
9aed034 and the testbench and check figures from commit 5114288; each row
names its run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core at the slow corner | 9.765625 ns | partition: +0.677 ns setup, +0.092 ns hold (sign-off r06); top: -0.731 ns setup in func on 2 endpoints, recovery -0.370 ns in shift and capture (sign-off r08) | runs/r06, r08 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Ring read to write-back | at most 7 cycles | 7 edges for every one of 35,872 lease words | make check-ring |
| Live FFT column | at most 640 cycles | 623 cycles (overlap case) | make check-column |
| Utilization (cells and macros over core) | 52% | top 52.3% placed, partition 51.9% routed | make check-placed, runs/r05 |
| Outline | 4:1, long axis east-west | top die 6,471.36 x 1,632.96 um (3.96:1), partition 2,547.36 x 325.08 um | build/flow/floorplan.txt |
| Placed standard cells | about 32,000 (corrected to about 98,000, doc/plan.rst section 2) | top 75,933 placed, partition 21,158 routed | runs/r04, r05 |
| Scan | switched flops on their own chains, at most 800 a chain | 18 + 1 always-on chains (longest 767), 4 switched (about 509); every chain shifts intact | make check-placed, make check-scan |
| Reset | no control output unknown after reset | none unknown at either level (placed netlists) | make check-reset |
| Testbench, coverage, mutants | every run passes; 90% coverage; 85% and 70% of mutants | 12 of 12 at both levels; coverage passed at both; top 27 of 30 and 16 of 20, partition 24 of 30 (open) | signoff --only, runs so_top_mut, so_cx_mut |
| Equivalence, placed netlist against RTL | proved | both levels proved | make equivalence |
| Static IR drop at 1.25 x peak | 2%, shared 1.2% top and 0.4% partition | partition 0.288% VDD_SW, 0.134% VSS at peak; top passes fed over all its TopMetal1 pins, not yet from the chip's entry points | runs/r06, r08 |
| DRC and LVS | clean | partition DRC 0, LVS clean; top LVS waits for the partition's sign-off | runs/r06, r08 |
| MBIST of 15 macros on the final netlist | passes | passes on RTL (bench run mbist); netlist open | open |
| Power cycling, four-state netlist, at most 50,000 cycles | passes | passes on RTL (bench run power); netlist simulation open | open |

Open items stand in signoff/pending with their figures. runs/runs.rst has
the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks on both
levels, the flow through placement of both levels (the partition through
routing, because the top is placed with its routed views), equivalence of
the placed netlists, early sign-off of each placed layout, the placed-design
check, and the project's own checks (`make checks`: scan shift, reset from
unknown, ring write-back bound, live FFT column time), each with its bad
input. `make place` builds both levels through placement (about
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
