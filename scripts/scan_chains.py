#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================
"""Trace every chain of a stitched netlist from scan_in[i] to scan_out[i].

Prints `name value` lines and, with --plusargs, writes the chain lengths and
inversions for the shift simulation. Exits 1 if a chain breaks, forks, ends
elsewhere or leaves a scan flop out.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}

# Cells on the chain besides the scan flops: buffers pass the bit, inverters
# flip it. Anything else between two flops is a fault.
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# ============================================================================
# Netlist reader
# ============================================================================
def read_netlist(path):
    """Instances (name -> cell, pins) and the loads of each net."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    instances, aliases = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise SystemExit(f"scan_chains: unread statement in {path}: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instances[plain(name)] = (cell, pins)

    def net_of(net):
        while net in aliases:
            net = aliases[net]
        return net

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = net_of(net)
            pins[pin] = net
            loads.setdefault(net, []).append((name, pin))
    return instances, loads, net_of


# ============================================================================
# Chain walk
# ============================================================================
def trace(index, instances, loads, net_of):
    """Flops in order and the inverters passed, from scan_in[index] to scan_out[index]."""
    start, end = net_of(f"scan_in[{index}]"), net_of(f"scan_out[{index}]")
    flops, inverters, net, seen = [], 0, start, set()
    while True:
        if net == end:
            return flops, inverters
        if net in seen:
            raise ValueError(f"chain {index} loops at net {net}")
        seen.add(net)
        found = []
        frontier = [(net, 0)]
        while frontier:
            current, flips = frontier.pop()
            if current == end and current != net:
                found.append(("end", None, flips))
                continue
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, flips))
                elif pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                    output = instances[name][1].get("Y")
                    if output:
                        frontier.append((output, flips + bool(INVERTERS.match(cell))))
        if len(found) != 1:
            where = ", ".join(item[1] or "scan_out" for item in found) or "nothing"
            raise ValueError(f"chain {index} after {flops[-1] if flops else 'scan_in'} reaches {where}")
        kind, name, flips = found[0]
        inverters += flips
        if kind == "end":
            return flops, inverters
        flops.append(name)
        net = instances[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="file for the simulation's chain plusargs")
    args = parser.parse_args()

    instances, loads, net_of = read_netlist(args.netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}

    failures, on_chains, words = [], set(), []
    for index in range(args.chains):
        try:
            flops, inverters = trace(index, instances, loads, net_of)
        except ValueError as error:
            failures.append(str(error))
            continue
        on_chains.update(flops)
        # SDFH has QN only, so the bit flips once in every flop
        flips = (len(flops) + inverters) % 2
        print(f"chain{index}_flops {len(flops)}")
        print(f"chain{index}_inverted {flips}")
        words += [f"+chain{index}_length={len(flops)}", f"+chain{index}_inverted={flips}"]

    print(f"scan_flops {len(scan_flops)}")
    print(f"scan_flops_on_chains {len(on_chains)}")
    left = sorted(scan_flops - on_chains)
    if left and not failures:
        failures.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(words) + "\n")
    print("scan_chains PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
