# ============================================================================
# xtc_top.shift.sdc : top-level constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock mux passes scan_clk and the reset synchronizers are
# held released.
set_case_analysis 1 [get_ports scan_mode]

# The scan flops take SI. scan_en is held at their SE pins, not at the port,
# since it also opens the lanes' entry clock gates on their SE, and a gate
# whose SE is held at 1 passes no clock edge in the timer. Read flat, with
# the lanes' netlists, this holds the lanes' scan flops too and leaves the
# gates passing scan_clk; scan_en is a tester input. Before the scan swap the
# netlist has no scan flop.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# Each lane's own mux feeds its capture side from scan_clk in this mode, but
# the lane's timing view names that clock pin lane_clk. The forwarded clock
# ports therefore carry scan_clk too, so the lanes' capture registers shift
# on the one clock here as they do inside the lane.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {scan_clk lane*_clk}]

source constraints/xtc_top.common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------
# The tester drives and strobes every data pin on scan_clk, within a fifth of
# its period either way.
set tester_inputs [get_ports -filter "direction == input" {lane*_soft[*] lane*_dec[*] s_axi_* scan_in[*] scan_en}]
set tester_outputs [all_outputs]
set_input_delay  {*}[at_mean_arrival scan_clk] -max 2000 $tester_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $tester_outputs
