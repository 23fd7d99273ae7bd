# ============================================================================
# crossbar_trunks.tcl : crossbar broadcast repeaters in the lane channels
# ============================================================================
# Sourced by grt.tcl ahead of the global route. Each lane's 97 broadcast
# bits run the row to the select banks of the other lanes. Placement repair
# had strung their repeaters along the south strip, where the global routes
# detoured through the crowded band and the hop from lane 0 to lane 7 went
# from +51 ps on estimated wires to -232 ps on global routes. The swap waits
# for the global route because placement's estimate prices every wire at
# 32 ohm/um, three times M6, and made each channel-to-channel span 105 ps. The repair's
# buffers are replaced by one repeater per bit in every channel that the bit
# passes. Their wires then run on M6 over the lanes from channel to channel,
# and climb to it inside the channels, where every layer is free. A bank
# takes its tap from the first channel that its bit reaches at the bank's
# lane, so that a bit passes one repeater for each channel between the two
# lanes. The repeaters are SLVT: the hop from lane 0 to lane 7 passes seven
# of them and missed by 87 ps in LVT once extracted, and 5,432 of them stay
# well inside the SLVT cap.

set trunk_cell    BUFx12f_ASAP7_75t_SL
set trunk_columns {-3.3 -2.2 -1.1 0.0 1.1 2.2 3.3}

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
set trunk_bottom [expr {[ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMin]] + 1.0}]
for {set channel 0} {$channel < 7} {incr channel} {
    set channel_x($channel) [expr {($lane_east($channel) + $lane_west([expr {$channel + 1}])) / 2.0}]
    set channel_fill($channel) 0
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

proc trunk_repeater {name channel input} {
    global db block trunk_cell trunk_columns trunk_bottom channel_x channel_fill kit_row_height
    set inst [odb::dbInst_create $block [$db findMaster $trunk_cell] $name]
    set slot $channel_fill($channel)
    incr channel_fill($channel)
    set columns [llength $trunk_columns]
    set x [expr {$channel_x($channel) + [lindex $trunk_columns [expr {$slot % $columns}]]}]
    set y [expr {$trunk_bottom + ($slot / $columns) * $kit_row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
set removed 0
set trunk_repeaters {}
for {set source 0} {$source < 8} {incr source} {
    foreach iterm [[$block findInst u_lane$source] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^xb_(dec|valid)_out} $pin] || [$iterm getNet] eq "NULL"} continue
        regsub -all {[^a-z0-9]+} [string range $pin 3 end] _ bit
        set root [$iterm getNet]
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
        foreach sink $sinks {
            $sink disconnect
            set victim [lane_at [ord::dbu_to_microns [lindex [[$sink getInst] getLocation] 0]]]
            if {$victim == $source} {
                $sink connect $root
            } else {
                dict lappend feeds [tap_channel $source $victim] $sink
            }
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
                set net [trunk_repeater xbar_trunk_${source}_${bit}_$channel $channel $net]
                lappend trunk_repeaters xbar_trunk_${source}_${bit}_$channel
                if {[dict exists $feeds $channel]} {
                    foreach sink [dict get $feeds $channel] {
                        $sink connect $net
                    }
                }
            }
        }
    }
}
puts "crossbar_trunks: [llength $trunk_repeaters] channel repeaters in place of $removed strip buffers"

global_connect
detailed_placement {*}[hook_options legalize]

# The repeaters stay where they stand, as they are, and repair may only
# buffer the taps
foreach name $trunk_repeaters {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_repeaters]
