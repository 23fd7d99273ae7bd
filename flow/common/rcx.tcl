# ============================================================================
# rcx.tcl : OpenROAD extraction of one routed DEF
# ============================================================================
# Run by extract_stage (flow/common/extraction.tcl) in an OpenROAD session
# of its own. RCX_LEFS lists the LEFs, RCX_DEF the layout and RCX_SPEF the
# parasitics to write. The kit's technology LEF gives the cut layers no
# resistance, so each via gets the one that the platform's RC script sets
# for it (set_layer_rc -via, in kilohm), converted to ohm a cut. The kit has
# one set of extraction rules, the first model in its rules file.

source flow/common/kit.tcl

foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

set tech [ord::get_db_tech]
set vias 0
set script [open $kit_rc_script]
foreach line [split [read $script] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "rcx: via layer $name of $kit_rc_script is not in the technology"
        }
        $layer setResistance [expr {$kohm * 1000.0}]
        puts [format "rcx: %s %.1f ohm a cut" $name [expr {$kohm * 1000.0}]]
        incr vias
    }
}
close $script
if {$vias == 0} {
    error "rcx: no via resistance found in $kit_rc_script"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(RCX_SPEF)
puts "rcx: wrote $::env(RCX_SPEF)"
