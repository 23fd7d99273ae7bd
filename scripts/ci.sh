#!/usr/bin/env bash
# ============================================================================
# ci.sh : run the continuous integration steps and count them
# ============================================================================
# usage: ci.sh STEP_NAME=MAKE_TARGET ...
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
  name=${step%%=*}
  target=${step#*=}
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$name.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-5s %-24s %5d s\n' "$status" "$name" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
