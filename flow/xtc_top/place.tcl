# ============================================================================
# place.tcl : timing-driven placement, port buffers and repair
# ============================================================================
source flow/xtc_top/design.tcl

read_db [file join $build_dir floorplan.odb]
read_sdc constraints/xtc_top.func.sdc
flow_hook constraints
read_wire_values
set_dont_use $kit_dont_use

# The top routes on M2 to M7, and M1 only reaches the cells' pins
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The logic fills about a quarter of the south strip, so a low target
# density spreads it along the strip under the lanes that it serves.
global_placement -timing_driven -density 0.55 -random_seed 1
source flow/xtc_top/scan_stitch.tcl
save_stage $build_dir place_global

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
estimate_parasitics -placement

# scan_en is held by case analysis in functional mode, yet it reaches every
# scan flop and clock gate, so its net is buffered as well.
repair_design -case_ports

# The SRAM reads and the crossbar cross up to the whole strip in one cycle,
# which plain electrical repair does not buffer for speed.
repair_timing -setup
save_stage $build_dir place_repair

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $build_dir place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/xtc_top/report.tcl
