# ============================================================================
# xtc_lane.toml : sign-off configuration of the lane level
# ============================================================================
include = ["signoff/xtc_lane.limits.toml", "signoff/xtc_lane.feeds.toml"]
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's budgets in the specification's floorplan and clocking
# section: the top's port buffer and north-channel wire delay the bundle and
# its forwarded clock alike (10 ps of mismatch either way), the detector path
# keeps 40 ps for the top, and the crossbar hop leaves the lane only what its
# port buffers and registers need.
[[timing.port]]
name      = ["soft_in*", "dec_in*"]
modes     = ["func"]
input_ns  = [0.070, 0.390]
against   = "pin"

[[timing.port]]
name      = ["det_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["xb_dec_out*", "xb_valid_out"]
modes     = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = ["xb_agg_in*", "xb_agg_valid_in*"]
modes     = ["func"]
input_ns  = [0.030, 0.780]

[[timing.port]]
name      = ["coef_in*", "level_in*"]
modes     = ["func"]
input_ns  = [0.030, 0.300]

[[timing.port]]
name      = ["core_rst_n", "ebuf_trim_in"]
modes     = ["func"]
input_ns  = [0.030, 0.450]

[[timing.port]]
name      = ["err_out*", "ebuf_status_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# The crossbar inputs keep their functional minimum in shift mode, since
# another lane's read register drives them through the select logic there too
[[timing.port]]
name      = ["xb_agg_in*", "xb_agg_valid_in*"]
modes     = ["shift"]
input_ns  = [0.030, 2.0]

# In shift mode only the chains move, and the tester's strobes are slow
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
reason = "asynchronous lane reset from the south edge; synchronized on lane_clk and on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.wgray"]
reason = "three-bit Gray write pointer into a two-register synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ebuf.g_entry*"]
reason = "buffer entries are read only after the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["level_in[7]", "level_in[15]"]
reason = "the LEVELS fields are a byte each for byte writes, and the slicer reads only their 7-bit magnitudes"
