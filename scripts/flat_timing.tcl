# ============================================================================
# flat_timing.tcl : setup and hold of the flat design, one mode and corner
# ============================================================================
# Each lane's netlist and parasitics stand under the top, so that paths
# inside the lanes and across their pins are timed as one design. One mode
# and one corner a session, as sign-off times them.

set kit_flavours {R L SL}
source flow/common/kit.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        error "flat_timing: $name $file is missing"
    }
    return $file
}

set corner       [setting FLAT_CORNER]
set mode         [setting FLAT_MODE]
set data         [setting FLAT_DATA]
set out          [setting FLAT_OUT]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_spef    [input_file FLAT_LANE_SPEF]
set top_spef     [input_file FLAT_TOP_SPEF]
set sram_cell    fakeram7_128x64
set lanes        8

# ============================================================================
# Design
# ============================================================================
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef [file join $kit_lef_dir $sram_cell.lef]
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty [file join $kit_lib_dir $sram_cell.lib]

read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier xtc_top

read_spef $top_spef
for {set lane 0} {$lane < $lanes} {incr lane} {
    read_spef -path u_lane$lane $lane_spef
}

# Port budgets count from the mean clock arrival at the port registers,
# which the constraints measure on the built trees once told so
set ::clock_tree_built 1
read_sdc constraints/xtc_top.$mode.sdc
set_propagated_clock [all_clocks]

# The lane's own exceptions inside each lane (constraints/xtc_lane.func.sdc):
# the elastic buffer's entries to its read register and the Gray write
# pointer to its synchronizer, both between lane_clk and core_clk
if {$mode eq "func"} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set entries   [get_cells u_lane$lane/u_ebuf.g_entry*entry_q*]
        set read_regs [get_cells u_lane$lane/u_ebuf.eb_q*]
        set pointer   [get_cells u_lane$lane/u_ebuf.wgray*]
        set sync      [get_cells u_lane$lane/u_ebuf.u_wgray_sync.meta_q*]
        if {![llength $entries] || ![llength $read_regs] || ![llength $pointer] || ![llength $sync]} {
            error "flat_timing: lane $lane's elastic buffer registers not found"
        }
        set_max_delay 800 -ignore_clock_latency -from $entries -to $read_regs
        set_false_path -hold -from $entries -to $read_regs
        set_max_delay 450 -ignore_clock_latency -from $pointer -to $sync
        set_false_path -hold -from $pointer -to $sync
    }
}

# ============================================================================
# Slack
# ============================================================================
set figures {}
set misses  {}

proc judge {name value} {
    global figures misses corner mode
    set text [format "%s_%s_%s %.1f" $name $mode $corner $value]
    lappend figures $text
    if {$value < 0.0} {
        lappend misses $text
    }
}

proc figure_line {name value} {
    global figures
    lappend figures "$name $value"
}

# Worst slack in ps over every path group of the paths through the given
# options, or an error where none is found
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "flat_timing: no $delay path [join $args]"
    }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

puts "flat_timing: mode $mode, corner $corner, $data"

# Every endpoint has a check. An endpoint without one, such as a scan input
# behind a clock gate that passes no edge, would drop out of the worst paths
# below without a word. Input ports that drive nothing (the register map's
# unused address and data bits) have no path, and in functional mode the
# chains' first scan inputs, on the unconstrained scan_in ports, are not
# used; shift mode times them.
set unloaded {}
foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        dict set unloaded [get_full_name $port] 1
    }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [dict exists $unloaded $name]} continue
    if {$mode eq "func" && [string match */SI $name]} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    lappend misses "unconstrained_endpoints_${mode}_$corner: [llength $unconstrained], first [lindex $unconstrained 0]"
    puts [join $unconstrained \n]
}
figure_line unconstrained_endpoints_${mode}_$corner [llength $unconstrained]

# In shift mode only the chains move. The scan flops' functional inputs keep
# their checks there, since the kit's scan flops carry no condition on the
# scan enable, so the shift runs judge the paths into scan inputs and out of
# the chains' ports alone.
if {$mode eq "func"} {
    set ends {}
} else {
    set ends [list -to [concat [get_pins -hierarchical */SI] [get_ports scan_out*]]]
}
judge setup_slack_ps [worst max {*}$ends]
judge hold_slack_ps  [worst min {*}$ends]

# The farthest crossbar hops, in functional mode only, since shift moves
# only the chains
if {$mode eq "func"} {
    foreach {source victim} {0 7 7 0} {
        set through [list -through [get_pins [list u_lane$source/xb_dec_out* u_lane$source/xb_valid_out]] \
                          -through [get_pins [list u_lane$victim/xb_agg_in* u_lane$victim/xb_agg_valid_in*]]]
        judge hop_${source}_${victim}_setup_ps [worst max {*}$through]
        judge hop_${source}_${victim}_hold_ps  [worst min {*}$through]
    }
}

report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$ends > [file join $out flat_${mode}_${corner}_setup.rpt]
report_checks -path_delay min -format full_clock_expanded -digits 1 {*}$ends > [file join $out flat_${mode}_${corner}_hold.rpt]

# ============================================================================
# Verdict
# ============================================================================
set report [open [file join $out flat_${mode}_$corner.txt] w]
puts $report "data $data"
foreach line $figures {
    puts $report $line
    puts $line
}
foreach miss $misses {
    puts $report "FAIL $miss"
    puts "FAIL $miss"
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts $report "flat_timing $verdict"
close $report
puts "flat_timing $verdict"
if {[llength $misses]} {
    exit 1
}
