# ============================================================================
# summary.tcl : slack, hops, cells and clocks of a top stage
# ============================================================================
# Sourced by the stages from the clock tree on. report_top_stage NAME
# prints the figures as "NAME: ..." lines and writes reports/NAME_*.txt.

proc captured {args} {
    with_output_to_variable text $args
    return $text
}

# Worst slack (ps) of the paths that report_checks selects in one scene
proc path_slack {scene delay args} {
    set text [captured report_checks -scene $scene -path_delay $delay -format end -digits 1 {*}$args]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*\((MET|VIOLATED)\)\s*$} $line -> value]} {
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc top_cell_figures {} {
    set counts [dict create cells 0 area 0.0 taps 0 fill 0 flops 0 buffers 0 clock_buffers 0 \
                    hold_cells 0 hold_area 0.0 R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $area}]
        if {[string match hold* [$inst getName]]} {
            dict incr counts hold_cells
            dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
        }
        if {[regexp {^(SDFH|DFF)} $name]} {
            dict incr counts flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
            if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
                dict incr counts clock_buffers
            }
        }
        if {[regexp {_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc report_top_stage {stage} {
    global reports

    set file [open [file join $reports ${stage}_timing.txt] w]
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%-9s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }

    # The farthest crossbar hops, lane 0 to lane 7 and back, and the nearest
    foreach {source victim} {0 7 7 0 3 4 4 3} {
        set through [list -through [get_pins u_lane$source/xb_dec_out*] -through [get_pins u_lane$victim/xb_agg_in*]]
        set figures {}
        foreach scene {SS FF} {
            lappend figures [path_slack $scene max {*}$through] [path_slack $scene min {*}$through]
        }
        lappend lines [format "crossbar hop lane %d to lane %d: setup %s / %s ps, hold %s / %s ps (SS / FF)" \
            $source $victim [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]]
        puts $file "\n==== crossbar hop lane $source to lane $victim at SS"
        puts $file [captured report_checks -scene SS -path_delay max {*}$through \
                        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
    foreach line $lines {
        puts $file $line
        puts "$stage: $line"
    }

    puts $file "\n==== worst setup paths at SS"
    puts $file [captured report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack \
                    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    puts $file "\n==== worst hold paths at FF"
    puts $file [captured report_checks -scene FF -path_delay min -group_path_count 10 -sort_by_slack \
                    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    close $file

    set file [open [file join $reports ${stage}_checks.txt] w]
    puts $file [captured check_setup -verbose]
    puts $file [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
    close $file

    set figures [top_cell_figures]
    set cells [dict get $figures cells]
    set file [open [file join $reports ${stage}_summary.txt] w]
    foreach {label value} [list \
        cells          $cells \
        flops          [dict get $figures flops] \
        buffers        [dict get $figures buffers] \
        clock_buffers  [dict get $figures clock_buffers] \
        hold_cells     [dict get $figures hold_cells] \
        hold_area_pct  [format %.2f [expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}]] \
        cell_area_um2  [format %.1f [dict get $figures area]] \
        taps           [dict get $figures taps] \
        fill           [dict get $figures fill] \
        rvt_pct        [format %.1f [expr {100.0 * [dict get $figures R] / $cells}]] \
        lvt_pct        [format %.1f [expr {100.0 * [dict get $figures L] / $cells}]] \
        slvt_pct       [format %.1f [expr {100.0 * [dict get $figures SL] / $cells}]]] {
        puts $file [format "%-14s %s" $label $value]
        puts [format "%s: %-14s %s" $stage $label $value]
    }
    close $file
}
