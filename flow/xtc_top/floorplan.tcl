# ============================================================================
# floorplan.tcl : outline, lane row, SRAM strip, taps, pins and grid
# ============================================================================
source flow/xtc_top/design.tcl

read_verilog $::env(TOP_NETLIST)
link_design xtc_top
read_sdc constraints/xtc_top.func.sdc
flow_hook constraints

set block [ord::get_db_block]

# Round up to a step, so that every edge stays on the grids below
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Lanes go on a 0.432 um grid in x, a common multiple of the site (0.054) and
# the M3 and M5 track pitches (0.036, 0.048), so that the lane's pins sit on
# the top's tracks. The core's edges go on 2.16 um, eight rows and 45 M4
# tracks, which also puts the SRAMs' M4 pins on track. The lanes, whose pins
# are on M3 and M5 alone, only need the row grid in y.
set x_step 0.432
set y_step 2.160

set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# The south strip holds the SRAMs (21.6 um tall) and above them a band that
# carries the horizontal wires past each SRAM column, where about 1,500 nets
# cross. With a 4.3 um band (a 28 um strip) the global routes there needed
# 2.6 times the tracks. A 10.8 um band still left 14 to 38 gcell edges over
# at the SRAM columns of lanes 3 and 4 once the clock tree and hold cells
# were in, where about 2,700 nets cross for 2,900 tracks, so the band is
# 13.2 um.
set core_margin   $y_step
set end_channel   6.0
set lane_channel  10.0
set north_channel 8.0
set south_strip   36.99

set lane_pitch  [snap_up [expr {$lane_width + $lane_channel}] $x_step]
set lane_left   [snap_up $end_channel $x_step]
set lane_bottom [snap_up $south_strip $kit_row_height]
set lane_top    [expr {$lane_bottom + $lane_height}]
set die_width   [snap_up [expr {2 * $lane_left + 7 * $lane_pitch + $lane_width}] $x_step]
set die_height  [snap_up [expr {$lane_top + $north_channel}] $kit_row_height]

set channel [expr {$lane_pitch - $lane_width}]
puts [format "floorplan: lane %.3f x %.3f um, pitch %.3f, channel %.3f um" \
    $lane_width $lane_height $lane_pitch $channel]
puts [format "floorplan: die %.3f x %.3f um (%.2f : 1)" \
    $die_width $die_height [expr {$die_width / $die_height}]]
if {$channel > 12.0} {
    error "floorplan: channel of $channel um is over the 12 um limit"
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source [file join $kit_platform openRoad make_tracks.tcl]

set core_box    [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right  [ord::dbu_to_microns [$core_box xMax]]
set core_top    [ord::dbu_to_microns [$core_box yMax]]

# ----------------------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------------------
# Lane 0 stands at the west end, every lane upright, under the north channel
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_x($lane) [expr {$lane_left + $lane * $lane_pitch}]
    place_macro -macro_name u_lane$lane -location [list $lane_x($lane) $lane_bottom] \
        -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------
# Each lane's pair sits flush with the core's south edge at the two ends of
# the lane's span, pins turned inward to the lane's snapshot and select logic
# between them (the pins are on the macro's west edge, so half 0 is mirrored).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set name [$inst getName]
    if {![regexp {u_sram_([0-7])_([01])} $name -> lane half]} {
        error "floorplan: SRAM $name belongs to no lane"
    }
    if {$half == 0} {
        set sram_x $lane_x($lane)
        set orient MY
    } else {
        set sram_x [expr {$lane_x($lane) + $lane_width - $sram_width}]
        set orient R0
    }
    place_macro -macro_name $name -location [list $sram_x $core_bottom] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap makes new instances, so it comes before any cell is given a region
source flow/xtc_lane/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement blockages and taps
# ----------------------------------------------------------------------------
# Soft blockages keep the placer's own cells out of the inter-lane channels
# and the north channel, while repeaters and port buffers may still be
# legalized there.
for {set lane 0} {$lane < 7} {incr lane} {
    set next [expr {$lane + 1}]
    create_blockage -soft -region [list [expr {$lane_x($lane) + $lane_width}] $lane_bottom \
                                        $lane_x($next) $lane_top]
}
create_blockage -soft -region [list $core_left $lane_top $core_right $core_top]

# Row pieces under 4 um are dropped, which leaves the end channels beside
# lanes 0 and 7 and the slivers beside the outer SRAMs without rows.
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 4.0

# ----------------------------------------------------------------------------
# Crossbar, pins and power grid
# ----------------------------------------------------------------------------
source flow/xtc_top/crossbar.tcl
source flow/xtc_top/pins.tcl
source flow/xtc_top/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The lanes join the grid only through the trunk band's vias, which go in
# before detailed routing, so the grid's connectivity is checked there
# (route.tcl).
save_stage $build_dir floorplan
