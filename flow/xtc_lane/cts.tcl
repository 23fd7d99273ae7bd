# ============================================================================
# cts.tcl : lane clock trees, port budgets behind them, timing repair
# ============================================================================
# SLVT joins the flavours from here on, for repair on the crossbar port
# paths. Their budgets leave little beyond what on-chip variation on a
# 230 ps tree takes from a path timed against the mean arrival.
set kit_flavours {R L SL}
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

set corners {SS FF}
read_kit $corners
read_db [file join $build place.odb]
read_lef [lindex $kit_cell_lefs end]
set_dont_use $kit_dont_use_layout
set_mode func
read_sdc constraints/xtc_lane.func.sdc
read_wire_values
flow_hook constraints

set block [ord::get_db_block]
source flow/xtc_lane/report.tcl

# ============================================================================
# Lane clock mux
# ============================================================================
# Placement put the mux beside the scan_clk pin in the south-west corner, so
# lane_clk would cross the lane twice. It goes right under its own pin, which
# keeps the functional insertion short. scan_clk then runs the lane's height
# to it, which only shift mode sees.
set pin_box  [[lindex [[$block findBTerm lane_clk] getBPins] 0] getBBox]
set pin_x    [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set mux_y    [expr {$core_top - 2 * $kit_row_height}]

place_inst -name u_lane_clock_mux.u_mux -location [list $pin_x $mux_y]
place_inst -name u_lane_clock_mux.u_sel_inv -location [list [expr {$pin_x + 1.0}] $mux_y]
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================
# LVT buffers keep the lane_clk tree, which the entry clock gates make two
# stages deeper than the core tree, within its insertion limit at SS.
set clock_buffers {
    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    {*}[hook_options clock_tree]

# ----------------------------------------------------------------------------
# Planned arrivals of the crossbar registers
# ----------------------------------------------------------------------------
# The crossbar hop gains the time by which the launch registers are clocked
# early and the capture registers late. The tree builder ignores latencies
# set on pins, so both groups are built into the finished tree. The capture
# registers of each leaf get a buffer of their own behind the leaf. The
# launch registers of each leaf move to a new buffer on the net two levels
# above the leaf, which skips two buffers. That buffer is best placed beside
# the leaf's parent buffer, where its net already runs, so that the other
# branches on the net keep their delay. It moves towards its registers only
# where its slew or its offset asks for it.
source flow/xtc_lane/arrivals.tcl

set offset_target     27.5
set offset_window     2.5
set offset_slew_limit 45.0
set offset_cells {
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
}

proc input_net_of_driver {net} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    get_nets -of_objects [get_pins [get_full_name $driver]/A]
}

proc centre_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    list [mean_of $xs] [mean_of $ys]
}

proc driver_location {net} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    lmap value [$inst getLocation] {ord::dbu_to_microns $value}
}

# The buffer's own place and then the others are tried in turn, each with
# every cell, until one gives an offset at SS within the window about the
# target and the slew limit. Else the nearest offset found is kept.
proc choose_offset_cell {buffer pins places nominal target} {
    global offset_cells offset_slew_limit offset_window
    set name [$buffer getName]
    set best {}
    set places [linsert $places 0 [lmap value [$buffer getLocation] {ord::dbu_to_microns $value}]]
    set current [lindex $places 0]
    foreach place $places {
        if {$place ne $current} {
            place_inst -name $name -location $place
            set current $place
        }
        foreach cell $offset_cells {
            replace_cell $name $cell
            estimate_parasitics -placement
            set offset [expr {[mean_of [late_arrivals $pins SS]] - $nominal}]
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
            if {$slew <= $offset_slew_limit &&
                (![llength $best] || abs($offset - $target) < abs([lindex $best 1] - $target))} {
                set best [list $cell $offset $slew $place]
            }
        }
        if {[llength $best] && abs([lindex $best 1] - $target) <= $offset_window} {
            break
        }
    }
    if {![llength $best]} {
        error "cts: no cell drives [llength $pins] registers under $offset_slew_limit ps of slew"
    }
    lassign $best cell offset slew place
    if {$place ne $current} {
        place_inst -name $name -location $place
    }
    replace_cell $name $cell
    set_dont_touch $name
    puts [format "cts: %-24s %2d registers  %-20s offset %+6.1f ps  slew %4.1f ps at SS" \
        $name [llength $pins] $cell $offset $slew]
}

estimate_parasitics -placement
set launch_pins  [crossbar_clock_pins launch]
set capture_pins [crossbar_clock_pins capture]
set nominal      [mean_arrival core_clk SS]

set branches {}
foreach {group pins} [list capture $capture_pins launch $launch_pins] {
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {leaf leaf_pins} $leaves {
        set centre [centre_of $leaf_pins]
        if {$group eq "capture"} {
            set buffer [insert_buffer -net [get_nets $leaf] -load_pins $leaf_pins \
                -buffer_cell BUFx4_ASAP7_75t_L -buffer_name core_clk_late -net_name core_clk_late \
                -location $centre]
            set places {}
        } else {
            set parent [input_net_of_driver [get_nets $leaf]]
            set upper  [input_net_of_driver $parent]
            set near   [driver_location $parent]
            set middle [lmap a $near b $centre {expr {($a + $b) / 2}}]
            set buffer [insert_buffer -net [get_nets $leaf] -load_pins $leaf_pins \
                -buffer_cell BUFx4_ASAP7_75t_L -buffer_name core_clk_early -net_name core_clk_early \
                -location $near]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [$block findNet [get_full_name $upper]]
            set places [list $middle $centre]
        }
        lappend branches $group $buffer $leaf_pins $places
    }
}
detailed_placement

foreach {group buffer pins places} $branches {
    set target [expr {$group eq "capture" ? $offset_target : -$offset_target}]
    choose_offset_cell $buffer $pins $places $nominal $target
}
detailed_placement
estimate_parasitics -placement
report_crossbar_arrivals cts_offsets $corners

# ----------------------------------------------------------------------------
# core_clk held back to the lane tree
# ----------------------------------------------------------------------------
# In shift mode scan_clk drives both trees, and the port registers of both
# domains must stay near their common mean arrival. The top also balances
# its own core_clk registers against this insertion. Buffers at the core_clk
# pin, each worth about 24 ps at SS, are added one by one until the two
# means at SS lie within half a stage of each other.
set core_box    [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_pin_x  [ord::dbu_to_microns [expr {([$core_box xMin] + [$core_box xMax]) / 2}]]
set core_base   [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.5}]
set delay_cell  BUFx4_ASAP7_75t_L
set delay_stage 24.0

for {set stage 0} {$stage <= 6} {incr stage} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival lane_clk SS] - [mean_arrival core_clk SS]}]
    puts [format "cts: core_clk %.1f ps ahead of lane_clk at SS after %d delay stages" $gap $stage]
    if {$gap < $delay_stage / 2} {
        break
    }
    if {$stage == 6} {
        error "cts: core_clk still $gap ps ahead after $stage delay stages"
    }
    insert_buffer -net core_clk -buffer_cell $delay_cell -buffer_name core_clk_delay \
        -net_name core_clk_delayed -location [list $core_pin_x [expr {$core_base + $stage * $kit_row_height}]]
    detailed_placement
}

# ============================================================================
# Constraints behind the tree
# ============================================================================
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints of both modes are read again.
source flow/xtc_lane/timing.tcl
define_lane_modes $corners
estimate_parasitics -placement
read_lane_constraints

report_clock_tree cts_tree $corners

# ============================================================================
# Repair
# ============================================================================
allow_hold_cells

# Routing takes some of the setup slack back, so repair aims 10 ps past it.
# The last setup pass wins back what hold repair took.
set setup_margin 10
set hold_margin  5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree cts $corners
report_stage cts

save_stage $build cts
