# ============================================================================
# timing.tcl : top modes, constraints behind the tree and reports
# ============================================================================
# Sourced by the stages from the clock tree on, once the database is read.
# Functional mode keeps the corner scenes that the views made, and shift
# mode gets a scene of its own at each corner, so that repair also sees the
# chains and the tester's ports under scan_clk.

proc define_top_modes {corners} {
    set_mode func
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [top_libs $corner]
    }
    set_mode func
}

# Port budgets count from the mean arrival at the registers, which only a
# built tree gives, so the constraints are read once the wires are estimated
# or extracted.
proc read_top_constraints {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/xtc_top.$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The SRAM inputs need hold padding at FF. The kit's delay cells give it in
# a third of the area of plain buffers. Their SLVT kind stays barred.
proc allow_hold_cells {} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    flow_hook hold_cells
}

# SLVT serves the clock trunk alone, so repair never picks it
proc hold_back_slvt {} {
    global kit_dont_use_layout
    set_dont_use $kit_dont_use_layout
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
