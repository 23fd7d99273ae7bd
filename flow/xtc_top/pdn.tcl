# ============================================================================
# pdn.tcl : top supply mesh by region, rails to M9
# ============================================================================
# Sourced by floorplan.tcl after the macros and taps are placed.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pdn_block       [ord::get_db_block]
set pdn_core_box    [$pdn_block getCoreArea]
set pdn_core_left   [ord::dbu_to_microns [$pdn_core_box xMin]]
set pdn_core_bottom [ord::dbu_to_microns [$pdn_core_box yMin]]
set pdn_core_top    [ord::dbu_to_microns [$pdn_core_box yMax]]

set lane_boxes {}
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        set box [$inst getBBox]
        lappend lane_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        set lane_south [ord::dbu_to_microns [$box yMin]]
        set lane_north [ord::dbu_to_microns [$box yMax]]
    }
}
set lane_boxes [lsort -real -index 0 $lane_boxes]

# ----------------------------------------------------------------------------
# Core mesh
# ----------------------------------------------------------------------------
# M9 is fed along its length, so the current flows down from it. M8 and M9
# carry no signal and are as wide as the kit allows. The M8 pitch keeps the
# 1 um spacing of the deck between wide straps of the two nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.60 -offset 3.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.48  -offset 6.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 10.80 -offset 10.00

# ----------------------------------------------------------------------------
# M6 by region
# ----------------------------------------------------------------------------
# The south strip keeps a strap of each net every 10.8 um, since a denser
# grid overflowed its routes (run record R07). Over the lane row M6 is the
# crossbar trunks' band, planned track by track in trunk_band.tsv
# (scripts/trunk_band.py): its supply wires are at the minimum width on their
# tracks, the long lanes' trunks each with a wire on one side and a free track
# on the other, and they replace R10's 0.16 um straps. Every lane supply pin
# meets a wire of its net every 0.51 um under the long trunks and every 2.6 um
# under the middle ones, and the channel stacks land on the same wires.
proc m6_strap {y net width} {
    global pdn_core_bottom
    add_pdn_stripe -grid core -layer M6 -width $width -pitch 10.0 \
        -offset [expr {$y - $pdn_core_bottom}] -number_of_straps 1 -nets $net
}

set m6_strip_first [expr {$pdn_core_bottom + 1.5}]
for {set y $m6_strip_first} {$y + 0.5 < $lane_south} {set y [expr {$y + 10.8}]} {
    m6_strap $y VSS 0.288
    if {$y + 5.9 < $lane_south} {
        m6_strap [expr {$y + 5.4}] VDD 0.288
    }
}

source flow/xtc_top/trunk_band.tcl
set band_wire_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M6] getWidth]]
foreach {y net} [trunk_band_shields] {
    m6_strap $y $net $band_wire_width
}

# The kit's M5 to M6 vias onto the lanes' 0.12 um M5 pins need M6 of
# 0.288 um. Left out, the grid builder adds such straps itself wherever
# tracks are left (PDN-0250), across planned trunk tracks and at heights that
# moved with every change of the plan, so the plan places them.
foreach {y net} [trunk_band_straps] {
    m6_strap $y $net 0.288
}

m6_strap [expr {$lane_north + 1.6}] VDD 0.288
m6_strap [expr {$lane_north + 4.3}] VSS 0.288

# ----------------------------------------------------------------------------
# Local straps
# ----------------------------------------------------------------------------
# Each channel holds about 776 crossbar repeaters spread over the lane row
# (crossbar_trunks.tcl). Their rails take M5 straps every 0.54 um across the
# channel, and M7 pairs over it take the current up to M8. Each SRAM feeds
# its 2 mW from M4 bars, which take M5 every 1.08 um and M7 pairs over the
# column. These straps lie on the lattice of the core straps, half a pitch
# to a net, so that no strap of one net comes near one of the other.
proc lattice_straps {layer width first step skip left right cut_low cut_high {pairs 0}} {
    global pdn_core_left local_straps
    set index [expr {int(ceil(($left - $pdn_core_left - $first) / $step))}]
    while {1} {
        set centre [expr {$pdn_core_left + $first + $index * $step}]
        if {$centre > $right} break
        if {$index % $skip != 0 && (!$pairs || $index % 4 < 2)} {
            set net [expr {$index % 2 == 0 ? "VSS" : "VDD"}]
            add_pdn_stripe -grid core -layer $layer -width $width -pitch 100.0 \
                -offset [expr {$centre - $pdn_core_left}] -number_of_straps 1 -nets $net
            lappend local_straps [list $layer $centre $cut_low $cut_high]
        }
        incr index
    }
}

# M5 centres lie 0.3 um plus multiples of 0.54 from the core's west edge,
# the core's own straps on every fifth, and M7 centres 3.0 um plus multiples
# of 1.08, the core's on every tenth.
set local_straps {}
for {set lane 0} {$lane < [llength $lane_boxes] - 1} {incr lane} {
    set east   [lindex $lane_boxes $lane 1]
    set west   [lindex $lane_boxes [expr {$lane + 1}] 0]
    set middle [expr {($east + $west) / 2.0}]
    lattice_straps M5 0.120 0.300 0.54 5 [expr {$middle - 4.0}] [expr {$middle + 4.0}] \
        0.0 [expr {$lane_south - 1.08}]
    lattice_straps M7 0.544 3.000 1.08 10 [expr {$middle - 3.3}] [expr {$middle + 3.3}] \
        0.0 $lane_south
}

foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    lattice_straps M7 0.544 3.000 1.08 10 [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}] \
        [expr {[ord::dbu_to_microns [$box xMax]] - 1.0}] [ord::dbu_to_microns [$box yMax]] $pdn_core_top 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of
# the kit, so the cuts are set apart by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
define_pdn_grid -name lanes -macro -cells $lane_cell -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Over each SRAM, M5 straps of its own come every 1.08 um and keep 1 um from
# either edge, where the signal pins are.
define_pdn_grid -name srams -macro -cells $sram_cell -voltage_domains CORE -halo {1.08 0.27}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 2.16 -offset 1.080 -number_of_straps 7
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Local straps cut
# ----------------------------------------------------------------------------
# The channel straps stop at the lane row, and the SRAM column straps end at
# the SRAMs' top edge, vias and all: over the lanes their M7 is the taps'. Run through the
# strip, their via stacks to the rails took the M2 to M4 tracks of its
# east-west routes and global routing overflowed (run record R09). A via
# stack to the rails leaves pads on M3 and M4.
set cut_vias {M5 {M2 M3 M4 M5} M7 {M6 M7}}
set cut_pads {M5 {M3 M4} M7 {}}
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$pdn_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set x      [ord::dbu_to_microns [$box xCenter]]
            set y      [ord::dbu_to_microns [$box yCenter]]
            set y_low  [ord::dbu_to_microns [$box yMin]]
            set y_high [ord::dbu_to_microns [$box yMax]]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set via_layer [[$via getBottomLayer] getName]
            } else {
                set box_layer [[$box getTechLayer] getName]
            }
            foreach strap $local_straps {
                lassign $strap layer centre cut_low cut_high
                if {[$box isVia]} {
                    if {$via_layer ni [dict get $cut_vias $layer] || abs($x - $centre) > 0.15
                        || $y < $cut_low || $y > $cut_high} continue
                } elseif {$box_layer in [dict get $cut_pads $layer]} {
                    if {abs($x - $centre) > 0.15 || $y < $cut_low || $y > $cut_high} continue
                } elseif {$box_layer eq $layer} {
                    if {abs($x - $centre) > 0.01 || $y_high <= $cut_low || $y_low >= $cut_high} continue
                    foreach {piece_low piece_high} [list $y_low $cut_low $cut_high $y_high] {
                        if {$piece_high - $piece_low > 0.5} {
                            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] \
                                [ord::microns_to_dbu $piece_low] [$box xMax] \
                                [ord::microns_to_dbu $piece_high] [$box getWireShapeType]
                        }
                    }
                } else {
                    continue
                }
                odb::dbSBox_destroy $box
                incr cut
                break
            }
        }
    }
}
puts "pdn: $cut local strap shapes and vias cut"

# ----------------------------------------------------------------------------
# Band wires' vias
# ----------------------------------------------------------------------------
# The band's 0.032 um wires meet the lanes' M5 pins and the channel straps
# by the kit's single-cut vias, which go in before detailed routing
# (trunk_band_vias in trunk_band.tcl). With the plan's three wide straps the
# grid builder must add no strap of its own.
set added_straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$pdn_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$centre <= $lane_south || $centre >= $lane_north} continue
            set planned 0
            foreach {y net} [concat [trunk_band_shields] [trunk_band_straps]] {
                if {abs($y - $centre) < 0.0005 && $net eq $net_name} {
                    set planned 1
                }
            }
            if {!$planned} {
                incr added_straps
            }
        }
    }
}
if {$added_straps} {
    error "pdn: $added_straps M6 supply shapes over the lane row are not in the band's plan"
}

puts [format "pdn: M6 over the lane row, %d supply wires of %.3f um and %d straps of 0.288 um on the band's tracks" \
    [expr {[llength [trunk_band_shields]] / 2}] $band_wire_width [expr {[llength [trunk_band_straps]] / 2}]]
