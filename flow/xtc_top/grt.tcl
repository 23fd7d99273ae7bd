# ============================================================================
# grt.tcl : top global route and repair on routed wires
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/clocks.tcl
source flow/xtc_top/summary.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir cts.odb]
read_lef [lindex $kit_cell_lefs end]
hold_back_slvt
read_wire_values
flow_hook constraints

define_top_modes $top_corners
estimate_parasitics -placement
read_top_constraints
allow_hold_cells

# ============================================================================
# Global route
# ============================================================================
# Signals route on M2 to M7, M1 only reaching the cells' pins. Clocks stay
# on M4 to M7. The guides are written whatever the outcome, so that the
# congestion map can be drawn from a route that overflowed, which then
# stops the stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set guides [file join $reports grt.guide]
if {[catch {global_route -congestion_report_file [file join $reports grt_congestion.rpt] \
                -guide_file $guides -verbose} message]} {
    error "grt: global route failed: $message"
}

estimate_parasitics -global_routing
report_top_clocks grt_routed $top_corners [file join $reports grt_routed_clocks.txt]
report_top_stage grt_routed

# ============================================================================
# Repair
# ============================================================================
# Repair on the routed wires, with smaller margins than after the tree. The
# touched nets are routed again at the end.
set setup_margin 5
set hold_margin  5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental -guide_file $guides

estimate_parasitics -global_routing
report_top_clocks grt $top_corners [file join $reports grt_clocks.txt]
report_top_stage grt

save_stage $build_dir grt
