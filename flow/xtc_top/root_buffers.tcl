# ============================================================================
# root_buffers.tcl : buffers under the lanes' pins for slow trunk roots
# ============================================================================
# Sourced by eco.tcl on extracted parasitics. A root whose first repeaters
# see more than 75% of the 320 ps slew limit gets a buffer under its lane's
# pin, which then drives the climb to the trunk's track, and the lane's own
# output buffer only the stub to it. At 90% the repair left four repeaters
# over the limit. The repair rounds that follow place and route the buffers.
set root_slew_limit 240.0
set root_cell       BUFx12f_ASAP7_75t_SL
set root_block      [ord::get_db_block]
set root_outputs    {}

proc root_slew {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return 0.0
    }
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

for {set lane 0} {$lane < 8} {incr lane} {
    set lane_inst  [$root_block findInst u_lane$lane]
    set lane_south [ord::dbu_to_microns [[$lane_inst getBBox] yMin]]
    foreach iterm [$lane_inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match xb_dec_out* $pin] || [$iterm getNet] eq "NULL"} continue
        regsub -all {[^a-z0-9]+} [string range $pin 3 end] _ bit
        set worst 0.0
        foreach channel [list $lane [expr {$lane - 1}]] {
            set worst [expr {max($worst, [root_slew xbar_trunk_${lane}_${bit}_$channel/A])}]
        }
        if {$worst <= $root_slew_limit} continue

        set box  [$iterm getBBox]
        set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set root [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} u_lane$lane/$pin]]]
        unset_dont_touch $root
        insert_buffer -net $root -buffer_cell $root_cell -location [list $x [expr {$lane_south - 3.0}]] \
            -buffer_name xbar_root_${lane}_$bit -net_name xbar_root_${lane}_$bit
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend root_outputs [[[[$load getInst] findITerm Y] getNet] getName]
            }
        }
    }
}

# The climb keeps to M6 and M7, as the roots did
if {[llength $root_outputs]} {
    set ::net_layers [dict create M6-M7 $root_outputs]
    flow_hook net_layers
    set_dont_touch [get_nets $root_outputs]
}
puts "root_buffers: [llength $root_outputs] roots buffered under their lanes' pins"
