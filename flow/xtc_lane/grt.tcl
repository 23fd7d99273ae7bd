# ============================================================================
# grt.tcl : lane global route and repair on routed wires
# ============================================================================
set kit_flavours {R L SL}
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

set corners {SS FF}
read_kit $corners
read_db [file join $build cts.odb]
read_wire_values
flow_hook constraints

source flow/xtc_lane/timing.tcl
source flow/xtc_lane/report.tcl
define_lane_modes $corners
estimate_parasitics -placement
read_lane_constraints
allow_hold_cells

# ============================================================================
# Global route
# ============================================================================
# Signals and clocks stay on M2 to M5, since M6 and M7 over the lane belong
# to the top. A route that overflows stops the stage.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file [file join $reports grt_congestion.rpt] \
    -guide_file [file join $reports grt.guide] -verbose

estimate_parasitics -global_routing
report_stage grt_routed

# ============================================================================
# Repair
# ============================================================================
# Repair on the routed wires aims 5 ps past setup and hold, half the tree
# stage's setup margin, since less wire is still to come. The touched nets
# are routed again at the end.
set setup_margin 5
set hold_margin  5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_tree grt $corners
report_stage grt

save_stage $build grt
