# ============================================================================
# root_split.tcl : second buffer for roots still over the slew limit
# ============================================================================
# Sourced by eco.tcl after the routed repair. Where a buffered root's first
# repeaters still see more than 95% of the 320 ps slew limit, the one that
# sees the worse slew moves to a second buffer beside the first, which
# climbs to the trunk's track on its own. The four that stayed over the
# limit drove 55 to 62 fF of climb and span, and a BUFx24 in place of the
# BUFx12f only took 13 ps off.
set split_limit 304.0
set split_cell  BUFx12f_ASAP7_75t_SL
set split_block [ord::get_db_block]

extract_stage [file join $build_dir eco_split.spef] $rcx_lefs

set split_nets {}
remove_fillers
global_route -start_incremental
foreach name $root_outputs {
    set worst_pin ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        if {![string match xbar_trunk_* [get_full_name $pin]]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    if {$worst <= $split_limit} continue

    unset_dont_touch [get_nets $name]
    lappend split_nets $name
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    # The repeater stays as it is under its fixed span; only its input moves
    set repeater [get_cells -of_objects $worst_pin]
    unset_dont_touch $repeater
    set buffer [insert_buffer -load_pins [list $worst_pin] -buffer_cell $split_cell \
        -location [list [expr {[ord::dbu_to_microns $x] + 1.08}] [ord::dbu_to_microns $y]] \
        -buffer_name xbar_split -net_name xbar_split]
    set_dont_touch $repeater
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend split_nets [[[$db_buffer findITerm Y] getNet] getName]
    set input_net [[$db_buffer findITerm A] getNet]
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
}
if {[llength $split_nets]} {
    set ::net_layers [dict create M6-M7 $split_nets]
    flow_hook net_layers
    set_dont_touch [get_nets $split_nets]
}
detailed_placement {*}[hook_options legalize]
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [file join $reports eco_split_drc.rpt] -verbose 1 {*}[hook_options detailed_route]
puts "root_split: [expr {[llength $split_nets] / 2}] roots split over a second buffer"
