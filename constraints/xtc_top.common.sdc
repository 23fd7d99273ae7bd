# ============================================================================
# xtc_top.common.sdc : top-level margins and boundary shared by both modes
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

# The snapshot SRAMs have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Resets are asynchronous at the pins and meet a synchronizer first (core and
# AXI at the top, lane_rst_n inside each lane). The path from the pin is only
# bounded, to half a core_clk period so that the lane's own synchronizer keeps
# the other half, and has no hold check because no clock launches it.
set reset_ports [get_ports {core_rst_n axi_aresetn lane_rst_n[*]}]
set_max_delay 450 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
