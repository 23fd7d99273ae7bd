# ============================================================================
# design.tcl : kit, lane and SRAM views of the top level
# ============================================================================
# Sourced from the project root by every stage. The lane is read from its
# abstract (LANE_LEF) and, once written, its timing views (LANE_LIB names the
# slow one, the others lie beside it). A stage that times several corners
# sets top_corners before sourcing this file.

source flow/common/session.tcl

set build_dir  $::env(TOP_BUILD)
set sram_cell  fakeram7_128x64
set lane_cell  xtc_lane

if {![info exists top_corners]} {
    set top_corners SS
}

proc lane_view {corner} {
    if {![info exists ::env(LANE_LIB)] || $::env(LANE_LIB) eq ""} {
        return ""
    }
    regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib
}

# The SRAM has a typical view only, which stands in at every corner
proc top_libs {corner} {
    global kit_lib_dir sram_cell
    set files [kit_libs $corner]
    lappend files [file join $kit_lib_dir $sram_cell.lib]
    if {[lane_view $corner] ne ""} {
        lappend files [lane_view $corner]
    }
    return $files
}

read_kit $top_corners
read_lef [file join $kit_lef_dir $sram_cell.lef]
read_lef $::env(LANE_LEF)
foreach corner $top_corners {
    set corner_option [expr {[llength $top_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option [file join $kit_lib_dir $sram_cell.lib]
    if {[lane_view $corner] ne ""} {
        read_liberty {*}$corner_option [lane_view $corner]
    }
}
if {[lane_view SS] eq ""} {
    puts "design: no lane timing view yet, so paths into and out of the lanes are untimed"
}
