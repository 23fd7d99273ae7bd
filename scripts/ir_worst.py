# ============================================================================
# ir_worst.py : worst static drop of each rail from voltage files
# ============================================================================
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--volts", type=float, default=0.7)
args = parser.parse_args()

for net in ("VDD", "VSS"):
    try:
        with open(f"{args.folder}/{net}.voltage.csv") as file:
            rows = list(csv.reader(file))[1:]
    except OSError as error:
        sys.exit(f"ir_worst: {error}")
    if not rows:
        sys.exit(f"ir_worst: no nodes in the {net} voltage file")

    def drop(row):
        volts = float(row[5])
        return args.volts - volts if net == "VDD" else volts

    rows.sort(key=drop, reverse=True)
    groups = {
        "repeaters": [r for r in rows if r[0].startswith("xbar_trunk")],
        "srams": [r for r in rows if "sram" in r[0]],
        "lanes": [r for r in rows if r[0].startswith("u_lane")],
    }
    worst = rows[0]
    line = f"{net} worst {drop(worst) / args.volts * 100:.2f}% at {worst[0]} ({float(worst[3]):.1f}, {float(worst[4]):.1f})"
    for name, members in groups.items():
        if members:
            line += f", {name} {drop(members[0]) / args.volts * 100:.2f}%"
    print(line)
