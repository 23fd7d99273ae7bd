# ============================================================================
# xtc_lane.func.sdc : lane constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the lane clock mux passes lane_clk, the scan flops take D,
# the entry clock gates follow their enables and the reset synchronizers work.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside shift mode the tester holds scan_clk and the chains' inputs low
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 903.3 -waveform {0 451.65} [get_ports core_clk]
create_clock -name lane_clk -period 903.3 -waveform {0 451.65} [get_ports lane_clk]

source constraints/xtc_lane.common.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# lane_clk interface
# ============================================================================
# Lane bundle, north edge. The specification puts the data change 80 to 380 ps
# after the forwarded clock's rising edge at the top's pins. Between those pins
# and the lane's, data and clock pass the same kind of top-level port buffer
# and the same north-channel wire, so both are delayed alike. The difference
# is taken as 10 ps either way (buffer load and wire length over the 86 um
# bundle), which gives 70 to 390 ps after lane_clk at the lane's own pin.
# The bundle counts from that pin, not from the tree, as a forwarded clock
# must, and is captured on the next rising edge.
set bundle [get_ports {soft_in[*] dec_in[*]}]
set_input_delay -clock lane_clk -max 390 $bundle
set_input_delay -clock lane_clk -min 70  $bundle

# ============================================================================
# core_clk interface
# ============================================================================
set core_arrival [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Detector outputs, north edge
# ----------------------------------------------------------------------------
# 360 ps at the top's pins plus 40 ps for the north-channel wire and the
# top's port buffer at SS.
set detector [get_ports {det_out[*]}]
set_output_delay {*}$core_arrival -max 400 $detector
set_output_delay {*}$core_arrival -min 0   $detector

# ----------------------------------------------------------------------------
# Crossbar ports, south edge
# ----------------------------------------------------------------------------
# The hop from one lane's eb_q to another lane's agg_q is one cycle and spans
# up to the whole lane row, so the lane keeps only what a port buffer needs:
# 126 ps from the clock for eb_q's clock-to-output and the output buffer, and
# 96 ps for the input buffer and agg_q's setup. The rest is the crossbar's.
set crossbar_out [get_ports {xb_dec_out[*] xb_valid_out}]
set_output_delay {*}$core_arrival -max 750 $crossbar_out
set_output_delay {*}$core_arrival -min 0   $crossbar_out

set crossbar_in [get_ports {xb_agg_in[*] xb_agg_valid_in[*]}]
set_input_delay {*}$core_arrival -max 780 $crossbar_in
set_input_delay {*}$core_arrival -min 30  $crossbar_in

# ----------------------------------------------------------------------------
# Control and status ports, south edge
# ----------------------------------------------------------------------------
# The coefficient and level registers of the top stand in the south strip
# directly below the lane, and the lane turns coef_in into its products in
# the same cycle, so the top keeps 300 ps (clock-to-output, 30 um of wire and
# a buffer). Trim and the core reset come from the centre of the strip and
# get half the cycle on each side.
set coefficients [get_ports {coef_in[*] level_in[*]}]
set_input_delay {*}$core_arrival -max 300 $coefficients
set_input_delay {*}$core_arrival -min 30  $coefficients

set control_in [get_ports {core_rst_n ebuf_trim_in}]
set_input_delay {*}$core_arrival -max 450 $control_in
set_input_delay {*}$core_arrival -min 30  $control_in

set status_out [get_ports {err_out[*] ebuf_status_out[*]}]
set_output_delay {*}$core_arrival -max 450 $status_out
set_output_delay {*}$core_arrival -min 0   $status_out

# ============================================================================
# Crossings between lane_clk and core_clk
# ============================================================================
# Entry data into the read register. The start rule and the slip window read
# an entry only after its write has passed the two-register pointer
# synchronizer, at least one core_clk period after the write. The bound is
# that period less 100 ps for the difference between the two clock trees'
# insertion in the lane, which -ignore_clock_latency leaves out.
set entries   [get_cells {u_ebuf.g_entry*entry_q*}]
set read_regs [get_cells {u_ebuf.eb_q*}]
set_max_delay 800 -ignore_clock_latency -from $entries -to $read_regs
set_false_path -hold -from $entries -to $read_regs

# Gray write pointer into its synchronizer. Half a period keeps the skew among
# the three bits well under one lane_clk cycle, so the synchronizer never sees
# more than one bit change at a time.
set pointer    [get_cells {u_ebuf.wgray*}]
set sync_first [get_cells {u_ebuf.u_wgray_sync.meta_q*}]
set_max_delay 450 -ignore_clock_latency -from $pointer -to $sync_first
set_false_path -hold -from $pointer -to $sync_first

# ============================================================================
# Asynchronous and static inputs
# ============================================================================
# lane_rst_n is asynchronous and meets the two reset synchronizers (lane_clk
# and core_clk) first. The top bounds its side to half a core_clk period, and
# the lane keeps the other half. No clock launches it, so it has no hold check.
set lane_reset [get_ports lane_rst_n]
set_max_delay 450 -ignore_clock_latency -from $lane_reset
set_false_path -hold -from $lane_reset

# The chains shift only in shift mode, and here the tester ignores scan_out.
# It is bounded like an asynchronous pin, with no hold check, to keep the
# wire from the last flop of each chain short.
set_max_delay 903.3 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
