# ============================================================================
# entry_hops.tcl : shift-mode slack of the lane's elastic-buffer entries
# ============================================================================
# The lane's netlist and parasitics at one corner, read in the static timer
# with one mode's constraints. Reports the worst setup and hold of the hops
# into the entry flops (SI and D), out of them, and of the entry clock gates'
# enable and scan-enable pins, with the number of entry flops that a clock
# reaches and of endpoints without a check. A group with no path, an entry
# flop without a clock or an endpoint without a check fails.
#
#   ENTRY_NETLIST  routed lane netlist        ENTRY_SPEF   its parasitics
#   ENTRY_CORNER   SS or FF                   ENTRY_MODE   shift or func
#   ENTRY_OUT      folder for the report

set kit_flavours {R L SL}
source flow/common/kit.tcl

foreach name {ENTRY_NETLIST ENTRY_SPEF ENTRY_CORNER ENTRY_MODE ENTRY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "entry_hops: $name is not set"
    }
}
set corner $::env(ENTRY_CORNER)
set mode   $::env(ENTRY_MODE)
set out    $::env(ENTRY_OUT)
file mkdir $out

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(ENTRY_NETLIST)
link_design xtc_lane
read_spef $::env(ENTRY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/xtc_lane.$mode.sdc
set_propagated_clock [all_clocks]

set entries [get_cells {u_ebuf.g_entry*entry_q*}]
set gates   [get_cells {u_ebuf.g_entry*u_entry_gate*u_icg}]
if {![llength $entries] || ![llength $gates]} {
    error "entry_hops: entry flops or gates not found"
}

# Entry flops that a clock reaches
set clocked 0
foreach cell $entries {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength [get_property $pin clocks]]} {
        incr clocked
    }
}

set failures 0
set lines [list [format "mode %s corner %s" $mode $corner] \
               [format "entry flops %d, with a clock %d, entry gates %d" \
                    [llength $entries] $clocked [llength $gates]]]
if {$clocked != [llength $entries]} {
    incr failures
    lappend lines "FAIL [expr {[llength $entries] - $clocked}] entry flops without a clock"
}

# Endpoints without a check, in the timer's own words
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unconstrained [lsearch -all -inline -not [split [string trim $unconstrained] \n] {Warning:*}]
lappend lines [format "unconstrained endpoints %d" [llength $unconstrained]]
if {[llength $unconstrained]} {
    incr failures
    lappend lines "FAIL unconstrained endpoints, first [string trim [lindex $unconstrained 0]]"
}

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set groups [list \
    "into entries, SI"     [list -to [get_pins -of_objects $entries -filter "lib_pin_name == SI"]] \
    "into entries, D"      [list -to [get_pins -of_objects $entries -filter "lib_pin_name == D"]] \
    "out of entries"       [list -from $entries] \
    "entry gates, ENA"     [list -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]] \
    "entry gates, SE"      [list -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]]]

foreach {name options} $groups {
    set setup [worst max {*}$options]
    set hold  [worst min {*}$options]
    foreach {kind value} [list setup $setup hold $hold] {
        if {$value eq ""} {
            incr failures
            lappend lines [format "FAIL %-18s %-5s no path" $name $kind]
        } else {
            lappend lines [format "%-22s %-5s %9.1f ps" $name $kind $value]
            if {$value < 0} {
                incr failures
                lappend lines "FAIL $name $kind misses"
            }
        }
    }
}

report_checks -path_delay min -from $entries -format full_clock_expanded -digits 1 \
    > [file join $out entry_hops_${mode}_${corner}_out_hold.rpt]
report_checks -path_delay min -to [get_pins -of_objects $entries -filter "lib_pin_name == SI"] \
    -format full_clock_expanded -digits 1 > [file join $out entry_hops_${mode}_${corner}_si_hold.rpt]

lappend lines [expr {$failures ? "entry_hops FAIL" : "entry_hops PASS"}]
set report [open [file join $out entry_hops_${mode}_${corner}.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    exit 1
}
