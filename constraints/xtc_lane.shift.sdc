# ============================================================================
# xtc_lane.shift.sdc : lane constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the lane clock mux passes scan_clk and the reset synchronizers
# are held released.
set_case_analysis 1 [get_ports scan_mode]

# The scan flops take SI. scan_en is held at their SE pins, not at the port,
# since it also opens the entry clock gates on their SE, and a gate whose SE
# is held at 1 passes no clock edge in the timer, which would leave the
# entry flops and the hops into and out of them untimed. The gates' SE pins
# see scan_en as a tester input with its gating checks, and the gates pass
# scan_clk to the entries. Before the scan swap the netlist has no scan flop.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# In shift mode the top's root mux drives the lane's core_clk pin from
# scan_clk as well, so the one shift clock enters on both pins.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {scan_clk core_clk}]

source constraints/xtc_lane.common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------
# Through the top, the tester drives and strobes the data pins on scan_clk,
# within a fifth of its period either way.
set shift_arrival [at_mean_arrival scan_clk]
set tester_inputs [get_ports {soft_in[*] dec_in[*] coef_in[*] level_in[*] ebuf_trim_in core_rst_n scan_in[*] scan_en}]
set tester_outputs [all_outputs]
set_input_delay  {*}$shift_arrival -max 2000 $tester_inputs
set_input_delay  {*}$shift_arrival -min 0    $tester_inputs
set_output_delay {*}$shift_arrival -max 2000 $tester_outputs
set_output_delay {*}$shift_arrival -min 0    $tester_outputs

# ----------------------------------------------------------------------------
# Crossbar inputs
# ----------------------------------------------------------------------------
# In shift mode as in functional mode the crossbar inputs come from another
# lane's read register through the top's select logic, so they keep the
# functional minimum delay.
set crossbar_in [get_ports {xb_agg_in[*] xb_agg_valid_in[*]}]
set_input_delay {*}$shift_arrival -max 2000 $crossbar_in
set_input_delay {*}$shift_arrival -min 30   $crossbar_in
