# ============================================================================
# design.tcl : kit, lane and SRAM views of the top level
# ============================================================================
# Sourced from the project root by every stage. The lane is read from its
# abstract (LANE_LEF) and, once written, its slow timing view (LANE_LIB).

source flow/common/session.tcl

set build_dir  $::env(TOP_BUILD)
set sram_cell  fakeram7_128x64
set lane_cell  xtc_lane

read_kit SS
read_lef [file join $kit_lef_dir $sram_cell.lef]
read_lef $::env(LANE_LEF)
read_liberty [file join $kit_lib_dir $sram_cell.lib]
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
    read_liberty $::env(LANE_LIB)
} else {
    puts "design: no lane timing view yet, so paths into and out of the lanes are untimed"
}
