# ============================================================================
# handoff_pins.tcl : pin placement table of one final layout
# ============================================================================
set kit_flavours {R L SL}
source flow/common/session.tcl

foreach name {HANDOFF_DEF HANDOFF_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_pins: $name is not set"
    }
}
set views [expr {[info exists ::env(HANDOFF_LEFS)] ? $::env(HANDOFF_LEFS) : {}}]
foreach file [concat [list $::env(HANDOFF_DEF)] $views] {
    if {![file readable $file]} {
        error "handoff_pins: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $views] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# One row for each shape of each pin, in microns from the die's lower left
# corner. A shape that touches no die edge is marked inside.
proc edge_of {box die} {
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {![llength $edges]} { return inside }
    join $edges ,
}

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x_low  [ord::dbu_to_microns [$box xMin]]
            set y_low  [ord::dbu_to_microns [$box yMin]]
            set x_high [ord::dbu_to_microns [$box xMax]]
            set y_high [ord::dbu_to_microns [$box yMax]]
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [string tolower [$bterm getSigType]] $layer $x_low $y_low $x_high $y_high [edge_of $box $die]]
        }
    }
}
if {![llength $rows]} {
    error "handoff_pins: [$block getName] has no pin shapes"
}

set out [open $::env(HANDOFF_PINS) w]
puts $out "# [$block getName] pin placement from [file tail $::env(HANDOFF_DEF)]"
puts $out [format "# die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $out [join {pin direction use layer x_low_um y_low_um x_high_um y_high_um edge} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name direction use layer x_low y_low x_high y_high edge
    puts $out [join [list $name $direction $use $layer \
        [format %.3f $x_low] [format %.3f $y_low] [format %.3f $x_high] [format %.3f $y_high] $edge] \t]
}
close $out
puts "handoff_pins: [llength $rows] pin shapes of [$block getName] written to $::env(HANDOFF_PINS)"
