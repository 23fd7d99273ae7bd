# ============================================================================
# route.tcl : lane fill, detailed route and antenna check
# ============================================================================
set kit_flavours {R L SL}
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

read_kit {SS FF}
read_db [file join $build grt.odb]
read_wire_values

# ============================================================================
# Fill
# ============================================================================
# Decap cells carry metal on M1, so they go in before the router runs rather
# than after it.
source flow/xtc_lane/fill.tcl
place_lane_fill

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1 \
    {*}[hook_options detailed_route]

# ASAP7's LEF has no antenna rules, so this is expected to find nothing.
# Any finding stops the stage.
set antenna_faults [check_antennas -report_file [file join $reports route_antennas.rpt]]
if {$antenna_faults} {
    error "route: $antenna_faults antenna violations"
}

save_stage $build route
