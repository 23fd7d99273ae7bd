# ============================================================================
# cts.tcl : top clock trees balanced to the lanes, repair behind them
# ============================================================================
# SLVT is read for the core_clk trunk and spine alone. Repair keeps to RVT
# and LVT.
set kit_flavours {R L SL}
set top_corners  {SS FF}
source flow/xtc_top/design.tcl
source flow/xtc_top/timing.tcl
source flow/xtc_top/clocks.tcl
source flow/xtc_top/summary.tcl

set reports [file join $build_dir reports]
file mkdir $reports

read_db [file join $build_dir place.odb]
read_lef [lindex $kit_cell_lefs end]
hold_back_slvt
set_mode func
read_sdc constraints/xtc_top.func.sdc
read_wire_values
flow_hook constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port} {
    box_centre [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
}

proc pin_centre {inst pin} {
    box_centre [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
}

proc legalize {} {
    detailed_placement {*}[hook_options legalize]
}

# A clock buffer placed by hand, driven by a net, driving a new net named
# after it. A net never takes its driver's own name, which the SPEF reader of
# sign-off takes for that instance and then drops the net's parasitics.
proc clock_buffer {name cell point input} {
    global db block hand_placed
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    lassign $point x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend hand_placed $name
    return $output
}

# A buffer inserted on a net by the resizer, kept under a name of our own
proc net_buffer {net cell name point} {
    global hand_placed
    set inst [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $cell -buffer_name $name \
                                       -net_name ${name}_out -location $point]]
    lappend hand_placed [$inst getName]
    return $inst
}

set hand_placed {}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Placement left every port's buffer under its pin (the clock ports get
# theirs below). After repair, the layout tool's
# legalizer moved about 3,600 of them "nearer to their ports" into the lane
# channels, up to 45 um from their pins, which broke the slew limit of 162
# detector outputs. They stand where placement put them from here on.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[regexp {^(core|axi|lane[0-7])_clk$} [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[string match *_clock_mux.* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        incr port_buffers
    }
}
puts "cts: $port_buffers port buffers held where placement put them"

set die_top     [microns [[$block getDieArea] yMax]]
set core_bottom [microns [[$block getCoreArea] yMin]]
set lane_bottom [microns [[[$block findInst u_lane0] getBBox] yMin]]
set lane_top    [microns [[[$block findInst u_lane0] getBBox] yMax]]
set north_y     [expr {$lane_top + 2 * $kit_row_height}]

# ============================================================================
# Forwarded lane clocks
# ============================================================================
# Each lane clock runs from its pin straight down to its lane's pin, 8 um
# away. One buffer right under the port is all the top adds, so that the
# lane's own tree keeps nearly all of the insertion limit.
for {set lane 0} {$lane < 8} {incr lane} {
    lassign [port_centre lane${lane}_clk] x y
    net_buffer lane${lane}_clk BUFx6f_ASAP7_75t_L lane${lane}_clk_port [list $x $north_y]
}

# ============================================================================
# core_clk trunk
# ============================================================================
# core_clk enters at north centre and runs down the channel between lanes 3
# and 4 to the clock mux at the channel's foot, where the spine starts. The
# trunk and spine are SLVT, because every picosecond of them adds to the
# insertion of all registers.
set centre_x [lindex [port_centre core_clk] 0]
set spine_y  [expr {$lane_bottom - 8 * $kit_row_height}]
set mux_y    [expr {$lane_bottom - 3 * $kit_row_height}]

net_buffer core_clk BUFx12f_ASAP7_75t_SL core_clk_port [list $centre_x $north_y]
place_inst -name u_core_clock_mux.u_mux -location [list [expr {$centre_x - 1.0}] $mux_y]
place_inst -name u_core_clock_mux.u_sel_inv -location [list [expr {$centre_x + 1.5}] $mux_y]
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
lappend hand_placed [$mux getName]

# ============================================================================
# core_clk spine
# ============================================================================
# A binary tree along the south strip: each node stands midway between the
# first and last lane pins that it serves, so every lane pin is the same
# wire length from the mux. A leaf drives its lane's core_clk pin and the
# root of the top's registers and SRAMs under that lane.
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_pin_x($lane) [lindex [pin_centre u_lane$lane core_clk] 0]
}

proc build_spine {lanes input} {
    global lane_pin_x spine_y kit_row_height local_net lane_net
    set first [lindex $lanes 0]
    set last  [lindex $lanes end]
    set x [expr {($lane_pin_x($first) + $lane_pin_x($last)) / 2.0}]
    if {[llength $lanes] == 1} {
        set lane_net($first) [clock_buffer core_clk_lane$first BUFx12f_ASAP7_75t_SL \
            [list $x $spine_y] $input]
        set local_net($first) [clock_buffer core_clk_top$first BUFx12f_ASAP7_75t_L \
            [list [expr {$x + 2.0}] [expr {$spine_y - 2 * $kit_row_height}]] $lane_net($first)]
        return
    }
    set cell [expr {[llength $lanes] > 2 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set output [clock_buffer core_clk_spine_${first}_$last $cell [list $x $spine_y] $input]
    set half [expr {[llength $lanes] / 2}]
    build_spine [lrange $lanes 0 [expr {$half - 1}]] $output
    build_spine [lrange $lanes $half end] $output
}

# The mux's own net keeps only the spine's root
set mux_output [[$mux findITerm Y] getNet]
set sinks [$mux_output getITerms]
set spine_input [odb::dbNet_create $block core_clk_mux]
$spine_input setSigType CLOCK
[$mux findITerm Y] disconnect
[$mux findITerm Y] connect $spine_input
build_spine {0 1 2 3 4 5 6 7} $spine_input

# ----------------------------------------------------------------------------
# Sinks to the leaves
# ----------------------------------------------------------------------------
# Lane pins join their leaf. The top's registers join the leaf of the
# nearest lane pin. The SRAMs come off now and are hung on the register
# tree once it is built, since the tree builder would give macros a tree of
# their own, clocked well ahead of the registers that they talk to.
set sram_pins {}
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend sram_pins $iterm
        continue
    }
    if {[regexp {^u_lane([0-7])$} [$inst getName] -> lane]} {
        $iterm connect $lane_net($lane)
        continue
    }
    set x [lindex [box_centre [$inst getBBox]] 0]
    set nearest 0
    for {set lane 1} {$lane < 8} {incr lane} {
        if {abs($lane_pin_x($lane) - $x) < abs($lane_pin_x($nearest) - $x)} {
            set nearest $lane
        }
    }
    $iterm connect $local_net($nearest)
}
odb::dbNet_destroy $mux_output
puts "cts: [llength $sram_pins] SRAM clock pins held back for the register tree"

# ============================================================================
# axi_clk root
# ============================================================================
lassign [port_centre axi_clk] axi_x axi_y
net_buffer axi_clk BUFx6f_ASAP7_75t_L axi_clk_port [list $axi_x [expr {$core_bottom + $kit_row_height}]]
set axi_root [[[[$block findInst u_axi_clock_mux.u_mux] findITerm Y] getNet] getName]

global_connect
legalize

# The resizer keeps hand-placed cells only under dont_touch. The roots of
# the register trees stay free until their delay stages are in.
proc hold_in_place {names} {
    global block
    foreach name $names {
        [$block findInst $name] setPlacementStatus FIRM
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
    }
}
set tree_roots [lsearch -all -inline $hand_placed core_clk_top*]
hold_in_place [lsearch -all -inline -not $hand_placed core_clk_top*]
set hand_placed {}

# ============================================================================
# Register trees
# ============================================================================
# The tree builder works below the leaves of the spine and below the axi_clk
# mux, and keeps the spine and trunks as they are.
set clock_buffers {
    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set tree_nets [list $axi_root]
for {set lane 0} {$lane < 8} {incr lane} {
    lappend tree_nets [$local_net($lane) getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    {*}[hook_options clock_tree]

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------
# An SRAM clock pin loads as much as 40 register clock pins, so each SRAM
# gets a last-level buffer of its own, beside the last-level buffer of its
# lane's tree that stands nearest to it and fed from the same net, so that
# the SRAM is clocked with the registers that it talks to.
proc tree_leaves {net} {
    set leaves {}
    set has_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
        } else {
            set has_registers 1
        }
    }
    if {$has_registers} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    regexp {u_sram_([0-7])_([01])} $name -> lane half
    lassign [box_centre [$iterm getBBox]] x y
    set nearest ""
    set nearest_distance 1e9
    foreach net [tree_leaves $local_net($lane)] {
        set driver [net_driver $net]
        lassign [box_centre [$driver getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set side [expr {$half == 0 ? 1.5 : -1.5}]
    set output [clock_buffer core_clk_sram_${lane}_$half [[$nearest getMaster] getName] \
        [list [expr {$x + $side}] $y] $feed]
    $iterm connect $output
    puts [format "cts: %s clocked beside %s, %.1f um from the SRAM" $name [$nearest getName] $nearest_distance]
}
legalize

# ============================================================================
# Balance to the lanes
# ============================================================================
# A lane's registers see core_clk at its pin arrival plus the lane's own
# insertion, which its timing view gives. The lane pins are left as the
# spine makes them, so that the crossbar's registers in different lanes stay
# together, and each leaf's register tree gets delay stages until its mean
# arrival meets its lane's registers within half a stage at SS. The first
# round stops short, the second uses the stage delay that the first showed.
set delay_cell  BUFx4_ASAP7_75t_L
set delay_stage 24.0

# Mean arrival at SS of the registers under one leaf of the spine
proc leaf_mean {lane} {
    global local_net
    set pins {}
    foreach net [tree_leaves $local_net($lane)] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    mean [dict values [arrivals $pins SS core_clk]]
}

proc lane_gap {lane} {
    set inside [lane_insertion SS [lane_pin_slew $lane]]
    expr {[clock_arrival [get_pins u_lane$lane/core_clk] SS core_clk] + $inside - [leaf_mean $lane]}
}

estimate_parasitics -placement
for {set lane 0} {$lane < 8} {incr lane} {
    set gap($lane) [lane_gap $lane]
    set stages($lane) [expr {max(0, int($gap($lane) / $delay_stage))}]
    puts [format "cts: lane %d registers %.1f ps after the top's at SS, %d delay stages" \
        $lane $gap($lane) $stages($lane)]
    for {set stage 0} {$stage < $stages($lane)} {incr stage} {
        net_buffer [$local_net($lane) getName] $delay_cell core_clk_top${lane}_delay \
            [list [expr {$lane_pin_x($lane) + 4.0}] [expr {$spine_y - (4 + $stage) * $kit_row_height}]]
    }
}
legalize
estimate_parasitics -placement
for {set lane 0} {$lane < 8} {incr lane} {
    set left [lane_gap $lane]
    if {$stages($lane) > 0} {
        set stage_delay [expr {($gap($lane) - $left) / $stages($lane)}]
    } else {
        set stage_delay $delay_stage
    }
    set more [expr {max(0, int(round($left / $stage_delay)))}]
    puts [format "cts: lane %d left %.1f ps at %.1f ps a stage, %d more" $lane $left $stage_delay $more]
    for {set stage 0} {$stage < $more} {incr stage} {
        net_buffer [$local_net($lane) getName] $delay_cell core_clk_top${lane}_delay \
            [list [expr {$lane_pin_x($lane) + 5.0}] [expr {$spine_y - (4 + $stage) * $kit_row_height}]]
    }
}
legalize

# ----------------------------------------------------------------------------
# axi_clk to core_clk
# ----------------------------------------------------------------------------
# axi_clk is timed with core_clk, so its registers are held back to the
# mean arrival of the top's core_clk registers, by stages after the mux so
# that scan_clk takes them too.
proc axi_gap {} {
    set core [mean [dict values [arrivals [register_clock_pins core_clk] SS core_clk]]]
    set axi  [mean [dict values [arrivals [register_clock_pins axi_clk] SS axi_clk]]]
    expr {$core - $axi}
}

estimate_parasitics -placement
set gap_first [axi_gap]
set stages_first [expr {max(0, int($gap_first / $delay_stage))}]
for {set round 0} {$round < 2} {incr round} {
    set count [expr {$round == 0 ? $stages_first : $more}]
    for {set stage 0} {$stage < $count} {incr stage} {
        set column [expr {$axi_x + 3.0 + ($stage / 16) * 1.5 + $round * 6.0}]
        net_buffer $axi_root $delay_cell axi_clk_delay \
            [list $column [expr {$core_bottom + (1 + $stage % 16) * $kit_row_height}]]
    }
    legalize
    estimate_parasitics -placement
    set left [axi_gap]
    set stage_delay [expr {$stages_first > 0 ? ($gap_first - $left) / $stages_first : $delay_stage}]
    set more [expr {max(0, int(round($left / $stage_delay)))}]
    puts [format "cts: axi_clk %.1f ps ahead of core_clk at SS after round %d, %d more" $left $round $more]
}
hold_in_place [concat $tree_roots $hand_placed]

# ============================================================================
# Constraints behind the tree
# ============================================================================
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints of both modes are read again.
define_top_modes $top_corners
estimate_parasitics -placement
read_top_constraints
report_top_clocks cts_tree $top_corners [file join $reports cts_tree_clocks.txt]
report_top_stage cts_tree

# ============================================================================
# Repair
# ============================================================================
# Routing takes some of the setup slack back, so repair aims 10 ps past it.
# The last setup pass wins back what hold repair took.
allow_hold_cells
set setup_margin 10
set hold_margin  5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
legalize
check_placement -verbose

estimate_parasitics -placement
report_top_clocks cts $top_corners [file join $reports cts_clocks.txt]
report_top_stage cts

save_stage $build_dir cts
