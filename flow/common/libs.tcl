# ============================================================================
# libs.tcl : kit files for make and scripts
# ============================================================================
# tclsh flow/common/libs.tcl CORNER [FLAVOURS] prints the Liberty files of
# that corner, LEF the technology and cell LEF files, GDS the cells' GDS
# files, LYT the KLayout technology file. FLAVOURS, such as "R L SL",
# replaces the default threshold flavours.

if {[llength $argv] > 1} {
    set kit_flavours [lindex $argv 1]
}
source [file join [file dirname [info script]] kit.tcl]

switch -- [lindex $argv 0] {
    LEF {
        puts [join [concat [list $kit_tech_lef] $kit_cell_lefs] " "]
    }
    GDS {
        puts [join [lmap flavour $kit_flavours {
            file join $kit_platform gds asap7sc7p5t_28_${flavour}_220121a.gds
        }] " "]
    }
    LYT {
        puts [file join $kit_platform KLayout asap7.lyt]
    }
    default {
        puts [join [kit_libs [lindex $argv 0]] " "]
    }
}
