# ============================================================================
# route.tcl : top fill, detailed route and antenna check
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir grt.odb]
read_lef [lindex $kit_cell_lefs end]
read_wire_values

# ============================================================================
# Fill
# ============================================================================
# Every gap in the rows gets a filler or decap cell of its neighbours'
# threshold flavour. Decap cells carry metal on M1, so they go in before
# the router runs rather than after it.
set fill_cells {}
foreach flavour $kit_flavours {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fill_cells
global_connect

# The trunk band's supply wires meet the lanes' M5 pins and the channel
# straps by vias of their own
source flow/xtc_top/trunk_band.tcl
trunk_band_vias $lane_cell
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose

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

save_stage $build_dir route
