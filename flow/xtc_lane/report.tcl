# ============================================================================
# report.tcl : slack, worst paths, cells and utilization of a stage
# ============================================================================
# Sourced by a stage; report_stage NAME writes reports/NAME_*.txt.

proc cell_figures {} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 area 0.0 taps 0 tap_area 0.0 flops 0 buffers 0 \
                    hold_cells 0 hold_area 0.0 fill 0 R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            dict incr counts fill
            continue
        }
        if {[string match hold* [$inst getName]]} {
            dict incr counts hold_cells
            dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $area}]
        if {[regexp {^(SDFH|DFF)} $name]} {
            dict incr counts flops
        }
        if {[string match BUF* $name]} {
            dict incr counts buffers
        }
        if {[regexp {_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc captured {args} {
    with_output_to_variable text $args
    return $text
}

proc report_paths {file title args} {
    puts $file "\n==== $title"
    puts $file [captured report_checks -path_delay max -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 1 {*}$args]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Arrival (ps) at a pin in one scene of what a rising edge of the clock
# launches, as {early late} over both edges of the signal
proc pin_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set rising [join [lsearch -all -inline [split $text \n] "*($clock ^)*"] " "]
    set early {}
    set late {}
    foreach {- first last} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $rising] {
        lappend early $first
        lappend late $last
    }
    if {![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Late arrival of the clock at the clock pins of its rising-edge registers
proc clock_sinks {clock scene} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [pin_arrival $pin $scene $clock]
        if {[llength $arrival]} {
            dict set found [get_full_name $pin] [lindex $arrival 1]
        }
    }
    return $found
}

proc mean_arrival {clock scene} {
    set values [dict values [clock_sinks $clock $scene]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc spread_line {label arrivals} {
    set values [dict values $arrivals]
    if {![llength $values]} {
        return [format "%-24s none" $label]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%-24s %5d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $label [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# Insertion and skew by group of sinks at each corner, and the band of the
# capture paths. A path's offset is its data delay from the lane pin less
# its clock delay, late or early alike, with the input window's own 70 to
# 390 ps taken off. The band is the wider spread of the two over the 480
# capture flops.
proc report_clock_tree {stage corners} {
    global reports
    set groups {
        lane_clk {
            "capture flops"      u_capture.cap_q*
            "entry flops"        u_ebuf.g_entry*
        }
        core_clk {
            "detector flops"     u_fir.det_q*
            "read register"      u_ebuf.eb_q*
            "aggressor register" u_fir.agg_q*
        }
    }
    set file [open [file join $reports ${stage}_clocks.txt] w]
    foreach corner $corners {
        puts $file "==== $corner"
        foreach clock {lane_clk core_clk} {
            set sinks [clock_sinks $clock $corner]
            set line [spread_line "$clock registers" $sinks]
            puts $file $line
            puts "$stage: $corner $line"
            foreach {label pattern} [dict get $groups $clock] {
                puts $file "  [spread_line $label [dict filter $sinks key $pattern]]"
            }
            if {$clock eq "lane_clk"} {
                set gates {}
                foreach pin [get_pins {u_ebuf.g_entry*.u_entry_gate.u_icg/CLK}] {
                    dict set gates [get_full_name $pin] [lindex [pin_arrival $pin $corner lane_clk] 1]
                }
                puts $file "  [spread_line "entry clock gates" $gates]"
            }
        }

        set late_offsets {}
        set early_offsets {}
        foreach pin [get_pins {u_capture.cap_q*/D}] {
            set data  [pin_arrival $pin $corner lane_clk]
            set clock [pin_arrival [get_pins [get_full_name [$pin instance]]/CLK] $corner lane_clk]
            lappend late_offsets  [expr {[lindex $data 1] - 390.0 - [lindex $clock 1]}]
            lappend early_offsets [expr {[lindex $data 0] - 70.0 - [lindex $clock 0]}]
        }
        set late_low   [tcl::mathfunc::min {*}$late_offsets]
        set late_high  [tcl::mathfunc::max {*}$late_offsets]
        set early_low  [tcl::mathfunc::min {*}$early_offsets]
        set early_high [tcl::mathfunc::max {*}$early_offsets]
        set line [format "capture band %.1f ps: late offsets %.1f to %.1f ps, early %.1f to %.1f ps" \
            [expr {max($late_high - $late_low, $early_high - $early_low)}] \
            $late_low $late_high $early_low $early_high]
        puts $file $line
        puts "$stage: $corner $line"
    }
    close $file
}

proc report_stage {stage} {
    global reports
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    set wns  [sta::worst_slack_cmd max]
    set tns  [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set file [open [file join $reports ${stage}_timing.txt] w]
    puts $file [format "setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set line [format "%-9s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        puts $file $line
        puts "$stage: $line"
    }

    report_paths $file "worst paths" -group_path_count 10 -sort_by_slack
    report_paths $file "products and carry-save stage (E+2)" -to [get_cells {u_fir.partial_*}] -group_path_count 3
    report_paths $file "final adder and saturation (E+3)" -to [get_cells {u_fir.det_q*}] -group_path_count 3
    report_paths $file "entry data into the read register" \
        -from [get_cells {u_ebuf.g_entry*entry_q*}] -to [get_cells {u_ebuf.eb_q*}] -group_path_count 3
    report_paths $file "Gray pointer into its synchronizer" \
        -from [get_cells {u_ebuf.wgray*}] -to [get_cells {u_ebuf.u_wgray_sync.meta_q*}]
    report_paths $file "lane bundle into the capture register" -from [get_ports {soft_in[*] dec_in[*]}]
    report_paths $file "crossbar outputs" -to [get_ports {xb_dec_out[*] xb_valid_out}]
    report_paths $file "crossbar inputs" -from [get_ports {xb_agg_in[*] xb_agg_valid_in[*]}]
    report_paths $file "detector outputs" -to [get_ports {det_out[*]}]
    close $file

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    set file [open [file join $reports ${stage}_checks.txt] w]
    puts $file [captured check_setup -verbose]
    puts $file [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
    close $file

    # ------------------------------------------------------------------------
    # Cells and utilization
    # ------------------------------------------------------------------------
    set figures [cell_figures]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ([dict get $figures area] + [dict get $figures tap_area]) / $core_area}]
    set cells [dict get $figures cells]

    set file [open [file join $reports ${stage}_summary.txt] w]
    foreach {label value} [list \
        stage         $stage \
        setup_wns_ps  [format %.1f [sta::time_sta_ui $wns]] \
        setup_tns_ps  [format %.1f [sta::time_sta_ui $tns]] \
        hold_wns_ps   [format %.1f [sta::time_sta_ui $hold]] \
        cells         $cells \
        flops         [dict get $figures flops] \
        buffers       [dict get $figures buffers] \
        taps          [dict get $figures taps] \
        fill          [dict get $figures fill] \
        hold_cells    [dict get $figures hold_cells] \
        hold_area_pct [format %.2f [expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}]] \
        cell_area_um2 [format %.1f [dict get $figures area]] \
        core_area_um2 [format %.1f $core_area] \
        utilization   [format %.2f $utilization] \
        rvt_pct       [format %.1f [expr {100.0 * [dict get $figures R] / $cells}]] \
        lvt_pct       [format %.1f [expr {100.0 * [dict get $figures L] / $cells}]] \
        slvt_pct      [format %.1f [expr {100.0 * [dict get $figures SL] / $cells}]]] {
        puts $file [format "%-14s %s" $label $value]
        puts [format "%s: %-14s %s" $stage $label $value]
    }
    close $file
}
