#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================
"""The lane's drop adds to the top's, since the lane is fed through the top's
grid. Each level's sign-off report gives the worst drop of every supply net
(items drop/NET of the check ir) and the worst of them (figure ir_drop_pct).
A report without that figure, or a rail missing at one level, is a failure.
"""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
DROP_ITEM = re.compile(r"^drop/(\S+)$")
LEADING_NUMBER = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def level_drops(path):
    """Worst drop in percent of the supply, by rail, and the level's figure."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct (the check ir did not run or did not finish)")

    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        rail = DROP_ITEM.match(item.get("name", ""))
        if not rail:
            continue
        value = LEADING_NUMBER.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unread item {item.get('name')}: {item.get('text')!r}")
        rails[rail.group(1)] = float(value.group(1))
    if not rails:
        raise ValueError(f"{path} gives ir_drop_pct but no drop of any rail")
    if abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: worst rail {max(rails.values()):g}% differs from ir_drop_pct {figure:g}%")
    return rails, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    levels, failures = {}, []
    for level, path in (("lane", args.lane), ("top", args.top)):
        try:
            levels[level] = level_drops(path)
        except ValueError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("ir_sum FAIL")
        return 1

    for level, (rails, figure) in levels.items():
        print(f"{level}_ir_drop_pct {figure:.4g}")
        for rail, drop in sorted(rails.items()):
            print(f"{level}_ir_drop_{rail}_pct {drop:.4g}")

    misses = []
    worst = 0.0
    for rail in sorted(set(levels["lane"][0]) | set(levels["top"][0])):
        missing = [level for level in levels if rail not in levels[level][0]]
        if missing:
            misses.append(f"rail {rail} has no drop at the {' and '.join(missing)} level")
            continue
        total = levels["lane"][0][rail] + levels["top"][0][rail]
        worst = max(worst, total)
        print(f"ir_drop_{rail}_sum_pct {total:.4g}")
        if total > LIMIT_PCT:
            misses.append(f"ir_drop_{rail}_sum_pct {total:.4g} (at most {LIMIT_PCT:g})")
    print(f"ir_drop_sum_pct {worst:.4g}")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"ir_sum {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
