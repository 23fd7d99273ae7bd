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
# Crossbar trunks
# ============================================================================
source flow/xtc_top/crossbar_trunks.tcl

# ============================================================================
# Fixed spans and free tracks
# ============================================================================
# Every span is written as a fixed M6 route on its track (trunk_spans.tcl).
# The global router then counts the spans as blockages and leaves their nets
# to the detailed router, which joins the repeaters' pins and the taps to
# the fixed wire and keeps it as it is (run record R15). No other net needs
# the band's rows, so the free tracks over the lanes are blocked for both
# routers, once the other nets' demand there is shown to fit the spare
# tracks.
source flow/xtc_top/trunk_spans.tcl
set row_demand [trunk_band_row_demand [concat $trunk_nets $trunk_roots]]
set spare_tracks [llength [trunk_band_role spare]]
if {$row_demand > $spare_tracks} {
    error "grt: $row_demand other nets cross a lane within the row, with $spare_tracks spare tracks"
}
trunk_band_block_free {long middle}

# The router's own check of the fixed shapes, before any routing: only the
# opens of the unrouted nets and the spans' islands may stand
set span_check [file join $reports spans_check.rpt]
detailed_route -check_only -output_drc $span_check
set span_faults [dict create]
set report [open $span_check]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind] && $kind ni {Open Island}} {
        dict incr span_faults $kind
    }
}
close $report
if {[dict size $span_faults]} {
    error "grt: the router finds faults at the fixed spans before routing: $span_faults"
}
puts "grt: the router's check of the fixed spans finds no fault but opens and islands"

# ============================================================================
# Global route
# ============================================================================
# Signals route on M2 to M7, M1 only reaching the cells' pins. Clocks stay
# on M4 to M7. The guides are written whatever the outcome, so that the
# congestion map can be drawn from a route that overflowed, which then
# stops the stage.
set_routing_layers -signal M2-M7 -clock M4-M7

# The core_clk spine keeps to M6 and M7. Left free, its 193 um root spans
# took lower layers and 165 ps a span on the global routes.
set spine_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^core_clk_(spine_|mux$)} [$net getName]]} {
        lappend spine_nets [$net getName]
    }
}
# The trunks' roots keep to M6 and M7 as well, so that a root climbs over
# its lane from the lane's pin to the trunk's track. Left free, a root may
# run along the strip to the channel at the same length. The spans stay
# free: kept to M6 and M7, or to M5 to M7, their drops crowded the strip's
# upper layers and slowed the spans on global routes (run record R10).
set ::net_layers [dict create M6-M7 [concat $spine_nets $trunk_roots]]
flow_hook net_layers

# At full capacity the global routes left 7,500 tracks over what detailed
# routing can fill around the SRAMs and lane pins of lanes 3 and 4, and the
# detailed router stalled there at about 250 violations. Keeping 15% of
# every layer in hand brings that to 5,600 with no overflow.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M7 0.15

# Over the lane row M6 holds the trunks, one a track on about 70% of the
# tracks that the straps leave. There it keeps its full capacity, since a
# cut of 15% left the band short of tracks and the global routes staircased
# up and down the lanes (run record R10). The strip and the north channel
# keep 15% in hand.
set_global_routing_layer_adjustment M6 0.0
set grt_die [ord::get_db_block]
set grt_die_box [$grt_die getDieArea]
set grt_lane_box [[$grt_die findInst u_lane0] getBBox]
set grt_right [ord::dbu_to_microns [$grt_die_box xMax]]
set grt_top   [ord::dbu_to_microns [$grt_die_box yMax]]
set grt_row_low  [ord::dbu_to_microns [$grt_lane_box yMin]]
set grt_row_high [ord::dbu_to_microns [$grt_lane_box yMax]]
set_global_routing_region_adjustment [list 0 0 $grt_right $grt_row_low] -layer M6 -adjustment 0.15
set_global_routing_region_adjustment [list 0 $grt_row_high $grt_right $grt_top] -layer M6 -adjustment 0.15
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
flow_hook block_wires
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
