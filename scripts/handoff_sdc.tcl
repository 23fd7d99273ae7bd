# ============================================================================
# handoff_sdc.tcl : one mode's constraints with every delay resolved
# ============================================================================
set kit_flavours {R L SL}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
    return $::env($name)
}

proc input_file {file} {
    if {![file readable $file]} {
        error "handoff_sdc: $file is missing"
    }
    return $file
}

set level      [setting HANDOFF_LEVEL]
set mode       [setting HANDOFF_MODE]
set netlist    [input_file [setting HANDOFF_NETLIST]]
set parasitics [setting HANDOFF_PARASITICS]
set output     [setting HANDOFF_SDC]

# Every corner is loaded, so each port delay counts from the one register
# nearest the mean clock arrival at all three. Sign-off picks a register for
# each corner's run, so its reference pins may differ while the delays agree.
set corners {SS TT FF}

# ============================================================================
# Design
# ============================================================================
if {$level eq "xtc_top"} {
    set top_corners $corners
    source flow/xtc_top/design.tcl
    if {[lane_view SS] eq ""} {
        error "handoff_sdc: no lane timing view (LANE_LIB)"
    }
} else {
    source flow/common/session.tcl
    read_kit $corners
}

read_verilog $netlist
link_design $level

foreach corner $corners {
    read_spef -corner $corner [input_file [file join $parasitics $corner.spef]]
}

# ============================================================================
# Constraints
# ============================================================================
# The constraints measure the built trees once told so, and write_sdc then
# gives each port delay with its reference pin in place of the helper's call.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 6 $output
puts "handoff_sdc: $level $mode written to $output"
