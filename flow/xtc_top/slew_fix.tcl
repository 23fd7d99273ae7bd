# ============================================================================
# slew_fix.tcl : last slew repair on parasitics with via resistance
# ============================================================================
# Sourced at the end of eco.tcl. The routed repair extracts without the vias'
# resistance and left 13 scan-enable pins at up to 339 ps against the 320 ps
# limit in sign-off's extraction (run record R17). One repair_design round on
# the flow's own extraction with the vias, with 5% of the limit in hand.
extract_stage [file join $build_dir eco_slew.spef] $rcx_lefs
report_check_types -max_slew -violators > [file join $reports eco_slew_before.txt]

remove_fillers
global_route -start_incremental
repair_design -slew_margin 5
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [file join $reports eco_slew_drc.rpt] -verbose 1 {*}[hook_options detailed_route]

extract_stage [file join $build_dir eco_slew_after.spef] $rcx_lefs
report_check_types -max_slew -violators > [file join $reports eco_slew_after.txt]
puts "slew_fix: pins over the slew limit before and after in [file join $reports eco_slew_before.txt] and eco_slew_after.txt"
