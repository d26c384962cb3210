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

The design is **not signed off**. The RTL is frozen at commit 6a64612
(doc/plan.rst, section 12). Both levels are routed to GDS with the layout of
commit 5846e41 (run r12). The partition's whole sign-off gives **SIGNOFF
PASS** (28 checks, run r12). The top's whole sign-off of the same layout is
described in runs/r12_signoff.rst. Every check of that run passes except the
static IR drop on VDD (1.2735% against the top's 1.2% share), which is open,
so its verdict is SIGNOFF FAIL with 30 checks passed. DRC is clean. The project's own checks pass
on the final netlists, except the clock skew target of 0.15 ns, which the
top misses (0.298 ns). signoff/pending lists every open item. Figures below
come from the layout of commit 5846e41 (rebuilt unchanged at b8929a4, whose
configuration and constraints the r12 sign-off read) unless a row says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core at the slow corner, every mode | 9.765625 ns, setup and hold at the slow and fast corners | partition +0.888 ns setup, +0.073 ns hold; top +0.066 ns setup, +0.079 ns hold | sign-off r12 |
| Flat timing across the hierarchy | every mode and corner met | all 8 mode and corner pairs met: worst setup +0.042 ns (slow), hold +0.040 ns (fast), partition boundary hold +0.220 ns | make check-flat, r12 |
| Column subtracted and re-transformed | at most 850 cycles | 649 cycles, largest over all runs | bench, FIGURE cancel_column_cycles |
| Ring read to write-back | at most 7 cycles | 7 edges for every one of 36,992 lease words | make check-ring |
| Live FFT column | at most 640 cycles | 623 cycles (overlap case) | make check-column |
| Utilization (cells and macros over core) | 52% | top 51.7%, partition 52.0% (routed) | make check-clock, r12 |
| Outline | 4:1, long axis east-west | top die 6,603.36 x 1,663.20 um (3.97:1, 10.98 mm2); 52% at 4:1 gives 10.92 mm2 | doc/plan.rst section 12 |
| Placed standard cells | about 32,000 (corrected to about 78,000, doc/plan.rst section 2) | top 87,610, partition 21,036 (routed, without fill) | r12 |
| Clock skew and insertion delay | 0.15 ns (the tree's target; no limit of the specification) | clk_core 0.298 ns over all registers at the slow corner (top 0.202, partition 0.089), insertion 2.66 to 2.96 ns; 0.107 ns at the fast corner; open | make check-clock |
| Scan | switched flops on their own chains, at most 800 a chain | 18 clk_core chains (longest 752), 1 clk_host chain (66), 4 switched chains (506 to 509); every chain shifts intact in the final netlist | make check-scan |
| Reset | no control output unknown after reset | none unknown at either level (final netlists) | make check-reset |
| MBIST of 15 macros on the final netlist | passes | all 15 pass after 10,249 cycles; each corrupted macro fails alone | make check-mbist |
| Power cycling, four-state netlist | at most 50,000 cycles, no unknown past a clamp, cancellation resumes | cancellation resumes at cycle 43,635, no unknown at any clamp or always-on register, records match the model | make check-power |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs at both levels; partition 99.1% lines and branches, 26 of 30 and 14 of 20 mutants; top 99.1% lines, 98.4% branches, 27 of 30 and 16 of 20 mutants | sign-off r12 |
| Equivalence, netlist against RTL | proved | placed netlists of both levels proved; final netlists compared register by register by sign-off | make equivalence, sign-off r12 |
| Static IR drop at peak (2% at 1.25 x peak) | 1.2% top, 0.4% partition | partition 0.285% VDD_SW, 0.138% VSS; top 1.2735% VDD (open) and 0.90% VSS, fed at the chip's TopMetal2 crossings | sign-off r12 |
| DRC and LVS | clean | partition DRC 0, LVS clean; top LVS clean, DRC 0 markers | sign-off r12 |

Open items stand in signoff/pending with their figures. runs/runs.rst has
the run table and a record of each run that decided something.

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
| tests/ | netlist testbenches, generated cases, the placed-check bad case and the fault patches |
| constraints/ | SDC of both levels for every mode |
| upf/ | power intent of both domains |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, repair and report stages |
| tools/ | tool commands, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface datasheet, integration notes, verification and review table |
| runs/ | run table, run records and the layout picture |
| scripts/ | design description writer, placed-design check, timing and netlist helpers |
| make/ | make rules of the netlist simulations, timing checks and hand-off views |
