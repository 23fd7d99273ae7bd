# ============================================================================
# place.tcl : timed placement, port buffers, repair and legal placement
# ============================================================================
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

read_kit SS
read_db [file join $build scan.odb]
read_sdc constraints/xtc_lane.func.sdc
read_wire_values
flow_hook constraints

set block [ord::get_db_block]

# Clocks stay ideal until the tree is built. Their slew is set to what a
# built tree gives at SS, so that register timing reads as it will behind it.
set_clock_transition 40 [all_clocks]

# ============================================================================
# Port buffers
# ============================================================================
# Every port meets a buffer first, placed before the timed placement so that
# it sees the real drivers of the ports. scan_en and scan_mode are held by
# case analysis, which buffer_ports passes over, so they get theirs by hand.
buffer_ports -buffer_cell $kit_port_buffer
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $kit_port_buffer \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ============================================================================
# Global placement
# ============================================================================
set place_density 0.62
global_placement -timing_driven -skip_initial_place -density $place_density \
    {*}[hook_options timed_placement]

# ============================================================================
# Repair
# ============================================================================
# scan_en reaches every flop and gets its tree here, although case analysis
# holds it. The resets and the trim input reach every read and detector
# register within half a cycle of their ports, which only timed buffering
# meets.
estimate_parasitics -placement
repair_design {*}[hook_options repair_design]
repair_timing -setup

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
flow_hook placed

# ============================================================================
# Reports
# ============================================================================
source flow/xtc_lane/report.tcl
report_stage place

save_stage $build place
