# ============================================================================
# xtc_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/xtc_top.limits.toml"
design  = "designs/xtc_top.json"

# axi_clk is core_clk divided by two outside the block, edge aligned
related_clocks = [["core_clk", "axi_clk"]]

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# In shift mode only the chains move, and the tester's strobes are slow
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_aresetn"]
reason = "asynchronous resets from the south edge, each synchronized on its own clock at the top"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
reason = "asynchronous lane resets passed to the lanes, which synchronize them on lane_clk and core_clk"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "xtc_lane"
lef  = "$lane_views/xtc_lane.lef"
gds  = "build/xtc_lane/final.gds"
lib  = { slow = "$lane_views/xtc_lane_SS.lib", typical = "$lane_views/xtc_lane_TT.lib", fast = "$lane_views/xtc_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Variables
# ----------------------------------------------------------------------------
# The lane's views come from the final lane; CI, which places the lane only,
# passes -D lane_views=build/xtc_lane/place_views.
[vars]
lane_views = "build/xtc_lane/views"
