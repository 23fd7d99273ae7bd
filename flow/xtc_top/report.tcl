# ============================================================================
# report.tcl : cells, utilization and timing of a placed top
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set counts [dict create logic 0 buffers 0 registers 0 physical 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        dict incr counts physical
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        dict incr counts buffers
    } elseif {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        dict incr counts registers
    } else {
        dict incr counts logic
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set placed [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts registers]}]
puts "report: cells placed         [format %7d $placed]"
puts "report:   logic              [format %7d [dict get $counts logic]]"
puts "report:   buffers            [format %7d [dict get $counts buffers]]"
puts "report:   registers and ICG  [format %7d [dict get $counts registers]]"
puts "report: taps and end caps    [format %7d [dict get $counts physical]]"
puts "report: macros               [format %7d [dict get $counts macros]]"
puts [format "report: cell area          %9.1f um2 over %9.1f um2 of rows, %.1f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
report_design_area

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Crossbar hops
# ----------------------------------------------------------------------------
# The farthest hops, from lane 0's eb_q to lane 7's agg_q and back, must fit
# one core_clk cycle
foreach {source victim} {0 7 7 0} {
    puts "report: crossbar hop lane $source to lane $victim"
    report_checks -path_delay max \
        -through [get_pins u_lane$source/xb_dec_out*] \
        -through [get_pins u_lane$victim/xb_agg_in*] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
