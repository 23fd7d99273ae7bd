# ============================================================================
# pins.tcl : lane pins on the north and south edges
# ============================================================================
# Sourced by floorplan.tcl once rows and tracks stand. Pins alternate between
# M3 and M5, so that neighbours on one layer stand two pins apart, and each
# sits on a track of its layer.

set pin_layers {M3 M5}
set pin_edge_margin 0.6

# Ports of a pattern, buses lowest bit first
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Nearest free track of a layer to x (um); the track is then taken
proc take_track {layer_name x} {
    global track_origin track_step track_count track_taken
    if {![info exists track_origin($layer_name)]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set xs [[[ord::get_db_block] findTrackGrid $layer] getGridX]
        set track_origin($layer_name) [lindex $xs 0]
        set track_step($layer_name)   [expr {[lindex $xs 1] - [lindex $xs 0]}]
        set track_count($layer_name)  [llength $xs]
    }
    set origin $track_origin($layer_name)
    set step   $track_step($layer_name)
    set index  [expr {round(([ord::microns_to_dbu $x] - $origin) / double($step))}]
    for {set offset 0} {$offset < $track_count($layer_name)} {incr offset} {
        foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
            if {$candidate < 0 || $candidate >= $track_count($layer_name)} continue
            if {[info exists track_taken($layer_name,$candidate)]} continue
            set track_taken($layer_name,$candidate) 1
            return [ord::dbu_to_microns [expr {$origin + $candidate * $step}]]
        }
    }
    error "pins: no free $layer_name track near $x"
}

# Spread ports evenly from x_from to x_to (um) along the edge at y
proc place_row {names y x_from x_to} {
    global pin_layers
    set count [llength $names]
    set step  [expr {($x_to - $x_from) / max($count, 1)}]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        if {$count == 1} {
            set x [expr {($x_from + $x_to) / 2.0}]
        } else {
            set x [expr {$x_from + ($index + 0.5) * $step}]
        }
        place_pin -pin_name [lindex $names $index] -layer $layer \
            -location [list [take_track $layer $x] $y] -force_to_die_boundary
    }
}

set die_box    [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die_box xMax]]
set die_height [ord::dbu_to_microns [$die_box yMax]]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# The DSP tile's order, west to east: the 480 inputs (soft samples, then
# decisions) with lane_clk at their centre, then the 384 detector outputs.
set bundle [concat [port_names {soft_in[*]}] [port_names {dec_in[*]}]]
set half   [expr {[llength $bundle] / 2}]
set north  [concat [lrange $bundle 0 [expr {$half - 1}]] lane_clk \
                   [lrange $bundle $half end] [port_names {det_out[*]}]]

place_row $north $die_height $pin_edge_margin [expr {$die_width - $pin_edge_margin}]
puts "pins: [llength $north] on the north edge"

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
set south_count 0
set pin_file [open flow/xtc_lane/xtc_lane.south.pins]
foreach line [split [read $pin_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set names {}
    foreach pattern [lrange $line 2 end] {
        set names [concat $names [port_names $pattern]]
    }
    place_row $names 0 [expr {[lindex $line 0] * $die_width}] [expr {[lindex $line 1] * $die_width}]
    incr south_count [llength $names]
}
close $pin_file
puts "pins: $south_count on the south edge"
