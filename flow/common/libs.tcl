# ============================================================================
# libs.tcl : kit files for make and scripts
# ============================================================================
# tclsh flow/common/libs.tcl CORNER prints the Liberty files of that corner,
# tclsh flow/common/libs.tcl LEF the technology and cell LEF files.

source [file join [file dirname [info script]] kit.tcl]

if {[lindex $argv 0] eq "LEF"} {
    puts [join [concat [list $kit_tech_lef] $kit_cell_lefs] " "]
} else {
    puts [join [kit_libs [lindex $argv 0]] " "]
}
