#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placement_spread.py
# Where each unit's cells stand in a DEF
# ----------------------------------------------------------------------
#
# Only registers keep their hierarchical names after flat synthesis, so
# every other cell takes the unit of the nearest registers, searched over
# nets of at most MAX_PINS pins so that clocks, resets and enables carry
# no unit. A tie goes to the unit most of the cell's neighbours hold.
#
# usage: placement_spread.py DEF REPORT MAX_PINS FAR_UM [NAME:X0:X1...]

import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) < 5:
    sys.exit("usage: placement_spread.py DEF REPORT MAX_PINS FAR_UM [COLUMNS...]")
def_file, report_file = sys.argv[1], sys.argv[2]
max_pins = int(sys.argv[3])
far_um = float(sys.argv[4])
columns_plan = []
for word in sys.argv[5:]:
    m = re.fullmatch(r"([A-Za-z0-9_]+):([0-9.]+):([0-9.]+)", word)
    if not m:
        sys.exit(f"column not understood: {word}")
    columns_plan.append((m.group(1), float(m.group(2)), float(m.group(3))))


def column_of(x):
    for name, x0, x1 in columns_plan:
        if x0 <= x < x1:
            return name
    return "-"

# Cells that hold no logic and join no unit
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_|sram_antenna_|ANTENNA_)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def unit_of(name):
    """The unit of a register from its hierarchical name, or None."""
    name = name.replace("\\", "")
    m = re.match(r"g_lane\[(\d)\]\.u_lane\.(u_[a-z_]+)", name)
    if m:
        return f"lane{m.group(1)}.{m.group(2)[2:]}"
    m = re.match(r"g_lane\[(\d)\]\.u_lane\.", name)
    if m:
        return f"lane{m.group(1)}.settings"
    m = re.match(r"g_bank\[(\d)\]\.", name)
    if m:
        return f"bank{m.group(1)}"
    m = re.match(r"u_([a-z_]+?)(?:\.|$)", name)
    if m and "." in name:
        return m.group(1)
    return None


cells = {}          # name -> (master, x_um, y_um)
nets = []           # list of lists of cell names
units_in = 0
units = {}
with open(def_file) as f:
    section = None
    unit_scale = None
    current = None
    for line in f:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit_scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
                expected_cells = int(line.split()[1])
            elif line.startswith("NETS "):
                section = "nets"
                expected_nets = int(line.split()[1])
            continue
        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            m = COMPONENT.match(line)
            if not m:
                sys.exit(f"{def_file}: unparsed component line: {line.strip()[:120]}")
            name, master, x, y = m.group(1), m.group(2), int(m.group(3)), int(m.group(4))
            cells[name] = (master, x / unit_scale, y / unit_scale)
            continue
        if section == "nets":
            if line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("    - "):
                current = []
                nets.append(current)
                line = line[6:].split(" ", 1)[1] if " " in line[6:] else ""
            if current is None:
                sys.exit(f"{def_file}: net text before the first net: {line.strip()[:120]}")
            stripped = line.lstrip()
            if stripped.startswith("+") or stripped.startswith("NEW"):
                continue
            current.extend(inst for inst, _pin in PIN.findall(line) if inst != "PIN")

if unit_scale is None:
    sys.exit(f"{def_file}: no UNITS line")
if len(cells) != expected_cells:
    sys.exit(f"{def_file}: {len(cells)} components read, {expected_cells} declared")
if len(nets) != expected_nets:
    sys.exit(f"{def_file}: {len(nets)} nets read, {expected_nets} declared")

logic = [n for n in cells if not PHYSICAL.match(n) and not cells[n][0].startswith("RM_")]
for name in logic:
    u = unit_of(name)
    if u is not None:
        units[name] = u
registers = set(units)
if not registers:
    sys.exit(f"{def_file}: no register with a unit name")

# Neighbours over narrow nets
neighbours = defaultdict(set)
for members in nets:
    members = [m for m in set(members) if m in cells and not PHYSICAL.match(m)]
    if len(members) < 2 or len(members) > max_pins:
        continue
    for a in members:
        neighbours[a].update(b for b in members if b != a)

frontier = list(registers)
while frontier:
    votes = defaultdict(Counter)
    for a in frontier:
        for b in neighbours[a]:
            if b not in units:
                votes[b][units[a]] += 1
    frontier = []
    for b, count in votes.items():
        units[b] = sorted(count.items(), key=lambda kv: (-kv[1], kv[0]))[0][0]
        frontier.append(b)

unassigned = [n for n in logic if n not in units]


def centroid(names):
    if not names:
        return (float("nan"), float("nan"))
    return (sum(cells[n][1] for n in names) / len(names),
            sum(cells[n][2] for n in names) / len(names))


by_unit = defaultdict(lambda: {"regs": [], "logic": []})
for name, u in units.items():
    by_unit[u]["regs" if name in registers else "logic"].append(name)

with open(report_file, "w") as out:
    out.write(f"# placement spread of {def_file}\n")
    out.write(f"# cells {len(logic)} (physical cells left out), registers named {len(registers)}, "
              f"reached through nets of at most {max_pins} pins {len(units) - len(registers)}, "
              f"not reached {len(unassigned)}\n")
    if columns_plan:
        out.write("# columns: " + ", ".join(f"{n} {a:.0f} to {b:.0f}" for n, a, b in columns_plan)
                  + " um; column: where the unit's logic centroid stands\n")
    out.write(f"# far: logic cells more than {far_um:.0f} um in x from the centroid of the unit's registers\n")
    out.write(f"{'unit':<26}{'named':>7}{'logic':>7}{'named x':>9}{'named y':>8}"
              f"{'logic x':>9}{'logic y':>8}  {'column':<10}{'far':>6}  far cells by 100 um of x (x: cells)\n")
    for u in sorted(by_unit):
        regs, lg = by_unit[u]["regs"], by_unit[u]["logic"]
        rx, ry = centroid(regs)
        lx, ly = centroid(lg)
        far = [n for n in lg if regs and abs(cells[n][1] - rx) > far_um]
        columns = Counter(int(cells[n][1] // 100) * 100 for n in far)
        text = ", ".join(f"{x}: {c}" for x, c in sorted(columns.items(), key=lambda kv: -kv[1])[:4])
        out.write(f"{u:<26}{len(regs):>7}{len(lg):>7}{rx:>9.0f}{ry:>8.0f}{lx:>9.0f}{ly:>8.0f}"
                  f"  {column_of(lx) if lg else '-':<10}{len(far):>6}  {text}\n")
print(f"placement spread written to {report_file}: {len(by_unit)} units, "
      f"{len(unassigned)} cells not reached")
