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
