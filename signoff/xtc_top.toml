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
synth = "$top_build/synth.v"
def   = "$top_build/final.def"
gds   = "$top_build/final.gds"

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

# The lane resets go straight to the lanes' pins, and each lane synchronizes
# its own on lane_clk and core_clk, which the lane's sign-off judges. The
# top holds no register on them.
[[crossing]]
scheme = "other"
from   = ["lane_rst_n"]
reason = "asynchronous lane resets passed to the hardened lanes, which synchronize them inside"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
          "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 21, where tap 2 of a COEF register ends"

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

# Committed copies of the lane views, from make lane-views-copy
[[rebuilt]]
committed = "views/xtc_lane/xtc_lane.lef"
built     = "build/xtc_lane/views/xtc_lane.lef"

[[rebuilt]]
committed = "views/xtc_lane/xtc_lane_*.lib"
built     = "build/xtc_lane/views/xtc_lane_*.lib"

# ----------------------------------------------------------------------------
# Variables
# ----------------------------------------------------------------------------
# The lane's views come from the final lane; CI, which places the lane only,
# passes -D lane_views=build/xtc_lane/place_views. A trial layout of the top
# in a build folder of its own is judged with -D top_build=FOLDER.
[vars]
lane_views = "build/xtc_lane/views"
top_build  = "build/xtc_top"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The drops of the two levels add per rail. Sign-off's own reports of this
# layout already miss the sum, so the faults run on a pair of reports that
# meet it.
[[fault]]
name    = "ir_sum_over_limit"
patch   = "tests/faults/ir_sum_over_limit.patch"
command = "make check-ir SIGNOFF_OUT=tests/cases/ir"
says    = "FAIL ir_drop_VSS_sum_pct"

[[fault]]
name    = "ir_lane_drop_missing"
patch   = "tests/faults/ir_lane_drop_missing.patch"
command = "make check-ir SIGNOFF_OUT=tests/cases/ir"
says    = "has no figure ir_drop_pct"

# The DEFs are taken as built: -o keeps make from redoing a layout whose
# scripts have changed since.
[[fault]]
name    = "lane_slvt_over_cap"
build   = "python3 tests/faults/slvt_lane.py build/xtc_lane/final.def"
command = "make -o build/xtc_lane/final.def -o build/xtc_lane/place.def -o build/xtc_top/final.def check-shares CHECK_STAGE=final"
says    = "FAIL lane_slvt_pct"
needs   = ["build/xtc_lane/final.def", "build/xtc_lane/place.def", "build/xtc_top/final.def"]

[[fault]]
name    = "trim_reset_lost"
patch   = "tests/faults/trim_reset_lost.patch"
command = "make sim-xprop CHECK_SIM_THREADS=2"
says    = "xprop FAIL"

# The checks of the routed levels read sign-off's netlists and parasitics,
# which a fault's copy lacks, from their hand-off copies (make handoff).
[[fault]]
name    = "slow_crossbar_drivers"
build   = "python3 tests/faults/slow_crossbar_drivers.py build/handoff/xtc_lane/xtc_lane.v"
command = "make -f tests/faults/handoff.mk -f Makefile check-flat-timing CHECK_STAGE=final CHECK_THREADS=2"
says    = "FAIL hop_7_0_setup_ps_func_SS"
release = true
needs   = ["build/handoff/xtc_lane/xtc_lane.v", "build/handoff/xtc_top/xtc_top.v",
           "build/handoff/xtc_lane/xtc_lane_SS.spef", "build/handoff/xtc_lane/xtc_lane_FF.spef",
           "build/handoff/xtc_top/xtc_top_SS.spef", "build/handoff/xtc_top/xtc_top_FF.spef"]

[[fault]]
name    = "lane5_hold_budget"
patch   = "tests/faults/lane5_hold_budget.patch"
command = "make -f tests/faults/handoff.mk -f Makefile check-capture-table CHECK_STAGE=final CHECK_THREADS=2"
says    = "FAIL lane5_hold_slack_ps_FF"
release = true
needs   = ["build/handoff/xtc_lane/xtc_lane.v", "build/handoff/xtc_top/xtc_top.v",
           "build/handoff/xtc_lane/xtc_lane_SS.spef", "build/handoff/xtc_lane/xtc_lane_FF.spef",
           "build/handoff/xtc_top/xtc_top_SS.spef", "build/handoff/xtc_top/xtc_top_FF.spef"]

[[fault]]
name    = "top_parasitics_cut"
build   = "python3 tests/faults/cut_spef.py build/handoff/xtc_top/xtc_top_FF.spef"
command = "make -f tests/faults/handoff.mk -f Makefile check-clocks CHECK_STAGE=final CHECK_CORNERS=FF CHECK_THREADS=2"
says    = "the FF run did not finish"
release = true
needs   = ["build/handoff/xtc_lane/xtc_lane.v", "build/handoff/xtc_top/xtc_top.v",
           "build/handoff/xtc_lane/xtc_lane_FF.spef", "build/handoff/xtc_top/xtc_top_FF.spef"]

[[fault]]
name    = "crossbar_launch_plan_early"
build   = "python3 tests/faults/shift_clock_plan.py doc/specification.rst"
command = "make -f tests/faults/handoff.mk -f Makefile check-clocks CHECK_STAGE=final CHECK_CORNERS=FF CHECK_THREADS=2"
says    = "FAIL lane0_crossbar_launch_arrival_ps_FF"
release = true
needs   = ["build/handoff/xtc_lane/xtc_lane.v", "build/handoff/xtc_top/xtc_top.v",
           "build/handoff/xtc_lane/xtc_lane_FF.spef", "build/handoff/xtc_top/xtc_top_FF.spef"]

[[fault]]
name    = "lane3_scan_enable_tied"
build   = "python3 tests/faults/tie_lane_scan_enable.py build/handoff/xtc_top/xtc_top.v 3"
command = "make -f tests/faults/handoff.mk -f Makefile sim-scan-top CHECK_SIM_THREADS=2"
says    = "scan_shift_top FAIL"
release = true
needs   = ["build/handoff/xtc_lane/xtc_lane.v", "build/handoff/xtc_top/xtc_top.v"]
