# ============================================================================
# eco.tcl : repair of the routed lane on extracted parasitics
# ============================================================================
set kit_flavours {R L SL}
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

set corners {SS FF}
read_kit $corners
read_db [file join $build route.odb]
read_wire_values
flow_hook constraints

source flow/xtc_lane/timing.tcl
source flow/xtc_lane/report.tcl
source flow/common/extraction.tcl
define_lane_modes $corners

# Extracted with the vias' resistance, as sign-off reads them
set rcx_lefs [concat [list $kit_tech_lef] $kit_cell_lefs]
extract_stage [file join $build eco_start.spef] $rcx_lefs
read_lane_constraints
allow_hold_cells
report_stage eco_start

# The output port buffers drive the top's wires, the crossbar roots up to M6
# among them, while the constraints load each output with 4 fF. Left free,
# the setup repair of run record R18 took all 97 crossbar drivers from
# BUFx6f down to BUFx2 and BUFx3, and the top then needed a root buffer on
# 466 roots. They keep the size that placement gave them.
set port_drivers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_drivers
        }
    }
}
puts "eco: $port_drivers output port drivers kept as placed"

# ============================================================================
# Repair rounds
# ============================================================================
# The fill makes way for the repair's cells and comes back afterwards. The
# nets that the repair touches are routed again, the rest keep their wires.
# The second round repairs on the first round's routes extracted afresh,
# with the constraints read again on them: the port budgets count from the
# register nearest the mean clock arrival, which the repair's cells and
# routes move (run record R18: a port path repaired to +3.1 ps read -1.7 ps
# in the final stage, as sign-off reads it).
set setup_margin 3
set hold_margin  3

# The hold repair pads every endpoint that meets hold narrowly, each time
# it runs, so the second round repairs hold only where it misses its margin:
# a second padding put 490 more buffers before the capture registers and
# widened the capture band at SS from 90 to 134 ps (run record R18).
proc worst_hold_ps {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc eco_round {round} {
    global setup_margin hold_margin reports
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    if {$round == 1 || [worst_hold_ps] < $hold_margin} {
        puts [format "eco_round%d: hold repair, worst hold %.1f ps" $round [worst_hold_ps]]
        repair_timing -hold -hold_margin $hold_margin
        repair_timing -setup -setup_margin $setup_margin
    } else {
        puts [format "eco_round%d: no hold repair, worst hold %.1f ps" $round [worst_hold_ps]]
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    place_lane_fill
    detailed_route -output_drc [file join $reports eco_${round}_drc.rpt] -verbose 1 \
        {*}[hook_options detailed_route]
}

source flow/xtc_lane/fill.tcl
eco_round 1
extract_stage [file join $build eco_round1.spef] $rcx_lefs
read_lane_constraints
report_stage eco_round1
eco_round 2

set antenna_faults [check_antennas -report_file [file join $reports eco_antennas.rpt]]
if {$antenna_faults} {
    error "eco: $antenna_faults antenna violations"
}

save_stage $build eco
