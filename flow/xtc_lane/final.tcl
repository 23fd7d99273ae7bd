# ============================================================================
# final.tcl : lane final database, extraction and timing report
# ============================================================================
set kit_flavours {R L SL}
source flow/common/session.tcl

set build   [file normalize $::env(LANE_BUILD)]
set reports [file join $build reports]
file mkdir $reports

set corners {SS FF}
read_kit $corners
read_db [file join $build $::env(FINAL_FROM).odb]
read_wire_values
flow_hook constraints

# ============================================================================
# Final database
# ============================================================================
# Written before extraction, which drops the router's patches.
save_stage $build final

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of RC rules. The file is read for every scene, so that
# the fast corner's hold is timed on it too. It is extracted with the vias'
# resistance, as in the repair stage, and the timing views read it as well.
source flow/xtc_lane/timing.tcl
source flow/xtc_lane/report.tcl
source flow/common/extraction.tcl
define_lane_modes $corners

set rcx_lefs [concat [list $kit_tech_lef] $kit_cell_lefs]
extract_stage [file join $build final.spef] $rcx_lefs
read_lane_constraints

report_clock_tree final $corners
report_stage final
