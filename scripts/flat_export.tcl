# ============================================================================
# flat_export.tcl : netlist and estimated parasitics of one level
# ============================================================================
# EXPORT_DEF names the layout, EXPORT_LEFS the macro and block views it
# places, EXPORT_NETLIST the netlist to write. EXPORT_SPEF, where set, gets
# parasitics estimated from placement, for a level that is not routed yet.

set kit_flavours {R L SL}
source flow/common/session.tcl

foreach name {EXPORT_DEF EXPORT_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_export: $name is not set"
    }
}
set views [expr {[info exists ::env(EXPORT_LEFS)] ? $::env(EXPORT_LEFS) : {}}]
foreach file [concat [list $::env(EXPORT_DEF)] $views] {
    if {![file readable $file]} {
        error "flat_export: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $views] {
    read_lef $lef
}
foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_def $::env(EXPORT_DEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and have no simulation model
file mkdir [file dirname $::env(EXPORT_NETLIST)]
# Taps and fill of every threshold flavour carry no logic
set removed {}
foreach cell [concat [list $kit_tap_cell] $kit_fill_cells] {
    foreach flavour $kit_flavours {
        lappend removed [regsub {_R$} $cell "_$flavour"]
    }
}
write_verilog -remove_cells $removed $::env(EXPORT_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
    read_wire_values
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
puts "flat_export: [file tail $::env(EXPORT_DEF)] written"
