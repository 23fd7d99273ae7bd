# ============================================================================
# xtc_top.func.sdc : top-level constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock muxes pass core_clk, axi_clk and the lane clocks,
# the scan flops take their D inputs and the reset synchronizers work.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 903.3 -waveform {0 451.65} [get_ports core_clk]

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------
# axi_clk is core_clk divided by two outside the block, edge aligned with it,
# so both clocks start at 0 and every crossing between them is timed.
create_clock -name axi_clk -period 1806.6 -waveform {0 903.3} [get_ports axi_clk]

# ----------------------------------------------------------------------------
# Forwarded lane clocks
# ----------------------------------------------------------------------------
# Each lane clock reaches only its own lane's pins at this level. Its crossing
# into core_clk lies inside the lane and is bounded there.
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane${lane}_clk -period 903.3 -waveform {0 451.65} \
        [get_ports lane${lane}_clk]
}

source constraints/xtc_top.common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lane bundles
# ----------------------------------------------------------------------------
# Soft samples and decisions change 80 to 380 ps after the forwarded clock's
# rising edge at the pins, so they count from the clock pin, not from the tree.
for {set lane 0} {$lane < 8} {incr lane} {
    set bundle [get_ports [list lane${lane}_soft[*] lane${lane}_dec[*]]]
    set_input_delay -clock lane${lane}_clk -max 380 $bundle
    set_input_delay -clock lane${lane}_clk -min 80  $bundle
}

# ----------------------------------------------------------------------------
# Detector outputs
# ----------------------------------------------------------------------------
set detector [get_ports lane*_det[*]]
set_output_delay {*}[at_mean_arrival core_clk] -max 360 $detector
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $detector

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}[at_mean_arrival axi_clk] -max 900 $axi_inputs
set_input_delay  {*}[at_mean_arrival axi_clk] -min 0   $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 900 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains shift only in shift mode. Here the tester holds scan_in still and
# ignores scan_out, so both are bounded like asynchronous pins, with no hold
# check, to keep the wires to the first and from the last flop short. The
# outputs get two core_clk periods: a lane's last chain flop sits behind
# its own tree, and the delay cells that shift-mode hold puts on the way
# to the pin took the path to 989 ps.
set_max_delay 903.3 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 1806.6 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
