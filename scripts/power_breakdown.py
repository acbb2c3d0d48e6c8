#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Layout power by unit, clock and cause
# ==============================================================================

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE_MW = 0.01
CLOCKS       = ("fclk", "lclk", "pclk", "rclk", "tclk")
GATE_CELL    = "sg13g2_slgcp_1"
FLOP_CELL    = "sg13g2_sdfrbpq_1"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# ------------------------------------------------------------------------------
# Sign-off tables
# ------------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw"]
    for key in needed:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")

    # The annotation ends with the loop that applies it.
    number = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP_START = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE   = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    stack = []
    with open(path) as handle:
        for line in handle:
            start = GROUP_START.match(line)
            if start:
                kind, name = start.group(1), start.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"area": 0.0, "pins": {}, "kind": "logic"}
                cell = cells.get(stack[1][1]) if len(stack) >= 2 and stack[1][0] == "cell" else None
                if cell is not None and len(stack) == 3:
                    if kind == "ff":
                        cell["kind"] = "flop"
                    elif kind == "latch" and cell["kind"] == "logic":
                        cell["kind"] = "latch"
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["kind"] = "clock gate"
                elif key == "direction" and stack[-1][0] in ("pin", "bus"):
                    base = re.sub(r"\[.*", "", stack[-1][1])
                    cell["pins"][base] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    stack.pop()
    return cells


def liberty_block(text, kind, name, start=0):
    match = re.compile(r'\b' + kind + r'\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{').search(text, start)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    return None


def numbers(text):
    return [float(x) for x in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table_value(table, slew):
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
    values = numbers(re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1))
    if not index:
        return values[0]
    points = numbers(index.group(1))
    if slew <= points[0]:
        return values[0]
    for k in range(1, len(points)):
        if slew <= points[k]:
            share = (slew - points[k - 1]) / (points[k] - points[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


def clock_pin_energy_pj(liberty_text, cell, slew_ns):
    """Mean CLK energy per transition over the functional states (SCE low, RESET_B high)."""
    body = liberty_block(liberty_text, "cell", cell)
    pin = liberty_block(body, "pin", "CLK") if body else None
    if not pin:
        fail(f"Liberty has no CLK pin for {cell}")
    energies = []
    for block in re.finditer(r'internal_power\s*\(\s*\)\s*\{', pin):
        chunk = liberty_block(pin, "internal_power", "", block.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', chunk)
        if not when or "!SCE" not in when.group(1) or "!RESET_B" in when.group(1):
            continue
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r'\s*\(\s*\w*\s*\)\s*\{(.*?)\}', chunk, re.S)
            if found:
                total += table_value(found.group(1), slew_ns)
        energies.append(total / 2.0)
    if not energies:
        fail(f"Liberty has no functional CLK power for {cell}")
    return sum(energies) / len(energies)


# ------------------------------------------------------------------------------
# Netlist or DEF
# ------------------------------------------------------------------------------

def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [unescape(x) for x in expression[1:-1].split(",") if x.strip()]
    return [unescape(expression)] if expression else []


INSTANCE_START = re.compile(r'^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*)$')
PIN_CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)')


def read_verilog(path):
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if ");" in text else text
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//", "assign")):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled")
            continue
        match = INSTANCE_START.match(statement.replace("\n", " "))
        if not match:
            if statement.startswith("module") or statement == "endmodule":
                continue
            fail(f"{path}: unparsed statement {statement[:60]}")
        cell, name, rest = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in PIN_CONNECTION.findall(rest):
            nets = split_connection(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[name] = (cell, pins)
    return instances


def read_def(path):
    instances = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                instances.setdefault(unescape(statement[1]), (statement[2], {}))
            elif section == "NETS" and statement[0] == "-":
                net = unescape(statement[1])
                connections = " ".join(statement).split(" + ")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if inst == "PIN":
                        continue
                    inst = unescape(inst)
                    if inst not in instances:
                        fail(f"{path}: net {net} names unknown component {inst}")
                    instances[inst][1][unescape(pin)] = net
            statement = []
    if not instances:
        fail(f"{path}: no components")
    return instances


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return read_def(path) if path.endswith(".def") else read_verilog(path)


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

class Design:

    def __init__(self, instances, cells, power, activity):
        self.instances = instances
        self.cells = cells
        self.power = power
        self.activity = activity
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            directions = cells.get(cell, {}).get("pins", {})
            for pin, net in pins.items():
                direction = directions.get(re.sub(r"\[.*", "", pin), "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0] if name in self.instances else self.power[name][0]
        if cell.startswith("RM_"):
            return "macro"
        return self.cells.get(cell, {}).get("kind", "logic")

    def cell(self, name):
        return self.instances[name][0] if name in self.instances else self.power[name][0]

    def is_buffer(self, name):
        cell = self.cell(name)
        return bool(re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", cell))

    def output_nets(self, name):
        cell, pins = self.instances[name]
        directions = self.cells.get(cell, {}).get("pins", {})
        return [net for pin, net in pins.items() if directions.get(re.sub(r"\[.*", "", pin)) == "output"]

    def pin_activity(self, name, pin):
        return self.activity.get(f"{name}.{pin}")

    def source_through_buffers(self, net, depth=3):
        """Net at the far side of a short buffer or inverter chain."""
        for _ in range(depth):
            driver = self.driver.get(net)
            if not driver or not self.is_buffer(driver[0]):
                break
            net = self.instances[driver[0]][1].get("A", net)
        return net


def trace_clocks(design):
    tree = {}
    gates = {}
    sinks = {}
    other_loads = defaultdict(list)
    parent = {}
    for clock in CLOCKS:
        mux = f"u_clock_mux_{clock}.mux"
        if mux not in design.instances:
            continue
        tree[mux] = clock

        # Source side between the port and the mux
        net = design.instances[mux][1].get("A0")
        while net in design.driver and design.is_buffer(design.driver[net][0]):
            cell_name = design.driver[net][0]
            tree[cell_name] = clock
            net = design.instances[cell_name][1].get("A")

        pending = [(design.instances[mux][1]["X"], mux, None)]
        while pending:
            net, above, gate = pending.pop()
            for name, pin in design.loads.get(net, []):
                kind = design.kind(name)
                if kind == "clock gate" and pin == "CLK":
                    gates[name] = (clock, gate)
                    parent[name] = above
                    pending.append((design.instances[name][1]["GCLK"], name, name))
                elif kind in ("flop", "latch") and pin in ("CLK", "GATE", "GATE_N"):
                    sinks[name] = (clock, gate)
                    parent[name] = above
                elif kind == "macro" and pin.endswith("CLK"):
                    sinks[name] = (clock, gate)
                    parent[name] = above
                elif kind == "logic" and design.is_buffer(name) and name not in tree:
                    tree[name] = clock
                    parent[name] = above
                    for out in design.output_nets(name):
                        pending.append((out, name, gate))
                elif name not in tree:
                    other_loads[clock].append(f"{name}.{pin}")
    return tree, gates, sinks, parent, other_loads


def register_name(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def unit_of_name(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell) or name.startswith(("FILLER", "DECAP", "TAP", "ANTENNA", "PHY")):
        return "fill, tap, antenna"
    if name.startswith("u_clock_mux_"):
        return "clock tree"
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def assign_units(design, tree):
    units = {}
    for name, (cell, *_rest) in design.power.items():
        if name in tree:
            units[name] = "clock tree"
        else:
            units[name] = unit_of_name(name, cell)
    for name in design.instances:
        if name not in units:
            units[name] = "clock tree" if name in tree else unit_of_name(name, design.instances[name][0])

    # Unnamed logic joins the unit that most of its loads belong to.
    resolved = {}

    def forward(name, trail):
        if units.get(name):
            return units[name]
        if name in resolved:
            return resolved[name]
        if name in trail or name not in design.instances:
            return None
        trail.add(name)
        votes = Counter()
        for net in design.output_nets(name):
            for load, _pin in design.loads.get(net, []):
                unit = forward(load, trail)
                if unit:
                    votes[unit] += 1
        trail.discard(name)
        resolved[name] = votes.most_common(1)[0][0] if votes else None
        return resolved[name]

    sys.setrecursionlimit(100000)
    for name in list(units):
        if units[name] is None and name in design.instances:
            forward(name, set())
    for name, unit in resolved.items():
        if unit:
            units[name] = unit

    # Logic that drives only ports follows its drivers.
    for name in list(units):
        if units[name] is None and name in design.instances:
            votes = Counter()
            for pin, net in design.instances[name][1].items():
                driver = design.driver.get(net)
                if driver and units.get(driver[0]):
                    votes[units[driver[0]]] += 1
            units[name] = votes.most_common(1)[0][0] if votes else "other"
    for name in units:
        if units[name] is None:
            units[name] = "other"
    return units


FEEDBACK_PAIRS = {
    "mux2": None,
    "a22oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "a221oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "a21oi": {"A1": "A2", "A2": "A1"},
    "a21o": {"A1": "A2", "A2": "A1"},
    "nand2": {"A": "B", "B": "A"},
    "and2": {"A": "B", "B": "A"},
    "nor2": {"A": "B", "B": "A"},
    "or2": {"A": "B", "B": "A"},
    "o21ai": {"A1": "A2", "A2": "A1"},
}


def load_enable(design, flop):
    """Hold term of a flop whose D is fed back from its own Q (pin of the select, load when)."""
    pins = design.instances[flop][1]
    q_net = pins.get("Q")
    if not q_net:
        return None
    frontier = [design.source_through_buffers(pins.get("D", ""))]
    seen = set()
    for _depth in range(4):
        next_frontier = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if not driver:
                continue
            gate = driver[0]
            cell = design.cell(gate)
            family = re.sub(r"^sg13g2_|_\d+$", "", cell)
            gate_pins = design.instances[gate][1]
            for pin, input_net in sorted(gate_pins.items()):
                if pin in ("X", "Y") or design.source_through_buffers(input_net) != q_net:
                    continue
                if family == "mux2" and pin in ("A0", "A1"):
                    return gate, "S", "high" if pin == "A0" else "low"
                pairs = FEEDBACK_PAIRS.get(family)
                if pairs and pin in pairs:
                    load_when = "low" if family.startswith(("a", "nand", "and")) else "high"
                    return gate, pairs[pin], load_when
                return gate, None, None
            next_frontier.extend(net for pin, net in sorted(gate_pins.items()) if pin not in ("X", "Y"))
        frontier = next_frontier
    return None


def enable_duty(design, found):
    gate, pin, load_when = found
    if pin is None:
        return None, None
    net = design.instances[gate][1].get(pin)
    value = design.pin_activity(gate, pin)
    if value is None:
        return None, net
    probability = value[1]
    return (probability if load_when == "high" else 1.0 - probability), net


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def text_table(title, header, rows):
    widths = [len(str(h)) for h in header]
    for row in rows:
        widths = [max(w, len(str(c))) for w, c in zip(widths, row)]
    lines = [title, ""]
    lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    return "\n".join(lines) + "\n\n"


def rst_table(intro, header, rows):
    widths = [len(str(h)) for h in header]
    for row in rows:
        widths = [max(w, len(str(c))) for w, c in zip(widths, row)]
    rule = "  ".join("=" * w for w in widths)
    lines = [intro, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def duty_text(value):
    return "-" if value is None else f"{value:.3f}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sum sign-off power tables by unit and cause.")
    parser.add_argument("--signoff", default=os.environ.get("POWER_SIGNOFF"),
                        help="sign-off folder of a level")
    parser.add_argument("--layout", default=os.environ.get("POWER_LAYOUT"),
                        help="final netlist (.v) or DEF of the layout")
    parser.add_argument("--out", default=os.environ.get("POWER_OUT"), help="output folder")
    parser.add_argument("--liberty", default=os.environ.get(
        "POWER_LIBERTY", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                      "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")))
    parser.add_argument("--instances", help="power table in place of the sign-off folder's")
    parser.add_argument("--clock-pin-fj", type=float, help="flop clock-pin energy a clock edge, in fJ")
    arguments = parser.parse_args()
    for key in ("signoff", "layout", "out"):
        if not getattr(arguments, key):
            parser.error(f"--{key} is required")
    try:
        run(arguments)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


def run(arguments):
    signoff = arguments.signoff
    figures = read_report(os.path.join(signoff, "report.json"))
    power = read_instances(arguments.instances or os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))

    cells = {}
    read_liberty(arguments.liberty, cells)
    macro_libraries = sorted(glob.glob(os.path.join(signoff, "power", "*.lib")))
    for path in macro_libraries:
        read_liberty(path, cells)
    instances = read_layout(arguments.layout)
    os.makedirs(arguments.out, exist_ok=True)

    design = Design(instances, cells, power, activity)
    missing = [n for n, (c, *_r) in power.items()
               if n not in instances and not re.match(r"sg13g2_(fill|decap|antenna)", c)]
    if missing:
        fail(f"{len(missing)} powered instances are not in the layout, first {missing[0]}")

    tree, gates, sinks, parent, other_loads = trace_clocks(design)
    units = assign_units(design, tree)

    def parts(name):
        _cell, internal, switching, leakage = power.get(name, ("", 0.0, 0.0, 0.0))
        return internal, switching, leakage

    def dynamic(name):
        internal, switching, _leakage = parts(name)
        return internal + switching

    def total(name):
        return sum(parts(name))

    clock_frequency = {c: activity.get(c, (0.0, 0.0))[0] / 2.0 for c in CLOCKS}
    out = arguments.out
    report = []
    fragment = []

    # Totals
    internal_sum = sum(p[1] for p in power.values())
    switching_sum = sum(p[2] for p in power.values())
    leakage_sum = sum(p[3] for p in power.values())
    grand_total = internal_sum + switching_sum + leakage_sum
    if abs(grand_total * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"instance sum {grand_total * 1e3:.4f} mW differs from power_mw {figures['power_mw']:.4f} mW")

    group_sum = Counter()
    for name in power:
        kind = design.kind(name)
        if kind == "macro":
            group = "macro"
        elif name in tree or kind == "clock gate":
            group = "clock"
        elif kind in ("flop", "latch"):
            group = "sequential"
        else:
            group = "combinational"
        group_sum[group] += total(name)
    total_rows = [
        ["clock", f"{figures['clock_power_mw']:.3f}", mw(group_sum["clock"])],
        ["sequential", f"{figures['sequential_power_mw']:.3f}", mw(group_sum["sequential"])],
        ["combinational", f"{figures['combinational_power_mw']:.3f}", mw(group_sum["combinational"])],
        ["macro", f"{figures['macro_power_mw']:.3f}", mw(group_sum["macro"])],
        ["internal", f"{figures['internal_power_mw']:.3f}", mw(internal_sum)],
        ["switching", f"{figures['switching_power_mw']:.3f}", mw(switching_sum)],
        ["leakage", f"{figures['leakage_power_mw']:.4f}", f"{leakage_sum * 1e3:.4f}"],
        ["total", f"{figures['power_mw']:.3f}", mw(grand_total)],
    ]
    header = ["group", "report_mw", "instance_sum_mw"]
    write_csv(os.path.join(out, "totals.csv"), header, total_rows)
    report.append(text_table("Totals by sign-off group", header, total_rows))
    fragment.append(rst_table(
        "The sign-off groups are given below beside the sum of the per-instance table "
        "(instances grouped by the clock trace of the netlist).", header, total_rows))

    # Clock pin of a flop
    # Spare flops behind spare clock gates (release 1.5) see no clock and
    # cannot be measured; the energy is then given on the command line.
    spare_flops = [n for n in power if n.startswith("spare_") and n.endswith("_flop")
                   and n in instances and activity.get(f"{n}.Q", (1, 1))[0] == 0.0
                   and activity.get(f"{n}.CLK", (0, 0))[0] > 0.0
                   and design.cell(n) == FLOP_CELL]
    with open(arguments.liberty) as handle:
        liberty_text = handle.read()
    slew_ns = figures.get("clock_slew_ps", 60.0) / 1000.0
    liberty_energy = {cell: clock_pin_energy_pj(liberty_text, cell, slew_ns) * 1e-12
                      for cell in (FLOP_CELL, "sg13g2_sdfrbpq_2")}
    if arguments.clock_pin_fj is not None:
        pin_energy = arguments.clock_pin_fj * 1e-15
        pin_source = f"given as {arguments.clock_pin_fj} fJ"
    elif spare_flops:
        measured = [parts(n)[0] / activity[f"{n}.CLK"][0] for n in spare_flops]
        pin_energy = sum(measured) / len(measured)
        pin_source = f"measured on {len(spare_flops)} idle spare flops"
    else:
        pin_energy = liberty_energy[FLOP_CELL]
        pin_source = "Typical Liberty"
    cell_scale = {FLOP_CELL: 1.0, "sg13g2_sdfrbpq_2": liberty_energy["sg13g2_sdfrbpq_2"] / liberty_energy[FLOP_CELL]}

    def clock_pin_power(name):
        kind = design.kind(name)
        internal = parts(name)[0]
        if kind == "latch":
            return internal
        if kind != "flop":
            return 0.0
        density = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        return min(internal, pin_energy * cell_scale.get(design.cell(name), 1.0) * density)

    # SRAM clock share from the macro Liberty, with the state probabilities of its pins
    macro_clock = {}
    macro_text = {}
    for path in macro_libraries:
        with open(path) as handle:
            text = handle.read()
        for cell in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
            macro_text[cell] = text

    def probability(expression, name):
        total_probability = 1.0
        for term in expression.replace("(", " ").replace(")", " ").split("&"):
            term = term.strip()
            negate = term.startswith("!")
            pin = term.lstrip("!").strip()
            if "|" in pin:
                left, right = (x.strip() for x in pin.split("|"))
                p = 1 - (1 - activity.get(f"{name}.{left}", (0, 0))[1]) * (1 - activity.get(f"{name}.{right}", (0, 0))[1])
            else:
                p = activity.get(f"{name}.{pin}", (0, 0))[1]
            total_probability *= (1 - p) if negate else p
        return total_probability

    for name in power:
        if design.kind(name) != "macro":
            continue
        cell = design.cell(name)
        body = liberty_block(macro_text.get(cell, ""), "cell", cell)
        pin = liberty_block(body or "", "pin", "A_CLK")
        if not pin:
            continue
        rate = activity.get(f"{name}.A_CLK", (0.0, 0.0))[0] / 2.0
        energy = 0.0
        for block in re.finditer(r'internal_power\s*\(\s*\)\s*\{', pin):
            chunk = liberty_block(pin, "internal_power", "", block.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', chunk)
            rise = re.search(r'rise_power\s*\(\s*"?\w*"?\s*\)\s*\{(.*?)\}', chunk, re.S)
            fall = re.search(r'fall_power\s*\(\s*"?\w*"?\s*\)\s*\{(.*?)\}', chunk, re.S)
            value = sum(numbers(re.search(r'values\s*\((.*?)\)', t.group(1), re.S).group(1))[0]
                        for t in (rise, fall) if t)
            energy += probability(when.group(1) if when else "", name) * value
        macro_clock[name] = energy * 1e-12 * rate

    # Units
    unit_rows = []
    unit_table = defaultdict(lambda: [0.0] * 7)
    for name in power:
        unit = units.get(name, "other")
        kind = design.kind(name)
        internal, switching, leakage = parts(name)
        row = unit_table[unit]
        if name in tree or kind == "clock gate":
            row[0] += internal + switching
        elif kind in ("flop", "latch"):
            row[1] += internal + switching
            row[5] += clock_pin_power(name)
        elif kind == "macro":
            row[3] += internal + switching
            row[6] += macro_clock.get(name, 0.0)
        else:
            row[2] += internal + switching
        row[4] += leakage
    order = sorted(unit_table, key=lambda u: -sum(unit_table[u][:5]))
    for unit in order:
        row = unit_table[unit]
        unit_rows.append([unit, mw(row[0]), mw(row[1]), mw(row[2]), mw(row[3]), f"{row[4] * 1e3:.4f}",
                          mw(sum(row[:5])), mw(row[5]), mw(row[6])])
    sums = [sum(unit_table[u][k] for u in unit_table) for k in range(7)]
    unit_rows.append(["total", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), f"{sums[4] * 1e3:.4f}",
                      mw(sum(sums[:5])), mw(sums[5]), mw(sums[6])])
    header = ["unit", "clock_net_mw", "flops_mw", "logic_mw", "sram_mw", "leakage_mw", "total_mw",
              "flop_clock_pins_mw", "sram_clock_mw"]
    write_csv(os.path.join(out, "units.csv"), header, unit_rows)
    report.append(text_table("Power by unit and cause (flop clock pins and SRAM clock are parts of flops and sram)",
                             header, unit_rows))
    fragment.append(rst_table(
        "The power of each unit is split below by cause. Clock network holds the tree buffers, clock muxes "
        "and clock gates, and the last two columns are the estimated clock-pin parts of the flop and SRAM "
        "figures.", header, unit_rows))

    # Clock network per clock
    clock_rows = []
    for clock in CLOCKS:
        buffers = [n for n, c in tree.items() if c == clock]
        clock_gates = [n for n, (c, _g) in gates.items() if c == clock]
        flops = [n for n, (c, _g) in sinks.items() if c == clock and design.kind(n) == "flop"]
        latches = [n for n, (c, _g) in sinks.items() if c == clock and design.kind(n) == "latch"]
        macros = [n for n, (c, _g) in sinks.items() if c == clock and design.kind(n) == "macro"]
        buffer_power = sum(dynamic(n) for n in buffers)
        gate_power = sum(dynamic(n) for n in clock_gates)
        flop_pins = sum(clock_pin_power(n) for n in flops)
        latch_pins = sum(clock_pin_power(n) for n in latches)
        macro_pins = sum(macro_clock.get(n, 0.0) for n in macros)
        clock_rows.append([clock, f"{clock_frequency[clock] / 1e6:.2f}", len(buffers), mw(buffer_power),
                           len(clock_gates), mw(gate_power), len(flops), mw(flop_pins), len(latches),
                           mw(latch_pins), len(macros), mw(macro_pins),
                           mw(buffer_power + gate_power + flop_pins + latch_pins + macro_pins)])
    header = ["clock", "mhz", "tree_cells", "tree_mw", "gates", "gates_mw", "flops", "flop_pins_mw",
              "latches", "latch_pins_mw", "srams", "sram_clock_mw", "total_mw"]
    write_csv(os.path.join(out, "clocks.csv"), header, clock_rows)
    report.append(text_table(f"Clock network per clock (flop clock pin {pin_energy * 1e15:.2f} fJ per edge, "
                             f"{pin_source}; Liberty gives {liberty_energy[FLOP_CELL] * 1e15:.2f} fJ at "
                             f"{slew_ns * 1e3:.0f} ps)", header, clock_rows))
    for clock, loads in other_loads.items():
        report.append(f"{clock}: {len(loads)} clock loads that are not tree, gate or sink pins, first {loads[:3]}\n")
    fragment.append(rst_table(
        f"The clock network of each clock is given below. Tree cells include the clock mux and the cells "
        f"between the port and the mux. The clock-pin share of a flop is {pin_energy * 1e15:.2f} fJ per clock "
        f"edge, {pin_source}, and the SRAM clock share is taken from the macro Liberty with the annotated "
        f"state probabilities of its enables.", header, clock_rows))

    # SRAMs
    sram_rows = []
    for name in sorted(n for n in power if design.kind(n) == "macro"):
        enable = activity.get(f"{name}.A_MEN", (0.0, 0.0))
        write = activity.get(f"{name}.A_WEN", (0.0, 0.0))
        read = activity.get(f"{name}.A_REN", (0.0, 0.0))
        rate = activity.get(f"{name}.A_CLK", (0.0, 0.0))[0] / 2.0
        sram_rows.append([name, design.cell(name).replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                          mw(total(name)), mw(macro_clock.get(name, 0.0)), f"{enable[1]:.3f}",
                          f"{enable[0] / (2 * rate):.3f}" if rate else "-", f"{write[1]:.3f}", f"{read[1]:.3f}"])
    header = ["instance", "macro", "power_mw", "clock_pin_mw", "enable_duty", "enable_edges_per_cycle",
              "write_probability", "read_probability"]
    write_csv(os.path.join(out, "srams.csv"), header, sram_rows)
    report.append(text_table("SRAMs (enable duty is the static probability of A_MEN)", header, sram_rows))
    fragment.append(rst_table(
        "Each SRAM is given below with its enabled-cycle duty, the annotated static probability of A_MEN. "
        "A_MEN changes only at fclk edges, so the fraction of time it is high equals the fraction of cycles "
        "in which the macro is enabled.", header, sram_rows))

    # Clock gates
    behind = defaultdict(list)
    for name, (_clock, gate) in sinks.items():
        if gate:
            behind[gate].append(name)
    gate_rows = []
    gate_samples = defaultdict(list)
    for name in sorted(gates):
        clock = gates[name][0]
        enable = activity.get(f"{name}.GATE", (0.0, 0.0))
        pulses = activity.get(f"{name}.GCLK", (0.0, 0.0))[0] / max(activity.get(f"{name}.CLK", (1.0, 0.0))[0], 1.0)
        registers = Counter(register_name(n) for n in behind[name])
        gate_samples[clock].append((enable[1], parts(name)[0]))
        gate_rows.append([name, units.get(name, "other"), clock, len(behind[name]),
                          " ".join(f"{r}({c})" for r, c in registers.most_common()),
                          design.instances[name][1].get("GATE", "-"), f"{enable[1]:.3f}", f"{pulses:.3f}",
                          uw(total(name))])
    header = ["gate", "unit", "clock", "flops", "registers", "enable_net", "enable_duty", "pulses_per_cycle",
              "power_uw"]
    write_csv(os.path.join(out, "gates.csv"), header, gate_rows)
    report.append(text_table("Clock gates (enable duty is the static probability of GATE)", header, gate_rows))
    fragment.append(rst_table(
        "Each clock gate is given below with the flops behind it and the duty of its enable, the annotated "
        "static probability of its GATE pin.", ["gate", "clock", "flops", "enable_duty", "power_uw"],
        [[r[0], r[2], r[3], r[6], r[8]] for r in gate_rows]))

    # Gate cost as a line in the enable duty, fitted to the measured gates of fclk
    samples = gate_samples.get("fclk", [])
    if len(samples) >= 2:
        mean_x = sum(s[0] for s in samples) / len(samples)
        mean_y = sum(s[1] for s in samples) / len(samples)
        spread = sum((s[0] - mean_x) ** 2 for s in samples)
        slope = sum((s[0] - mean_x) * (s[1] - mean_y) for s in samples) / spread if spread else 0.0
        intercept = mean_y - slope * mean_x
    else:
        intercept, slope = 2.1e-6, 2.5e-6

    def gate_cost(duty, clock):
        scale = clock_frequency[clock] / clock_frequency["fclk"] if clock_frequency["fclk"] else 1.0
        return (intercept + slope * duty) * scale

    # Register groups of flops that no gate serves
    groups = {}
    methods = Counter()
    for name, (clock, gate) in sinks.items():
        if design.kind(name) != "flop" or gate:
            continue
        register = register_name(name)
        if name.startswith("spare_"):
            kind, duty, net = "spare", 0.0, "tied"
            methods["spare"] += 1
        else:
            found = load_enable(design, name)
            if found is None:
                kind, duty, net = "every cycle", 1.0, "-"
                methods["no feedback"] += 1
            else:
                duty, net = enable_duty(design, found)
                kind = "enable"
                methods["feedback, select found" if duty is not None else "feedback, select not found"] += 1
        if name.startswith("spare_"):
            register = "spare flops"
        key = (register, clock, kind)
        group = groups.setdefault(key, {"flops": 0, "power": 0.0, "pins": 0.0, "duty": [], "nets": Counter(),
                                        "toggles": 0.0, "unit": units.get(name, "other")})
        group["flops"] += 1
        group["power"] += total(name)
        group["pins"] += clock_pin_power(name)
        if duty is not None:
            group["duty"].append(duty)
        group["nets"][design.source_through_buffers(net) if net not in ("-", "tied", None) else net] += 1
        rate = clock_frequency[clock] or 1.0
        group["toggles"] += activity.get(f"{name}.Q", (0.0, 0.0))[0] / rate

    register_rows = []
    for (register, clock, kind), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        duty = sum(group["duty"]) / len(group["duty"]) if group["duty"] else None
        saving = group["pins"] * (1.0 - (duty if duty is not None else 1.0)) - gate_cost(duty or 0.0, clock)
        register_rows.append([register, group["unit"], clock, kind, group["flops"], mw(group["power"]),
                              mw(group["pins"]), duty_text(duty), f"{group['toggles'] / group['flops']:.3f}",
                              group["nets"].most_common(1)[0][0], mw(saving)])
    header = ["register", "unit", "clock", "load", "flops", "power_mw", "clock_pins_mw", "load_duty",
              "q_toggles_per_cycle", "enable_net", "gated_saving_mw"]
    write_csv(os.path.join(out, "registers.csv"), header, register_rows)
    report.append(text_table(
        "Ungated flops by register, 15 highest (load duty from the netlist: the select of the hold mux "
        f"or AOI, its static probability; methods {dict(methods)})", header, register_rows[:15]))
    fragment.append(rst_table(
        "The ungated flops are grouped below by register, with the duty of their load enable taken from the "
        "static probability of the select of their hold mux or AOI term. The saving is that of one clock "
        "gate on the group, net of the gate's own power.",
        ["register", "clock", "load", "flops", "power_mw", "clock_pins_mw", "load_duty", "gated_saving_mw"],
        [[r[0], r[2], r[3], r[4], r[5], r[6], r[7], r[10]] for r in register_rows[:15]]))

    # Spares
    below = defaultdict(lambda: [0, 0])
    for name in sinks:
        node = parent.get(name)
        spare = name.startswith("spare_")
        while node is not None and node in tree:
            below[node][0] += 1
            below[node][1] += spare
            node = parent.get(node)
    spare_branches = [n for n, (count, spare) in below.items() if count and count == spare]
    spare_cells = [n for n in power if n.startswith("spare_")]
    spare_kinds = defaultdict(lambda: [0, 0.0, 0.0])
    for name in spare_cells:
        label = re.sub(r"^spare_\d+_", "", name)
        label = re.sub(r"_\d+$", "", label)
        spare_kinds[label][0] += 1
        spare_kinds[label][1] += total(name)
        spare_kinds[label][2] += parts(name)[2]
    spare_rows = [[label, v[0], mw(v[1]), f"{v[2] * 1e3:.4f}"] for label, v in sorted(spare_kinds.items(), key=lambda i: -i[1][1])]
    spare_rows.append(["tree cells serving only spare flops", len(spare_branches),
                       mw(sum(total(n) for n in spare_branches)), f"{sum(parts(n)[2] for n in spare_branches) * 1e3:.4f}"])
    spare_rows.append(["total", len(spare_cells) + len(spare_branches),
                       mw(sum(total(n) for n in spare_cells) + sum(total(n) for n in spare_branches)),
                       f"{(sum(parts(n)[2] for n in spare_cells) + sum(parts(n)[2] for n in spare_branches)) * 1e3:.4f}"])
    header = ["spare cells", "count", "power_mw", "leakage_mw"]
    write_csv(os.path.join(out, "spares.csv"), header, spare_rows)
    report.append(text_table("Spare cells", header, spare_rows))
    fragment.append(rst_table("The spare cells take the power given below.", header, spare_rows))

    # Leakage
    leakage_by_kind = Counter()
    for name in power:
        leakage_by_kind[design.kind(name) if name not in tree else "clock tree"] += parts(name)[2]
    leakage_rows = [[k, f"{v * 1e6:.2f}"] for k, v in leakage_by_kind.most_common()]
    header = ["cells", "leakage_uw"]
    write_csv(os.path.join(out, "leakage.csv"), header, leakage_rows)
    report.append(text_table("Leakage by cell kind", header, leakage_rows))

    area = {c: cells.get(c, {}).get("area", 0.0) for c in (GATE_CELL, FLOP_CELL)}

    # Measures
    def category(register, clock, unit):
        if register == "spare flops":
            return "spare flops behind spare clock gates"
        if register in ("u_bank_arbiter.bank_address", "u_bank_arbiter.bank_write_data",
                        "u_degamma.captured_word", "u_sequencer.entry_word"):
            return "macro-pin registers held while unused"
        if register.startswith("u_pixel_fifo.entries"):
            return "pixel FIFO entries"
        if unit == "u_sequencer":
            return "sequencer block timers and held registers"
        if unit == "u_register_file":
            return "register file"
        if unit in ("u_memory_port", "u_reset_scheduler"):
            return "excluded: " + unit
        return "other low-duty groups"

    sram_duty = {r[0]: float(r[4]) for r in sram_rows}
    use_duty = {
        "u_bank_arbiter.bank_address": sram_duty.get("u_bank_arbiter.bank0.macro", 1.0),
        "u_bank_arbiter.bank_write_data": float(sram_rows[0][6]) if sram_rows else 1.0,
        "u_degamma.captured_word": sram_duty.get("u_degamma.degamma_red.macro", 1.0),
        "u_sequencer.entry_word": sram_duty.get("u_sequencer.sequence_table.macro", 1.0),
    }
    measure = defaultdict(lambda: {"flops": 0, "pins": 0.0, "gross": 0.0, "gates": 0, "cost": 0.0})
    for (register, clock, kind), group in groups.items():
        if kind == "every cycle" and register not in use_duty:
            continue
        if kind == "spare":
            duty = 0.0
        elif register in use_duty:
            duty = use_duty[register]
        elif group["duty"]:
            duty = sum(group["duty"]) / len(group["duty"])
        else:
            continue
        if group["flops"] < 8 or duty > 0.5:
            continue
        name = category(register, clock, group["unit"])
        item = measure[name]
        gates_needed = max(1, len([n for n, c in group["nets"].items() if c >= 8])) if kind != "spare" else 0
        item["flops"] += group["flops"]
        item["pins"] += group["pins"]
        item["gross"] += group["pins"] * (1.0 - duty)
        item["gates"] += gates_needed
        item["cost"] += gates_needed * gate_cost(duty, clock)
    spare_tree = sum(total(n) for n in spare_branches)
    if "spare flops behind spare clock gates" in measure:
        item = measure["spare flops behind spare clock gates"]
        item["gates"] = 8
        item["gross"] += spare_tree
        item["cost"] = 8 * gate_cost(0.0, "fclk")
    measure_rows = []
    for name, item in sorted(measure.items(), key=lambda i: -(i[1]["gross"] - i[1]["cost"])):
        measure_rows.append([name, item["flops"], mw(item["gross"]), item["gates"], mw(item["cost"]),
                             mw(item["gross"] - item["cost"]), f"{item['gates'] * area[GATE_CELL]:.0f}"])
    measure_rows.append(["SRAM enables (excluded)", 0, "0.000", 0, "0.000", "0.000", "0"])
    measure_rows.append(["downsizing", "-", "not estimated", "-", "-", "-", "-"])
    header = ["measure", "flops", "gross_mw", "gates", "gate_cost_mw", "net_mw", "gate_area_um2"]
    write_csv(os.path.join(out, "measures.csv"), header, measure_rows)
    report.append(text_table("Measures ranked by net saving (groups of 8 or more flops, load or use duty 0.5 or less)",
                             header, measure_rows))
    fragment.append(rst_table(
        "The measures below are ranked by their saving net of the new clock gates' own power. They count "
        "groups of eight or more flops whose load or use duty is 0.5 or less, and only the clock pins of the "
        "gated flops, so the leaf wire below each gate saves somewhat more.", header, measure_rows))

    # Figures needed by the measures
    notes = {
        "flop_clock_pin_energy_fj": pin_energy * 1e15,
        "flop_clock_pin_source": pin_source,
        "liberty_clock_pin_energy_fj": liberty_energy[FLOP_CELL] * 1e15,
        "flop_clock_pin_uw_fclk": pin_energy * 2 * clock_frequency["fclk"] * 1e6,
        "flop_clock_pin_uw_pclk": pin_energy * 2 * clock_frequency["pclk"] * 1e6,
        "gate_cost_uw_fclk_idle": intercept * 1e6,
        "gate_cost_uw_per_duty_fclk": slope * 1e6,
        "gate_area_um2": area[GATE_CELL],
        "flop_area_um2": area[FLOP_CELL],
        "spare_branch_cells": len(spare_branches),
        "clock_tree_cells_per_sink_fclk": None,
    }
    fclk_sinks = sum(1 for c, _g in sinks.values() if c == "fclk")
    fclk_tree = sum(dynamic(n) for n, c in tree.items() if c == "fclk")
    notes["clock_tree_cells_per_sink_fclk"] = fclk_tree / fclk_sinks * 1e6 if fclk_sinks else None
    notes["clock_tree_uw_per_sink_fclk"] = notes.pop("clock_tree_cells_per_sink_fclk")
    with open(os.path.join(out, "figures.json"), "w") as handle:
        json.dump(notes, handle, indent=1)
    report.append("Figures\n\n" + "\n".join(f"  {k:34s} {v}" for k, v in notes.items()) + "\n")

    with open(os.path.join(out, "power_breakdown.txt"), "w") as handle:
        handle.write("".join(report))
    with open(os.path.join(out, "power_breakdown.rst"), "w") as handle:
        handle.write("".join(fragment))
    print(f"power_breakdown: {grand_total * 1e3:.3f} mW over {len(power)} instances, written to {out}")


if __name__ == "__main__":
    sys.exit(main())
