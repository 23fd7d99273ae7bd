#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : lane layout held to its floorplan and scan targets
# ============================================================================
"""Check a placed lane DEF and the flow's settings against the lane's plan.

Each finding is printed as FAIL and the script exits 1 if there is one.
"""

import argparse
import math
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 58.0
UTILIZATION_BAND = 2.0
X_GRID_UM = 0.432
Y_GRID_UM = 2.160
TOP_LAYER = 5
PIN_LAYERS = ("M3", "M5")
CHAINS = 8
CHAIN_SPREAD = 1.15
PLAIN_FLOPS = re.compile(r"u_(capture\.u_lane_reset_sync|lane_reset_core)\.u_stage[12]$")
FIRST_STAGE = re.compile(r"u_wgray_sync\.meta_q\[(\d+)\]")


# ============================================================================
# Readers
# ============================================================================
def read_lef(paths):
    """Cell sizes (um) and pin directions by cell name."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and special-net layers of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        found = re.search(r"- (\S+) (\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        status = place.group(1) if place else "UNPLACED"
        where = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        design["components"][unescape(name)] = (master, status, where)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        found = re.search(r"- (\S+) \+ NET", item)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        design["pins"][unescape(found.group(1))] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            special,
        )

    design["regions"] = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for found in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["regions"][found.group(1)] = tuple(int(value) / units for value in found.groups()[1:])
    design["groups"] = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";"):
            found = re.search(r"- (\S+)(.*?)\+ REGION (\S+)", item, re.S)
            if found:
                members = [unescape(name) for name in found.group(2).split()]
                design["groups"][found.group(1)] = (found.group(3), members)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in section.split(";\n"):
        found = re.search(r"- (\S+)", item)
        if not found:
            continue
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        design["nets"][unescape(found.group(1))] = members
    return design


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    return int(found.group(1)) if found else None


def kit_files(kind):
    command = ["tclsh", "flow/common/libs.tcl", kind]
    return subprocess.run(command, check=True, capture_output=True, text=True).stdout.split()


# ============================================================================
# Checks
# ============================================================================
class Findings:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def note(self, text):
        self.lines.append(text)
        print(text)

    def check(self, passed, text):
        line = ("pass " if passed else "FAIL ") + text
        self.lines.append(line)
        if not passed:
            print(line)
            self.failures += 1


def check_outline(design, sizes, findings):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    on_grid = (abs(width / X_GRID_UM - round(width / X_GRID_UM)) < 1e-6
               and abs(height / Y_GRID_UM - round(height / Y_GRID_UM)) < 1e-6)
    findings.check(on_grid, f"outline {width:.3f} x {height:.3f} um on the top's "
                            f"{X_GRID_UM} x {Y_GRID_UM} um grid")

    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + 0.270
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    area = 0.0
    outside = []
    unplaced = []
    for name, (master, status, where) in design["components"].items():
        if master not in sizes:
            findings.check(False, f"no LEF size for {master} of {name}")
            continue
        cell_width, cell_height = sizes[master]
        area += cell_width * cell_height
        if where is None:
            unplaced.append(name)
            continue
        x, y = where
        if (x < core_x0 - 1e-6 or y < core_y0 - 1e-6
                or x + cell_width > core_x1 + 1e-6 or y + cell_height > core_y1 + 1e-6):
            outside.append(name)

    utilization = 100.0 * area / core_area
    findings.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_BAND,
                   f"utilization {utilization:.2f}% (cells and taps over a core of {core_area:.1f} um2), "
                   f"target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_BAND:.0f}%")
    findings.check(not unplaced, f"{len(unplaced)} cells unplaced {unplaced[:5]}")
    findings.check(not outside, f"{len(outside)} cells in the keep-out between core and die edge "
                                f"{outside[:5]}")


def bus(pins, name):
    found = {}
    for pin in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            found[int(match.group(1))] = pin
    return [found[index] for index in sorted(found)]


def check_pins(design, pin_file, findings):
    pins = {name: value for name, value in design["pins"].items() if not value[2]}
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    def side(name):
        layer, where, _ = pins[name]
        x, y = where
        if abs(y - die_y1) < 1.0:
            return "north"
        if abs(y - die_y0) < 1.0:
            return "south"
        return "east" if abs(x - die_x1) < 1.0 else "west"

    # North: the DSP tile's order, layers alternating
    bundle = bus(pins, "soft_in") + bus(pins, "dec_in")
    half = len(bundle) // 2
    north = bundle[:half] + ["lane_clk"] + bundle[half:] + bus(pins, "det_out")
    findings.check(len(north) == 865, f"{len(north)} north pins, 865 planned")
    wrong_side = [name for name in north if side(name) != "north"]
    findings.check(not wrong_side, f"{len(wrong_side)} north pins on another edge {wrong_side[:5]}")
    xs = [pins[name][1][0] for name in north]
    findings.check(all(a < b for a, b in zip(xs, xs[1:])),
                   "north pins west to east in the DSP tile's order (soft, decisions, detector; "
                   "lane_clk at the centre of the inputs)")
    layers = [pins[name][0] for name in north]
    findings.check(all(layers[index] == PIN_LAYERS[index % 2] for index in range(len(layers))),
                   "north pins alternate between M3 and M5")

    # South: the pin file's groups, each within its span and in its order
    listed = set(north)
    with open(pin_file) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            start, end = float(words[0]), float(words[1])
            names = []
            for pattern in words[2:]:
                names += bus(pins, pattern[:-3]) if pattern.endswith("[*]") else [pattern]
            listed.update(names)
            missing = [name for name in names if name not in pins]
            findings.check(not missing and names, f"south group {words[2]}: all {len(names)} ports have pins")
            if missing or not names:
                continue
            width = die_x1 - die_x0
            inside = all(side(name) == "south"
                         and start * width - 0.5 <= pins[name][1][0] <= end * width + 0.5
                         for name in names)
            xs = [pins[name][1][0] for name in names]
            ordered = all(a < b for a, b in zip(xs, xs[1:]))
            findings.check(inside and ordered,
                           f"south group {words[2]}: on the south edge from {start:.3f} to "
                           f"{end:.3f} of the width, in order")

    stray = sorted(set(pins) - listed)
    findings.check(not stray, f"{len(stray)} pins outside the plan {stray[:5]}")
    high = [name for name, (layer, _, _) in pins.items()
            if layer not in PIN_LAYERS]
    findings.check(not high, f"{len(high)} signal pins off M3 and M5 {high[:5]}")


def check_regions(design, findings):
    """The port registers stand in their strips, over their own pins."""
    pins = design["pins"]
    components = design["components"]
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + 0.270
    names = list(components)
    plan = {
        "capture": ("north", bus(pins, "soft_in") + bus(pins, "dec_in"),
                    [name for name in names if re.match(r"u_capture\.cap_q\[", name)]),
        "detector": ("north", bus(pins, "det_out"),
                     [name for name in names if re.match(r"u_fir\.det_q\[", name)]),
        "aggressor": ("south", bus(pins, "xb_agg_in") + bus(pins, "xb_agg_valid_in"),
                      [name for name in names if re.match(r"u_fir\.agg_q\[", name)]),
        "decision": ("south", bus(pins, "xb_dec_out") + ["xb_valid_out"],
                     [name for name in names
                      if re.match(r"u_ebuf\.eb_q\[(\d+)\]", name)
                      and int(re.match(r"u_ebuf\.eb_q\[(\d+)\]", name).group(1)) >= 384]
                     + [name for name in names if name.startswith("u_ebuf.running")]),
    }
    for region, (edge, region_pins, flops) in plan.items():
        box = design["regions"].get(region)
        findings.check(box is not None, f"region {region} exists")
        if box is None:
            continue
        x0, y0, x1, y1 = box
        at_edge = abs((y1 - core_y1) if edge == "north" else (y0 - core_y0)) < 1e-3
        xs = [pins[name][1][0] for name in region_pins]
        over_pins = x0 <= min(xs) + 1e-3 and max(xs) <= x1 + 1e-3
        findings.check(at_edge and over_pins,
                       f"region {region} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um at the "
                       f"{edge} edge over its {len(region_pins)} pins")
        group = design["groups"].get(region, (None, []))
        missing = sorted(set(flops) - set(group[1]))
        findings.check(bool(flops) and not missing and group[0] == region,
                       f"region {region} holds all {len(flops)} of its flops {missing[:3]}")
        outside = []
        for name in flops:
            master, _, where = components[name]
            if where is None:
                outside.append(name)
                continue
            x, y = where
            if not (x0 - 1e-3 <= x and y0 - 1e-3 <= y and y < y1):
                outside.append(name)
        findings.check(not outside, f"region {region}: {len(outside)} flops placed outside {outside[:3]}")

    boxes = list(design["regions"].items())
    for index, (name, (ax0, ay0, ax1, ay1)) in enumerate(boxes):
        for other, (bx0, by0, bx1, by1) in boxes[index + 1:]:
            overlap = min(ax1, bx1) - max(ax0, bx0) > 1e-3 and min(ay1, by1) - max(ay0, by0) > 1e-3
            findings.check(not overlap, f"regions {name} and {other} do not overlap")


def check_layers(design, flow_dir, findings):
    supply = [name for name, (layer, _, special) in design["pins"].items() if special]
    supply_layers = {design["pins"][name][0] for name in supply}
    findings.check(supply_layers == {"M5"}, f"supply pins on {sorted(supply_layers)}, planned M5")
    top_special = max((layer_number(layer) or 0) for layer in design["special_layers"] | {"M1"})
    findings.check(top_special <= TOP_LAYER, f"supply grid up to M{top_special}, limit M{TOP_LAYER}")

    settings = ""
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as handle:
                settings += handle.read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", settings)
    findings.check(bool(ranges), "the flow sets the signal routing layers")
    for low, high in ranges:
        findings.check(layer_number(high) <= TOP_LAYER,
                       f"signal routing {low} to {high}, limit M{TOP_LAYER}")


def check_scan(design, directions, findings):
    components = design["components"]
    drivers = {}
    readers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = components[inst][0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))

    flops = {name for name, (master, _, _) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _, _) in components.items()
             if master.startswith("DFF") and name not in flops]
    bad_plain = [name for name in plain if not PLAIN_FLOPS.search(name)]
    findings.check(not bad_plain, f"{len(plain)} flops without scan, all reset synchronizer stages "
                                  f"{bad_plain[:5]}")

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in design["nets"][net] if member == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            master = components[driver[0]][0]
            source = "A1" if master.startswith("AO22") else ("CLK" if master.startswith("ICG") else "A")
            net = pin_net.get((driver[0], source))
        return None

    # The chains as stitched, through any buffers and inverters that repair
    # put into the QN nets since
    def source(net, from_port=False):
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in design["nets"][net] if member == "PIN"]
            if ports and not from_port:
                return ("port", ports[0])
            from_port = False
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            master = components[inst][0]
            if inst in flops and pin == "QN":
                return ("flop", inst)
            if not re.match(r"(BUF|INV|HB)", master):
                return None
            net = pin_net.get((inst, "A"))
        return None

    following = {}
    for flop in flops:
        following.setdefault(source(pin_net.get((flop, "SI"))), []).append(flop)

    chains = []
    seen = set()
    for index in range(CHAINS):
        chain = []
        step = ("port", f"scan_in[{index}]")
        while len(following.get(step, [])) == 1 and following[step][0] not in seen:
            flop = following[step][0]
            chain.append(flop)
            seen.add(flop)
            step = ("flop", flop)
        end = source(pin_net.get(("PIN", f"scan_out[{index}]")), from_port=True)
        findings.check(bool(chain) and end == ("flop", chain[-1]) and step not in following,
                       f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        chains.append(chain)

    findings.check(len(seen) == len(flops),
                   f"{len(seen)} of {len(flops)} scan flops on a chain")
    lengths = [len(chain) for chain in chains]
    limit = math.ceil(CHAIN_SPREAD * len(flops) / CHAINS)
    findings.check(max(lengths) <= limit,
                   f"longest chain {max(lengths)} flops, at most {limit} "
                   f"({CHAIN_SPREAD:.2f} x the mean)")

    for index, chain in enumerate(chains):
        domains = {domain(flop) for flop in chain}
        findings.check(len(domains) == 1 and None not in domains,
                       f"chain {index} on one clock: {sorted(str(name) for name in domains)}")
        if chain:
            findings.check(not FIRST_STAGE.search(chain[-1]),
                           f"chain {index} ends on {chain[-1]}, no synchronizer first stage")
        for position, flop in enumerate(chain):
            stage = FIRST_STAGE.search(flop)
            if stage:
                following = chain[position + 1] if position + 1 < len(chain) else ""
                findings.check(f"u_wgray_sync.q[{stage.group(1)}]" in following,
                               f"{flop} is followed by its own second stage")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the lane")
    parser.add_argument("--flow", required=True, help="folder of the lane's flow scripts")
    parser.add_argument("--report", help="file for the findings")
    args = parser.parse_args()

    sizes, directions = read_lef(kit_files("LEF"))
    design = read_def(args.def_file)
    findings = Findings()
    findings.note(f"floorplan check of {args.def_file}")

    check_outline(design, sizes, findings)
    check_pins(design, os.path.join(args.flow, "xtc_lane.south.pins"), findings)
    check_regions(design, findings)
    check_layers(design, args.flow, findings)
    check_scan(design, directions, findings)

    findings.note(f"floorplan check: {len(findings.lines) - 1 - findings.failures} passed, "
                  f"{findings.failures} failed")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(findings.lines) + "\n")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
