#!/bin/bash
# ============================================================================
# mutant_proof.sh : equivalence proof of the LMS sequencer mutant
# ============================================================================
# Usage: tb/mutant_proof.sh BUILD_DIR [bad]
# Proves xtc_lms equal, next state by next state, to a copy whose reading
# branch clears snapping_q. With "bad" the copy sets snapping_q instead, and
# the proof must fail.
set -euo pipefail

work=${1:?build folder}/mutant_proof
value="1'b0"
if [ "${2:-}" = bad ]; then
  value="1'b1"
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
branch="end else if (reading_q) begin"
test "$(grep -c "$branch" rtl/xtc_lms.sv)" -eq 1 || { echo "mutant_proof: reading branch not found once"; exit 1; }
sed -e "/$branch/a\\      snapping_q <= $value;" -e 's/^module xtc_lms$/module xtc_lms_mutant/' \
  rtl/xtc_lms.sv > "$work/xtc_lms_mutant.sv"
grep -q "^module xtc_lms_mutant$" "$work/xtc_lms_mutant.sv" || { echo "mutant_proof: module not renamed"; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cat > "$work/equiv.ys" <<EOF
read_slang rtl/xtc_pkg.sv rtl/xtc_lms.sv $work/xtc_lms_mutant.sv --top xtc_lms --top xtc_lms_mutant
proc
opt_clean
equiv_make xtc_lms xtc_lms_mutant equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep "are proven" "$work/equiv.log"
  echo "mutant_proof: EQUIVALENT"
else
  grep -E "are proven|unproven" "$work/equiv.log" | tail -2 || true
  echo "mutant_proof: NOT PROVED"
  exit 1
fi
