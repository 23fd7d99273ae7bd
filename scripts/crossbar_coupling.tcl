# ============================================================================
# crossbar_coupling.tcl : crossbar hops with the trunks' coupling scaled
# ============================================================================
# The timer grounds every coupling capacitance, so the trunks' coupling is
# scaled in its place: a factor of 2 stands for both neighbours switching the
# other way, 0 for both switching the same way. The hops are timed first as
# extracted, for reference, and then with the trunk nets read again scaled.

set kit_flavours {R L SL}
source flow/common/kit.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "coupling: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        error "coupling: $name $file is missing"
    }
    return $file
}

set corner       [setting FLAT_CORNER]
set check        [setting COUPLING_CHECK]
set factor       [setting COUPLING_FACTOR]
set data         [setting FLAT_DATA]
set out          [setting FLAT_OUT]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_spef    [input_file FLAT_LANE_SPEF]
set top_spef     [input_file FLAT_TOP_SPEF]
set sram_cell    fakeram7_128x64
set lanes        8

if {$check ni {setup hold}} {
    error "coupling: COUPLING_CHECK is $check, not setup or hold"
}
if {![string is double -strict $factor] || $factor < 0} {
    error "coupling: COUPLING_FACTOR $factor is no factor"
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
# Every net on a trunk repeater (xbar_trunk_*), and each lane's root net from
# xb_dec_out or xb_valid_out
set repeaters [get_cells xbar_trunk_*]
if {![llength $repeaters]} {
    error "coupling: no trunk repeater xbar_trunk_* in the top"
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
    error "coupling: $roots crossbar root nets found, [expr {$lanes * 97}] planned"
}

# The top's parasitics of the trunk nets alone, with the whole name map, so
# that a second read replaces those nets and leaves the others as they are.
# A coupling capacitance is a *CAP entry between two nodes.
set trunk_spef [file join $out trunk_$corner.spef]
set source [open $top_spef]
set target [open $trunk_spef w]
set names [dict create]
set header 1
set keep 0
set kept 0
set section {}
set ground 0.0
set coupling 0.0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set header 0
        set id [lindex $line 1]
        if {![dict exists $names $id]} {
            error "coupling: net $id of $top_spef is not in its name map"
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
    if {!$keep} {
        continue
    }
    puts $target $line
    if {[string match {\**} $line]} {
        set section [lindex [split $line] 0]
        continue
    }
    if {$section ne "*CAP" || [string trim $line] eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set value [lindex $words end]
    if {![string is double -strict $value] || [llength $words] ni {3 4}} {
        error "coupling: cannot read the capacitance '$line' in $top_spef"
    }
    if {[llength $words] == 4} {
        set coupling [expr {$coupling + $value}]
    } else {
        set ground [expr {$ground + $value}]
    }
}
close $source
close $target
if {$kept != [dict size $trunk]} {
    error "coupling: $kept of [dict size $trunk] trunk nets found in $top_spef"
}
if {$coupling <= 0.0} {
    error "coupling: the trunk nets of $top_spef hold no coupling capacitance"
}

# ============================================================================
# Hops
# ============================================================================
set figures {}
set misses  {}

proc hop_pins {sources victims} {
    set outputs {}
    set inputs {}
    foreach lane $sources {
        lappend outputs u_lane$lane/xb_dec_out* u_lane$lane/xb_valid_out
    }
    foreach lane $victims {
        lappend inputs u_lane$lane/xb_agg_in* u_lane$lane/xb_agg_valid_in*
    }
    list -through [get_pins $outputs] -through [get_pins $inputs]
}

# Worst path of the hops, or an error where there is none
proc worst_hop {delay sources victims} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                   {*}[hop_pins $sources $victims]]
    if {![llength $paths]} {
        error "coupling: no $delay path from lanes $sources to lanes $victims"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc lane_of {pin} {
    if {![regexp {^u_lane([0-9]+)/} [get_full_name $pin] -> lane]} {
        error "coupling: [get_full_name $pin] is in no lane"
    }
    return $lane
}

proc record {name value scale judged} {
    global figures misses corner
    set text [format "coupling %s_%s_x%s %.1f" $name $corner $scale $value]
    lappend figures $text
    if {$judged && $value < 0.0} {
        lappend misses $text
    }
}

# Figures of one parasitic state: the hops between lanes 0 and 7 and the
# worst hop at setup, each hop between neighbouring lanes at hold
proc hops {scale judged} {
    global check lanes figures corner
    set everyone {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend everyone $lane
    }
    if {$check eq "setup"} {
        foreach {source victim} {0 7 7 0} {
            set path [worst_hop max $source $victim]
            record setup_slack_ps_hop_${source}_$victim [get_property $path slack] $scale $judged
        }
        set path [worst_hop max $everyone $everyone]
        record setup_slack_ps_hop_worst [get_property $path slack] $scale $judged
        lappend figures "coupling setup_hop_worst_lanes_${corner}_x$scale [lane_of [get_property $path startpoint]]_[lane_of [get_property $path endpoint]]"
    } else {
        set worst {}
        for {set source 0} {$source < $lanes} {incr source} {
            foreach victim [list [expr {$source - 1}] [expr {$source + 1}]] {
                if {$victim < 0 || $victim >= $lanes} {
                    continue
                }
                set slack [get_property [worst_hop min $source $victim] slack]
                record hold_slack_ps_hop_${source}_$victim $slack $scale $judged
                lappend worst $slack
            }
        }
        record hold_slack_ps_hop_adjacent_worst [tcl::mathfunc::min {*}$worst] $scale $judged
    }
}

puts "coupling: $check at $corner, trunk coupling x$factor, $data"

# As extracted, for reference only
hops 1 0

# Trunk nets read again with their coupling scaled
read_spef -coupling_reduction_factor $factor $trunk_spef
lappend figures "coupling scaled_nets [dict size $trunk] (trunk nets only, root nets $roots)"
lappend figures [format "coupling trunk_coupling_share_pct %.1f (of the trunk nets' capacitance)" \
                     [expr {100.0 * $coupling / ($coupling + $ground)}]]
hops $factor 1

# ============================================================================
# Verdict
# ============================================================================
set report [open [file join $out coupling_${check}_$corner.txt] w]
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
puts $report "coupling $verdict"
close $report
puts "coupling $verdict"
if {[llength $misses]} {
    exit 1
}
