# ============================================================================
# clocks.tcl : clock arrivals and tree reports of the top
# ============================================================================
# Sourced by the stages from the clock tree on. Arrivals are in ps, late,
# of the rising edge, in one scene, as the clocks stand.

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" [string trim $line] -> early late]} {
            return $late
        }
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the top's own rising-edge registers on a clock, macros left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend pins $pin
    }
    return $pins
}

# {pin arrival} of the pins that a clock reaches in a scene
proc arrivals {pins scene clock} {
    set found {}
    foreach pin $pins {
        set value [clock_arrival $pin $scene $clock]
        if {$value ne ""} {
            dict set found [get_full_name $pin] $value
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Lane insertion
# ----------------------------------------------------------------------------
# The lane's own insertion of a clock at a slew (ps) on its pin, as its
# timing view gives it: the max_clock_tree_path table of that pin,
# interpolated over the input slew
proc lane_insertion {corner slew {pin core_clk}} {
    set file [lane_view $corner]
    if {$file eq ""} {
        return 0.0
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clocks: $file has no $pin pin"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    if {![regexp {max_clock_tree_path;\s*cell_rise\(([a-z_0-9]+)\)\s*\{\s*values\("([-0-9.,]+)"\)} \
            $group -> template values]} {
        error "clocks: $file gives no insertion for $pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([-0-9.,]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "clocks: $file has no template $template"
    }
    set slews [split $slews ,]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew <= [lindex $slews $index]} break
    }
    set low  [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {double($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}
}

# Clock slew (ps) at a lane's clock pin, the worst over the scenes
proc lane_pin_slew {lane {pin core_clk}} {
    get_property [get_pins u_lane$lane/$pin] slew_max_rise
}

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
proc spread_line {label values} {
    if {![llength $values]} {
        return [format "%-28s none" $label]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%-28s %5d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
        $label [llength $values] $low [mean $values] $high [expr {$high - $low}]
}

# Insertion and skew of core_clk over the hierarchy at each corner: the
# top's registers, the SRAM clock pins, and each lane's registers taken as
# its pin arrival plus the insertion of its timing view. Crossbar registers
# are in the lanes, so the lane-to-lane skew is the spread of the lane pins.
proc report_top_clocks {stage corners file_name} {
    set file [open $file_name w]
    foreach corner $corners {
        puts $file "==== $corner"
        set top [dict values [arrivals [register_clock_pins core_clk] $corner core_clk]]
        set srams [dict values [arrivals [get_pins u_snap.*.u_mem/clk] $corner core_clk]]
        set lanes {}
        for {set lane 0} {$lane < 8} {incr lane} {
            set pin_arrival [clock_arrival [get_pins u_lane$lane/core_clk] $corner core_clk]
            set inside [lane_insertion $corner [lane_pin_slew $lane]]
            lappend lanes [expr {$pin_arrival + $inside}]
            puts $file [format "  lane %d core_clk pin %6.1f ps, registers at %6.1f ps" \
                $lane $pin_arrival [expr {$pin_arrival + $inside}]]
        }
        set all [concat $top $lanes]
        set axi [dict values [arrivals [register_clock_pins axi_clk] $corner axi_clk]]
        foreach {label values} [list \
            "core_clk top registers" $top \
            "core_clk SRAM clock pins" $srams \
            "core_clk lane registers" $lanes \
            "core_clk all registers" $all \
            "axi_clk registers" $axi] {
            set line [spread_line $label $values]
            puts $file $line
            puts "$stage: $corner $line"
        }
        set line [format "lane insertion from the view %.1f ps, axi_clk mean less core_clk mean %.1f ps" \
            $inside [expr {[mean $axi] - [mean $top]}]]
        puts $file $line
        puts "$stage: $corner $line"
        for {set lane 0} {$lane < 8} {incr lane} {
            set pin_arrival [clock_arrival [get_pins u_lane$lane/lane_clk] $corner lane${lane}_clk]
            set inside [lane_insertion $corner [lane_pin_slew $lane lane_clk] lane_clk]
            set line [format "lane%d_clk pin %5.1f ps, lane registers %5.1f ps" $lane $pin_arrival \
                [expr {$pin_arrival + $inside}]]
            puts $file "  $line"
            puts "$stage: $corner $line"
        }
    }
    close $file
}
