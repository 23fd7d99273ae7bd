# ============================================================================
# slew_fix.tcl : last slew repair on parasitics with via resistance
# ============================================================================
# Sourced at the end of eco.tcl. Functional mode holds scan_en at its port
# by case analysis, so the flow's timer gives its buffer tree no slew there,
# while sign-off checks slew there too: it found 13 scan-enable pins at up
# to 339 ps against the 320 ps limit (run record R17, C3). Shift mode holds
# it only at the scan flops' SE pins. For one repair_design round on the
# extraction with the vias, scan_en is free in both modes, with 5% of the
# limit in hand.
extract_stage [file join $build_dir eco_slew.spef] $rcx_lefs

remove_fillers
global_route -start_incremental
set_mode func
unset_case_analysis [get_ports scan_en]
puts "slew_fix: with scan_en free"
report_check_types -max_slew -violators
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [file join $reports eco_slew_drc.rpt] -verbose 1 {*}[hook_options detailed_route]

extract_stage [file join $build_dir eco_slew_after.spef] $rcx_lefs
unset_case_analysis [get_ports scan_en]
puts "slew_fix: after the repair, with scan_en free"
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_en]
