# ============================================================================
# xtc_top_hooks.tcl : laypnr settings of the top's later stages
# ============================================================================
# The top's stages from the clock tree on take this file as FLOW_HOOKS. It
# keeps every setting of the shared file and adds those below.

source [file join [file dirname [info script]] laypnr_hooks.tcl]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# On a placement that is already legal, laypnr's default legalizer also moves
# the kept port buffers "nearer to their ports" and, in the full north
# channel, pushed about 3,700 of them up to 60 um away for one new cell
# (+28% wire length). The diamond legalizer only finds sites for the cells
# that lack one.
proc options_legalize {} {
    return {-use_diamond_legalizer}
}

# ----------------------------------------------------------------------------
# Layers of chosen nets
# ----------------------------------------------------------------------------
# The flow names nets that keep to a layer range of their own in
# ::net_layers, a dict of {RANGE NET_NAMES}, which the routers and the
# repairs then keep to.
proc hook_net_layers {} {
    dict for {layers names} $::net_layers {
        set_net_routing -layers $layers [get_nets $names]
    }
}

# ----------------------------------------------------------------------------
# Wires over the lanes
# ----------------------------------------------------------------------------
# On global routes laypnr also cures the noise that switching neighbours
# may put on wires over hardened blocks, which no limit of the project asks
# for. With the crossbar trunks over the lanes, repair_design put 36,021
# buffers into 25,525 nets for it, and the hop fell from -47 to -1,700 ps.
proc hook_block_wires {} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# After the flow's own rounds, laypnr's routed repair extracts, repairs and
# routes again in rounds of its own, keeps only the rounds that gain, and at
# a narrow miss also reroutes late nets that go round.
proc hook_routed_repair {} {
    repair_routed_timing -rounds 3 -setup_margin 15 -hold_margin 3 -all_gains \
        -extract_args [list -ext_model_file $::kit_rcx_rules]
}
