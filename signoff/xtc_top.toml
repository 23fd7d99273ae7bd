# ============================================================================
# xtc_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/xtc_top.limits.toml"
design  = "designs/xtc_top.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/xtc_top/synth.v"
def   = "build/xtc_top/final.def"
gds   = "build/xtc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "xtc_lane"
lef  = "build/xtc_lane/views/xtc_lane.lef"
gds  = "build/xtc_lane/final.gds"
lib  = { slow = "build/xtc_lane/views/xtc_lane_SS.lib", typical = "build/xtc_lane/views/xtc_lane_TT.lib", fast = "build/xtc_lane/views/xtc_lane_FF.lib" }
