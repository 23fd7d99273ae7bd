# ============================================================================
# extraction.tcl : parasitics of a routed stage, with the vias' resistance
# ============================================================================
# Sourced by the stages that time or repair on extracted parasitics. The
# layout tool's own extraction leaves out the cut layers' resistance (see
# tools/README.rst), which made the flow read the top's crossbar hops 12 to
# 15 ps faster than sign-off (run record R13). So the stage writes its
# layout as DEF and OpenROAD extracts it (flow/common/rcx.tcl) with the
# kit's RC rules and the platform's resistance for each via.
#
# extract_stage SPEF LEFS writes SPEF and reads it into the session. LEFS
# lists every LEF that the layout uses, the technology LEF first.

proc extract_stage {spef lefs} {
    set base [file rootname $spef]
    set def  $base.rcx.def
    set log  $base.rcx.log
    file delete -force $spef
    write_def $def
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    if {[catch {
        exec env RCX_DEF=$def RCX_SPEF=$spef RCX_LEFS=$lefs \
            openroad -threads $threads -no_init -no_splash -exit flow/common/rcx.tcl \
            > $log 2>@1
    } message]} {
        error "extract_stage: extraction of $def failed ($message), see $log"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extract_stage: no parasitics written to $spef, see $log"
    }
    file delete $def
    read_spef $spef
}
