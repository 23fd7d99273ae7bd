#!/bin/bash
# ============================================================================
# mutant_proofs.sh : equivalence proofs of the top's mutants 7, 8 and 94
# ============================================================================
# Usage: tb/mutant_proofs.sh BUILD_DIR 7|8|94 [bad]
# With "bad" each proof runs on an input that it must reject: mutant 7 with
# the stuck bit moved to the sign bit that the LMS reads, mutant 8 with a
# lane reset of 4 edges, mutant 94 with FREEZE held for 2 cycles.
set -euo pipefail

build=${1:?build folder}
mutant=${2:?mutant number}
bad=${3:-}
work=$build/mutant_proofs/$mutant
if [ -n "$bad" ]; then
  work=$work-bad
fi
rm -rf "$work"
mkdir -p "$work"

top_rtl=$(make --no-print-directory -f rtl/sources.mk -f - rtl-list <<'EOF'
rtl-list:
	@echo $(TOP_RTL)
EOF
)

# Runs a proof with its output to a log, and names the result
verdict() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1; then
    echo "mutant_proofs $mutant: EQUIVALENT"
  else
    echo "mutant_proofs $mutant: NOT PROVED"
    exit 1
  fi
}

# Replace one whole line of a source, which must occur exactly once
mutate() {
  local file=$1 old=$2 new=$3 out=$4
  test "$(grep -cxF -- "$old" "$file")" -eq 1 || { echo "mutant_proofs: line not found once in $file: $old"; exit 1; }
  OLD=$old NEW=$new awk '$0 == ENVIRON["OLD"] { print ENVIRON["NEW"]; next } { print }' "$file" > "$out"
}

case $mutant in

# ----------------------------------------------------------------------------
# 7: bit 0 of lane 3's first_dec_q stuck at 1, whole top at its ports
# ----------------------------------------------------------------------------
7)
  bit=0
  if [ -n "$bad" ]; then
    bit=1
  fi
  line="      align_high_q[1][lane]  <= first_dec_q[lane][DEC_W-1:64];"
  mutate rtl/xtc_snap.sv "$line" "$line
      if (lane == 3) first_dec_q[lane][$bit] <= 1'b1;" "$work/xtc_snap.sv"
  gate_rtl=$(echo "$top_rtl" | sed "s#rtl/xtc_snap.sv#$work/xtc_snap.sv#")

  # Unread bits of every register and SRAM column are removed from both
  # copies before the match, so only logic that reaches a port is compared.
  cat > "$work/prepare.ys" <<EOF
hierarchy -top xtc_top
proc
flatten
opt_clean
memory
opt -fast -keepdc
simplemap t:\$dff* t:\$sdff*
opt_clean
tee -q splitcells
opt_clean
tee -q splitcells
opt_clean
tee -q splitcells
opt_clean
EOF

  cat > "$work/equiv.ys" <<EOF
read_slang $gate_rtl tb/models/fakeram7_128x64.sv tb/proof/cell_boxes.sv --top xtc_top
script $work/prepare.ys
rename xtc_top gate
design -stash gate
read_slang $top_rtl tb/models/fakeram7_128x64.sv tb/proof/cell_boxes.sv --top xtc_top
script $work/prepare.ys
rename xtc_top gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct -icells
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $work/status.txt equiv_status -assert
EOF
  verdict "$work/yosys.out" yosys -q -l "$work/equiv.log" "$work/equiv.ys"
  grep -E "are proven|successfully" "$work/status.txt"
  ;;

# ----------------------------------------------------------------------------
# 8: first stage of the core-side lane reset never cleared, lane read side
# ----------------------------------------------------------------------------
8)
  edges=16
  if [ -n "$bad" ]; then
    edges=4
  fi
  mutate rtl/xtc_reset_sync.sv "module xtc_reset_sync (" "module xtc_reset_sync_mutant (" "$work/step.sv"
  mutate "$work/step.sv" "    .RESETN (clear_n)," "    .RESETN (1'b1)," "$work/xtc_reset_sync_mutant.sv"
  mutate rtl/xtc_lane.sv "module xtc_lane" "module xtc_lane_mutant" "$work/step.sv"
  mutate "$work/step.sv" "  xtc_reset_sync u_lane_reset_core (" "  xtc_reset_sync_mutant u_lane_reset_core (" "$work/xtc_lane_mutant.sv"
  rm "$work/step.sv"

  lane_rtl=$(echo "$top_rtl" | sed 's#rtl/xtc_sram_128x64.sv.*##')
  sources="$lane_rtl $work/xtc_reset_sync_mutant.sv $work/xtc_lane_mutant.sv tb/proof/cell_boxes.sv tb/proof/lane_reset_miter.sv"
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_slang -G MIN_EDGES=$edges $(for file in $sources; do basename "$file"; done | tr '\n' ' ') --top lane_reset_miter"
    echo "read_verilog -sv -overwrite xtc_tb_cells.sv"
    echo "prep -top lane_reset_miter"
    echo "flatten"
    echo "formalff -clk2ff w:step %co:+[CLK] t:\$dff %i"
    echo
    echo "[files]"
    for file in $sources tb/xtc_tb_cells.sv; do
      realpath "$file"
    done
  } > "$work/lane_reset.sby"
  verdict "$work/sby.log" sby -f -d "$work/run" "$work/lane_reset.sby"
  grep -E "summary: engine_0|DONE" "$work/sby.log" | sed 's/^.*\] //'
  ;;

# ----------------------------------------------------------------------------
# 94: write_lag_q kept through core reset and FREEZE, LMS at the SRAM pins
# ----------------------------------------------------------------------------
94)
  hold=3
  if [ -n "$bad" ]; then
    hold=2
  fi
  mutate rtl/xtc_lms.sv "module xtc_lms" "module xtc_lms_mutant" "$work/step.sv"
  mutate "$work/step.sv" "      write_lag_q         <= '0;" "      write_lag_q         <= {write_lag_q[WORD_LAG-3:0], sram_write[0]};" "$work/xtc_lms_mutant.sv"
  rm "$work/step.sv"
  sed 's/^module lms_check$/module lms_check_gold/' tb/proof/lms_check.sv > "$work/lms_check_gold.sv"
  sed -e 's/^module lms_check$/module lms_check_gate/' -e 's/^  xtc_lms u_lms ($/  xtc_lms_mutant u_lms (/' tb/proof/lms_check.sv > "$work/lms_check_gate.sv"
  grep -q "xtc_lms_mutant u_lms" "$work/lms_check_gate.sv" || { echo "mutant_proofs: LMS instance not found"; exit 1; }

  # The mutated registers and the word 1 address register are left unmatched
  printf '%s\n' u_lms.write_lag_q u_lms.sram_address sram_address > "$work/blacklist.txt"

  cat > "$work/equiv.ys" <<EOF
read_slang -G HOLD_MIN=$hold rtl/xtc_pkg.sv $work/xtc_lms_mutant.sv $work/lms_check_gate.sv --top lms_check_gate
hierarchy -top lms_check_gate
proc
flatten
opt_clean
design -stash gate
read_slang -G HOLD_MIN=$hold rtl/xtc_pkg.sv rtl/xtc_lms.sv $work/lms_check_gold.sv --top lms_check_gold
hierarchy -top lms_check_gold
proc
flatten
opt_clean
design -copy-from gate -as lms_check_gate lms_check_gate
equiv_make -blacklist $work/blacklist.txt lms_check_gold lms_check_gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4 -set-assumes
equiv_induct -seq 4 -set-assumes
tee -o $work/status.txt equiv_status -assert
EOF
  verdict "$work/yosys.out" yosys -q -l "$work/equiv.log" "$work/equiv.ys"
  grep -E "Proving induction step|induction step holds" "$work/equiv.log" | tail -2
  grep -E "are proven|successfully" "$work/status.txt"
  ;;

*)
  echo "mutant_proofs: no proof for mutant $mutant"
  exit 1
  ;;
esac
