# ============================================================================
# unbrx_slice.toml : sign-off of the slice top level
# ============================================================================
include = "signoff/unbrx_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/unbrx_slice/synth.v"
def   = "build/flow/unbrx_slice/final.def"
gds   = "build/flow/unbrx_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/unbrx_slice.sdc"]

[[mode]]
name = "func_swoff"
sdc  = ["constraints/unbrx_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/unbrx_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/unbrx_slice.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "unbrx_cancel"
lef  = "build/flow/unbrx_cancel/unbrx_cancel.lef"
gds  = "build/flow/unbrx_cancel/final.gds"
lib  = { slow = "build/flow/unbrx_cancel/unbrx_cancel_slow.lib", typical = "build/flow/unbrx_cancel/unbrx_cancel_typ.lib", fast = "build/flow/unbrx_cancel/unbrx_cancel_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ---------------------------------------------------------------- faults of this design
# A column cycle count halved in the records must fail the bench's cross-check.
# The bench reads the ECO copy of the RTL, so the copy is written again from
# the patched rtl/.
[[fault]]
patch = "tests/faults/wrong_column_count.patch"
build = "python3 scripts/apply_eco.py --out build/eco/rtl"
fails = "bench"

# ---------------------------------------------------------------- supply entry
# The chip drops the supplies from north-south TopMetal2 straps: six along the
# long axis, VDD and VSS alternately, and four over the middle half for
# VDD_SW. Each lands on the TopMetal1 strap below it at a quarter, half and
# three quarters of the core height (VDD_SW at the partition's mid-height).
# flow/floorplan.py derives the positions from the outline.
[power]
sources.VDD    = [["TopMetal1", 556.68, 415.8], ["TopMetal1", 556.68, 824.04], ["TopMetal1", 556.68, 1232.28],
                  ["TopMetal1", 2752.68, 415.8], ["TopMetal1", 2752.68, 824.04], ["TopMetal1", 2752.68, 1232.28],
                  ["TopMetal1", 4948.68, 415.8], ["TopMetal1", 4948.68, 824.04], ["TopMetal1", 4948.68, 1232.28]]
sources.VSS    = [["TopMetal1", 1654.68, 415.8], ["TopMetal1", 1654.68, 824.04], ["TopMetal1", 1654.68, 1232.28],
                  ["TopMetal1", 3850.68, 415.8], ["TopMetal1", 3850.68, 824.04], ["TopMetal1", 3850.68, 1232.28],
                  ["TopMetal1", 6046.68, 415.8], ["TopMetal1", 6046.68, 824.04], ["TopMetal1", 6046.68, 1232.28]]
sources.VDD_SW = [["TopMetal1", 2066.43, 824.04], ["TopMetal1", 2889.93, 824.04], ["TopMetal1", 3713.43, 824.04],
                  ["TopMetal1", 4536.93, 824.04]]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["u_power.u_partition_gate.enable_latch", "u_burst.u_dedup.u_bank_gate.enable_latch", "u_burst.u_earlier_gate.enable_latch"]
reason = "the enable latches of the clock gates of the partition, of the duplicate filter's banks and of the burst engine's earlier samples, which hold the enable while clk_core is high"

# ---------------------------------------------------------------- clock-domain crossings
# Test modes come first: with test_mode high the reset synchronizers are
# bypassed, so the reset ports reach the flops directly.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_host_n"]
reason = "test-mode reset bypass: in capture the tester drives the resets as data, with the clocks stopped, and the synchronizers between the FIFO halves take them as data too"

[[crossing]]
scheme = "reset"
modes  = ["capture"]
from   = ["u_host.u_fifo.rd_alive", "u_host.u_fifo.wr_alive"]
reason = "each FIFO half's alive flag falls when its half is cleared and rises when the half is released, and both edges pass a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
modes  = ["func", "func_swoff"]
from   = ["rst_host_n"]
to     = ["u_host_reset.stages"]
reason = "the host reset is asserted at once through the clears of its own synchronizer, which clear only clk_host registers, and released through its two stages"

[[crossing]]
scheme = "reset"
modes  = ["func", "func_swoff"]
from   = ["rst_core_n"]
to     = ["u_core_reset.stages", "u_power.u_partition_reset.stages"]
reason = "the core reset is asserted at once through the clears of the core and partition reset synchronizers, which clear only clk_core registers, and released through their two stages"

[[crossing]]
scheme = "reset"
modes  = ["func", "func_swoff"]
from   = ["u_core_reset.stages[1]", "u_host_reset.stages[1]"]
to     = ["u_host.u_core_into_host.meta", "u_host.u_host_into_core.meta"]
reason = "each synchronized reset is taken as a level into the other clock through a two-stage synchronizer that only that clock's reset clears; its assertion and its release both clear or release the other FIFO half at an edge of the other clock"

[[crossing]]
scheme = "reset"
modes  = ["func", "func_swoff"]
from   = ["u_host.u_fifo.rd_alive", "u_host.u_fifo.wr_alive"]
reason = "each FIFO half's alive flag falls when its half is cleared and rises when the half is released, and both edges pass a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_fifo.rd_gray", "u_host.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_fifo.entries"]
to     = ["u_host.u_stream.m_axis_tdata", "u_host.u_stream.m_axis_tlast"]
reason = "FIFO words are read only behind the synchronized write pointer"
