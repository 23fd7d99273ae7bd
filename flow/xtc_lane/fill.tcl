# ============================================================================
# fill.tcl : filler and decap cells in every gap of the rows
# ============================================================================
# Each gap takes fill of its neighbours' threshold flavour, so fill of every
# flavour is offered. Taps stay where they are.

proc place_lane_fill {} {
    global kit_flavours kit_fill_cells
    set cells {}
    foreach flavour $kit_flavours {
        foreach cell $kit_fill_cells {
            lappend cells [regsub {_R$} $cell _$flavour]
        }
    }
    filler_placement $cells
    global_connect
    check_placement -verbose
}
