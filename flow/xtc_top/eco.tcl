# ============================================================================
# eco.tcl : repair of the routed top on extracted parasitics
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/summary.tcl
source flow/common/extraction.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir route.odb]
read_lef [lindex $kit_cell_lefs end]
hold_back_slvt
read_wire_values
flow_hook constraints
flow_hook block_wires

define_top_modes $top_corners
set rcx_lefs [concat [list $kit_tech_lef] $kit_cell_lefs \
                  [list [file join $kit_lef_dir $sram_cell.lef] $::env(LANE_LEF)]]
extract_stage [file join $build_dir eco_start.spef] $rcx_lefs
read_top_constraints
allow_hold_cells
report_top_stage eco_start

# ============================================================================
# Root buffers
# ============================================================================
# The roots of the higher trunks climb up to 90 um over their lane and run
# both ways along M6, which the lane's own output buffer drove with up to
# 480 ps of slew at the first repeaters (run record R10). The hops from
# those lanes cross fewer channels and have the margin for a buffer.
source flow/xtc_top/root_buffers.tcl

# ============================================================================
# SLVT for the hop's last cells
# ============================================================================
# The trunk repeaters and the spans stay dont-touch and FIRM under their
# fixed routes. Repair may take SLVT here for the select banks and the tap
# buffers, the only cells of the hop that it may change. The top's SLVT
# share stays far under the limit.
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {![regexp {x1p|xp|^DFFHQx4|^DFFLQ} $name]} {
        unset_dont_use $cell
    }
}

# ============================================================================
# Repair rounds
# ============================================================================
# Each round repairs on extracted parasitics and routes the nets that it
# touched, while the rest keep their wires. The fill makes way for the
# repair's cells and comes back afterwards. One round took the worst SS
# slack from -66 to -18 ps, most of it from SLVT in the select banks, so a
# second round repairs on the new wires. Both rounds extract with the vias'
# resistance, as sign-off does, and setup is still repaired to a margin of
# 15 ps, since the routed repair that follows extracts without it.
set setup_margin 15
set hold_margin  3
set eco_rounds   2

set fill_cells {}
foreach flavour $kit_flavours {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}

proc repair_round {round} {
    global setup_margin hold_margin fill_cells reports build_dir rcx_lefs
    if {$round > 1} {
        extract_stage [file join $build_dir eco_round$round.spef] $rcx_lefs
        report_top_stage eco_round$round
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement {*}[hook_options legalize]
    check_placement -verbose
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc [file join $reports eco_drc_$round.rpt] -verbose 1 \
        {*}[hook_options detailed_route]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round $round
}

# The layout tool may have a routed repair of its own, which reroutes late
# nets that go round and undoes rounds that lose
flow_hook routed_repair

# Roots still over the slew limit
source flow/xtc_top/root_split.tcl

# Hold padding on the lanes' scan inputs
source flow/xtc_top/scan_hold.tcl

# Slew on parasitics with the vias' resistance
source flow/xtc_top/slew_fix.tcl

set antenna_faults [check_antennas -report_file [file join $reports eco_antennas.rpt]]
if {$antenna_faults} {
    error "eco: $antenna_faults antenna violations"
}

save_stage $build_dir eco
