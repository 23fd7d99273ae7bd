# ============================================================================
# span_trial.tcl : routers' handling of fixed crossbar spans
# ============================================================================
# A trial on the top after the clock tree, before the flow relies on fixed
# spans: the trunks and their spans as grt.tcl builds them, a global route
# with grt.tcl's settings and a detailed route without repair. What each
# router did with the spans is read from the databases that it leaves
# (trial_*.def) by scripts/trunk_tracks.py and from the logs.
set kit_flavours {R L SL}
set top_corners  {SS}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/clocks.tcl

set trial_dir $::env(SPAN_TRIAL_DIR)
file mkdir $trial_dir
set span_wire_type $::env(SPAN_WIRE_TYPE)

read_db [file join $build_dir cts.odb]
read_lef [lindex $kit_cell_lefs end]
read_wire_values
flow_hook constraints
define_top_modes $top_corners
read_top_constraints

# Trunks, spans, free tracks
source flow/xtc_top/crossbar_trunks.tcl
source flow/xtc_top/trunk_spans.tcl
set demand [trunk_band_row_demand [concat $trunk_nets $trunk_roots]]
if {$::env(SPAN_TRIAL_BLOCK)} {
    trunk_band_block_free {long middle}
}
write_def [file join $trial_dir trial_spans.def]

# Router's check of the fixed shapes before any routing
detailed_route -check_only -output_drc [file join $trial_dir trial_check.rpt]

# Global route as grt.tcl sets it
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M7 0.15
set_global_routing_layer_adjustment M6 0.0
set die_box  [$block getDieArea]
set row_box  [[$block findInst u_lane0] getBBox]
set die_right [ord::dbu_to_microns [$die_box xMax]]
set die_top   [ord::dbu_to_microns [$die_box yMax]]
set row_low   [ord::dbu_to_microns [$row_box yMin]]
set row_high  [ord::dbu_to_microns [$row_box yMax]]
set_global_routing_region_adjustment [list 0 0 $die_right $row_low] -layer M6 -adjustment 0.15
set_global_routing_region_adjustment [list 0 $row_high $die_right $die_top] -layer M6 -adjustment 0.15
set ::net_layers [dict create M6-M7 $trunk_roots]
flow_hook net_layers
global_route -guide_file [file join $trial_dir trial.guide] \
    -congestion_report_file [file join $trial_dir trial_congestion.rpt] -allow_congestion -verbose
write_def [file join $trial_dir trial_grt.def]

# Detailed route, no repair
detailed_route -output_drc [file join $trial_dir trial_route_drc.rpt] -verbose 1 -droute_time_limit 2400 \
    {*}[hook_options detailed_route]
write_def [file join $trial_dir trial_route.def]
puts "span_trial: wiring faults [check_wiring]"
