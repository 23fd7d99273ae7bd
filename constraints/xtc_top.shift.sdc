# ============================================================================
# xtc_top.shift.sdc : top-level constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock mux passes scan_clk, the scan flops take SI, the
# clock gates are forced open and the reset synchronizers are held released.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set tester_inputs [get_ports -filter "direction == input" {lane*_soft[*] lane*_dec[*] s_axi_* scan_in[*]}]
set tester_outputs [all_outputs]
set_input_delay  {*}[at_mean_arrival scan_clk] -max 2000 $tester_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $tester_outputs
