# ============================================================================
# checks.tcl : constraint, placement and supply checks of a lane database
# ============================================================================
# CHECK_DB names the database and CHECK_MODE the mode (func or shift). Every
# finding is printed as "checks: FAIL ..." and the session ends with an error
# if there was one.

source flow/common/session.tcl

set build [file normalize $::env(LANE_BUILD)]
set mode  $::env(CHECK_MODE)
set database [file join $build $::env(CHECK_DB)]
set failures 0

proc fail {text} {
    global failures
    puts "checks: FAIL $text"
    incr failures
}

read_kit SS
read_db $database

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# While the SDC is read, an object query that finds nothing is a failure.
foreach query {get_ports get_cells get_pins get_nets get_clocks} {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc constraints/xtc_lane.$mode.sdc
foreach query {get_ports get_cells get_pins get_nets get_clocks} {
    rename ::$query {}
    rename ::plain_$query ::$query
}
read_wire_values

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Both modes: in shift mode the entry clock gates pass scan_clk, since
# scan_en is held at the scan flops' SE pins and not at the gates.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $setup_text
if {[string trim $setup_text] ne ""} {
    fail "check_setup reports unconstrained or unclocked pins, loops or stray generated clocks in $mode mode"
}

# ----------------------------------------------------------------------------
# Placement and supply
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    error "checks: $failures failures on [file tail $database] in $mode mode"
}
puts "checks: [file tail $database] passes in $mode mode"
