# ============================================================================
# ir_abstract.tcl : static drop of the routed top as its abstracts give it
# ============================================================================
# An analysis session of the project, not a sign-off check. It reads the
# top's routed DEF with the LEF files that sign-off reads (the lane as its
# abstract), gives each instance the power of a sign-off run's ir script
# (its watts, layer resistances and nothing else), feeds the net along its
# own M9 straps and writes NET.voltage.csv and NET.current.csv. It shows how
# a change of an abstract or of the grid moves the drop before a sign-off
# run. IR_DEF, IR_LEFS, IR_WATTS (a sign-off run's ir/NET.tcl), IR_NET and
# IR_OUT name the inputs and the folder.
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

namespace eval ::so {}
set file [open $::env(IR_WATTS)]
while {[gets $file line] >= 0} {
    if {[string match {set ::so::watts *} $line] || [string match {set ::so::ohms *} $line]} {
        eval $line
    }
}
close $file
if {![info exists ::so::watts] || ![info exists ::so::ohms]} {
    error "ir_abstract: no watts or resistances in $::env(IR_WATTS)"
}
dict for {layer ohms} $::so::ohms {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
        incr powered
    }
}
puts "ir_abstract: $powered instances powered"

# The net's pins become wires, and its M9 straps the pin that the solver feeds
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set feeds 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr feeds
        }
    }
}
if {!$feeds} {
    error "ir_abstract: $net_name has no M9 strap to feed"
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file [file join $out $net_name.voltage.csv] \
    -enable_em -em_outfile [file join $out $net_name.current.csv]
