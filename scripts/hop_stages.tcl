# ============================================================================
# hop_stages.tcl : crossbar hops split into stages, extracted and scaled
# ============================================================================
# Every source and victim pair is timed as extracted, then with the trunk
# nets read again with their coupling scaled, as the coupling check does.
# The worst setup path of each pair is cut at the lane pins and the trunk
# repeaters. A pair with no path, or a path whose repeaters are not its
# planned chain or the start of it, stops the run with no stage file.

set kit_flavours {R L SL}
source flow/common/kit.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hop_stages: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        error "hop_stages: $name $file is missing"
    }
    return $file
}

set corner       [setting FLAT_CORNER]
set factor       [setting COUPLING_FACTOR]
set data         [setting FLAT_DATA]
set out          [setting FLAT_OUT]
set report_count [setting HOP_REPORTS]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_spef    [input_file FLAT_LANE_SPEF]
set top_spef     [input_file FLAT_TOP_SPEF]
set sram_cell    fakeram7_128x64
set lanes        8
set started      [clock seconds]

if {![string is double -strict $factor] || $factor < 0} {
    error "hop_stages: COUPLING_FACTOR $factor is no factor"
}
if {![string is integer -strict $report_count] || $report_count < 0} {
    error "hop_stages: HOP_REPORTS $report_count is no count"
}
file mkdir $out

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

set ::clock_tree_built 1
read_sdc constraints/xtc_top.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Trunk nets
# ============================================================================
# The nets that the coupling check scales: every net on a trunk repeater pin
# and each lane's root net from xb_dec_out or xb_valid_out
set repeaters [get_cells xbar_trunk_*]
if {![llength $repeaters]} {
    error "hop_stages: no trunk repeater xbar_trunk_* in the top"
}
set trunk [dict create]
foreach net [get_nets -of_objects [get_pins -of_objects $repeaters]] {
    dict set trunk [get_full_name $net] 1
}
set roots 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach net [get_nets -of_objects [get_pins [list u_lane$lane/xb_dec_out* u_lane$lane/xb_valid_out]]] {
        dict set trunk [get_full_name $net] 1
        incr roots
    }
}
if {$roots != $lanes * 97} {
    error "hop_stages: $roots crossbar root nets found, [expr {$lanes * 97}] planned"
}

# The top's parasitics of the trunk nets alone, with the whole name map, so
# that a second read replaces those nets and leaves the others as they are
set trunk_spef [file join $out trunk_$corner.spef]
set source [open $top_spef]
set target [open $trunk_spef w]
set names [dict create]
set header 1
set keep 0
set kept 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set header 0
        set id [lindex $line 1]
        if {![dict exists $names $id]} {
            error "hop_stages: net $id of $top_spef is not in its name map"
        }
        set keep [dict exists $trunk [dict get $names $id]]
        incr kept $keep
    } elseif {$header} {
        if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> id name]} {
            dict set names $id $name
        }
        puts $target $line
        continue
    }
    if {$keep} {
        puts $target $line
    }
}
close $source
close $target
if {$kept != [dict size $trunk]} {
    error "hop_stages: $kept of [dict size $trunk] trunk nets found in $top_spef"
}

# ============================================================================
# Stages
# ============================================================================
# Pins of a hop; a channel, where given, keeps the paths that pass the
# source's repeaters in that channel
proc hop_pins {source victim {channel {}}} {
    set through [list -through [get_pins [list u_lane$source/xb_dec_out* u_lane$source/xb_valid_out]]]
    if {$channel ne ""} {
        lappend through -through [get_pins xbar_trunk_${source}_*_$channel/Y]
    }
    lappend through -through [get_pins [list u_lane$victim/xb_agg_in* u_lane$victim/xb_agg_valid_in*]]
    return $through
}

proc worst_hop {source victim {channel {}}} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                   {*}[hop_pins $source $victim $channel]]
    if {![llength $paths]} {
        error "hop_stages: no setup path from lane $source to lane $victim"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Channels that a hop's repeaters stand in, in path order
proc hop_channels {source victim} {
    set channels {}
    if {$victim > $source} {
        for {set channel $source} {$channel < $victim} {incr channel} {
            lappend channels $channel
        }
    } else {
        for {set channel [expr {$source - 1}]} {$channel >= $victim} {incr channel -1} {
            lappend channels $channel
        }
    }
    return $channels
}

proc cell_of {pin} {
    return [file dirname $pin]
}

# Buffers and the inverter pairs of repair
proc is_buffer {pin} {
    set master [get_property [get_cells [cell_of $pin]] ref_name]
    return [regexp {^(BUF|HB|INV)[^_]*_ASAP7} $master]
}

proc fmt {value} {
    return [format %.1f $value]
}

# Cells that a path enters between two of its points
proc cells_between {names first last} {
    set cells 0
    for {set i [expr {$first + 1}]} {$i < $last} {incr i} {
        if {[cell_of [lindex $names $i]] ne [cell_of [lindex $names [expr {$i - 1}]]]} {
            incr cells
        }
    }
    return $cells
}

# One row of stages in ps. The lane pins themselves are not timing nodes, so
# the source lane ends at its last pin inside the lane (the output buffer)
# and the victim lane begins at its first, and the wires across both pins
# count to the top's stages. The last span ends at the last repeater's
# output, which stands in for the tap point. Repair may have moved a tap
# off its channel onto a buffer chain from an earlier repeater (route
# tap_CHANNEL), which then counts as the drop, or from the root itself
# (route buffers), which then counts as the root.
proc split_hop {path source victim} {
    global period
    set names {}
    set times {}
    foreach point [get_property $path points] {
        lappend names [get_full_name [get_property $point pin]]
        lappend times [get_property $point arrival]
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set where "lane $source to lane $victim ($endpoint)"
    set count [llength $names]
    if {[lindex $names end] ne $endpoint || ![string match u_lane$victim/* $endpoint]} {
        error "hop_stages: the path from $where does not end in lane $victim"
    }

    # Launch register, its clock arrival and the source lane's last pin
    set start [lsearch -exact $names [get_full_name [get_property $path startpoint]]]
    if {$start < 0 || ![string match u_lane$source/* [lindex $names $start]]} {
        error "hop_stages: the path from $where starts outside lane $source"
    }
    set register [cell_of [lindex $names $start]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
        error "hop_stages: the launch register $register of the path from $where has no CLK pin"
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set lane_out -1
    for {set i $start} {$i < $count && [string match u_lane$source/* [lindex $names $i]]} {incr i} {
        set lane_out $i
    }

    # Trunk repeaters in path order
    set inputs {}
    set outputs {}
    set channels {}
    for {set i $lane_out} {$i < $count} {incr i} {
        if {[regexp "^xbar_trunk_${source}_.*_(\[0-9\]+)/(A|Y)\$" [lindex $names $i] -> channel pin]} {
            if {$pin eq "A"} {
                lappend inputs $i
                lappend channels $channel
            } else {
                lappend outputs $i
            }
        }
    }
    set planned [hop_channels $source $victim]
    if {$channels ne [lrange $planned 0 [expr {[llength $channels] - 1}]] || [llength $outputs] != [llength $inputs]} {
        error "hop_stages: the path from $where passes repeaters in channels {$channels}, planned {$planned}"
    }
    if {[llength $channels] == [llength $planned]} {
        set route trunk
    } elseif {[llength $channels]} {
        set route tap_[lindex $channels end]
    } else {
        set route buffers
    }
    set tap_start [expr {[llength $channels] ? [lindex $outputs end] : $lane_out}]

    # Victim lane's first pin and the select bank's first logic input
    set lane_in [lsearch -glob [lrange $names $tap_start end] u_lane$victim/*]
    if {$lane_in < 0} {
        error "hop_stages: the path from $where does not enter lane $victim"
    }
    incr lane_in $tap_start
    set ::hop_through($source,$victim) {}
    foreach name [lrange $names [expr {$lane_out + 1}] [expr {$lane_in - 1}]] {
        lappend ::hop_through($source,$victim) -through [get_pins $name]
    }
    set bank_in -1
    for {set i [expr {$tap_start + 1}]} {$i < $lane_in} {incr i} {
        if {[cell_of [lindex $names $i]] eq [cell_of [lindex $names [expr {$i - 1}]]] || [is_buffer [lindex $names $i]]} {
            continue
        }
        set bank_in $i
        break
    }
    if {$bank_in < 0} {
        error "hop_stages: the path from $where meets no select cell before lane $victim"
    }

    # Stages; the capture clock's credit is the required time less the period
    set arrival [lindex $times end]
    set slack [get_property $path slack]
    set credit [expr {[get_property $path required] - $period}]
    set launch [lindex $times $lane_out]
    set spans {}
    if {$route ne "buffers"} {
        set root [expr {[lindex $times [lindex $inputs 0]] - $launch}]
        set root_buffers [cells_between $names $lane_out [lindex $inputs 0]]
        foreach first [lrange $inputs 0 end-1] next [lrange $inputs 1 end] {
            lappend spans [fmt [expr {[lindex $times $next] - [lindex $times $first]}]]
        }
        lappend spans [fmt [expr {[lindex $times $tap_start] - [lindex $times [lindex $inputs end]]}]]
        set drop [expr {[lindex $times $bank_in] - [lindex $times $tap_start]}]
        set tap_buffers [cells_between $names $tap_start $bank_in]
    } else {
        set root [expr {[lindex $times $bank_in] - $launch}]
        set root_buffers [cells_between $names $lane_out $bank_in]
        set drop 0.0
        set tap_buffers 0
    }
    set bank [expr {[lindex $times $lane_in] - [lindex $times $bank_in]}]
    set input [expr {$arrival - [lindex $times $lane_in] - $credit}]
    set total [expr {$launch + $root + $drop + $bank + $input}]
    foreach span $spans {
        set total [expr {$total + $span}]
    }
    if {abs($total + $slack - $period) > 0.05 * ([llength $spans] + 5)} {
        error "hop_stages: the stages of $where add to [fmt $total] ps, the period less the slack is [fmt [expr {$period - $slack}]]"
    }
    if {![llength $spans]} {
        set spans -
    }
    list $source $victim $route [llength $inputs] $register $endpoint \
        [fmt $clock_arrival] [fmt $launch] [fmt $root] [join $spans ,] [fmt $drop] [fmt $bank] \
        [fmt $input] [fmt $credit] [fmt $slack] $root_buffers $tap_buffers
}

set period [get_property [get_clocks core_clk] period]
set columns {source victim route repeaters register endpoint launch_clock_ps launch_ps root_ps spans_ps
             drop_ps bank_ps input_ps capture_credit_ps slack_ps root_buffers tap_buffers}

# All 56 hops of one parasitic state, to a stage file and the full paths of
# the worst hops to a report
proc state {scale} {
    global lanes out corner columns report_count hop_rows hop_routes
    set rows {}
    set worst {}
    for {set source 0} {$source < $lanes} {incr source} {
        for {set victim 0} {$victim < $lanes} {incr victim} {
            if {$source == $victim} continue
            set row [split_hop [worst_hop $source $victim] $source $victim]
            set hop_rows($source,$victim) $row
            set hop_routes($source,$victim) $::hop_through($source,$victim)
            lappend rows $row
            lappend worst $row

            # A pair whose worst path leaves the trunk also gets the worst
            # path through its trunk's last channel, where one is left
            if {[lindex $row 2] ne "trunk"} {
                set channel [lindex [hop_channels $source $victim] end]
                if {![catch {worst_hop $source $victim $channel} path]} {
                    set trunk_row [split_hop $path $source $victim]
                    if {[lindex $trunk_row 2] ne "trunk"} {
                        error "hop_stages: the path from lane $source to lane $victim through channel $channel leaves its trunk"
                    }
                    lappend rows [lreplace $trunk_row 2 2 trunk_only]
                }
            }
        }
    }
    set slack_column [lsearch -exact $columns slack_ps]
    set stage_file [file join $out stages_${corner}_x$scale.tsv]
    set handle [open $stage_file.part w]
    puts $handle [join $columns \t]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle

    set paths_file [file join $out paths_${corner}_x$scale.txt]
    set handle [open $paths_file.part w]
    close $handle
    set ranked [lsort -real -index $slack_column $worst]
    foreach row [lrange $ranked 0 [expr {$report_count - 1}]] {
        lassign $row source victim
        set handle [open $paths_file.part a]
        puts $handle "hop $source $victim"
        close $handle
        report_checks -path_delay max -format full_clock_expanded -fields {cap slew input_pins nets} \
            -digits 1 {*}[hop_pins $source $victim] >> $paths_file.part
    }
    puts "hop_stages: x$scale, [llength $worst] hops, worst [lindex $ranked 0 0] to [lindex $ranked 0 1] at [lindex $ranked 0 $slack_column] ps"
    return [list $stage_file $paths_file]
}

# The scaled state's worst paths timed again as extracted, through the same
# pins, so that each stage's added delay is read on one path
proc same_paths {scale} {
    global lanes out corner columns hop_rows hop_routes
    set handle [open [file join $out stages_${corner}_x${scale}_as_x1.tsv.part] w]
    puts $handle [join $columns \t]
    for {set source 0} {$source < $lanes} {incr source} {
        for {set victim 0} {$victim < $lanes} {incr victim} {
            if {$source == $victim} continue
            lassign $hop_rows($source,$victim) - - route - register endpoint
            set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                           -from [get_pins $register/CLK] {*}$hop_routes($source,$victim) -to [get_pins $endpoint]]
            if {![llength $paths]} {
                error "hop_stages: the path from $register to $endpoint is lost as extracted"
            }
            set row [split_hop [lindex $paths 0] $source $victim]
            if {[lindex $row 2] ne $route} {
                error "hop_stages: the path from $register to $endpoint takes route [lindex $row 2] as extracted, $route scaled"
            }
            puts $handle [join $row \t]
        }
    }
    close $handle
    return [file join $out stages_${corner}_x${scale}_as_x1.tsv]
}

puts "hop_stages: setup at $corner, trunk coupling x1 and x$factor, $data"
set written [state 1]
read_spef -coupling_reduction_factor $factor $trunk_spef
lappend written {*}[state $factor]
read_spef -coupling_reduction_factor 1 $trunk_spef
lappend written [same_paths $factor]

# Stage files appear together, once both states are split
foreach file $written {
    file rename -force $file.part $file
}
puts "hop_stages: [llength $written] files in $out, [expr {[clock seconds] - $started}] s"
puts "hop_stages PASS"
