# ============================================================================
# kit.tcl : ASAP7 views, corners and cell choices
# ============================================================================
# Plain Tcl only: synthesis, layout and the viewer all source this file.

set kit_platform [file join $::env(FLOW_HOME) platforms asap7]
set kit_lef_dir  [file join $kit_platform lef]
set kit_lib_dir  [file join $kit_platform lib NLDM]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# RVT comes first, so flops, ties and clock buffers default to it. SLVT is held
# back for repair because the specification caps it at 32% of the cells.
if {![info exists kit_flavours]} {
    set kit_flavours {R L}
}
set kit_flavour_name [dict create R RVT L LVT SL SLVT]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set kit_cell_lefs {}
foreach flavour $kit_flavours {
    lappend kit_cell_lefs [file join $kit_lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
set kit_rc_script    [file join $kit_platform setRC.tcl]
set kit_rcx_rules    [file join $kit_platform rcx_patterns.rules]
set kit_site         asap7sc7p5t
set kit_row_height   0.270
set kit_site_width   0.054

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# SS is the setup corner (0.63 V, 100 C), FF the hold corner.
set kit_corners {SS TT FF}

proc kit_libs {corner} {
    global kit_lib_dir kit_flavours kit_flavour_name
    set files {}
    foreach flavour $kit_flavours {
        set vt [dict get $kit_flavour_name $flavour]
        foreach group {INVBUF SIMPLE AO OA} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
        }
        lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# The platform's bars on fractional sizes and scan flops stay. DFFHQx4 is
# barred because it has no scan twin, so every flop maps to DFFHQN and the
# scan swap keeps its polarity. Clock gates are instantiated, never inferred.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_ASAP7*
    DFFLQ*
}

# Layout keeps the bars but lets the scan flops be sized
set kit_dont_use_layout [lsearch -all -inline -not -exact $kit_dont_use SDF*]

set kit_tap_cell      TAPCELL_ASAP7_75t_R
set kit_tap_distance  25
set kit_port_buffer   BUFx4_ASAP7_75t_R
set kit_tie_high      {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low       {TIELOx1_ASAP7_75t_R L}
set kit_fill_cells {
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
    DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
}

# Scan twins of the plain flops. SDFH has QN only, as DFFHQN has, so D, CLK
# and QN carry over unchanged.
set kit_scan_twin {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
