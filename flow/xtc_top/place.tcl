# ============================================================================
# place.tcl : timing-driven placement, port buffers and repair
# ============================================================================
source flow/xtc_top/design.tcl

read_db [file join $build_dir floorplan.odb]
read_sdc constraints/xtc_top.func.sdc
source $kit_rc_script
set_dont_use $kit_dont_use

# The top routes on M2 to M7, and M1 only reaches the cells' pins
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The logic fills about a quarter of the south strip, so a low target
# density spreads it along the strip under the lanes that it serves.
global_placement -timing_driven -density 0.55 -random_seed 1
write_db [file join $build_dir place_global.odb]

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
estimate_parasitics -placement
repair_design
write_db [file join $build_dir place_repair.odb]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement
estimate_parasitics -placement

write_db  [file join $build_dir place.odb]
write_def [file join $build_dir place.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/xtc_top/report.tcl
