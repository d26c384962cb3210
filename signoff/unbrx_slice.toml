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
[[fault]]
patch = "tests/faults/wrong_column_count.patch"
fails = "bench"
