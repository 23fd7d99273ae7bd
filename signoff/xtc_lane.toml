# ============================================================================
# xtc_lane.toml : sign-off configuration of the lane level
# ============================================================================
include = "signoff/xtc_lane.limits.toml"
design  = "designs/xtc_lane.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/xtc_lane/synth.v"
def   = "build/xtc_lane/final.def"
gds   = "build/xtc_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"
