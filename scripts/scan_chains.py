#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================
"""Trace every chain of a stitched netlist from scan_in[i] to scan_out[i].

Prints `name value` lines and, with --plusargs, writes the chain lengths and
inversions for the shift simulation. With --lane, a chain of the top passes
through each hardened lane instance from its scan_in[k] to its scan_out[k],
with the length and inversion of the lane netlist's own chain k. Exits 1 if a
chain breaks, forks, ends elsewhere or leaves a scan flop or lane chain out.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
MODULE = re.compile(r"^\s*module\s+(\S+)")
BUS = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)\s*$")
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
def bits_of(connection, width):
    """Nets of a bus connection, index 0 first."""
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        nets = [plain(net) for net in connection[1:-1].split(",")]
    else:
        nets = [f"{plain(connection)}[{bit}]" for bit in range(width - 1, -1, -1)]
    if len(nets) != width:
        return None
    return nets[::-1]


def read_netlist(path, blocks=None):
    """Module name, bus ports, instances (name -> cell, pins) and net loads.

    Bus pins of an instance of a cell in blocks (cell -> {port: width}) are
    split into one pin a bit, named port[bit].
    """
    blocks = blocks or {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    module, buses, instances, aliases = None, {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split()[0] in KEYWORDS:
            found = MODULE.match(statement)
            if found and module is None:
                module = plain(found.group(1))
            found = BUS.match(statement)
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                buses[plain(found.group(3))] = abs(high - low) + 1
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise SystemExit(f"scan_chains: unread statement in {path}: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            width = blocks.get(cell, {}).get(pin)
            if width is None:
                pins[pin] = plain(net)
                continue
            nets = bits_of(net, width)
            if nets is None:
                raise SystemExit(f"scan_chains: {name}.{pin} in {path} is not {width} bits wide")
            for bit, bit_net in enumerate(nets):
                pins[f"{pin}[{bit}]"] = bit_net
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
    return module, buses, instances, loads, net_of


# ============================================================================
# Chain walk
# ============================================================================
def trace(index, instances, loads, net_of, lane=None):
    """Flops in order, inverters passed and lane chains entered, from
    scan_in[index] to scan_out[index].

    lane is (cell, chains) with chains[k] = (length, inverted) of the lane's
    own chain k.
    """
    start, end = net_of(f"scan_in[{index}]"), net_of(f"scan_out[{index}]")
    lane_cell, lane_chains = lane or (None, [])
    lane_pin = re.compile(r"^scan_in\[(\d+)\]$")
    flops, segments, inverters, net, seen = [], [], 0, start, set()
    last = "scan_in"
    while True:
        if net == end:
            return flops, segments, inverters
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
                elif cell == lane_cell and lane_pin.match(pin):
                    found.append(("lane", (name, int(lane_pin.match(pin).group(1))), flips))
                elif pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                    output = instances[name][1].get("Y")
                    if output:
                        frontier.append((output, flips + bool(INVERTERS.match(cell))))
        if len(found) != 1:
            where = ", ".join(describe(item) for item in found) or "nothing"
            raise ValueError(f"chain {index} after {last} reaches {where}")
        kind, name, flips = found[0]
        inverters += flips
        if kind == "end":
            return flops, segments, inverters
        if kind == "flop":
            flops.append(name)
            last = name
            net = instances[name][1].get("QN")
            if net is None:
                raise ValueError(f"chain {index}: {name} has no QN connection")
            continue
        instance, chain = name
        if chain >= len(lane_chains):
            raise ValueError(f"chain {index} enters {instance} at scan_in[{chain}], which has no chain")
        segments.append(name)
        last = f"{instance} chain {chain}"
        net = instances[instance][1].get(f"scan_out[{chain}]")
        if net is None:
            raise ValueError(f"chain {index}: {instance} has no scan_out[{chain}] connection")


def describe(item):
    kind, name, _ = item
    if kind == "end":
        return "scan_out"
    if kind == "lane":
        return f"{name[0]} chain {name[1]}"
    return name


# ============================================================================
# Chains of one level
# ============================================================================
def trace_level(path, chains, prefix="", lane=None):
    """Length and inversion of each chain, figure lines and failures."""
    blocks = {}
    if lane:
        blocks[lane[0]] = {"scan_in": len(lane[1]), "scan_out": len(lane[1])}
    _, _, instances, loads, net_of = read_netlist(path, blocks)
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}

    results, failures, on_chains, entered = [], [], set(), []
    for index in range(chains):
        try:
            flops, segments, inverters = trace(index, instances, loads, net_of, lane)
        except ValueError as error:
            failures.append(str(error))
            results.append(None)
            continue
        on_chains.update(flops)
        entered += segments
        lane_flops = sum(lane[1][chain][0] for _, chain in segments)
        lane_flips = sum(lane[1][chain][1] for _, chain in segments)
        # SDFH has QN only, so the bit flips once in every flop
        length = len(flops) + lane_flops
        flips = (len(flops) + inverters + lane_flips) % 2
        results.append((length, flips))
        print(f"{prefix}chain{index}_flops {length}")
        print(f"{prefix}chain{index}_inverted {flips}")
        if lane:
            print(f"{prefix}chain{index}_own_flops {len(flops)}")
            print(f"{prefix}chain{index}_lane_chains {len(segments)}")
            for name, chain in segments:
                print(f"{prefix}chain{index}_through {name}.chain{chain}")

    print(f"{prefix}scan_flops {len(scan_flops)}")
    print(f"{prefix}scan_flops_on_chains {len(on_chains)}")
    left = sorted(scan_flops - on_chains)
    if left and not failures:
        failures.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")

    if lane:
        expected = {(name, chain) for name, (cell, _) in instances.items() if cell == lane[0]
                    for chain in range(len(lane[1]))}
        twice = sorted({segment for segment in entered if entered.count(segment) > 1})
        print(f"{prefix}lane_chains {len(expected)}")
        print(f"{prefix}lane_chains_on_chains {len(set(entered))}")
        if not expected:
            failures.append(f"no instance of {lane[0]}")
        if twice:
            failures.append(f"{twice[0][0]} chain {twice[0][1]} is on more than one chain")
        missing = sorted(expected - set(entered))
        if missing and not failures:
            failures.append(f"{len(missing)} lane chains are on no chain, such as "
                            f"{missing[0][0]} chain {missing[0][1]}")
    return results, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lane", help="netlist of the hardened lane that the top instantiates")
    parser.add_argument("--lane-chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the simulation's chain plusargs")
    args = parser.parse_args()

    # Lane chains first
    lane, failures = None, []
    if args.lane:
        lane_cell = read_netlist(args.lane)[0]
        lane_results, failures = trace_level(args.lane, args.lane_chains, "lane_")
        if not failures:
            lane = (lane_cell, lane_results)

    # Chains of the netlist given
    results = []
    if not failures:
        results, failures = trace_level(args.netlist, args.chains, lane=lane)

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    if args.plusargs:
        words = []
        for index, (length, flips) in enumerate(results):
            words += [f"+chain{index}_length={length}", f"+chain{index}_inverted={flips}"]
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(words) + "\n")
    print("scan_chains PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
