# ============================================================================
# image_views.tcl : full-width and channel views of the routed top
# ============================================================================
# Run in the open layout viewer, offscreen. IMAGE_DEF in, PPM pictures out to
# IMAGE_DIR for picture.py to join and reduce: full.ppm (IMAGE_WIDTH pixels,
# 2400 unless given), and channel_supply.ppm and channel_signal.ppm of the
# channel east of lane IMAGE_CHANNEL (3 unless given), each IMAGE_PANEL
# pixels wide (320 unless given).

set kit_flavours {R L SL}
source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef [file join $kit_lef_dir fakeram7_128x64.lef]
read_lef $::env(LANE_LEF)
read_def $::env(IMAGE_DEF)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out_dir       [file normalize $::env(IMAGE_DIR)]
set full_width    [setting IMAGE_WIDTH 2400]
set channel_west  [setting IMAGE_CHANNEL 3]
set panel_width   [setting IMAGE_PANEL 320]
set lane_cell     xtc_lane
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Display settings
# ----------------------------------------------------------------------------
# The offscreen viewer keeps every setting from one picture to the next, so
# each view starts from all controls on and turns off what it hides.
set all_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend all_layers [$layer getName]
    }
}

proc view_options {hidden_layers hidden} {
    set options {}
    foreach control {Layers/* Nets/* Instances/* {Shape Types/*}} {
        lappend options -display_option [list $control true]
    }
    foreach layer $::all_layers {
        lappend options -display_option [list Layers/$layer [expr {$layer ni $hidden_layers}]]
    }
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    lappend options -display_option {{Misc/Scale bar} true}
    return $options
}

# ----------------------------------------------------------------------------
# Whole top
# ----------------------------------------------------------------------------
# Supply straps would hide the cells and the routes, as in image.tcl
save_image -width $full_width {*}[view_options {} {Nets/Power Nets/Ground}] $out_dir/full.ppm
puts "image_views: full.ppm $full_width pixels across"

# ----------------------------------------------------------------------------
# One channel between lanes
# ----------------------------------------------------------------------------
# The lanes are taken west to east, and the view spans the channel east of
# the chosen lane over the height of the lane row, with 2 um of each lane.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}
set lanes [lsort -integer -index 0 $lanes]
if {$channel_west < 0 || $channel_west + 1 >= [llength $lanes]} {
    puts "Error: no channel east of lane $channel_west among [llength $lanes] lanes"
    exit 1
}
lassign [lindex $lanes $channel_west] - west_bottom west_edge west_top west_name
lassign [lindex $lanes [expr {$channel_west + 1}]] east_edge - - - east_name
set lane_margin 2.0
set area [list [expr {[ord::dbu_to_microns $west_edge] - $lane_margin}] \
               [expr {[ord::dbu_to_microns $west_bottom] - $lane_margin}] \
               [expr {[ord::dbu_to_microns $east_edge] + $lane_margin}] \
               [expr {[ord::dbu_to_microns $west_top] + $lane_margin}]]

# Supply panel: cells and the M5 to M7 straps with their vias
set upper_layers {M8 V8 M9 V9 Pad}
set lower_layers {M1 V1 M2 V2 M3 V3 M4 V7}
save_image -area $area -width $panel_width \
    {*}[view_options [concat $lower_layers $upper_layers] {Nets/Signal Nets/Clock {Instances/Physical/Fill cell}}] \
    $out_dir/channel_supply.ppm

# Signal panel: cells and the signal routes on M1 to M7
save_image -area $area -width $panel_width \
    {*}[view_options $upper_layers {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}] \
    $out_dir/channel_signal.ppm
puts "image_views: channel between $west_name and $east_name, area [join $area { }] um, $panel_width pixels a panel"
