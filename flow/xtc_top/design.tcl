# ============================================================================
# design.tcl : kit, lane and SRAM views of the top level
# ============================================================================
# Sourced from the project root by every stage. The lane is read from its
# abstract (LANE_LEF) and, once written, its slow timing view (LANE_LIB).

source flow/common/kit.tcl

set build_dir  $::env(TOP_BUILD)
set sram_cell  fakeram7_128x64
set lane_cell  xtc_lane

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef [file join $kit_lef_dir $sram_cell.lef]
read_lef $::env(LANE_LEF)

# ----------------------------------------------------------------------------
# Timing views at SS
# ----------------------------------------------------------------------------
foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_liberty [file join $kit_lib_dir $sram_cell.lib]
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
    read_liberty $::env(LANE_LIB)
} else {
    puts "design: no lane timing view yet, so paths into and out of the lanes are untimed"
}
