# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck
