# ============================================================================
# scan_hold.tcl : hold padding on the lanes' scan inputs from the ports
# ============================================================================
# Sourced at the end of eco.tcl, on the routed and repaired top. Placement
# repair strung the lanes' scan_clk pins along one buffered net, so a far
# lane's shift registers see scan_clk up to 380 ps after the mean arrival
# that the scan_in ports' budget counts from. The lanes' timing views carry
# no shift-mode arcs, so only flat timing sees the hold check at their
# first flops (check-flat-timing). R08 read these worst hold slacks from the
# scan_in ports of each lane, in ps:
#
#   lane   0       1       2     3      4      5      6      7
#   SS   -232.1  -155.5   55.0  129.3  123.7  123.0  -88.0  -179.3
#   FF   -102.9   -63.3    3.4    7.1   11.9   11.3  -26.1   -70.0
#
# Each scan input of a lane that a port drives gets a chain of delay cells
# between the port and its buffer, about 36 ps each at FF and 80 ps at SS,
# enough for 25 ps of hold margin at FF. Shift-mode setup has over 6 ns to
# spare. The port's buffer still drives the wire to the lane: placed after
# it, the delay cells' weak outputs broke the slew limit at 23 lane pins.
set scan_delay_cell  HB4xp67_ASAP7_75t_R
set scan_delay_count {0 4 1 3 2 1 3 1 4 1 5 1 6 2 7 3}

# The scan_in port's net behind a buffer, through buffers only, or none
proc scan_port_net {inst} {
    while {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        foreach bterm [$input getBTerms] {
            if {[regexp {^scan_in\[} [$bterm getName]]} {
                return $input
            }
            return ""
        }
        set inst ""
        foreach pin [$input getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
    }
    return ""
}

set ::scan_hold_cells {}
remove_fillers
global_route -start_incremental
foreach {lane count} $scan_delay_count {
    set inst [[ord::get_db_block] findInst u_lane$lane]
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            error "scan_hold: u_lane$lane/[[$iterm getMTerm] getName] is not on a net of its own"
        }
        set port_net [scan_port_net $driver]
        if {$port_net eq ""} continue
        set port_buffer ""
        foreach pin [$port_net getITerms] {
            set port_buffer [$pin getInst]
        }
        lassign [$port_buffer getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            set cell [insert_buffer -net [$port_net getName] -buffer_cell $scan_delay_cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            lappend ::scan_hold_cells [get_name $cell]
        }
        if {[$port_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$port_net getWire]
        }
    }
}
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [file join $reports eco_scan_drc.rpt] -verbose 1 {*}[hook_options detailed_route]
puts "scan_hold: [llength $::scan_hold_cells] delay cells on the lanes' scan inputs"
