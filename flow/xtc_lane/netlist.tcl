# ============================================================================
# netlist.tcl : netlists of the placed lane for simulation and equivalence
# ============================================================================
# NETLIST_DB names the stage. Taps are left out, having no logic. The second
# netlist also lacks the scan outputs, which the RTL ties low and the
# equivalence check leaves out on both sides.

source flow/common/session.tcl

set build [file normalize $::env(LANE_BUILD)]
set stage $::env(NETLIST_DB)

read_kit SS
read_db [file join $build $stage.odb]

write_verilog -remove_cells $kit_tap_cell [file join $build $stage.v]

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $kit_tap_cell [file join $build ${stage}_no_scan_out.v]
