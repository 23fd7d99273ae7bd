# ============================================================================
# laypnr_hooks.tcl : laypnr settings that OpenROAD lacks
# ============================================================================
# The flow scripts call flow_hook at fixed points (flow/common/session.tcl).

# ----------------------------------------------------------------------------
# After the constraints are read
# ----------------------------------------------------------------------------
# Every port of the lane keeps its own buffer, which repair would otherwise
# remove where the port's outside is given and the buffer does not pay.
proc hook_constraints {} {
    set_opt_config -keep_port_buffers 1
}
