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
sources.VDD_SW = [["TopMetal1", 62.94, 162.54], ["TopMetal1", 869.94, 162.54],
                  ["TopMetal1", 1676.94, 162.54], ["TopMetal1", 2483.94, 162.54]]
sources.VSS    = [["TopMetal1", 137.660, 85.05], ["TopMetal1", 137.660, 162.54], ["TopMetal1", 137.660, 240.03],
                  ["TopMetal1", 376.775, 85.05], ["TopMetal1", 376.775, 162.54], ["TopMetal1", 376.775, 240.03],
                  ["TopMetal1", 615.885, 85.05], ["TopMetal1", 615.885, 162.54], ["TopMetal1", 615.885, 240.03],
                  ["TopMetal1", 854.995, 85.05], ["TopMetal1", 854.995, 162.54], ["TopMetal1", 854.995, 240.03],
                  ["TopMetal1", 1094.105, 85.05], ["TopMetal1", 1094.105, 162.54], ["TopMetal1", 1094.105, 240.03],
                  ["TopMetal1", 1333.220, 85.05], ["TopMetal1", 1333.220, 162.54], ["TopMetal1", 1333.220, 240.03],
                  ["TopMetal1", 1572.330, 85.05], ["TopMetal1", 1572.330, 162.54], ["TopMetal1", 1572.330, 240.03],
                  ["TopMetal1", 1811.440, 85.05], ["TopMetal1", 1811.440, 162.54], ["TopMetal1", 1811.440, 240.03],
                  ["TopMetal1", 2050.550, 85.05], ["TopMetal1", 2050.550, 162.54], ["TopMetal1", 2050.550, 240.03],
                  ["TopMetal1", 2289.660, 85.05], ["TopMetal1", 2289.660, 162.54], ["TopMetal1", 2289.660, 240.03],
                  ["TopMetal1", 2528.775, 85.05], ["TopMetal1", 2528.775, 162.54], ["TopMetal1", 2528.775, 240.03]]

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
