# ============================================================================
# report.tcl : slack, worst paths, cells and utilization of a stage
# ============================================================================
# Sourced by a stage; report_stage NAME writes reports/NAME_*.txt.

proc cell_figures {} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 area 0.0 taps 0 tap_area 0.0 flops 0 buffers 0 \
                    R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
            continue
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
