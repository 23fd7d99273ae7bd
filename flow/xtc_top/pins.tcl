# ============================================================================
# pins.tcl : top pins over the lanes and south interfaces
# ============================================================================
# Sourced by floorplan.tcl once the lanes are placed.

set die_box   [$block getDieArea]
set die_right [ord::dbu_to_microns [$die_box xMax]]
set die_top   [ord::dbu_to_microns [$die_box yMax]]
set die_mid   [expr {$die_right / 2.0}]
set south_x   {}

# Put a port on the die edge right above or below a lane pin, on its layer
proc place_over_lane_pin {port lane pin side} {
    global block die_top south_x
    set iterm [[$block findInst u_lane$lane] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pins: u_lane$lane has no pin $pin for $port"
    }
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box   [$iterm getBBox]
    set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [expr {$side eq "north" ? $die_top : 0.0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    if {$side eq "south"} {
        lappend south_x $x
    }
}

# ----------------------------------------------------------------------------
# North edge: lane bundles and detector outputs
# ----------------------------------------------------------------------------
# The lane's own pins already follow the DSP tile's order (soft samples, then
# decisions, LSB west, the forwarded clock in the middle, then the detector
# outputs), so each top pin takes the position of the lane pin it feeds.
set lane_pin_of {soft soft_in dec dec_in det det_out}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^lane([0-7])_(soft|dec|det)\[([0-9]+)\]$} $port -> lane kind bit]} {
        place_over_lane_pin $port $lane "[dict get $lane_pin_of $kind]\[$bit\]" north
    } elseif {[regexp {^lane([0-7])_clk$} $port -> lane]} {
        place_over_lane_pin $port $lane lane_clk north
    }
}

# core_clk enters at north centre, over the channel between lanes 3 and 4
place_pin -pin_name core_clk -layer M5 -location [list $die_mid $die_top] -force_to_die_boundary

# ----------------------------------------------------------------------------
# South edge: per-lane reset and scan chains
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^lane_rst_n\[([0-7])\]$} $port -> lane]} {
        place_over_lane_pin $port $lane lane_rst_n south
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> kind bit] && $bit < 64} {
        place_over_lane_pin $port [expr {$bit / 8}] "scan_$kind\[[expr {$bit % 8}]\]" south
    }
}

# ----------------------------------------------------------------------------
# South edge: AXI4-Lite, resets and scan control at the centre
# ----------------------------------------------------------------------------
# The register file, the LMS engine and the reset synchronizers sit at the
# centre of the south strip, so their pins do too: the top's own chains, the
# scan and reset controls, then the AXI channels in protocol order, LSB west.
# Slots taken by a lane's pins above are skipped.
set centre_groups {
    {^scan_in\[6[4-7]\]$}
    {^scan_out\[6[4-7]\]$}
    {^scan_(en|mode|clk)$}
    {^core_rst_n$}
    {^axi_aresetn$}
    {^axi_clk$}
    {^s_axi_aw}
    {^s_axi_w}
    {^s_axi_b}
    {^s_axi_ar}
    {^s_axi_r}
}
set centre_ports {}
foreach pattern $centre_groups {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend group [$bterm getName]
        }
    }
    lappend centre_ports {*}[lsort -dictionary $group]
}

set slot_pitch 0.192

proc slot_taken {x} {
    global south_x slot_pitch
    foreach used $south_x {
        if {abs($used - $x) < $slot_pitch} {
            return 1
        }
    }
    return 0
}

set slot_x [expr {$die_mid - $slot_pitch * ([llength $centre_ports] - 1) / 2.0}]
foreach port $centre_ports {
    while {[slot_taken $slot_x]} {
        set slot_x [expr {$slot_x + $slot_pitch}]
    }
    place_pin -pin_name $port -layer M5 -location [list $slot_x 0.0] -force_to_die_boundary
    set slot_x [expr {$slot_x + $slot_pitch}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
