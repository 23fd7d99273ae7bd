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
