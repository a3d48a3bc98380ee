#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py
# Sign-off power of the block by group
# ----------------------------------------------------------------------

import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--period-ns", type=float, default=7.5)
parser.add_argument("--detail", action="store_true")
args = parser.parse_args()

# ------------------------------ netlist -------------------------------

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

statement = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)

cells = {}
pins = {}
drivers = {}
loads = collections.defaultdict(list)

with open(args.netlist) as handle:
    text = handle.read()

for match in statement.finditer(text):
    master, name, body = match.groups()
    name = name.lstrip("\\")
    cells[name] = master
    pins[name] = {}
    for pin, nets in connection.findall(body):
        members = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        pins[name][pin] = members
        output = pin in OUTPUT_PINS or pin.endswith("DOUT")
        for net in members:
            if output:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

if not cells:
    sys.exit(f"no instances read from {args.netlist}")

# ------------------------------ power ---------------------------------

power = {}
with open(args.instances) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"unexpected header in {args.instances}: {header}")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = tuple(float(value) for value in fields[2:6])

missing = [name for name in cells if name not in power]
if missing:
    sys.exit(f"{len(missing)} netlist instances have no power line, first {missing[0]}")

# ------------------------------ activity ------------------------------

activity = {}
setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(args.activity) as handle:
    for line in handle:
        found = setting.match(line)
        if found:
            key = found.group(1).replace("\\", "")
            activity[key] = (float(found.group(2)), float(found.group(3)))

clock_density = 2.0e9 / args.period_ns


def density(name, pin):
    return activity.get(f"{name}.{pin}", (0.0, 0.0))[0]


# ------------------------------ classes -------------------------------

def is_register(name):
    return re.match(r"sg13g2_s?df", cells[name]) is not None


def is_macro(name):
    return cells[name].startswith("RM_")


def is_gate(name):
    return cells[name].startswith("sg13g2_slgcp")


def is_repeater(name):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cells[name]) is not None


# Every cell from the clock ports to the register and macro clock pins
clock_cells = set()
frontier = ["clk_core", "clk_evt"]
while frontier:
    following = []
    for net in frontier:
        for name, pin in loads[net]:
            if name in clock_cells or is_register(name) or is_macro(name):
                continue
            if is_gate(name) and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin in ("X", "Y", "GCLK"):
                following.extend(pins[name].get(out_pin, []))
    frontier = following

# Repeaters of the scan enable, test mode and reset trees
tree_cells = set()
frontier = ["scan_en", "test_mode"]
reset_muxes = set()
while frontier:
    following = []
    for net in frontier:
        for name, pin in loads[net]:
            if name in tree_cells:
                continue
            if is_repeater(name):
                tree_cells.add(name)
                for out_pin in ("X", "Y"):
                    following.extend(pins[name].get(out_pin, []))
            elif cells[name].startswith("sg13g2_mux2") and pin == "S":
                reset_muxes.add(name)
    frontier = following
frontier = [net for mux in reset_muxes for net in pins[mux].get("X", [])]
tree_cells.update(reset_muxes)
while frontier:
    following = []
    for net in frontier:
        for name, _ in loads[net]:
            if name in tree_cells or not is_repeater(name):
                continue
            tree_cells.add(name)
            for out_pin in ("X", "Y"):
                following.extend(pins[name].get(out_pin, []))
    frontier = following


def unit_of(name):
    """Unit from a hierarchical instance name, or None."""
    if "." not in name:
        return None
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] == "g_lane":
        inner = parts[2] if len(parts) > 2 else ""
        if inner == "u_model_lookup" and len(parts) > 3 and parts[3] == "u_sram":
            return "model_sram"
        if inner == "g_replies":
            return "reply_merge"
        if inner.startswith("u_"):
            return inner[2:]
        return "evc_lane"
    if parts[0] == "g_bank":
        if len(parts) > 2 and parts[2] == "u_sram":
            return "hist_sram"
        return "hist_bank"
    if parts[0].startswith("u_"):
        unit = parts[0][2:]
        return "reset" if unit in ("core_reset", "evt_reset") else unit
    return None


# Logic takes the unit of the nearest register or macro that it feeds,
# by breadth-first search back from their inputs; logic that feeds none
# takes the unit of the nearest one that feeds it.
logic_unit = {}
frontier = []
for name in cells:
    if is_register(name) or is_macro(name) or is_gate(name):
        unit = unit_of(name)
        for pin, nets in pins[name].items():
            if pin in OUTPUT_PINS or pin.endswith("DOUT") or pin in ("CLK", "A_CLK", "B_CLK"):
                continue
            frontier.extend((net, unit) for net in nets)
while frontier:
    following = []
    for net, unit in frontier:
        source = drivers.get(net)
        if source is None or source in logic_unit or source in clock_cells:
            continue
        if is_register(source) or is_macro(source) or is_gate(source):
            continue
        logic_unit[source] = unit
        for pin, nets in pins[source].items():
            if pin not in OUTPUT_PINS:
                following.extend((n, unit) for n in nets)
    frontier = following
frontier = []
for name in cells:
    if is_register(name) or is_macro(name):
        for pin, nets in pins[name].items():
            if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                frontier.extend((net, unit_of(name)) for net in nets)
while frontier:
    following = []
    for net, unit in frontier:
        for sink, _ in loads[net]:
            if sink in logic_unit or sink in clock_cells or is_register(sink) or is_macro(sink) or is_gate(sink):
                continue
            logic_unit[sink] = unit
            for pin, nets in pins[sink].items():
                if pin in OUTPUT_PINS:
                    following.extend((n, unit) for n in nets)
    frontier = following

# ------------------------------ grouping ------------------------------

groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])


def add(group, name):
    entry = groups[group]
    for index, value in enumerate(power[name]):
        entry[index] += value
    entry[4] += 1


gate_of = {}
for name in cells:
    if is_gate(name):
        for net in pins[name].get("GCLK", []):
            gate_of[net] = name


def clock_root(name):
    """The clock gate or port at the root of a register's clock net."""
    nets = pins[name].get("CLK") or pins[name].get("A_CLK") or []
    net = nets[0] if nets else ""
    seen = 0
    while net and seen < 64:
        if net in gate_of:
            return gate_of[net]
        if net in ("clk_core", "clk_evt"):
            return net
        source = drivers.get(net)
        if source is None or source not in clock_cells:
            return net
        inputs = [n for pin, ns in pins[source].items() if pin not in OUTPUT_PINS for n in ns]
        net = inputs[0] if inputs else ""
        seen += 1
    return net


registers = [name for name in cells if is_register(name)]
for name in cells:
    master = cells[name]
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        add("rest: fill and decap", name)
    elif name in clock_cells:
        add("clock tree: gates" if is_gate(name) else "clock tree: buffers and inverters", name)
    elif is_register(name):
        add(f"registers: {unit_of(name) or 'top'}", name)
    elif is_macro(name):
        add("SRAM: model" if "1P" in master else "SRAM: histogram", name)
    elif re.match(r"(input|output)\d+$", name):
        add("port buffers", name)
    elif name in tree_cells:
        add("rest: scan enable and reset trees", name)
    elif master.startswith(("sg13g2_tie", "sg13g2_antenna")):
        add("rest: ties and antenna diodes", name)
    elif re.match(r"hold\d+$", name):
        add("rest: hold buffers", name)
    elif name in logic_unit:
        add(f"logic: {logic_unit[name] or 'top'}", name)
    else:
        add("rest: logic reaching no register", name)

total = sum(entry[3] for entry in groups.values())


def show(title, entries):
    print(title)
    print(f"  {'group':40s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>7s}")
    for group, entry in entries:
        print(f"  {group:40s} {entry[4]:8d} {entry[0] * 1e3:9.3f} {entry[1] * 1e3:9.3f} "
              f"{entry[2] * 1e3:8.4f} {entry[3] * 1e3:9.3f} {100 * entry[3] / total:6.2f}%")


show("power by group (mW)", sorted(groups.items()))
summary = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
for group, entry in groups.items():
    head = group.split(":")[0]
    for index in range(5):
        summary[head][index] += entry[index]
print()
show("power by main group (mW)", sorted(summary.items(), key=lambda item: -item[1][3]))
print(f"  total {total * 1e3:.3f} mW over {len(power)} instances")

# ------------------------------ clock pins ----------------------------

# A register whose output holds still spends its internal power on its
# clock pin alone. Its power per clock transition, by cell, prices the
# clock pin of every register from the activity of its clock net.
per_edge = collections.defaultdict(list)
for name in registers:
    clock = density(name, "CLK")
    if clock > 0 and density(name, "Q") == 0 and density(name, "D") == 0:
        per_edge[cells[name]].append(power[name][0] / clock)
edge_power = {master: statistics.median(values) for master, values in per_edge.items()}

print()
print("clock pin power of registers (mW)")
print(f"  {'unit':16s} {'ungated':>8s} {'clock pin':>9s} {'same value':>10s} {'gated':>7s} {'clock pin':>9s} {'same value':>10s}")
pin_table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
by_register = {}
for name in registers:
    master = cells[name]
    if master not in edge_power:
        continue
    clock = density(name, "CLK")
    pin_power = edge_power[master] * clock
    cycles = clock / 2.0
    loads_per_cycle = density(name, "Q") / 2.0 / cycles if cycles else 0.0
    same = pin_power * max(0.0, 1.0 - loads_per_cycle)
    root = clock_root(name)
    gated = root not in ("clk_core", "clk_evt")
    row = pin_table[unit_of(name) or "top"]
    offset = 3 if gated else 0
    row[offset] += 1
    row[offset + 1] += pin_power
    row[offset + 2] += same
    by_register[name] = (gated, pin_power, same, root)
for unit, row in sorted(pin_table.items()):
    print(f"  {unit:16s} {row[0]:8d} {row[1] * 1e3:9.3f} {row[2] * 1e3:10.3f} {row[3]:7d} {row[4] * 1e3:9.3f} {row[5] * 1e3:10.3f}")
sums = [sum(row[index] for row in pin_table.values()) for index in range(6)]
print(f"  {'all':16s} {sums[0]:8d} {sums[1] * 1e3:9.3f} {sums[2] * 1e3:10.3f} {sums[3]:7d} {sums[4] * 1e3:9.3f} {sums[5] * 1e3:10.3f}")
print("  per clock transition (pJ): " + ", ".join(f"{m} {v * 1e12:.4f}" for m, v in sorted(edge_power.items())))

# ------------------------------ clock gates ---------------------------

print()
print("clock gates: open share of cycles, registers behind each")
behind = collections.Counter(entry[3] for entry in by_register.values() if entry[0])
gate_rows = []
for name in cells:
    if not is_gate(name):
        continue
    clock = density(name, "CLK")
    gated = density(name, "GCLK")
    gate_rows.append((name, gated / clock if clock else 0.0, behind.get(name, 0), power[name][3]))
for unit in sorted({unit_of(row[0]) or "top" for row in gate_rows}):
    rows = [row for row in gate_rows if (unit_of(row[0]) or "top") == unit]
    flops = sum(row[2] for row in rows)
    print(f"  {unit:16s} gates {len(rows):4d}, flops {flops:6d}, open {100 * statistics.mean(r[1] for r in rows):5.1f}% mean, "
          f"{sum(1 for r in rows if r[1] > 0.99):4d} always open")
if args.detail:
    for row in sorted(gate_rows):
        print(f"    {row[0]:70s} open {100 * row[1]:5.1f}%  flops {row[2]:4d}")

# ------------------------------ SRAM pins -----------------------------

print()
print("SRAM ports: share of cycles with the port enabled, and with a write")
for name in sorted(cells):
    if not is_macro(name):
        continue
    line = f"  {name:55s} {power[name][3] * 1e3:7.3f} mW"
    for port in ("A", "B"):
        if f"{port}_MEN" not in pins[name]:
            continue
        duty = activity.get(f"{name}.{port}_MEN", (0.0, 0.0))[1]
        write = activity.get(f"{name}.{port}_WEN", (0.0, 0.0))[1]
        read = activity.get(f"{name}.{port}_REN", (0.0, 0.0))[1]
        line += f"  {port}: MEN {100 * duty:5.1f}% REN {100 * read:5.1f}% WEN {100 * write:5.1f}%"
    print(line)

# ------------------------------ detail --------------------------------

if args.detail:
    print()
    print("ungated register groups by clock pin power in same-value cycles (mW)")
    families = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (gated, pin_power, same, root) in by_register.items():
        if gated:
            continue
        family = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        families[family][0] += 1
        families[family][1] += pin_power
        families[family][2] += same
    for family, (count, pin_power, same) in sorted(families.items(), key=lambda item: -item[1][2])[:60]:
        print(f"  {family:80s} {count:6d} {pin_power * 1e3:8.3f} {same * 1e3:8.3f}")
