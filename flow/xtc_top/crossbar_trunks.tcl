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
# The tracks come from the band's plan (trunk_band.tsv).
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_columns {-2.7 -0.9 0.9 2.7}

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

# The lane whose select bank a sink serves: the bank's region
# (crossbar.tcl), or for any other sink, such as the snapshot's registers,
# the lane at its place.
proc victim_of {inst} {
    set region [$inst getRegion]
    if {$region ne "NULL" && [regexp {^select_bank_([0-9]+)$} [$region getName] -> lane]} {
        return $lane
    }
    return [lane_at [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]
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
# channel, snapped to the site and given the row's orientation. A cell off
# its site or in a row of the other orientation counts as unplaced, and the
# legalizer would move it far. Within its column the cell is shifted so that
# its A pin lies midway between two of the channel's M5 straps, where the
# pin's via stack has a free M5 track (design review R20). A west chain's
# cell will be mirrored, which puts A at its east end.
proc trunk_cell_at {name master channel track west input} {
    global db block trunk_columns channel_x kit_row_height kit_site_width
    global row_origin site_origin trunk_height row_orient trunk_a_offset channel_gaps
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set column [lindex $trunk_columns [expr {$track % [llength $trunk_columns]}]]
    set offset [lindex $trunk_a_offset $west]
    set pin_x [expr {$channel_x($channel) + $column + $offset}]
    set row [expr {int(floor(($trunk_height($track) - $row_origin) / $kit_row_height))}]
    set y [expr {$row_origin + $row * $kit_row_height}]
    set gaps {}
    foreach gap $channel_gaps($channel) {
        lappend gaps [list [expr {abs($gap - $pin_x)}] $gap]
    }
    set x ""
    foreach pair [lsort -real -index 0 $gaps] {
        lassign $pair distance gap
        if {$distance > 1.5} break
        set left [expr {$site_origin + round(($gap - $offset - $site_origin) / $kit_site_width) * $kit_site_width}]
        if {![row_taken $row $left [expr {$left + $::trunk_width}]]} {
            set x $left
            break
        }
    }
    if {$x eq ""} {
        error "crossbar_trunks: no free place for $name in channel $channel, row $row"
    }
    lappend ::row_busy($row) [list $x [expr {$x + $::trunk_width}]]
    $inst setOrient $row_orient($row)
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set ::trunk_target($name) [list $x $y]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

foreach row [$block getRows] {
    set index [expr {round(([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $row_origin) / $kit_row_height)}]
    set row_orient($index) [$row getOrient]
}

# A pin's centre from the cell's west edge, as placed and mirrored
set trunk_master [$db findMaster $trunk_cell]
set a_box [[lindex [[$trunk_master findMTerm A] getMPins] 0] getBBox]
set a_centre [ord::dbu_to_microns [expr {([$a_box xMin] + [$a_box xMax]) / 2}]]
set trunk_width [ord::dbu_to_microns [$trunk_master getWidth]]
set trunk_a_offset [list $a_centre [expr {$trunk_width - $a_centre}]]

# Cells already in the channels' rows over the lane row, such as the taps
proc row_taken {row left right} {
    global row_busy
    if {![info exists row_busy($row)]} {
        return 0
    }
    foreach span $row_busy($row) {
        lassign $span busy_left busy_right
        if {$left < $busy_right - 1e-6 && $right > $busy_left + 1e-6} {
            return 1
        }
    }
    return 0
}

array unset row_busy
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    if {$bottom < $trunk_bottom - 1.0 || $bottom > $trunk_top + 1.0} continue
    set row [expr {int(round(($bottom - $row_origin) / $kit_row_height))}]
    set top_row [expr {int(round(([ord::dbu_to_microns [$box yMax]] - $row_origin) / $kit_row_height)) - 1}]
    for {} {$row <= $top_row} {incr row} {
        lappend row_busy($row) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}

# Midpoints between the M5 straps that cross each channel's lane row
set lane_low  [$lane_box yMin]
set lane_high [$lane_box yMax]
for {set channel 0} {$channel < 7} {incr channel} {
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box yMin] > $lane_low || [$box yMax] < $lane_high} continue
                set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($centre - $channel_x($channel)) < 4.5} {
                    lappend straps $centre
                }
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] < 2} {
        error "crossbar_trunks: channel $channel has [llength $straps] M5 straps over the lane row"
    }
    set channel_gaps($channel) {}
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        lappend channel_gaps($channel) [expr {($left + $right) / 2.0}]
    }
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Every trunk has its own M6 track in the band's plan (trunk_band.tsv): the
# lanes with seven- and six-span chains, 0 and 7, then 1 and 6, in the long
# band at the lowest tracks, whose drops to the banks are the shortest, each
# trunk with a supply wire on one side and a free track on the other; lanes
# 2 and 5, then 3 and 4, in the middle band in pairs with a free track. With
# each trunk beside another at the minimum spacing, R10's hops from lane 0
# to 7 and back missed by 183 and 229 ps with the coupling doubled.
source flow/xtc_top/trunk_band.tcl
set trunk_order {long {{0 7} {1 6}} middle {{2 5} {3 4}}}

# The band's supply wires must stand where the plan has them (pdn.tcl)
set m6 [[ord::get_db_tech] findLayer M6]
set wire_width [$m6 getWidth]
set planned [dict create]
foreach {y net} [trunk_band_shields] {
    dict set planned [ord::microns_to_dbu $y] $net
}
set seen [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDY] != $wire_width} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![dict exists $planned $centre] || [dict get $planned $centre] ne $net_name} {
                error "crossbar_trunks: a $net_name M6 wire at [ord::dbu_to_microns $centre] um is not in the band's plan"
            }
            dict set seen $centre 1
        }
    }
}
if {[dict size $seen] != [dict size $planned]} {
    error "crossbar_trunks: [dict size $seen] of the band's [dict size $planned] supply wires are in the grid"
}

set trunk_bits {}
foreach iterm [[$block findInst u_lane0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^xb_(dec|valid)_out} $pin]} {
        lappend trunk_bits $pin
    }
}
set trunk_bits [lsort -dictionary $trunk_bits]
set trunk_count [expr {8 * [llength $trunk_bits]}]
set track 0
dict for {band pairs} $trunk_order {
    set heights [trunk_band_trunks $band]
    if {[llength $heights] != 2 * [llength $pairs] * [llength $trunk_bits]} {
        error "crossbar_trunks: the $band band has [llength $heights] tracks for\
            [expr {2 * [llength $pairs] * [llength $trunk_bits]}] trunks"
    }
    set slot 0
    foreach pair $pairs {
        foreach pin $trunk_bits {
            foreach source $pair {
                set trunk_track($source,$pin) $track
                set trunk_height($track) [lindex $heights $slot]
                incr slot
                incr track
            }
        }
    }
}
if {$track != $trunk_count} {
    error "crossbar_trunks: $track tracks planned for $trunk_count trunks"
}

# The free tracks are left open to the routers. Blocked for the global
# router, even in the long band alone, they left it no track to spare:
# 1,329 gcell edges over on M6 and spans sent round through the strip
# (run record R13, candidates A, C and D). Blocked for the detailed router
# alone, the global routes that used them left it 1,408 violations at the
# blockages (candidate B). How many stay free is measured on the routed
# layout (scripts/trunk_tracks.py).
puts [format "crossbar_trunks: %d trunks on the band's tracks, %d supply wires, %d free tracks" \
    $trunk_count [dict size $seen] [llength [trunk_band_free]]]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Tap buffers
# ----------------------------------------------------------------------------
# Every tap gets a buffer of its own at the foot of its drop, and the buffers
# stay as placed and sized, so that the span nets hold only cells that no
# repair changes. A repair that resized a select cell on a span net took
# that net's fixed route away with its wires (578 of 5,064 spans at the
# global route's repair, run record R17). Repair pads and sizes behind the
# buffer, where a short hop's padding delays that source alone (design
# review R22). The taps of the hops that release 1.1 padded at their taps
# (R14's stage table) get a small LVT buffer; those of the other hops, where
# setup binds, a faster SLVT one.
set tap_cell_padded BUFx2_ASAP7_75t_L
set tap_cell_fast   BUFx4f_ASAP7_75t_SL
set tap_padded {
    {0 1} {0 2} {0 3} {0 4} {0 5}
    {1 2} {1 3} {1 4} {1 5} {1 6}
    {2 1} {2 3} {2 4} {2 5} {2 6}
    {3 4} {3 5} {3 6} {3 7}
    {4 0} {4 2} {4 3} {4 5} {4 6}
    {5 1} {5 2} {5 3} {5 4} {5 6}
    {6 3} {6 4} {6 5} {6 7}
    {7 1} {7 2} {7 3} {7 4} {7 5} {7 6}
}
set tap_buffers {}

# A buffer joins no bank's region: with 5,064 of them the banks' regions
# were 1,434 sites short.
proc tap_buffer {name master victim input sinks} {
    global db block tap_buffers
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    set x [ord::dbu_to_microns [expr {$x / $count}]]
    set y [ord::dbu_to_microns [expr {$y / $count}]]
    set row [expr {int(round(($y - $::row_origin) / $::kit_row_height))}]
    $inst setOrient $::row_orient($row)
    $inst setLocation [ord::microns_to_dbu [expr {$::site_origin + round(($x - $::site_origin) / $::kit_site_width) * $::kit_site_width}]] \
        [ord::microns_to_dbu [expr {$::row_origin + $row * $::kit_row_height}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    foreach sink $sinks {
        $sink connect $output
    }
    lappend tap_buffers $name
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set removed 0
set trunk_repeaters {}
set trunk_west {}
set trunk_span_height [dict create]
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
            set victim [victim_of [$sink getInst]]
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
            set west [expr {$direction eq "west"}]
            for {set channel $first} {$step > 0 ? $channel <= $last : $channel >= $last} {incr channel $step} {
                set name xbar_trunk_${source}_${bit}_$channel
                set net [trunk_cell_at $name $trunk_cell $channel $track $west $net]
                lappend trunk_repeaters $name
                lappend trunk_nets [$net getName]
                if {$west} {
                    lappend trunk_west $name
                }
                dict set trunk_span_height [$net getName] $trunk_height($track)
                if {![dict exists $feeds $channel]} continue
                set victim [expr {$direction eq "east" ? $channel + 1 : $channel}]
                set master [expr {[lsearch -exact $tap_padded [list $source $victim]] >= 0 ? $tap_cell_padded : $tap_cell_fast}]
                tap_buffer xbar_tap_${source}_${bit}_$victim $master $victim $net [dict get $feeds $channel]
            }
        }
    }
}
puts "crossbar_trunks: [llength $trunk_repeaters] $trunk_cell repeaters on $trunk_count tracks in place of $removed strip buffers"
puts "crossbar_trunks: [llength $tap_buffers] tap buffers, $tap_cell_padded on the [llength $tap_padded] hops padded in R14, $tap_cell_fast on the others"

global_connect
detailed_placement {*}[hook_options legalize]

# Repeaters are placed on free sites, so the legalizer must leave them
set moved 0
foreach name $trunk_repeaters {
    lassign $trunk_target($name) x y
    set box [[$block findInst $name] getBBox]
    if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.001 || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.001} {
        incr moved
    }
}
if {$moved} {
    error "crossbar_trunks: the legalizer moved $moved repeaters off their places"
}

# ----------------------------------------------------------------------------
# West chains mirrored
# ----------------------------------------------------------------------------
# A west chain's span enters from the east, so with the row's orientation it
# would pass over Y to reach A on the same track and short the two spans
# (design review R18). Mirrored in place, the cell has A at its east end.
foreach name $trunk_west {
    set inst [$block findInst $name]
    set before [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R180"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] ne $before} {
        error "crossbar_trunks: $name moved when mirrored"
    }
}

# How many A pins lie under a channel M5 strap after legalization
set covered 0
foreach name $trunk_repeaters {
    set box [[[$block findInst $name] findITerm A] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set channel [lindex [split $name _] end]
    set near 1.0
    foreach gap $channel_gaps($channel) {
        set near [expr {min($near, abs($gap - $pin_x))}]
    }
    if {$near > 0.27 - 0.06 - 0.024} {
        incr covered
    }
}
puts "crossbar_trunks: [llength $trunk_west] west repeaters mirrored, $covered of [llength $trunk_repeaters] A pins under a channel M5 strap"

# The repeaters (FIRM from the start), the tap buffers, the roots and the
# spans stay as they are through every repair, so that no buffer splits a
# span and no cell on a span is resized or moved under its fixed route.
foreach name $tap_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $tap_buffers]
set_dont_touch [get_cells $trunk_repeaters]
set_dont_touch [get_nets $trunk_roots]
set_dont_touch [get_nets $trunk_nets]
