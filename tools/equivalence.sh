#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck proof of a netlist against the RTL
# ============================================================================
# usage: equivalence.sh DIR TOP NETLIST STAGES 'REMOVED PORTS' 'CLOCKS' 'CONSTANTS' SOURCES...
#   DIR        folder of the proof, emptied first
#   STAGES     synthesis stages (gatesyn -stages) that guide the search
#   REMOVED    outputs taken off the reference, as the netlist lacks them
#   CONSTANTS  inputs held, as NAME=VALUE
# EQ_LIBS (Liberty files), THREADS and EQ_WALL_S come from the environment.
set -euo pipefail

dir=$1 top=$2 netlist=$3 stages=$4 removed=$5 clocks=$6 constants=$7
shift 7

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$dir"
mkdir -p "$dir/in"
dir=$(readlink -f "$dir")

lib_args=() remove_args=()
for lib in $EQ_LIBS; do lib_args+=(--lib "$lib"); done
for port in $removed; do remove_args+=(--remove-port "$port"); done

gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
    --findings "$dir/in/ref.found" -o "$dir/in/ref.v" "$@" > "$dir/ref.log" 2>&1 \
    || { tail -20 "$dir/ref.log"; exit 1; }
cp "$netlist" "$dir/in/netlist.v"
cp -r "$stages" "$dir/in/stages"

quote() { local out=() item; for item in "$@"; do out+=("'$item'"); done; local IFS=,; echo "${out[*]}"; }
constant_map=$(for pair in $constants; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote $EQ_LIBS)|" \
    -e "s|@CLOCKS@|$(quote $clocks)|" \
    -e "s|@CONSTANTS@|${constant_map%, }|" \
    -e "s|@WALL@|${EQ_WALL_S:-1200}|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    tools/eqcheck_job.yml > "$dir/job.yml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal
cd "$dir"
status=0
eqcheck --config job.yml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|Found difference|diagnosis" eqcheck.log || tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: $top not proved equal to its RTL (eqcheck exit $status)"
    exit 1
fi
