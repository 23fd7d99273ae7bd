# ============================================================================
# crossbar.tcl : select banks of the crossbar under their victims
# ============================================================================
# Sourced by floorplan.tcl once the lanes are placed.

set db           [ord::get_db]
set bank_density 0.5
set lane_count   8

proc cell_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Select banks
# ----------------------------------------------------------------------------
# A victim's select bank is the cone behind its xb_agg_in pins: the one-hot
# select registers and the AND-OR trees. Each bank is held in a band under
# its victim lane, as wide as the lane and as tall as the bank needs at half
# density, so that each crossbar tap drops straight down from its trunk over
# the lane to the bank below it. Held
# under the span of the xb_agg_in pins alone (21 um), a bank's 679 taps had
# about 330 M7 tracks to drop on, and global routing overflowed there (run
# record R10). The placer keeps all other cells out of these boxes.
set bank_of [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set victim_pins [get_pins [list u_lane$lane/xb_agg_in[*] u_lane$lane/xb_agg_valid_in[*]]]
    foreach cell [get_fanin -to $victim_pins -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        dict lappend bank_of [$inst getName] $lane
    }
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set bank_cells($lane) {}
    set bank_area($lane) 0.0
}
# An inverter or buffer that synthesis shares among several banks, on a
# broadcast bit, would carry the bit across the row with no trunk of its own.
# Each bank gets its own copy, fed by the same net and driving only that
# bank's loads. With the lane's planned arrivals synthesis shared one
# inverter of a valid bit among seven banks (run record R13).
set shared_split 0
set progress 1
while {$progress} {
    set progress 0
    foreach name [dict keys $bank_of] {
        set lanes [lsort -unique [dict get $bank_of $name]]
        if {[llength $lanes] == 1} continue
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        if {![regexp {^(INV|BUF)} [$master getName]]} {
            error "crossbar: $name serves the select banks of lanes $lanes"
        }
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        # Split from the banks back: only once every load serves one bank
        set ready 1
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set load_name [[$load getInst] getName]
            if {[dict exists $bank_of $load_name] && [llength [lsort -unique [dict get $bank_of $load_name]]] != 1} {
                set ready 0
            }
        }
        if {!$ready} continue
        foreach lane $lanes {
            set copy [odb::dbInst_create $block $master ${name}_bank$lane]
            set net  [odb::dbNet_create $block ${name}_bank${lane}_y]
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                set load_name [[$load getInst] getName]
                if {[dict exists $bank_of $load_name] && [lsort -unique [dict get $bank_of $load_name]] eq $lane} {
                    $load disconnect
                    $load connect $net
                }
            }
            dict set bank_of ${name}_bank$lane $lane
        }
        # Loads outside the banks stay on the cell
        set left 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                incr left
            }
        }
        if {$left || [llength [$output getBTerms]]} {
            puts "crossbar: $name keeps $left loads outside the select banks"
        } else {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        dict unset bank_of $name
        incr shared_split
        set progress 1
    }
}
if {$shared_split} {
    puts "crossbar: $shared_split cells shared among select banks copied into each bank"
}

dict for {name lanes} $bank_of {
    if {[llength $lanes] != 1} {
        error "crossbar: $name serves the select banks of lanes $lanes"
    }
    set lane [lindex $lanes 0]
    set inst [$block findInst $name]
    lappend bank_cells($lane) $inst
    set bank_area($lane) [expr {$bank_area($lane) + [cell_area [$inst getMaster]]}]
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set lane_box [[$block findInst u_lane$lane] getBBox]
    set left  [expr {[$lane_box xMin] + [ord::microns_to_dbu 0.54]}]
    set right [expr {[$lane_box xMax] - [ord::microns_to_dbu 0.54]}]
    set width  [ord::dbu_to_microns [expr {$right - $left}]]
    set height [snap_up [expr {$bank_area($lane) / $bank_density / $width}] $kit_row_height]
    set region [odb::dbRegion_create $block select_bank_$lane]
    odb::dbBox_create $region $left [ord::microns_to_dbu [expr {$lane_bottom - $height}]] \
                              $right [ord::microns_to_dbu $lane_bottom]
    foreach inst $bank_cells($lane) {
        $region addInst $inst
    }
    puts [format "crossbar: select bank of lane %d, %d cells of %.1f um2 in %.1f x %.2f um" \
        $lane [llength $bank_cells($lane)] $bank_area($lane) $width $height]
}

# The select cells take the hop's logic delay, so they move to LVT
set lvt_swaps 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach inst $bank_cells($lane) {
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} continue
        set twin [$db findMaster [regsub {_R$} [$master getName] _L]]
        if {$twin ne "NULL" && $twin ne $master} {
            $inst swapMaster $twin
            incr lvt_swaps
        }
    }
}
puts "crossbar: $lvt_swaps select cells moved to LVT"
