# ============================================================================
# trunk_spans.tcl : crossbar spans as fixed M6 routes on their tracks
# ============================================================================
# Sourced by grt.tcl after crossbar_trunks.tcl, whose trunk_nets,
# trunk_west and trunk_span_height it reads. Each span is one straight M6
# segment on its trunk's planned track, from the driving repeater's Y pin to
# the next repeater's A pin, or for a chain's last span to its farthest tap
# and at least 0.5 um.
# The routers make the pin access and the taps' drops, joined to the
# segment, and keep the segment as it is.
if {![info exists span_wire_type]} {
    set span_wire_type FIXED
}

set span_block  [ord::get_db_block]
set span_m6     [[ord::get_db_tech] findLayer M6]
set span_width  [$span_m6 getWidth]
set span_half   [expr {$span_width / 2}]
set span_pitch  [ord::microns_to_dbu 0.064]
set span_offset [ord::microns_to_dbu 0.016]
set span_reach  [ord::microns_to_dbu 0.030]
set span_end_gap [ord::microns_to_dbu 0.060]

proc span_centre {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
set west_cells [dict create]
foreach name $trunk_west {
    dict set west_cells $name 1
}

set spans {}
foreach name $trunk_nets {
    set net [$span_block findNet $name]
    set y [ord::microns_to_dbu [dict get $trunk_span_height $name]]
    set driver   ""
    set receiver ""
    set loads    {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match xbar_trunk_* [$inst getName]]} {
            set receiver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        error "trunk_spans: $name has no driver"
    }
    set west [dict exists $west_cells [[$driver getInst] getName]]
    set driver_box [$driver getBBox]
    set start [expr {$west ? [$driver_box xMax] : [$driver_box xMin]}]
    if {$receiver ne ""} {
        set box [$receiver getBBox]
        set end [expr {$west ? [$box xMin] - $span_reach : [$box xMax] + $span_reach}]
    } elseif {[llength $loads]} {
        set least [ord::microns_to_dbu 0.5]
        set end [expr {$west ? $start - $least : $start + $least}]
        foreach load $loads {
            set x [span_centre [$load getBBox]]
            set end [expr {$west ? min($end, $x) : max($end, $x)}]
        }
    } else {
        error "trunk_spans: $name drives nothing"
    }
    if {($west && $end >= $start) || (!$west && $end <= $start)} {
        error "trunk_spans: $name runs the wrong way ([ord::dbu_to_microns $start] to [ord::dbu_to_microns $end] um)"
    }
    lappend spans [list $name $y [expr {min($start, $end)}] [expr {max($start, $end)}]]
}

# ----------------------------------------------------------------------------
# Shape check
# ----------------------------------------------------------------------------
# Every segment, with its square ends, against every M6 shape that comes
# within the spacing of its track: the supply wires and straps, obstructions
# and the other segments. On its own track a shape of another net must end
# 0.06 um away (the end-to-end rule with its keep-out), and a shape on a
# track beside it must not run alongside it closer than its spacing.
proc span_track {y} {
    global span_pitch span_offset
    expr {int(round(double($y - $span_offset) / $span_pitch))}
}

proc span_bucket_add {y_low y_high x_low x_high owner} {
    global span_buckets span_half span_pitch span_offset
    set spacing [expr {$y_high - $y_low > 2 * $span_half ? [ord::microns_to_dbu 0.072] : [ord::microns_to_dbu 0.032]}]
    set first [span_track [expr {$y_low - $spacing - $span_half}]]
    set last  [span_track [expr {$y_high + $spacing + $span_half}]]
    for {set track [expr {$first - 1}]} {$track <= $last + 1} {incr track} {
        set centre [expr {$track * $span_pitch + $span_offset}]
        set gap [expr {max($y_low - ($centre + $span_half), ($centre - $span_half) - $y_high)}]
        if {$gap < $spacing} {
            lappend span_buckets($track) [list $x_low $x_high $owner [expr {$gap < 0}]]
        }
    }
}

array unset span_buckets
set m6_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$span_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    if {[$via_box getTechLayer] ne $span_m6} continue
                    span_bucket_add [$via_box yMin] [$via_box yMax] [$via_box xMin] [$via_box xMax] $net_name
                    incr m6_shapes
                }
                continue
            }
            if {[$box getTechLayer] ne $span_m6} continue
            span_bucket_add [$box yMin] [$box yMax] [$box xMin] [$box xMax] $net_name
            incr m6_shapes
        }
    }
}
foreach obstruction [$span_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $span_m6} continue
    span_bucket_add [$box yMin] [$box yMax] [$box xMin] [$box xMax] obstruction
    incr m6_shapes
}
foreach span $spans {
    lassign $span name y x_low x_high
    if {($y - $span_offset) % $span_pitch} {
        error "trunk_spans: $name at [ord::dbu_to_microns $y] um is off the M6 tracks"
    }
    span_bucket_add [expr {$y - $span_half}] [expr {$y + $span_half}] \
        [expr {$x_low - $span_half}] [expr {$x_high + $span_half}] $name
}

set refused {}
foreach span $spans {
    lassign $span name y x_low x_high
    set x_low  [expr {$x_low - $span_half}]
    set x_high [expr {$x_high + $span_half}]
    foreach item $span_buckets([span_track $y]) {
        lassign $item other_low other_high owner overlaps
        if {$owner eq $name} continue
        set needed [expr {$overlaps ? $span_end_gap : 0}]
        if {$other_low < $x_high + $needed && $other_high > $x_low - $needed} {
            lappend refused [format "%s at %.3f um, %.3f to %.3f um, against %s at %.3f to %.3f um" \
                $name [ord::dbu_to_microns $y] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
                $owner [ord::dbu_to_microns $other_low] [ord::dbu_to_microns $other_high]]
            break
        }
    }
}
if {[llength $refused]} {
    foreach line [lrange $refused 0 19] {
        puts "trunk_spans: refused $line"
    }
    error "trunk_spans: [llength $refused] of [llength $spans] spans would short or sit too close"
}
puts "trunk_spans: [llength $spans] spans checked against $m6_shapes M6 supply and blockage shapes and each other"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set span_length 0
foreach span $spans {
    lassign $span name y x_low x_high
    set net [$span_block findNet $name]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $span_m6 $span_wire_type
    $encoder addPoint $x_low $y
    $encoder addPoint $x_high $y
    $encoder end
    incr span_length [expr {$x_high - $x_low}]
}
# ----------------------------------------------------------------------------
# Idle trunk tracks
# ----------------------------------------------------------------------------
# A chain ends at its last tap, so some trunk tracks run empty over the far
# lanes. Those stretches are blocked for both routers, 0.1 um clear of the
# spans' ends on the track and on the tracks beside it (the corner and
# end-of-line rules), and so is no trunk's track over its own lane, which
# its root takes from the lane's pin to the first repeaters.
set span_clear [ord::microns_to_dbu 0.1]
set covered [dict create]
set track_source [dict create]
set near_ends [dict create]
foreach span $spans {
    lassign $span name y x_low x_high
    regexp {^xbar_trunk_([0-9]+)_} $name -> source
    dict lappend covered $y [list [expr {$x_low - $span_half - $span_clear}] [expr {$x_high + $span_half + $span_clear}]]
    dict set track_source $y $source
    foreach side [list [expr {$y - $span_pitch}] [expr {$y + $span_pitch}]] {
        foreach end [list $x_low $x_high] {
            dict lappend near_ends $side [list [expr {$end - $span_half - $span_clear}] [expr {$end + $span_half + $span_clear}]]
        }
    }
}
foreach height [trunk_band_role trunk] {
    set y [ord::microns_to_dbu $height]
    if {![dict exists $covered $y]} {
        dict set covered $y {}
        dict set track_source $y -1
    }
}
dict for {y pieces} $near_ends {
    if {[dict exists $covered $y]} {
        dict set covered $y [concat [dict get $covered $y] $pieces]
    }
}
# The end lanes' roots run one way only, from the lane's pin to the first
# repeater, so the rest of their tracks over the lane is blocked as well,
# 1 um clear of the pin. A trunk without a span is blocked over every lane.
proc root_pin_x {source y} {
    global span_block trunk_span_height
    foreach name [dict keys $trunk_span_height] {
        if {[dict get $trunk_span_height $name] != [ord::dbu_to_microns $y]} continue
        set repeater [$span_block findInst [regsub {_out$} $name {}]]
        set root [[$repeater findITerm A] getNet]
        foreach iterm [$root getITerms] {
            if {[[$iterm getInst] getName] eq "u_lane$source"} {
                return [span_centre [$iterm getBBox]]
            }
        }
    }
    return ""
}

set idle_blocks 0
dict for {y pieces} $covered {
    set source [dict get $track_source $y]
    if {$source == 0 || $source == 7} {
        set pin_x [root_pin_x $source $y]
        if {$pin_x ne ""} {
            set box [[$span_block findInst u_lane$source] getBBox]
            set margin [ord::microns_to_dbu 1.0]
            if {$source == 0} {
                lappend pieces [list [expr {$pin_x - $margin}] [$box xMax]]
            } else {
                lappend pieces [list [$box xMin] [expr {$pin_x + $margin}]]
            }
            set source -1
        }
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        if {$lane == $source} continue
        set box [[$span_block findInst u_lane$lane] getBBox]
        set start [$box xMin]
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece low high
            if {$high <= $start || $low >= [$box xMax]} continue
            if {$low > $start} {
                odb::dbObstruction_create $span_block $span_m6 $start [expr {$y - $span_half}] $low [expr {$y + $span_half}]
                incr idle_blocks
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < [$box xMax]} {
            odb::dbObstruction_create $span_block $span_m6 $start [expr {$y - $span_half}] [$box xMax] [expr {$y + $span_half}]
            incr idle_blocks
        }
    }
}
puts "trunk_spans: $idle_blocks idle stretches of trunk tracks over the lanes blocked"

# The plan of the spans, for the check of the routed layout
set listing [open [file join $build_dir reports trunk_spans.tsv] w]
puts $listing "# Written by flow/xtc_top/trunk_spans.tcl: each span's fixed M6 route, um."
puts $listing "net\ty\tx_low\tx_high"
foreach span $spans {
    lassign $span name y x_low x_high
    puts $listing [format "%s\t%.3f\t%.3f\t%.3f" $name [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
}
close $listing

puts [format "trunk_spans: %d spans written as %s M6 routes, %.1f mm" \
    [llength $spans] $span_wire_type [expr {[ord::dbu_to_microns $span_length] / 1000.0}]]
