# ============================================================================
# clock_tree.tcl : clock insertion, skew and capture offsets, flat design
# ============================================================================
# One corner a session, as sign-off times them, so that no corner's clock
# latency mixes into another's. The lane's parasitics are read once for each
# of its instances.

set kit_flavours {R L SL}
source flow/common/kit.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        error "clock_tree: $name $file is missing"
    }
    return $file
}

set corner       [setting FLAT_CORNER]
set data         [setting FLAT_DATA]
set out          [setting FLAT_OUT]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_spef    [input_file FLAT_LANE_SPEF]
set top_spef     [input_file FLAT_TOP_SPEF]
set sram_cell    fakeram7_128x64
set lanes        8

# Limits of the specification, in ps
set limits {
    core_clk_insertion_ps 600
    core_clk_skew_ps      100
    crossbar_skew_ps      50
    lane_clk_insertion_ps 300
    capture_skew_ps       80
    capture_band_ps       120
}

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

read_sdc constraints/xtc_top.func.sdc
set_propagated_clock [all_clocks]

read_spef $top_spef
for {set lane 0} {$lane < $lanes} {incr lane} {
    read_spef -path u_lane$lane $lane_spef
}

# ============================================================================
# Helpers
# ============================================================================
set figures {}
set misses  {}

proc figure {name value} {
    global figures corner
    lappend figures [list ${name}_$corner $value]
}

proc judge {name value limit} {
    global misses corner
    figure $name [format %.1f $value]
    if {$value > $limit} {
        lappend misses [format "%s_%s %.1f (at most %g)" $name $corner $value $limit]
    }
}

proc require {holds text} {
    global misses
    if {!$holds} {
        lappend misses $text
    }
}

# Rising-edge arrival with late derates, counted from the clock's edge at the
# boundary driver that the constraints put on its port
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc path_pins {paths property} {
    set pins [dict create]
    foreach path $paths {
        set pin [get_property $path $property]
        dict set pins [get_full_name $pin] $pin
    }
    return [dict values $pins]
}

puts "clock_tree: corner $corner, $data"

# ============================================================================
# core_clk across the hierarchy
# ============================================================================
# Every register on core_clk, in the top and in the lanes, and the SRAMs'
# clock pins
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
    dict set sinks [get_full_name $pin] $pin
}
set core_arrivals [lmap pin [dict values $sinks] {arrival $pin}]

figure core_clk_sinks [llength $core_arrivals]
figure sram_clock_pins [llength $srams]
judge core_clk_insertion_ps [tcl::mathfunc::max {*}$core_arrivals] [dict get $limits core_clk_insertion_ps]
judge core_clk_skew_ps [spread $core_arrivals] [dict get $limits core_clk_skew_ps]
require [expr {[llength $srams] == 2 * $lanes}] "$corner: [llength $srams] SRAMs found, [expr {2 * $lanes}] planned"

# ============================================================================
# Crossbar registers
# ============================================================================
# The registers that launch each lane's decisions and valid bit (eb_q) and
# those that take its two aggressor words (agg_q), found by the paths through
# the lane's crossbar pins, not by name
set crossbar {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set outputs [get_pins [list u_lane$lane/xb_dec_out* u_lane$lane/xb_valid_out]]
    set inputs  [get_pins [list u_lane$lane/xb_agg_in* u_lane$lane/xb_agg_valid_in*]]

    set paths [find_timing_paths -through $outputs -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    set launch [path_pins $paths startpoint]
    set paths [find_timing_paths -through $inputs -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    set capture [path_pins $paths endpoint_clock_pin]

    figure lane${lane}_crossbar_launch_registers [llength $launch]
    figure lane${lane}_crossbar_capture_registers [llength $capture]
    require [expr {[llength $launch] == [llength $outputs]}] \
        "$corner: lane $lane has [llength $launch] crossbar launch registers for [llength $outputs] pins"
    require [expr {[llength $capture] == [llength $inputs]}] \
        "$corner: lane $lane has [llength $capture] crossbar capture registers for [llength $inputs] pins"

    set values [lmap pin [concat $launch $capture] {arrival $pin}]
    lappend crossbar [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The skew between two lanes is the widest gap between any register of one
# and any register of the other
set worst 0.0
set worst_pair {}
for {set first 0} {$first < $lanes} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $lanes} {incr second} {
        lassign [lindex $crossbar $first] first_min first_max
        lassign [lindex $crossbar $second] second_min second_max
        set skew [expr {max($first_max - $second_min, $second_max - $first_min)}]
        if {$skew > $worst} {
            set worst $skew
            set worst_pair "$first-$second"
        }
    }
}
judge crossbar_skew_ps $worst [dict get $limits crossbar_skew_ps]
figure crossbar_skew_lanes $worst_pair

# ============================================================================
# Forwarded clocks and capture paths
# ============================================================================
# A capture path runs from a bundle pin of the top to its capture register.
# Its data-to-clock offset is the data's delay from its pin less the clock's
# insertion at that register, both late.
set table [open [file join $out capture_$corner.tsv] w]
puts $table "# corner $corner, $data"
puts $table [join {lane setup_slack_ps hold_slack_ps band_ps capture_skew_ps insertion_ps capture_paths} \t]

for {set lane 0} {$lane < $lanes} {incr lane} {
    set clock lane${lane}_clk
    set lane_arrivals [lmap pin [all_registers -clock $clock -clock_pins] {arrival $pin}]
    set insertion [tcl::mathfunc::max {*}$lane_arrivals]

    set bundle [get_ports [list lane${lane}_soft* lane${lane}_dec*]]
    set late  [find_timing_paths -from $bundle -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set early [find_timing_paths -from $bundle -path_delay min -group_path_count 100000 -endpoint_path_count 1]

    set clocks {}
    set offsets {}
    set setup {}
    foreach path $late {
        set points [get_property $path points]
        set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock_arrival [arrival [get_property $path endpoint_clock_pin]]
        lappend clocks $clock_arrival
        lappend offsets [expr {$data_delay - $clock_arrival}]
        lappend setup [get_property $path slack]
    }
    set hold [lmap path $early {get_property $path slack}]

    require [expr {[llength $late] == [llength $bundle] && [llength $early] == [llength $bundle]}] \
        "$corner: lane $lane has [llength $late] late and [llength $early] early capture paths for [llength $bundle] bundle pins"
    if {![llength $late] || ![llength $early]} {
        continue
    }

    figure lane${lane}_clk_sinks [llength $lane_arrivals]
    figure lane${lane}_capture_paths [llength $late]
    judge lane${lane}_clk_insertion_ps $insertion [dict get $limits lane_clk_insertion_ps]
    judge lane${lane}_capture_skew_ps [spread $clocks] [dict get $limits capture_skew_ps]
    judge lane${lane}_capture_band_ps [spread $offsets] [dict get $limits capture_band_ps]

    puts $table [join [list $lane \
        [format %.1f [tcl::mathfunc::min {*}$setup]] \
        [format %.1f [tcl::mathfunc::min {*}$hold]] \
        [format %.1f [spread $offsets]] \
        [format %.1f [spread $clocks]] \
        [format %.1f $insertion] \
        [llength $late]] \t]
}
close $table

# ============================================================================
# Verdict
# ============================================================================
set report [open [file join $out clock_tree_$corner.txt] w]
puts $report "data $data"
foreach item $figures {
    puts $report [join $item " "]
    puts [join $item " "]
}
foreach miss $misses {
    puts $report "FAIL $miss"
    puts "FAIL $miss"
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts $report "clock_tree $verdict"
close $report
puts "clock_tree $verdict"
if {[llength $misses]} {
    exit 1
}
