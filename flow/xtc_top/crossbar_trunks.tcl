# ============================================================================
# crossbar_trunks.tcl : crossbar broadcast trunks on their own M6 tracks
# ============================================================================
# Sourced by grt.tcl ahead of the global route. Each lane's 97 broadcast
# bits run the row to the select banks of the other lanes. Placement repair
# strings their buffers along the south strip, which the stage replaces by
# one repeater per bit in every channel that the bit passes. Each of the 776
# bits is a trunk with a height of its own over the lane row, and its
# repeaters stand in the row at that height in every channel, so that each
# span runs straight along M6 from repeater to repeater. With R08's stacks
# at the lanes' foot the trunks ran through the strip, 50 to 100 ps a span.
# A bank takes its tap from the first channel that its bit reaches at the
# bank's lane, so that a bit passes one repeater for each channel between
# the two lanes. Each tap is a branch of its span that drops on M7 over the
# victim lane to the bank below, so that no tap takes M6 from the trunks.
# The lanes with the longest chains take the lowest tracks, whose drops
# are the shortest, and a supply strap runs every 1.35 um between groups of
# trunks.
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_columns {-2.7 -0.9 0.9 2.7}
set trunk_order   {{0 7} {1 6} {2 5} {3 4}}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    set lane_west($lane) [ord::dbu_to_microns [$box xMin]]
    set lane_east($lane) [ord::dbu_to_microns [$box xMax]]
}
set lane_box       [[$block findInst u_lane0] getBBox]
set trunk_bottom   [expr {[ord::dbu_to_microns [$lane_box yMin]] + 0.5}]
set trunk_top      [expr {[ord::dbu_to_microns [$lane_box yMax]] - 0.5}]
set row_origin     [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set site_origin    [ord::dbu_to_microns [[$block getCoreArea] xMin]]
for {set channel 0} {$channel < 7} {incr channel} {
    set channel_x($channel) [expr {($lane_east($channel) + $lane_west([expr {$channel + 1}])) / 2.0}]
}

# The lane whose span, channels split in halves, holds an x
proc lane_at {x} {
    global lane_west lane_east
    for {set lane 0} {$lane < 7} {incr lane} {
        if {$x < ($lane_east($lane) + $lane_west([expr {$lane + 1}])) / 2.0} {
            return $lane
        }
    }
    return 7
}

# Channel that taps the bank of a victim lane for a source lane
proc tap_channel {source victim} {
    expr {$victim > $source ? $victim - 1 : $victim}
}

# ----------------------------------------------------------------------------
# Broadcast trees as they stand
# ----------------------------------------------------------------------------
# Buffers of a broadcast net and the input pins that it ends at
proc broadcast_tree {net} {
    set buffers {}
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend todo [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $buffers $sinks
}

# A cell in the row of its trunk's height, in one of four columns of the
# channel, snapped to the site and given the row's orientation. A cell off its site or in a row of the other
# orientation counts as unplaced, and the legalizer would move it far.
proc trunk_cell_at {name master channel track shift input} {
    global db block trunk_columns channel_x kit_row_height kit_site_width
    global row_origin site_origin trunk_height row_orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set column [lindex $trunk_columns [expr {$track % [llength $trunk_columns]}]]
    set x [expr {$channel_x($channel) + $column + $shift}]
    set x [expr {$site_origin + round(($x - $site_origin) / $kit_site_width) * $kit_site_width}]
    set row [expr {int(floor(($trunk_height($track) - $row_origin) / $kit_row_height))}]
    set y [expr {$row_origin + $row * $kit_row_height}]
    $inst setOrient $row_orient($row)
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

foreach row [$block getRows] {
    set index [expr {round(([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $row_origin) / $kit_row_height)}]
    set row_orient($index) [$row getOrient]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The M6 tracks over the lane row that keep clear of every supply strap
# (pdn.tcl), and of those an even share, one for each trunk. Spread evenly
# over the row instead, trunks fell on the straps' tracks and the global
# routes staircased round them at 100 to 130 ps a span (run record R10).
set m6 [[ord::get_db_tech] findLayer M6]
set strap_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend strap_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}
set strap_boxes [lsort -unique -real -index 0 $strap_boxes]
set clearance [expr {[ord::dbu_to_microns [$m6 getSpacing]] + [ord::dbu_to_microns [$m6 getWidth]] / 2.0}]
set free_tracks {}
foreach track_y [[$block findTrackGrid $m6] getGridY] {
    set y [ord::dbu_to_microns $track_y]
    if {$y < $trunk_bottom || $y > $trunk_top} continue
    set clear 1
    foreach box $strap_boxes {
        lassign $box low high
        if {$y > $low - $clearance && $y < $high + $clearance} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $y
    }
}

# Each pair of lanes in trunk_order takes the next quarter of the tracks,
# from the lowest up, bit by bit and lane by lane. A span carries the drops
# of its taps from the trunk's height to the banks, so the lanes whose
# chains cross the most channels take the lowest tracks. Interleaved over
# the whole row, a trunk of lane 0 near the lanes' top crossed seven spans
# of 85 um drops and missed the hop by 167 ps on global routes (run record
# R10).
set trunk_bits {}
foreach iterm [[$block findInst u_lane0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^xb_(dec|valid)_out} $pin]} {
        lappend trunk_bits $pin
    }
}
set trunk_bits [lsort -dictionary $trunk_bits]
set trunk_count [expr {8 * [llength $trunk_bits]}]
if {[llength $free_tracks] < $trunk_count} {
    error "crossbar_trunks: [llength $free_tracks] free M6 tracks over the lane row for $trunk_count trunks"
}
set track 0
foreach pair $trunk_order {
    foreach pin $trunk_bits {
        foreach source $pair {
            set trunk_track($source,$pin) $track
            set index [expr {round($track * ([llength $free_tracks] - 1) / ($trunk_count - 1.0))}]
            set trunk_height($track) [lindex $free_tracks $index]
            incr track
        }
    }
}
puts [format "crossbar_trunks: %d trunks on %d of %d free M6 tracks over the lane row" \
    $trunk_count $trunk_count [llength $free_tracks]]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
set removed 0
set trunk_repeaters {}
set trunk_roots {}
set trunk_nets {}
for {set source 0} {$source < 8} {incr source} {
    foreach iterm [[$block findInst u_lane$source] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^xb_(dec|valid)_out} $pin] || [$iterm getNet] eq "NULL"} continue
        regsub -all {[^a-z0-9]+} [string range $pin 3 end] _ bit
        set root [$iterm getNet]
        set track $trunk_track($source,$pin)
        lassign [broadcast_tree $root] buffers sinks

        # Take the repair's buffers out
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            foreach buffer_pin [$inst getITerms] {
                $buffer_pin disconnect
            }
            odb::dbInst_destroy $inst
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }

        # Sinks by the channel that feeds them, the source's own on the root
        set feeds [dict create]
        set local 0
        foreach sink $sinks {
            $sink disconnect
            set victim [lane_at [ord::dbu_to_microns [lindex [[$sink getInst] getLocation] 0]]]
            if {$victim == $source} {
                $sink connect $root
                incr local
            } else {
                dict lappend feeds [tap_channel $source $victim] $sink
            }
        }

        # A root that also fans out under its own lane, as the valid bit
        # does to 99 pins, stays free for repair
        if {$local <= 4} {
            lappend trunk_roots [$root getName]
        }

        # East and west chains, each as far as its last tap
        set channels [dict keys $feeds]
        foreach {direction step first} [list east 1 $source west -1 [expr {$source - 1}]] {
            set reach {}
            foreach channel $channels {
                if {($direction eq "east" && $channel >= $source) || ($direction eq "west" && $channel < $source)} {
                    lappend reach $channel
                }
            }
            if {![llength $reach]} continue
            set last [expr {$direction eq "east" ? [tcl::mathfunc::max {*}$reach] : [tcl::mathfunc::min {*}$reach]}]
            set net $root
            for {set channel $first} {$step > 0 ? $channel <= $last : $channel >= $last} {incr channel $step} {
                set net [trunk_cell_at xbar_trunk_${source}_${bit}_$channel $trunk_cell $channel $track 0.0 $net]
                lappend trunk_repeaters xbar_trunk_${source}_${bit}_$channel
                lappend trunk_nets [$net getName]
                if {[dict exists $feeds $channel]} {
                    foreach sink [dict get $feeds $channel] {
                        $sink connect $net
                    }
                }
            }
        }
    }
}
puts "crossbar_trunks: [llength $trunk_repeaters] $trunk_cell repeaters on $trunk_count tracks in place of $removed strip buffers"

global_connect
detailed_placement {*}[hook_options legalize]

# The repeaters and the roots stay as they are. Repair may buffer a span's
# taps off it, which took the hops from -240 to -110 ps on global routes.
foreach name $trunk_repeaters {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_repeaters]
set_dont_touch [get_nets $trunk_roots]
