# ============================================================================
# final.tcl : top final database, extraction and timing report
# ============================================================================
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/clocks.tcl
source flow/xtc_top/summary.tcl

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
define_top_modes $top_corners
extract_parasitics -ext_model_file $kit_rcx_rules
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef
read_top_constraints

report_top_clocks final $top_corners [file join $reports final_clocks.txt]
report_top_stage final
