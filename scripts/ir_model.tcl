# ============================================================================
# ir_model.tcl : static drop of a top layout before sign-off
# ============================================================================
# Judges a layout of the top at global route. Each instance draws the power
# that the last sign-off run gave it (the watts of its ir/VDD.tcl), and the
# instances that run did not have, such as new trunk repeaters, take the
# timer's power at TT with the trunks switching at the crossbar's random
# rate. M9 is fed along its length, as in sign-off, and each layer takes
# sign-off's sheet resistance. IR_DB names the database, IR_WATTS the
# sign-off script with the watts, IR_OUT the folder.
set kit_flavours {R L SL}
set top_corners  TT
source flow/xtc_top/design.tcl

set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
read_sdc constraints/xtc_top.func.sdc
read_wire_values
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Sign-off's resistances and feed
# ----------------------------------------------------------------------------
namespace eval ::so {}
set file [open $::env(IR_WATTS)]
while {[gets $file line] >= 0} {
    if {[string match {set ::so::watts *} $line] || [string match {set ::so::ohms *} $line]} {
        eval $line
    }
}
close $file
dict for {layer ohms} $::so::ohms {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The timer's power at its default rate of 0.1 transitions a cycle. A random
# decision toggles every second cycle, so the trunk cells' dynamic power is
# scaled by five. On R08's final database that gave sign-off's 8.2 uW for a
# repeater.
set global_rate 0.1
set trunk_rate  0.5
set_power_activity -global -activity $global_rate -duty 0.5

set known 0
set estimated 0
set trunk_watts 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name] && ![string match xbar_* $name]} {
        set watts [dict get $::so::watts $name]
        incr known
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    } else {
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} continue
        lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching leakage watts
        if {[string match xbar_* $name]} {
            set watts [expr {$leakage + ($internal + $switching) * $trunk_rate / $global_rate}]
        }
        incr estimated
    }
    if {[string match xbar_* $name]} {
        set trunk_watts [expr {$trunk_watts + $watts}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
puts [format "ir_model: %d instances at sign-off's power, %d estimated, trunk repeaters %.2f mW" \
    $known $estimated [expr {$trunk_watts * 1e3}]]

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# The M9 straps become the pins, which the solver feeds
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
    set port [lindex [$net getBTerms] 0]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create $port]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file [file join $out $net_name.voltage.csv]
}
