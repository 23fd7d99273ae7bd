# ============================================================================
# floorplan.tcl : lane outline, rows, pins, taps, grid and scan flops
# ============================================================================
source flow/common/session.tcl

set build [file normalize $::env(LANE_BUILD)]

read_kit SS
read_verilog [file join $build synth.v]
link_design xtc_lane
read_wire_values

set block [ord::get_db_block]

proc area_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_near {value step} {
    expr {round($value / $step) * $step}
}

# ============================================================================
# Size
# ============================================================================
# The core holds the netlist at 58% once placed, so the area that placement
# adds is counted in: scan flops in place of plain ones, a buffer on every
# port, and an allowance for repair buffers, the scan_en tree and taps.
set target_utilization 0.58
set repair_allowance   0.03
set aspect             [expr {92.0 / 86.0}]

set netlist_area 0.0
set scan_growth  0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set area [area_of $name]
    set netlist_area [expr {$netlist_area + $area}]
    if {[dict exists $kit_scan_twin $name]} {
        set scan_growth [expr {$scan_growth + [area_of [dict get $kit_scan_twin $name]] - $area}]
    }
}
set port_count  [llength [concat [all_inputs] [all_outputs]]]
set port_area   [expr {$port_count * [area_of $kit_port_buffer]}]
set repair_area [expr {$repair_allowance * $netlist_area}]
set placed_area [expr {$netlist_area + $scan_growth + $port_area + $repair_area}]
set core_area   [expr {$placed_area / $target_utilization}]

puts [format "floorplan: netlist %.1f um2, scan %+.1f, %d port buffers %.1f, allowance %.1f" \
    $netlist_area $scan_growth $port_count $port_area $repair_area]
puts [format "floorplan: %.1f um2 to place, %.1f um2 of core at %.0f%%" \
    $placed_area $core_area [expr {100 * $target_utilization}]]

# Width on the top's 0.432 um grid (site, M3 and M5 pitches), height on
# 2.16 um (eight rows), with the plan's 86 : 92 outline.
set x_step 0.432
set y_step 2.160
set margin_x 0.540
set margin_y 1.080

set core_width  [expr {sqrt($core_area / $aspect)}]
set die_width   [snap_up [expr {$core_width + 2 * $margin_x}] $x_step]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$core_area / $core_width}]
set die_height  [snap_near [expr {$core_height + 2 * $margin_y}] $y_step]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site $kit_site
source [file join $kit_platform openRoad make_tracks.tcl]

set core_box [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, %d rows" \
    $die_width $die_height $core_um2 [llength [$block getRows]]]

# ============================================================================
# Pins, taps and supply
# ============================================================================
source flow/xtc_lane/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

source flow/xtc_lane/pdn.tcl

set_routing_layers -signal M2-M5

# ============================================================================
# Scan flops
# ============================================================================
source flow/xtc_lane/scan_swap.tcl
global_connect
source flow/xtc_lane/regions.tcl

# The constraints name registers, so they are read once the swap is done
read_sdc constraints/xtc_lane.func.sdc
flow_hook constraints

# ============================================================================
# Checks and database
# ============================================================================
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area_of [[$inst getMaster] getName]]}]
}
puts [format "floorplan: %d cells, %.1f um2, %.1f%% of the core before placement" \
    [llength [$block getInsts]] $cell_area [expr {100 * $cell_area / $core_um2}]]

save_stage $build floorplan
