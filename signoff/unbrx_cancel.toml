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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
