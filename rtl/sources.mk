# ============================================================================
# sources.mk : RTL file lists
# ============================================================================
WRAPPER_RTL := rtl/xtc_pkg.sv \
               rtl/xtc_clock_gate.sv \
               rtl/xtc_clock_mux.sv \
               rtl/xtc_sync.sv \
               rtl/xtc_reset_sync.sv

LANE_RTL    := $(WRAPPER_RTL) \
               rtl/xtc_lane_capture.sv \
               rtl/xtc_lane_ebuf.sv \
               rtl/xtc_lane_fir.sv \
               rtl/xtc_lane_slicer.sv \
               rtl/xtc_lane.sv

TOP_RTL     := $(LANE_RTL) \
               rtl/xtc_sram_128x64.sv \
               rtl/xtc_xbar.sv \
               rtl/xtc_snap.sv \
               rtl/xtc_lms.sv \
               rtl/xtc_csr.sv \
               rtl/xtc_top.sv

# own model of the kit's SRAM macro, for simulation only
SRAM_MODEL  := tb/models/fakeram7_128x64.sv
