# ============================================================================
# unbrx_cancel.toml : sign-off of the switched partition
# ============================================================================
include = "signoff/unbrx_cancel.limits.toml"
design  = "designs/unbrx_cancel.json"

[files]
synth = "build/flow/unbrx_cancel/synth.v"
def   = "build/flow/unbrx_cancel/final.def"
gds   = "build/flow/unbrx_cancel/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/unbrx_cancel.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/unbrx_cancel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/unbrx_cancel.sdc"]

# ---------------------------------------------------------------- port budgets
[[timing.port]]
name       = ["*"]
modes      = ["func", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the ring and waterfall banks of the rest of the slice, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ---------------------------------------------------------------- supply entry
# The chip feeds VDD_SW straight onto the four partition straps that lie
# under its TopMetal2 straps, at the partition's mid-height as the slice's
# entry points are. The partition's VSS straps are the slice's VSS straps,
# drawn through in full, so each is fed at a quarter, half and three
# quarters of the core height, as the slice's own entry points are. The
# slice's share of the drop counts up to these points.
[power]
sources.VDD_SW = [["TopMetal1", 68.19, 158.76], ["TopMetal1", 891.69, 158.76], ["TopMetal1", 1715.19, 158.76],
                  ["TopMetal1", 2538.69, 158.76]]
sources.VSS    = [["TopMetal1", 144.44, 83.16], ["TopMetal1", 144.44, 158.76], ["TopMetal1", 144.44, 234.36],
                  ["TopMetal1", 388.44, 83.16], ["TopMetal1", 388.44, 158.76], ["TopMetal1", 388.44, 234.36],
                  ["TopMetal1", 632.44, 83.16], ["TopMetal1", 632.44, 158.76], ["TopMetal1", 632.44, 234.36],
                  ["TopMetal1", 876.44, 83.16], ["TopMetal1", 876.44, 158.76], ["TopMetal1", 876.44, 234.36],
                  ["TopMetal1", 1120.44, 83.16], ["TopMetal1", 1120.44, 158.76], ["TopMetal1", 1120.44, 234.36],
                  ["TopMetal1", 1364.44, 83.16], ["TopMetal1", 1364.44, 158.76], ["TopMetal1", 1364.44, 234.36],
                  ["TopMetal1", 1608.44, 83.16], ["TopMetal1", 1608.44, 158.76], ["TopMetal1", 1608.44, 234.36],
                  ["TopMetal1", 1852.44, 83.16], ["TopMetal1", 1852.44, 158.76], ["TopMetal1", 1852.44, 234.36],
                  ["TopMetal1", 2096.44, 83.16], ["TopMetal1", 2096.44, 158.76], ["TopMetal1", 2096.44, 234.36],
                  ["TopMetal1", 2340.44, 83.16], ["TopMetal1", 2340.44, 158.76], ["TopMetal1", 2340.44, 234.36],
                  ["TopMetal1", 2584.44, 83.16], ["TopMetal1", 2584.44, 158.76], ["TopMetal1", 2584.44, 234.36]]

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["test_mode", "job_seq"]
reason = "the slice's port list carries them, but the partition has no clock gate or reset bypass for test_mode and addresses the ring by job_col alone"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ---------------------------------------------------------------- comparator bench
# The BIST controller reports both cancel buffers as failed after any domain
# reset or stopped partition clock, so the buffers' own comparators are
# exercised at the partition's BIST port, where a compare can be made to
# miss.
[[extra_bench]]
top      = "mbist_fault_tb"
files    = ["tests/mbist_fault_tb.sv"]
plusargs = ["+seed=1"]
