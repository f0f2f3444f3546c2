#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, from its per-instance power."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

UNITS = [
    "lane 0",
    "lane 1",
    "lane 2",
    "ingress 0",
    "ingress 1",
    "dispatch",
    "flush",
    "egress store",
    "egress output",
    "clock tree",
    "top",
]

KINDS = [
    "register clock pins",
    "register outputs",
    "clock buffers and gates",
    "combinational",
    "leakage",
]

UNIT_PREFIXES = [
    ("g_lane[0].u_lane/", "lane 0"),
    ("g_lane[1].u_lane/", "lane 1"),
    ("g_lane[2].u_lane/", "lane 2"),
    ("u_ingress0/", "ingress 0"),
    ("u_ingress1/", "ingress 1"),
    ("u_dispatch/", "dispatch"),
    ("u_flush/", "flush"),
    ("u_egress/", "egress output"),
    ("u_reset_sync/", "top"),
]

STORE_REGISTER = re.compile(r"u_egress/(store\[|g_entry\[)")
CLOCK_CELL = re.compile(r"(BUF|INV|CKINV|HB\d)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_table: {message}")


def plain(name):
    return name.replace("\\", "")


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if figure not in figures:
            fail(f"{path} has no figure {figure}")
    return report


def macro_adders(config_path):
    """Flat power per macro instance that sign-off adds to the view's, from
    [power] macro_mw of the configuration and its includes."""
    adders = {}
    todo = [config_path]
    while todo:
        path = todo.pop()
        if not os.path.isfile(path):
            fail(f"no sign-off configuration {path}")
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        adders.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        todo.extend([include] if isinstance(include, str) else include)
    return adders


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if len(tokens) < 3 or tokens[0] in KEYWORDS or tokens[2] != "(":
            continue
        pins = {}
        position = 3
        while position + 2 < len(tokens):
            if tokens[position] != "." or tokens[position + 2] != "(":
                position += 1
                continue
            pin = tokens[position + 1]
            nets = []
            depth = 0
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(plain(token))
                position += 1
            pins[pin] = nets
        instances[plain(tokens[1])] = (tokens[0], pins)
    if not instances:
        fail(f"{path} holds no cell instance")
    return instances


def net_loads(instances):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    return loads


def clock_network(instances, loads, roots):
    """Clock nets from the clock ports through buffers, inverters and clock
    gates, and the cells that make up that tree."""
    clock_nets = set()
    tree_cells = set()
    todo = list(roots)
    while todo:
        net = todo.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if CLOCK_GATE.match(master) and pin == "CLK":
                tree_cells.add(name)
                todo.extend(pins.get("GCLK", []))
            elif CLOCK_CELL.match(master):
                tree_cells.add(name)
                todo.extend(pins.get("Y", []))
    return clock_nets, tree_cells


def read_activity(path):
    """Toggle density (per second) of each pin, keyed INSTANCE.PIN with the
    hierarchy divider as a dot, as sign-off annotated it for power."""
    if not os.path.isfile(path):
        fail(f"no {path}, so the registers' activity is unknown")
    density = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                density[key] = float(match.group(2))
    if not density:
        fail(f"{path} holds no pin activity")
    return density


def register_group(name):
    local = name.rpartition("/")[2]
    local = re.sub(r"\$.*$", "", local)
    local = re.sub(r"^spare_\d+_(\w+?)_\d+$", r"spare \1", local)
    return re.sub(r"\[\d+\]", "", local)


def rst_table(header, rows, left=(0,)):
    filled = [header] + [row for row in rows if row is not None]
    widths = [max(len(str(row[i])) for row in filled) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        cells = [str(cell).ljust(width) if index in left else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, build/signoff/NAME")
parser.add_argument("--netlist", help="final netlist; default: the one that the run wrote of the database it judged")
parser.add_argument("--config", help="sign-off configuration of the run; default: signoff/NAME.toml")
parser.add_argument("--design", default="design.json", help="the design's description, for its clock ports and macros")
parser.add_argument("--quiet-fraction", type=float, default=0.01,
                    help="a register is quiet when its output changes on fewer than this share of clock cycles")
parser.add_argument("--list", help="write every quiet register on a free-running clock to this file")
args = parser.parse_args()

report = read_report(args.run)
figures = report["figures"]

with open(args.design) as handle:
    design = json.load(handle)
clock_ports = [clock["port"] for clock in design.get("clocks", [])]
macro_masters = set(design.get("macros", []))
if not clock_ports:
    fail(f"{args.design} names no clock port")

config = args.config or os.path.join("signoff", report.get("name", "") + ".toml")
adders = macro_adders(config)

# Per-instance power
table = os.path.join(args.run, "power", "instances.tsv")
if not os.path.isfile(table):
    fail(f"no {table}")
rows = []
with open(table) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{table} has no column {', '.join(missing)} (columns: {', '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{table}:{number}: {len(fields)} fields against {len(header)} columns")
        values = []
        for column in COLUMNS[2:]:
            text = fields[index[column]]
            try:
                values.append(float(text))
            except ValueError:
                fail(f"{table}:{number}: {column} is '{text}'")
            if not math.isfinite(values[-1]):
                fail(f"{table}:{number}: {column} is '{text}'")
        internal, switching, leakage, total = values
        # STA sums the parts in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(f"{table}:{number}: internal, switching and leakage do not add up to total_w")
        rows.append((plain(fields[index["instance"]]), fields[index["cell"]], internal, switching, leakage, total))
if not rows:
    fail(f"{table} holds no instance")

# Netlist and clock tree
netlist = args.netlist or os.path.join(args.run, "layout", "final.v")
if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")
instances = read_netlist(netlist)
loads = net_loads(instances)
clock_nets, tree_cells = clock_network(instances, loads, clock_ports)

# Kind of each instance
registers = set()
for name, (master, pins) in instances.items():
    if master in macro_masters or name in tree_cells:
        continue
    on_clock = [pin for pin, nets in pins.items() if pin not in OUTPUT_PINS and clock_nets.intersection(nets)]
    if "CLK" in pins:
        if not clock_nets.intersection(pins["CLK"]):
            fail(f"register {name} ({master}) has its clock pin off the clock tree")
        registers.add(name)
        on_clock.remove("CLK")
    if on_clock:
        fail(f"{name} ({master}) has pin {on_clock[0]} on a clock net but is no buffer, inverter or clock gate")

# Unit of each instance
units = {}
for name, master, *_ in rows:
    if name in tree_cells:
        units[name] = "clock tree"
        continue
    if master in macro_masters:
        units[name] = "macros"
        continue
    if "/" not in name:
        units[name] = "top"
        continue
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            units[name] = unit
            break
    else:
        fail(f"instance {name} ({master}) lies in no known unit")
    if units[name] == "egress output" and name in registers and STORE_REGISTER.match(name):
        units[name] = "egress store"

# Egress cells whose every load lies in the store (write enables, data
# fan-out) are counted with the store
changed = True
while changed:
    changed = False
    for name, unit in units.items():
        if unit != "egress output" or name in registers or name not in instances:
            continue
        outputs = [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]
        sinks = [sink for net in outputs for sink, _ in loads[net]]
        if sinks and all(units.get(sink) == "egress store" for sink in sinks):
            units[name] = "egress store"
            changed = True

# Sums
unit_sums = {unit: [0, 0.0, 0.0, 0.0, 0.0] for unit in UNITS + ["macros"]}
kind_sums = {kind: [0, 0.0] for kind in KINDS + ["macros"]}
macro_count = collections.Counter()
physical = [0, 0.0]
for name, master, internal, switching, leakage, total in rows:
    if PHYSICAL_CELL.match(master):
        physical[0] += 1
        physical[1] += total
    elif name not in instances:
        fail(f"instance {name} ({master}) is in the power table but not in {netlist}")
    unit = units[name]
    sums = unit_sums[unit]
    sums[0] += name in instances
    sums[1] += internal
    sums[2] += switching
    sums[3] += leakage
    sums[4] += total
    if master in macro_masters:
        macro_count[master] += 1
        kind_sums["macros"][0] += 1
        kind_sums["macros"][1] += total
        continue
    if name in registers:
        kind_sums["register clock pins"][0] += 1
        kind_sums["register clock pins"][1] += internal
        kind_sums["register outputs"][1] += switching
    elif name in tree_cells:
        kind_sums["clock buffers and gates"][0] += 1
        kind_sums["clock buffers and gates"][1] += internal + switching
    else:
        kind_sums["combinational"][0] += name in instances
        kind_sums["combinational"][1] += internal + switching
    kind_sums["leakage"][0] += name in instances
    kind_sums["leakage"][1] += leakage
kind_sums["register outputs"][0] = kind_sums["register clock pins"][0]
unlisted = set(instances) - set(units)
if unlisted:
    fail(f"{len(unlisted)} cells of {netlist} have no power, {sorted(unlisted)[0]} among them")

flat_w = sum(adders.get(master, 0.0) * count for master, count in macro_count.items()) * 1e-3
for master in adders:
    if master not in macro_count:
        fail(f"the configuration adds power to macro {master}, which the power table does not hold")
unit_sums["macros"][4] += flat_w
kind_sums["macros"][1] += flat_w

own_w = sum(unit_sums[unit][4] for unit in UNITS)
macro_w = unit_sums["macros"][4]
kind_own_w = sum(kind_sums[kind][1] for kind in KINDS)

# Checks against the report, to the tables' last digit
checks = []
for label, value, figure in [
    ("power_mw", own_w + macro_w, figures["power_mw"]),
    ("macro_power_mw", macro_w, figures["macro_power_mw"]),
    ("power_mw - macro_power_mw", own_w, figures["power_mw"] - figures["macro_power_mw"]),
    ("power_mw - macro_power_mw, by kind", kind_own_w, figures["power_mw"] - figures["macro_power_mw"]),
]:
    checks.append((label, value * 1e3, figure, abs(value * 1e3 - figure) < 0.0005))

# STA's own groups, shown beside ours but not held to them
register_w = sum(row[5] for row in rows if row[0] in registers)
sta_groups = [("clock tree", unit_sums["clock tree"][4], "clock_power_mw"),
              ("registers", register_w, "sequential_power_mw")]

# Registers clocked every cycle whose output rarely changes
density = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
clock_density = max(density.get(port, 0.0) for port in clock_ports)
if clock_density <= 0:
    fail(f"the activity gives clock port {' or '.join(clock_ports)} no toggles")
cycles_per_second = clock_density / 2
power_of = {row[0]: row for row in rows}
quiet = {unit: [0, 0, 0, 0.0, collections.Counter()] for unit in UNITS}
quiet_names = []
for name in sorted(registers):
    unit = units.get(name)
    if unit is None:
        fail(f"register {name} is in {netlist} but not in the power table")
    key = name.replace("/", ".")
    pins = instances[name][1]
    if key + ".CLK" not in density:
        fail(f"the activity has no clock pin of register {name}")
    outputs = [f"{key}.{pin}" for pin in ("Q", "QN") if pins.get(pin)]
    for output in outputs:
        if output not in density:
            fail(f"the activity has no output pin of register {name}")
    entry = quiet[unit]
    entry[0] += 1
    if density[key + ".CLK"] < 0.99 * clock_density:
        continue
    entry[1] += 1
    changes = max((density[output] for output in outputs), default=0.0) / cycles_per_second
    if changes < args.quiet_fraction:
        entry[2] += 1
        entry[3] += power_of[name][2]
        entry[4][register_group(name)] += 1
        quiet_names.append((unit, name, changes))

if args.list:
    with open(args.list, "w") as handle:
        for unit, name, changes in quiet_names:
            handle.write(f"{unit}\t{name}\t{changes:.4f}\n")

# Tables
print(f"Power of {report.get('name', '?')} on the workload ({os.path.normpath(args.run)}), in mW\n")
unit_rows = []
for unit in UNITS:
    count, internal, switching, leakage, total = unit_sums[unit]
    unit_rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(total), percent(total, own_w)])
unit_rows.append(None)
unit_rows.append(["own logic and clock tree", sum(unit_sums[u][0] for u in UNITS),
                  mw(sum(unit_sums[u][1] for u in UNITS)), mw(sum(unit_sums[u][2] for u in UNITS)),
                  mw(sum(unit_sums[u][3] for u in UNITS)), mw(own_w), "100.0"])
count, internal, switching, leakage, total = unit_sums["macros"]
unit_rows.append(["macros", count, mw(internal), mw(switching), mw(leakage), mw(total), ""])
unit_rows.append(["total", sum(unit_sums[u][0] for u in unit_sums), "", "", "", mw(own_w + macro_w), ""])
print(rst_table(["unit", "cells", "internal", "switching", "leakage", "total", "% of own"], unit_rows))
if flat_w:
    flat = ", ".join(f"{adders[m]} mW for each of {macro_count[m]} {m}" for m in sorted(macro_count) if m in adders)
    print(f"\nThe macros' total holds {flat_w * 1e3:.3f} mW that sign-off adds to their view ({flat}).")
print(f"Top holds {physical[0]} fill, decap and tap cells ({mw(physical[1])} mW), which are not in its cell count.")

print()
kind_rows = []
for kind in KINDS:
    count = "" if kind in ("register outputs", "leakage") else kind_sums[kind][0]
    kind_rows.append([kind, count, mw(kind_sums[kind][1]), percent(kind_sums[kind][1], own_w)])
kind_rows.append(None)
kind_rows.append(["own logic and clock tree", "", mw(kind_own_w), "100.0"])
kind_rows.append(["macros", kind_sums["macros"][0], mw(kind_sums["macros"][1]), ""])
print(rst_table(["kind", "cells", "power", "% of own"], kind_rows))
print("\nA register's internal power is counted as its clock pin's, and its switching power (its output net) "
      "as register outputs. Leakage is that of every cell but the macros.")

print()
quiet_rows = []
for unit in UNITS:
    total_registers, free_running, still, power, groups = quiet[unit]
    largest = ", ".join(f"{group} ({count})" for group, count in groups.most_common(3))
    quiet_rows.append([unit, total_registers, free_running, still, mw(power), largest])
quiet_rows.append(None)
quiet_rows.append(["total", sum(q[0] for q in quiet.values()), sum(q[1] for q in quiet.values()),
                   sum(q[2] for q in quiet.values()), mw(sum(q[3] for q in quiet.values())), ""])
print(rst_table(["unit", "registers", "clocked every cycle", "quiet", "clock-pin power", "largest groups"], quiet_rows,
                left=(0, 5)))
print(f"\nA register is clocked every cycle when its clock pin toggles at least 99% as often as "
      f"{' or '.join(clock_ports)}, and quiet when its output changes on fewer than "
      f"{args.quiet_fraction * 100:g}% of the cycles, both from the activity that sign-off annotated "
      f"({os.path.join(os.path.normpath(args.run), 'activity', 'activity.tcl')}).")

print()
failed = False
for label, value, figure, passed in checks:
    print(f"{'match' if passed else 'MISMATCH'}  {label}: table {value:.4f}, report {figure:.4f}")
    failed |= not passed
for label, value, figure in sta_groups:
    if figure in figures:
        print(f"beside  {label}: table {value * 1e3:.4f}, report's {figure} {figures[figure]:.4f}")
if failed:
    fail("the table's totals differ from the run's report")
