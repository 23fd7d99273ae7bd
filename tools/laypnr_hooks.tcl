# ============================================================================
# laypnr_hooks.tcl : laypnr settings that OpenROAD lacks
# ============================================================================
# The flow scripts call flow_hook POINT and take [hook_options STEP] at fixed
# points (flow/common/session.tcl).

# ----------------------------------------------------------------------------
# After the constraints are read
# ----------------------------------------------------------------------------
# Every port of the lane keeps its own buffer, which repair would otherwise
# remove where the port's outside is given and the buffer does not pay.
proc hook_constraints {} {
    set_opt_config -keep_port_buffers 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The seed is pinned so that runs repeat exactly.
proc options_first_placement {} {
    return {-random_seed 1}
}

# Ports are timed against the latency of the clock tree still to be built.
proc options_timed_placement {} {
    return {-virtual_cts -random_seed 1}
}

# Nets of ports held by case analysis (scan_en, scan_mode) are buffered too,
# so that scan_en gets its tree.
proc options_repair_design {} {
    return {-case_ports}
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The lane clock mux stays one cell. Copies of it, spread over the lane, would
# need lane_clk's pin net buffered out to them.
proc options_clock_tree {} {
    return {-no_gate_clones}
}
