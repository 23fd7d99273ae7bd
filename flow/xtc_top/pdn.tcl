# ============================================================================
# pdn.tcl : top supply mesh from the rails to M9
# ============================================================================
# Sourced by floorplan.tcl after the macros and taps are placed.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core mesh
# ----------------------------------------------------------------------------
# The rails join M5 straps in the rows. M6 runs over the lanes and reaches
# their M5 supply pins, and M7 to M9 carry the current along the long die to
# the M9 pins, where the supply enters.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.80 -offset 1.500
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.60 -offset 3.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.60 -offset 6.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 43.20 -offset 10.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of
# the kit, so the cuts are set apart by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
define_pdn_grid -name lanes -macro -cells $lane_cell -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply bars run on M4 under the core's M5 straps
define_pdn_grid -name srams -macro -cells $sram_cell -voltage_domains CORE -halo {1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
