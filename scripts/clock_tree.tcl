# ============================================================================
# clock_tree.tcl : clock arrivals, skew and capture offsets, flat design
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
set plan_file    [input_file FLAT_CLOCK_PLAN]
set sram_cell    fakeram7_128x64
set lanes        8

# Limits of the specification, in ps
set limits {
    core_clk_insertion_ps 600
    core_clk_skew_ps      100
    lane_clk_insertion_ps 300
    capture_skew_ps       80
    capture_band_ps       120
}

# ============================================================================
# Planned arrivals
# ============================================================================
# The specification's simple table under the title "Planned Clock Arrivals":
# columns come from the rule above the header, and each row is one group.
set plan_groups {
    crossbar_launch  {Crossbar launch}
    crossbar_capture {Crossbar capture}
    lane_core        {Other lane registers}
    top_core         {Top registers}
    sram             {SRAM clock pins}
}

# Trimmed text of each column of a table line, the last one to the line's end
proc columns {spans line} {
    set texts {}
    foreach span $spans {
        lassign $span first last
        if {$span eq [lindex $spans end]} {
            set last end
        }
        lappend texts [string trim [string range $line $first $last]]
    }
    return $texts
}

proc read_plan {file corner} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle

    set title [lsearch -regexp $lines {Planned Clock Arrivals\s*$}]
    if {$title < 0} {
        error "clock_tree: no planned arrival table in $file"
    }
    set rules {}
    for {set index $title} {$index < [llength $lines] && [llength $rules] < 3} {incr index} {
        if {[regexp {^=+( +=+)+\s*$} [lindex $lines $index]]} {
            lappend rules $index
        }
    }
    if {[llength $rules] != 3} {
        error "clock_tree: the planned arrival table in $file is not a simple table"
    }
    lassign $rules top middle bottom

    set spans [regexp -all -inline -indices {=+} [lindex $lines $top]]
    set header [columns $spans [lindex $lines [expr {$top + 1}]]]
    set arrival_column [lsearch -exact $header "$corner (ps)"]
    set tolerance_column [lsearch -exact $header "Tolerance (ps)"]
    if {$arrival_column < 0 || $tolerance_column < 0} {
        error "clock_tree: the planned arrival table in $file has no '$corner (ps)' or 'Tolerance (ps)' column"
    }

    set plan [dict create]
    foreach line [lrange $lines [expr {$middle + 1}] [expr {$bottom - 1}]] {
        if {[string trim $line] eq ""} {
            continue
        }
        set row [columns $spans $line]
        set group [lindex $row 0]
        set arrival [lindex $row $arrival_column]
        set tolerance [lindex $row $tolerance_column]
        if {$group eq "" || ![string is double -strict $arrival] || ![string is double -strict $tolerance]} {
            error "clock_tree: cannot read the planned arrival row '[string trim $line]' in $file"
        }
        dict set plan $group [list $arrival $tolerance]
    }
    return $plan
}

set plan [read_plan $plan_file $corner]
dict for {group title} $plan_groups {
    if {![dict exists $plan $title]} {
        error "clock_tree: no planned arrival for '$title' in $plan_file"
    }
}
if {[dict size $plan] != [dict size $plan_groups]} {
    error "clock_tree: [dict size $plan] rows in the planned arrival table of $plan_file, [dict size $plan_groups] groups known"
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

# Earliest and latest arrival of a group against its planned window
proc judge_window {name group arrivals} {
    global misses corner plan plan_groups
    if {![llength $arrivals]} {
        error "clock_tree: no register in group $name"
    }
    lassign [dict get $plan [dict get $plan_groups $group]] planned tolerance
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set window [format "%.1f %.1f (planned %g +- %g)" $earliest $latest $planned $tolerance]
    figure ${name}_sinks [llength $arrivals]
    figure ${name}_arrival_ps $window
    if {$earliest < $planned - $tolerance || $latest > $planned + $tolerance} {
        lappend misses "${name}_arrival_ps_$corner $window"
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

proc instance_of {name} {
    string range $name 0 [expr {[string last / $name] - 1}]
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
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
foreach pin $sram_pins {
    dict set sinks [get_full_name $pin] $pin
}
set arrivals [dict map {name pin} $sinks {arrival $pin}]
set core_arrivals [dict values $arrivals]

figure core_clk_sinks [llength $core_arrivals]
figure sram_clock_pins [llength $srams]
judge core_clk_insertion_ps [tcl::mathfunc::max {*}$core_arrivals] [dict get $limits core_clk_insertion_ps]
judge core_clk_skew_ps [spread $core_arrivals] [dict get $limits core_clk_skew_ps]
require [expr {[llength $srams] == 2 * $lanes}] "$corner: [llength $srams] SRAMs found, [expr {2 * $lanes}] planned"

# Clock pin of each register instance
set clock_pins [dict create]
dict for {name pin} $sinks {
    dict set clock_pins [instance_of $name] $name
}

# ============================================================================
# Register groups against their planned arrivals
# ============================================================================
# The crossbar registers of a lane are found by the paths through its
# crossbar pins, not by name: the launch registers (eb_q bits) start the
# paths through xb_dec_out and xb_valid_out, the capture registers (agg_q
# and the aggressor valid bits) end those through xb_agg_in and
# xb_agg_valid_in. A path starts at the register's output, so the launch
# group takes the clock pin of that register.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set outputs [get_pins [list u_lane$lane/xb_dec_out* u_lane$lane/xb_valid_out]]
    set inputs  [get_pins [list u_lane$lane/xb_agg_in* u_lane$lane/xb_agg_valid_in*]]

    set launch {}
    set paths [find_timing_paths -through $outputs -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach pin [path_pins $paths startpoint] {
        set register [instance_of [get_full_name $pin]]
        if {![dict exists $clock_pins $register]} {
            error "clock_tree: crossbar launch point [get_full_name $pin] is no core_clk register"
        }
        dict set launch [dict get $clock_pins $register] 1
    }
    set capture {}
    set paths [find_timing_paths -through $inputs -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach pin [path_pins $paths endpoint_clock_pin] {
        set name [get_full_name $pin]
        if {![dict exists $sinks $name]} {
            error "clock_tree: crossbar capture clock pin $name is no core_clk sink"
        }
        dict set capture $name 1
    }

    require [expr {[dict size $launch] == [llength $outputs]}] \
        "$corner: lane $lane has [dict size $launch] crossbar launch registers for [llength $outputs] pins"
    require [expr {[dict size $capture] == [llength $inputs]}] \
        "$corner: lane $lane has [dict size $capture] crossbar capture registers for [llength $inputs] pins"

    set other {}
    dict for {name value} $arrivals {
        if {[string match u_lane$lane/* $name] && ![dict exists $launch $name] && ![dict exists $capture $name]} {
            lappend other $value
        }
    }
    judge_window lane${lane}_crossbar_launch crossbar_launch [lmap name [dict keys $launch] {dict get $arrivals $name}]
    judge_window lane${lane}_crossbar_capture crossbar_capture [lmap name [dict keys $capture] {dict get $arrivals $name}]
    judge_window lane${lane}_core lane_core $other
}

set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set top {}
dict for {name value} $arrivals {
    if {![regexp {^u_lane[0-9]+/} $name] && $name ni $sram_names} {
        lappend top $value
    }
}
judge_window top_core top_core $top
judge_window sram sram [lmap name $sram_names {dict get $arrivals $name}]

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
