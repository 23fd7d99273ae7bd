# ============================================================================
# final.tcl : top final database, extraction and timing report
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/clocks.tcl
source flow/xtc_top/summary.tcl
source flow/common/extraction.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir $::env(FINAL_FROM).odb]
read_lef [lindex $kit_cell_lefs end]
read_wire_values
flow_hook constraints

# ============================================================================
# Final database
# ============================================================================
# Written before extraction, which drops the router's patches.
save_stage $build_dir final

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of RC rules, so the same parasitics serve both corners.
# They are extracted with the vias' resistance, as in the repair stage.
define_top_modes $top_corners
set rcx_lefs [concat [list $kit_tech_lef] $kit_cell_lefs \
                  [list [file join $kit_lef_dir $sram_cell.lef] $::env(LANE_LEF)]]
extract_stage [file join $build_dir final.spef] $rcx_lefs
read_top_constraints

report_top_clocks final $top_corners [file join $reports final_clocks.txt]
report_top_stage final
