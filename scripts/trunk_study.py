#!/usr/bin/env python3
# ============================================================================
# trunk_study.py : repeater sizing for one crossbar trunk
# ============================================================================
"""Builds the hop from lane 0 to lane 7 as a netlist and its parasitics,
times it at SS in three coupling cases, measures repeater power at TT and
writes build/trunk_study/table.txt. With --patterns it times one span
instead for the M6 neighbour patterns, with the capacitance that the kit's
extraction rules give each, and writes build/trunk_study/patterns.txt.
Run from the project root.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

OUT = "build/trunk_study"
RC_SCRIPT = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/setRC.tcl")
RC_RULES = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/rcx_patterns.rules")

CELLS = ["BUFx4f", "BUFx6f", "BUFx8", "BUFx10", "BUFx12f"]
FLAVOURS = ["L", "SL"]
LAUNCH = "BUFx6f_ASAP7_75t_L"
# AO221x2 has no A3, so its AND group A1/A2 stands in
SELECT = [("AO332x1_ASAP7_75t_L", "s332", ("A2", "A3")), ("AO221x2_ASAP7_75t_L", "s221", ("A1", "A2"))]

# Geometry in um
LANE = 85.968
CHANNEL = 10.368
SPAN = LANE + CHANNEL
LAUNCH_M7 = 40.0
LAUNCH_M6 = 43.0
TAPS = [45.0, 85.0]
BANK_M2 = 0.5
SEGMENT = 5.0

# Repeater channels of the hop; the last net ends at the lane 7 tap
PLANS = {"every": [1, 2, 3, 4, 5, 6, 7], "second": [1, 3, 5, 7]}
TOTAL_COUNT = {"every": 5432, "second": 776 * 4}

# Two thirds of the wire capacitance is to the neighbours
COUPLED = 2.0 / 3.0
CASES = {
    "quiet": 1.0,
    "opposite": (1.0 - COUPLED) + 2.0 * COUPLED,
    "same": 1.0 - COUPLED,
}

DELAY_LIMIT = 330.0
SLEW_LIMIT = 150.0

PERIOD_TT = 1000.0 / 1.107
ACTIVITY = 0.5
VDD_TT = 0.7
R08_POWER_MW = 39.8
R08_COUNT = 5271


# ----------------------------------------------------------------------------
# Kit RC
# ----------------------------------------------------------------------------
def read_rc():
    """Layer R (kohm/um), C (fF/um) and via R (kohm) from the kit's script."""
    layers, vias = {}, {}
    layer_line = re.compile(r"-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    via_line = re.compile(r"-via\s+(V\d)\s+-resistance\s+(\S+)")
    with open(RC_SCRIPT) as handle:
        for line in handle:
            if match := layer_line.search(line):
                layers[match[1]] = (float(match[2]), float(match[3]))
            elif match := via_line.search(line):
                vias[match[1]] = float(match[2])
    for name in ("M2", "M6", "M7"):
        if name not in layers:
            sys.exit(f"trunk_study: {name} missing from {RC_SCRIPT}")
    return layers, vias


def stack(vias, low, high):
    """Resistance of the via stack from metal low up to metal high."""
    return sum(vias[f"V{level}"] for level in range(low, high))


# ----------------------------------------------------------------------------
# Net topology
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = driver
        self.loads = []
        self.resistors = []
        self.wires = []
        self.count = 0

    def node(self):
        self.count += 1
        return f"{self.name}:{self.count}"

    def via(self, start, resistance, end=None):
        end = end or self.node()
        self.resistors.append((start, end, resistance))
        return end

    def wire(self, start, layer, length, end=None):
        end = end or self.node()
        self.wires.append((start, end, layer, length))
        return end


def add_tap(net, vias, branch, tap_length, lane):
    bottom = net.wire(net.via(branch, vias["V6"]), "M7", tap_length)
    bank = net.via(bottom, stack(vias, 1, 7))
    for _, prefix, pins in SELECT:
        for pin in pins:
            net.wire(bank, "M2", BANK_M2, f"{prefix}_{lane}:{pin}")
            net.loads.append(f"{prefix}_{lane}:{pin}")


def build_nets(plan, tap_length, layers, vias):
    channels = PLANS[plan]
    nets = []

    root = Net("n0", "launch:Y")
    node = root.via("launch:Y", stack(vias, 1, 7))
    node = root.wire(node, "M7", LAUNCH_M7)
    node = root.via(node, vias["V6"])
    node = root.wire(node, "M6", LAUNCH_M6)
    root.via(node, stack(vias, 1, 6), f"r{channels[0]}:A")
    root.loads.append(f"r{channels[0]}:A")
    nets.append(root)

    for index, channel in enumerate(channels):
        last = index == len(channels) - 1
        lanes = [7] if last else list(range(channel, channels[index + 1]))
        net = Net(f"n{channel}", f"r{channel}:Y")
        node = net.via(net.driver, stack(vias, 1, 6))
        node = net.wire(node, "M6", SPAN / 2)
        for position, lane in enumerate(lanes):
            add_tap(net, vias, node, tap_length, lane)
            if position < len(lanes) - 1:
                node = net.wire(node, "M6", SPAN)
        if not last:
            node = net.wire(node, "M6", SPAN / 2)
            following = f"r{channels[index + 1]}:A"
            net.via(node, stack(vias, 1, 6), following)
            net.loads.append(following)
        nets.append(net)
    return nets


def tap_lanes(plan):
    channels = PLANS[plan]
    return list(range(channels[0], 8))


# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
def module_name(plan, cell):
    return f"trunk_{plan}_{cell}"


def write_verilog(plan, path):
    channels = PLANS[plan]
    lines = []
    for base in CELLS:
        for flavour in FLAVOURS:
            cell = f"{base}_ASAP7_75t_{flavour}"
            lines.append(f"module {module_name(plan, cell)} (in);")
            lines.append("  input in;")
            lines.append("  wire " + ", ".join(f"n{c}" for c in [0] + channels) + ";")
            lines.append(f"  {LAUNCH} launch (.A(in), .Y(n0));")
            previous = 0
            for channel in channels:
                lines.append(f"  {cell} r{channel} (.A(n{previous}), .Y(n{channel}));")
                previous = channel
            for lane in tap_lanes(plan):
                driver = max(c for c in channels if c <= lane)
                for select, prefix, pins in SELECT:
                    ports = ", ".join(f".{pin}(n{driver})" for pin in pins)
                    lines.append(f"  {select} {prefix}_{lane} ({ports});")
            lines.append("endmodule")
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_spef(nets, layers, scale, path):
    out = [
        '*SPEF "IEEE 1481-1998"',
        '*DESIGN "trunk"',
        '*DATE "0"',
        '*VENDOR "none"',
        '*PROGRAM "trunk_study.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 KOHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    for net in nets:
        caps = {}
        resistors = list(net.resistors)
        for start, end, layer, length in net.wires:
            resistance, capacitance = layers[layer]
            pieces = max(1, math.ceil(length / SEGMENT - 1e-9))
            piece = length / pieces
            nodes = [start] + [net.node() for _ in range(pieces - 1)] + [end]
            for a, b in zip(nodes, nodes[1:]):
                resistors.append((a, b, resistance * piece))
                half = capacitance * piece * scale / 2
                caps[a] = caps.get(a, 0.0) + half
                caps[b] = caps.get(b, 0.0) + half

        out.append(f"*D_NET {net.name} {sum(caps.values()):.6f}")
        out.append("*CONN")
        out.append(f"*I {net.driver} O")
        out.extend(f"*I {pin} I" for pin in net.loads)
        out.append("*CAP")
        out.extend(f"{i} {node} {value:.6f}" for i, (node, value) in enumerate(caps.items(), 1))
        out.append("*RES")
        out.extend(f"{i} {a} {b} {value:.6f}" for i, (a, b, value) in enumerate(resistors, 1))
        out.append("*END")
        out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


# ----------------------------------------------------------------------------
# Timing and power scripts
# ----------------------------------------------------------------------------
# Pin properties crash sta 3.1 before the first timing update, so each run
# reports its worst slack before they are read.
def probe_pins(plan):
    pins = ["launch/A"] + [f"r{c}/A" for c in PLANS[plan]]
    for lane in tap_lanes(plan):
        pins += [f"{prefix}_{lane}/{pin}" for _, prefix, names in SELECT for pin in names]
    return pins


def write_timing_tcl(path):
    lines = [
        "set kit_flavours {R L SL}",
        "source flow/common/kit.tcl",
        "foreach lib [kit_libs SS] { read_liberty $lib }",
        "",
    ]
    lines += [f"set results [open {OUT}/timing_ss.txt w]", ""]
    for plan in PLANS:
        pins = " ".join(probe_pins(plan))
        for base in CELLS:
            for flavour in FLAVOURS:
                cell = f"{base}_ASAP7_75t_{flavour}"
                for tap in TAPS:
                    for case in CASES:
                        key = f"{plan} {cell} {tap:g} {case}"
                        spef = f"{OUT}/trunk_{plan}_tap{tap:g}_{case}.spef"
                        lines += [
                            f"read_verilog {OUT}/trunk_{plan}.v",
                            f"link_design {module_name(plan, cell)}",
                            f"read_spef {spef}",
                            "create_clock -name core_clk -period 1000",
                            "set_input_delay 0 -clock core_clk [get_ports in]",
                            "set_input_transition 20 [get_ports in]",
                            "report_worst_slack -max",
                            f"foreach pin {{{pins}}} {{",
                            "  set p [get_pins $pin]",
                            f'  puts $results "{key} $pin [get_property $p arrival_max_rise]'
                            " [get_property $p arrival_max_fall] [get_property $p slew_max_rise]"
                            ' [get_property $p slew_max_fall]"',
                            "}",
                        ]
    lines += ["close $results", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def power_instance(plan):
    """A repeater driving a full span, away from both ends of the hop."""
    return f"r{PLANS[plan][1]}"


def write_power_tcl(path):
    lines = [
        "set kit_flavours {R L SL}",
        "source flow/common/kit.tcl",
        "foreach lib [kit_libs TT] { read_liberty $lib }",
        "",
    ]
    lines += [f"set results [open {OUT}/power_tt.txt w]", ""]
    for plan in PLANS:
        instance = power_instance(plan)
        for base in CELLS:
            for flavour in FLAVOURS:
                cell = f"{base}_ASAP7_75t_{flavour}"
                lines += [
                    f"read_verilog {OUT}/trunk_{plan}.v",
                    f"link_design {module_name(plan, cell)}",
                    f"read_spef {OUT}/trunk_{plan}_tap45_quiet.spef",
                    f"create_clock -name core_clk -period {PERIOD_TT:.3f}",
                    "set_input_delay 0 -clock core_clk [get_ports in]",
                    "set_input_transition 20 [get_ports in]",
                    f"set_power_activity -input_ports [get_ports in] -activity {ACTIVITY} -duty 0.5",
                    "report_worst_slack -max",
                    f"set power [sta::instance_power [get_cells {instance}] [sta::cmd_scene]]",
                    f'puts $results "{plan} {cell} $power"',
                ]
    lines += ["close $results", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_sta(script):
    log = script.replace(".tcl", ".log")
    with open(log, "w") as handle:
        result = subprocess.run(
            ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
            stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
        )
    if result.returncode != 0:
        sys.exit(f"trunk_study: sta failed on {script} (exit {result.returncode}), see {log}")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def read_timing():
    table = {}
    with open(f"{OUT}/timing_ss.txt") as handle:
        for line in handle:
            plan, cell, tap, case, pin, *values = line.split()
            if len(values) != 4:
                sys.exit(f"trunk_study: unparsed timing line: {line.strip()}")
            table.setdefault((plan, cell, float(tap), case), {})[pin] = [float(v) for v in values]
    return table


def summarize(plan, pins):
    channels = PLANS[plan]
    last_taps = [f"{prefix}_7/{pin}" for _, prefix, names in SELECT for pin in names]
    total = max(max(pins[p][0], pins[p][1]) for p in last_taps)
    ends = [f"r{c}/A" for c in channels[1:]] + [max(last_taps, key=lambda p: max(pins[p][:2]))]
    stage = 0.0
    for start, end in zip([f"r{c}/A" for c in channels], ends):
        for edge in (0, 1):
            stage = max(stage, pins[end][edge] - pins[start][edge])
    slew = max(max(values[2], values[3]) for values in pins.values())
    return total, stage, slew


def read_power():
    power = {}
    with open(f"{OUT}/power_tt.txt") as handle:
        for line in handle:
            plan, cell, *values = line.split()
            if len(values) != 4:
                sys.exit(f"trunk_study: unparsed power line: {line.strip()}")
            power[(plan, cell)] = [float(v) for v in values]
    return power


def main():
    os.makedirs(OUT, exist_ok=True)
    layers, vias = read_rc()

    for plan in PLANS:
        write_verilog(plan, f"{OUT}/trunk_{plan}.v")
        for tap in TAPS:
            nets = build_nets(plan, tap, layers, vias)
            for case, scale in CASES.items():
                write_spef(nets, layers, scale, f"{OUT}/trunk_{plan}_tap{tap:g}_{case}.spef")

    write_timing_tcl(f"{OUT}/timing_ss.tcl")
    write_power_tcl(f"{OUT}/power_tt.tcl")
    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(run_sta, [f"{OUT}/timing_ss.tcl", f"{OUT}/power_tt.tcl"]))

    timing = read_timing()
    power = read_power()
    header = (
        f"{'cell':<20} {'plan':<7} {'tap':>4} {'quiet':>7} {'opposite':>8} {'same':>7}"
        f" {'stage':>6} {'slew':>6} {'reps':>5} {'uW/rep':>7} {'int':>6} {'sw':>6}"
        f" {'leak':>6} {'total':>7} {'meets':>5}"
    )
    units = (
        f"{'':<20} {'':<7} {'um':>4} {'ps':>7} {'ps':>8} {'ps':>7} {'ps':>6} {'ps':>6}"
        f" {'':>5} {'':>7} {'uW':>6} {'uW':>6} {'uW':>6} {'mW':>7} {'':>5}"
    )
    rows = [header, units]
    for tap in TAPS:
        for plan in PLANS:
            for base in CELLS:
                for flavour in FLAVOURS:
                    cell = f"{base}_ASAP7_75t_{flavour}"
                    totals = {}
                    for case in CASES:
                        pins = timing.get((plan, cell, tap, case))
                        if not pins:
                            sys.exit(f"trunk_study: no timing for {plan} {cell} {tap} {case}")
                        totals[case] = summarize(plan, pins)
                    internal, switching, leakage, each = (v * 1e6 for v in power[(plan, cell)])
                    count = TOTAL_COUNT[plan]
                    delay, stage, slew = totals["opposite"]
                    meets = "yes" if delay <= DELAY_LIMIT and slew < SLEW_LIMIT else "no"
                    rows.append(
                        f"{cell:<20} {plan:<7} {tap:>4g} {totals['quiet'][0]:>7.1f}"
                        f" {delay:>8.1f} {totals['same'][0]:>7.1f} {stage:>6.1f} {slew:>6.1f}"
                        f" {count:>5} {each:>7.3f} {internal:>6.3f} {switching:>6.3f}"
                        f" {leakage:>6.4f} {each * count / 1000:>7.2f} {meets:>5}"
                    )
        rows.append("")

    r08_each = R08_POWER_MW / R08_COUNT * 1000
    notes = [
        "Delay from the launch buffer input to the lane 7 tap pins at SS, worst edge;",
        "stage and slew are the worst over the hop with opposite switching.",
        f"Meets: opposite switching within {DELAY_LIMIT:g} ps and slew under {SLEW_LIMIT:g} ps.",
        f"Power at TT {VDD_TT} V, {1000 / PERIOD_TT:.3f} GHz, {ACTIVITY} toggles a cycle,",
        "one full-span repeater (45 um taps, grounded coupling) times the count.",
        f"R08: {R08_POWER_MW} mW for {R08_COUNT} BUFx12f SLVT ({r08_each:.2f} uW each).",
    ]
    with open(f"{OUT}/table.txt", "w") as handle:
        handle.write("\n".join(rows + notes) + "\n")
    print("\n".join(rows + notes))


# ============================================================================
# Neighbour patterns on M6
# ============================================================================
# The trunk is 0.032 um wide on a 0.064 um pitch, so a neighbour on the next
# track is 0.032 um away and one across a free track 0.096 um. The
# extraction writes no supply net, so the coupling to a supply wire is
# ground capacitance and the coupling factor leaves it as it is.
PATTERN_CELL = "BUFx12f_ASAP7_75t_SL"
PATTERN_TAP = 45.0
PATTERNS = {
    "a": ("trunk, TRUNK, trunk", [("trunk", 0.032), ("trunk", 0.032)]),
    "b": ("shield, TRUNK, free, trunk", [("shield", 0.032), ("trunk", 0.096)]),
    "c": ("shield, TRUNK, shield", [("shield", 0.032), ("shield", 0.032)]),
    "d": ("trunk, TRUNK, free, trunk", [("trunk", 0.032), ("trunk", 0.096)]),
    "e": ("trunk, free, TRUNK, free, trunk", [("trunk", 0.096), ("trunk", 0.096)]),
}
# The lane's M5 below and the taps' M7 above, and M5 below alone
CONTEXTS = ["OVER 5 UNDER 7", "OVER 5"]
FACTORS = [1, 2]


def read_rules(context):
    """M6 resistance (kohm/um) and its rows of spacing, coupling and fringe
    capacitance (fF/um) for one context of the rules file."""
    with open(RC_RULES) as handle:
        lines = [line.strip() for line in handle]
    resistance = None
    rows = []
    for index, line in enumerate(lines):
        if line == "Metal 6 RESOVER 0":
            resistance = float(lines[index + 2].split()[3])
        if line == f"Metal 6 {context}":
            for row in lines[index + 2:]:
                if row == "END DIST":
                    break
                distance, coupling, fringe, _ = (float(v) for v in row.split())
                rows.append((distance, coupling * 1000.0, fringe * 1000.0))
    if resistance is None or not rows:
        sys.exit(f"trunk_study: no M6 table '{context}' in {RC_RULES}")
    return resistance, rows


def side_caps(rows, distance):
    """Coupling and fringe per um at a spacing, linear between the rows."""
    for (low, coupling_low, fringe_low), (high, coupling_high, fringe_high) in zip(rows, rows[1:]):
        if low <= distance <= high:
            share = (distance - low) / (high - low)
            return (coupling_low + share * (coupling_high - coupling_low),
                    fringe_low + share * (fringe_high - fringe_low))
    sys.exit(f"trunk_study: spacing {distance} um outside the M6 table")


def pattern_caps(rows, sides):
    """Ground and coupling capacitance per um of a trunk between two sides."""
    ground = coupling = 0.0
    for kind, distance in sides:
        side_coupling, fringe = side_caps(rows, distance)
        ground += fringe
        if kind == "shield":
            ground += side_coupling
        else:
            coupling += side_coupling
    return ground, coupling


def write_pattern_tcl(path, cases):
    pins = " ".join(probe_pins("every"))
    lines = [
        "set kit_flavours {R L SL}",
        "source flow/common/kit.tcl",
        "foreach lib [kit_libs SS] { read_liberty $lib }",
        f"set results [open {OUT}/patterns_ss.txt w]",
        "",
    ]
    for key, spef in cases:
        lines += [
            f"read_verilog {OUT}/trunk_every.v",
            f"link_design {module_name('every', PATTERN_CELL)}",
            f"read_spef {spef}",
            "create_clock -name core_clk -period 1000",
            "set_input_delay 0 -clock core_clk [get_ports in]",
            "set_input_transition 20 [get_ports in]",
            "report_worst_slack -max",
            f"foreach pin {{{pins}}} {{",
            "  set p [get_pins $pin]",
            f'  puts $results "{key} $pin [get_property $p arrival_max_rise]'
            " [get_property $p arrival_max_fall] [get_property $p slew_max_rise]"
            ' [get_property $p slew_max_fall]"',
            "}",
        ]
    lines += ["close $results", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def span_delays(pins):
    """Worst full span (repeater input to the next) and the hop to lane 7."""
    channels = PLANS["every"]
    worst = 0.0
    for start, end in zip(channels, channels[1:]):
        for edge in (0, 1):
            worst = max(worst, pins[f"r{end}/A"][edge] - pins[f"r{start}/A"][edge])
    last_taps = [f"{prefix}_7/{pin}" for _, prefix, names in SELECT for pin in names]
    total = max(max(pins[p][0], pins[p][1]) for p in last_taps)
    return worst, total


def patterns_main():
    os.makedirs(OUT, exist_ok=True)
    layers, vias = read_rc()
    write_verilog("every", f"{OUT}/trunk_every.v")

    cases = []
    figures = {}
    for context in CONTEXTS:
        resistance, rows = read_rules(context)
        for name, (_, sides) in PATTERNS.items():
            ground, coupling = pattern_caps(rows, sides)
            figures[(context, name)] = (ground, coupling, resistance)
            for factor in FACTORS:
                case = dict(layers)
                case["M6"] = (resistance, ground + factor * coupling)
                nets = build_nets("every", PATTERN_TAP, case, vias)
                spef = f"{OUT}/pattern_{context.replace(' ', '_')}_{name}_x{factor}.spef"
                write_spef(nets, case, 1.0, spef)
                cases.append((f"{context.replace(' ', '_')} {name} {factor}", spef))

    write_pattern_tcl(f"{OUT}/patterns_ss.tcl", cases)
    run_sta(f"{OUT}/patterns_ss.tcl")

    timing = {}
    with open(f"{OUT}/patterns_ss.txt") as handle:
        for line in handle:
            context, name, factor, pin, *values = line.split()
            if len(values) != 4:
                sys.exit(f"trunk_study: unparsed timing line: {line.strip()}")
            timing.setdefault((context.replace("_", " "), name, int(factor)), {})[pin] = [float(v) for v in values]

    header = (f"{'context':<15} {'pattern':<3} {'neighbours':<31} {'ground':>7} {'coupling':>8}"
              f" {'total':>6} {'span x1':>8} {'span x2':>8} {'added':>6} {'hop x1':>7} {'hop x2':>7}")
    units = (f"{'':<15} {'':<3} {'':<31} {'fF/um':>7} {'fF/um':>8} {'fF/um':>6} {'ps':>8}"
             f" {'ps':>8} {'ps':>6} {'ps':>7} {'ps':>7}")
    rows = [header, units]
    for context in CONTEXTS:
        for name, (label, _) in PATTERNS.items():
            ground, coupling, resistance = figures[(context, name)]
            results = {}
            for factor in FACTORS:
                pins = timing.get((context, name, factor))
                if not pins:
                    sys.exit(f"trunk_study: no timing for {context} {name} x{factor}")
                results[factor] = span_delays(pins)
            rows.append(
                f"{context:<15} {name:<3} {label:<31} {ground:>7.4f} {coupling:>8.4f}"
                f" {ground + coupling:>6.4f} {results[1][0]:>8.1f} {results[2][0]:>8.1f}"
                f" {results[2][0] - results[1][0]:>6.1f} {results[1][1]:>7.1f} {results[2][1]:>7.1f}"
            )
        rows.append("")
    notes = [
        f"M6 {resistance * 1000:.2f} ohm/um and the capacitance of each context from {RC_RULES},",
        "linear between the table's spacings; a supply wire's coupling counts as ground.",
        f"Span: {SPAN:.3f} um of M6 from a {PATTERN_CELL} input to the next, with its tap",
        f"({PATTERN_TAP:g} um of M7 to four select pins) at the middle, at SS, worst edge and span.",
        "Hop: the seven spans from the launch buffer's input to the lane 7 tap pins.",
        "x2: the coupling part doubled, for both switching neighbours going the other way.",
    ]
    with open(f"{OUT}/patterns.txt", "w") as handle:
        handle.write("\n".join(rows + notes) + "\n")
    print("\n".join(rows + notes))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="one-trunk study of the crossbar trunks")
    parser.add_argument("--patterns", action="store_true", help="time one span for the M6 neighbour patterns")
    if parser.parse_args().patterns:
        patterns_main()
    else:
        main()
