#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
# usage: stamp.sh STAMP FILE...
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

new=$(for f in "$@"; do
  if [ -f "$f" ]; then
    printf '%s  %s\n' "$(sha256sum < "$f" | cut -d' ' -f1)" "$f"
  else
    printf 'missing  %s\n' "$f"
  fi
done)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
printf '%s\n' "$new" > "$stamp"
