# ============================================================================
# timing.tcl : lane modes, corners and hold cells behind the tree
# ============================================================================
# Sourced by the stages from the clock tree on, once the database is read.
# Functional mode keeps the corner scenes that read_kit made. Shift mode
# gets a scene of its own at each corner, so that repair sees the scan
# inputs and the chains under scan_clk too. Port budgets count from the
# tree's mean arrival, so a stage defines the scenes, estimates or reads its
# wires, and only then reads the constraints.

proc define_lane_modes {corners} {
    set_mode func
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [kit_libs $corner]
    }
    set_mode func
}

proc read_lane_constraints {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/xtc_lane.$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The lane bundle changes 70 ps after lane_clk at the pin, well ahead of the
# tree's insertion, so every capture flop needs about 150 ps of padding at
# SS. The kit's delay cells give it in a third of the area of plain buffers.
# Setup repair may size them too, back into buffers where hold allows.
proc allow_hold_cells {} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
