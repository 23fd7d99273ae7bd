# ============================================================================
# views.tcl : lane abstract and timing view of one corner
# ============================================================================
# VIEW_CORNER names the corner (SS, TT or FF), VIEW_DB the stage and VIEW_DIR
# the folder. One corner a session: with several loaded, every view would
# get the slow clock-to-output. The SS session also writes the abstract.
# Behind the tree the views are timed on the stage's extracted parasitics
# (for the final lane, final.tcl's, with the vias' resistance), with clocks
# propagated and port budgets from the tree's mean arrival.

set kit_flavours {R L SL}
source flow/common/session.tcl

set build  [file normalize $::env(LANE_BUILD)]
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_DB)
set views  [file join $build $::env(VIEW_DIR)]
file mkdir $views

read_kit $corner
read_db [file join $build $stage.odb]
read_wire_values

set spef [file join $build $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}

# The boundary's driving cell would be counted into every arc of the view
set ::env(SDC_FOR_VIEWS) 1
read_sdc constraints/xtc_lane.func.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name xtc_lane_$corner -cell_name xtc_lane \
    [file join $views xtc_lane_$corner.lib]

# The lane routes on M1 to M5, so the abstract blocks those layers over the
# whole lane and leaves the top its M6 and M7. scripts/lane_abstract.py then
# writes xtc_lane.lef from it, with a supply shape for each top strap.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views xtc_lane.abstract.lef]
}
