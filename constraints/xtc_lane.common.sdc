# ============================================================================
# xtc_lane.common.sdc : lane margins and boundary shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------
# Every lane port meets a top-level buffer or a top-level register output, so
# BUFx4 and 4 fF stand in for both sides. Timing views are written without
# the driving cell, which would otherwise be counted into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
