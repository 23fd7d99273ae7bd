# ============================================================================
# arrivals.tcl : crossbar register groups and their clock arrivals
# ============================================================================
# Sourced after report.tcl by the stages from the clock tree on.

# Clock pins of the crossbar registers, found from the ports: the launch
# registers start the paths to xb_dec_out and xb_valid_out, the capture
# registers end those from xb_agg_in and xb_agg_valid_in.
proc crossbar_clock_pins {group} {
    if {$group eq "launch"} {
        set ports [get_ports {xb_dec_out[*] xb_valid_out}]
        set cells [get_cells -of_objects [get_fanin -to $ports -startpoints_only -flat]]
    } else {
        set ports [get_ports {xb_agg_in[*] xb_agg_valid_in[*]}]
        set cells [get_cells -of_objects [get_fanout -from $ports -endpoints_only -flat]]
    }
    set pins {}
    foreach cell $cells {
        lappend pins [get_pins [get_full_name $cell]/CLK]
    }
    if {[llength $pins] != [llength $ports]} {
        error "arrivals: [llength $pins] crossbar $group registers for [llength $ports] ports"
    }
    return $pins
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Late arrival (ps) of core_clk at each pin of a list, in one scene
proc late_arrivals {pins scene} {
    lmap pin $pins {lindex [pin_arrival $pin $scene core_clk] 1}
}

# Arrivals of the launch, capture and other core_clk registers at each
# corner, and each crossbar group's offset from the others' mean
proc report_crossbar_arrivals {stage corners} {
    global reports
    set launch  [lmap pin [crossbar_clock_pins launch] {get_full_name $pin}]
    set capture [lmap pin [crossbar_clock_pins capture] {get_full_name $pin}]
    set file [open [file join $reports ${stage}_arrivals.txt] w]
    foreach corner $corners {
        set sinks [clock_sinks core_clk $corner]
        set groups [dict create launch {} capture {} other {}]
        dict for {name arrival} $sinks {
            if {$name in $launch} {
                dict set groups launch $name $arrival
            } elseif {$name in $capture} {
                dict set groups capture $name $arrival
            } else {
                dict set groups other $name $arrival
            }
        }
        set other_mean [mean_of [dict values [dict get $groups other]]]
        puts $file "==== $corner"
        foreach {group label} {launch "crossbar launch" capture "crossbar capture" other "other registers"} {
            set arrivals [dict get $groups $group]
            set line [spread_line $label $arrivals]
            if {$group ne "other"} {
                append line [format "  offset %+6.1f ps" [expr {[mean_of [dict values $arrivals]] - $other_mean}]]
            }
            puts $file $line
            puts "$stage: $corner $line"
        }
    }
    close $file
}
