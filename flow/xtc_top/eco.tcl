# ============================================================================
# eco.tcl : repair of the routed top on extracted parasitics
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/summary.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir route.odb]
read_lef [lindex $kit_cell_lefs end]
hold_back_slvt
read_wire_values
flow_hook constraints
flow_hook block_wires

define_top_modes $top_corners
extract_parasitics -ext_model_file $kit_rcx_rules
set spef [file join $build_dir eco_start.spef]
write_spef $spef
read_spef $spef
read_top_constraints
allow_hold_cells
report_top_stage eco_start

# ============================================================================
# Crossbar trunks free for sizing
# ============================================================================
# On extracted wires the hops still missed by up to 50 ps, each channel's
# repeater also carrying its taps. The repeaters may now be sized in SLVT,
# and repair may put the taps behind buffers of their own.
set trunk_repeaters [get_cells xbar_trunk_*]
unset_dont_touch $trunk_repeaters
foreach cell $trunk_repeaters {
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
}
unset_dont_use [get_lib_cells BUFx*_ASAP7_75t_SL]

# ============================================================================
# Repair
# ============================================================================
# The fill makes way for the repair's cells and comes back afterwards. The
# nets that the repair touches are routed again, the rest keep their wires.
set setup_margin 3
set hold_margin  3
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental

# ============================================================================
# Fill and route
# ============================================================================
set fill_cells {}
foreach flavour $kit_flavours {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1 \
    {*}[hook_options detailed_route]

set antenna_faults [check_antennas -report_file [file join $reports eco_antennas.rpt]]
if {$antenna_faults} {
    error "eco: $antenna_faults antenna violations"
}

save_stage $build_dir eco
