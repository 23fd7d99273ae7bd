# ============================================================================
# trunk_band.tcl : the M6 track plan of the crossbar trunk band
# ============================================================================
# Reads trunk_band.tsv (written by scripts/trunk_band.py) for pdn.tcl and
# crossbar_trunks.tcl. Each planned track must lie on the block's M6 grid.
set trunk_band_file flow/xtc_top/trunk_band.tsv

proc trunk_band_rows {} {
    global trunk_band_file trunk_band_cache
    if {[info exists trunk_band_cache]} {
        return $trunk_band_cache
    }
    set m6 [[ord::get_db_tech] findLayer M6]
    set grid [[ord::get_db_block] findTrackGrid $m6]
    if {$grid eq "NULL"} {
        error "trunk_band: the block has no M6 track grid"
    }
    set tracks [dict create]
    foreach track_y [$grid getGridY] {
        dict set tracks $track_y 1
    }
    set rows {}
    set file [open $trunk_band_file]
    gets $file header
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[string match "track\t*" $line]} {
            set header $line
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 7} {
            error "trunk_band: cannot read '$line' in $trunk_band_file"
        }
        lassign $fields track y lane_y role net slot band
        if {![dict exists $tracks [ord::microns_to_dbu $y]]} {
            error "trunk_band: track $track at $y um is not on the block's M6 grid"
        }
        lappend rows [list $y $role $net $slot $band]
    }
    close $file
    if {![llength $rows]} {
        error "trunk_band: $trunk_band_file holds no track"
    }
    set trunk_band_cache $rows
    return $rows
}

# y and net of every supply wire
proc trunk_band_shields {} {
    set shields {}
    foreach row [trunk_band_rows] {
        lassign $row y role net
        if {$role eq "shield"} {
            lappend shields $y $net
        }
    }
    return $shields
}

# y of every track of a role
proc trunk_band_role {wanted} {
    set heights {}
    foreach row [trunk_band_rows] {
        lassign $row y role
        if {$role eq $wanted} {
            lappend heights $y
        }
    }
    return $heights
}

# y and net of every 0.288 um strap across the band
proc trunk_band_straps {} {
    set straps {}
    foreach row [trunk_band_rows] {
        lassign $row y role net
        if {$role eq "strap"} {
            lappend straps $y $net
        }
    }
    return $straps
}

# y of each trunk of a band, by slot
proc trunk_band_trunks {band} {
    set heights {}
    foreach row [trunk_band_rows] {
        lassign $row y role net slot row_band
        if {$role eq "trunk" && $row_band eq $band} {
            if {$slot != [llength $heights]} {
                error "trunk_band: slot $slot of the $band band out of order"
            }
            lappend heights $y
        }
    }
    return $heights
}

# y of every track kept free beside the trunks of the bands named
proc trunk_band_free {{bands {long middle}}} {
    set free {}
    foreach row [trunk_band_rows] {
        lassign $row y role net slot band
        if {$role eq "free" && $band in $bands} {
            lappend free $y
        }
    }
    return $free
}

# Other nets' demand for horizontal tracks over the lane row: a net whose
# pins all lie within the row's height and on both sides of a lane must
# cross that lane on M6, the row's only horizontal layer over the lanes.
# Returns the largest count over any lane; the trunks' nets are left out.
proc trunk_band_row_demand {skip_nets} {
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[string match u_lane* [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend lanes [$inst getBBox]
        }
    }
    set row_low  [[lindex $lanes 0] yMin]
    set row_high [[lindex $lanes 0] yMax]
    set skip [dict create]
    foreach name $skip_nets {
        dict set skip $name 1
    }
    set demand {}
    foreach box $lanes {
        lappend demand 0
    }
    set crossing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set x_low {}
        set inside 1
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
                set inside 0
                break
            }
            lappend x_low [$box xMin] [$box xMax]
        }
        if {!$inside || [llength $x_low] < 4 || [llength [$net getBTerms]]} continue
        set left  [tcl::mathfunc::min {*}$x_low]
        set right [tcl::mathfunc::max {*}$x_low]
        set index 0
        foreach box $lanes {
            if {$left < [$box xMin] && $right > [$box xMax]} {
                lset demand $index [expr {[lindex $demand $index] + 1}]
                lappend crossing [$net getName]
            }
            incr index
        }
    }
    puts "trunk_band: other nets crossing the lane row over each lane: $demand [lrange [lsort -unique $crossing] 0 9]"
    return [tcl::mathfunc::max {*}$demand]
}

# The free tracks of the bands named stay free over the lanes, where the
# spans run side by side: an M6 blockage of a wire's width on each, over
# each lane. In the channels they are left to the repeaters' pins. A spacing
# rule in their place left R10's detailed router with 190,942 violations.
proc trunk_band_block_free {bands} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set width [$m6 getWidth]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[string match u_lane* [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend lanes [$inst getBBox]
        }
    }
    if {[llength $lanes] != 8} {
        error "trunk_band: [llength $lanes] lanes found, not 8"
    }
    set count 0
    set free [trunk_band_free $bands]
    foreach y $free {
        set low [expr {[ord::microns_to_dbu $y] - $width / 2}]
        foreach box $lanes {
            odb::dbObstruction_create $block $m6 [$box xMin] $low [$box xMax] [expr {$low + $width}]
            incr count
        }
    }
    puts "trunk_band: [llength $free] free tracks of the $bands band blocked over the lanes, $count blockages"
}

# Each crossing of a band wire with an M5 supply shape of its net, over the
# lane row, gets the kit's single-cut VIA56, two side by side at the cut
# pitch where the M5 shape is wide enough: the lanes' M5 pins and the
# channel straps. The kit generates M5 to M6 vias only between wires of
# 0.024 and 0.032 um or onto M6 of 0.288 um, so the grid builder leaves
# these out. They go in ahead of detailed routing, since the global router
# counts each via as a blockage of the trunk tracks beside it, which in run
# record R13 (candidates C to E) left 200,000 track-gcells of M6 fewer and
# sent the spans through the strip.
proc trunk_band_vias {lane_cell} {
    set block    [ord::get_db_block]
    set tech     [ord::get_db_tech]
    set width    [[$tech findLayer M6] getWidth]
    set via56    [$tech findVia VIA56]
    set cut_step [ord::microns_to_dbu 0.058]
    set two_cuts [ord::microns_to_dbu [expr {0.058 + 0.024 + 0.034}]]
    if {$via56 eq "NULL"} {
        error "trunk_band: the kit has no VIA56"
    }
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_cell} {
            lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    if {![llength $rows]} {
        error "trunk_band: no $lane_cell in the block"
    }
    set row_low  [tcl::mathfunc::min {*}$rows]
    set row_high [tcl::mathfunc::max {*}$rows]

    # Band wires
    set planned [dict create]
    foreach {y net} [trunk_band_shields] {
        dict set planned [ord::microns_to_dbu $y] $net
    }
    set wires {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] != $width} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[dict exists $planned $centre]} {
                    lappend wires [list $net_name $swire [$box xMin] [$box xMax] $centre [$box getWireShapeType]]
                }
            }
        }
    }

    # M5 shapes of each net over the lane row: the lanes' pins and the straps
    set shapes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_cell} continue
        if {[$inst getOrient] ne "R0"} {
            error "trunk_band: [$inst getName] is not upright"
        }
        lassign [$inst getOrigin] origin_x origin_y
        foreach net_name {VDD VSS} {
            foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M5"} continue
                    lappend shapes [list $net_name [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
                        [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
                }
            }
        }
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box yMax] <= $row_low || [$box yMin] >= $row_high} continue
                lappend shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set cuts_made 0
    set crossings 0
    foreach shape $shapes {
        lassign $shape net_name x_low y_low x_high y_high
        set middle [expr {($x_low + $x_high) / 2}]
        set cuts   [expr {$x_high - $x_low >= $two_cuts ? 2 : 1}]
        foreach wire $wires {
            lassign $wire wire_net swire w_low w_high y type
            if {$wire_net ne $net_name || $y - $width < $y_low || $y + $width > $y_high} continue
            if {$middle - $cut_step < $w_low || $middle + $cut_step > $w_high} continue
            incr crossings
            for {set cut 0} {$cut < $cuts} {incr cut} {
                set x [expr {$cuts == 1 ? $middle : $middle + ($cut == 0 ? -1 : 1) * $cut_step / 2}]
                odb::dbSBox_create $swire $via56 $x $y $type
                incr cuts_made
            }
        }
    }
    if {!$crossings} {
        error "trunk_band: no band wire crosses an M5 supply shape"
    }
    puts "trunk_band: $cuts_made VIA56 cuts at $crossings crossings of band wires and M5 supply shapes"
}
