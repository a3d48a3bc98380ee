#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_arcs.py
# Timing model arcs compared by timing type
# ----------------------------------------------------------------------

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


class LibertyError(Exception):
    pass


# ------------------------------ reading -------------------------------

def read_tables(path):
    tables = {}
    pin = None
    group = None
    table = None
    values = ""
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r'pin\("(.+)"\)\s*\{', text)
            if match:
                pin = match.group(1)
                counts = {}
                continue
            if text.startswith("timing()"):
                group = {"related_pin": "", "timing_type": "", "sdf_cond": ""}
                continue
            if group is not None and table is None:
                match = re.match(r"(related_pin|timing_type|sdf_cond)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    group[match.group(1)] = match.group(2)
                    continue
                match = re.match(r"(\w+)\(\w+\)\s*\{", text)
                if match and match.group(1) in TABLES:
                    table = match.group(1)
                    values = ""
                    continue
            if table is not None:
                values += text
                if text.startswith("}"):
                    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", values.split("values", 1)[-1])
                    if not numbers:
                        raise LibertyError(f"{path}:{number}: table {table} of pin {pin} has no values")
                    kind = (pin, group["related_pin"], group["timing_type"], group["sdf_cond"])
                    order = counts.setdefault((kind, table), 0)
                    counts[(kind, table)] += 1
                    tables[kind + (table, order)] = [float(value) for value in numbers]
                    table = None
    if not tables:
        raise LibertyError(f"{path}: no timing tables")
    return tables


# ------------------------------ comparison ----------------------------

def compare(model, probe):
    first, second = read_tables(model), read_tables(probe)
    if set(first) != set(second):
        raise LibertyError(f"{model} and {probe} hold different timing groups")
    rows = {}
    for key, values in first.items():
        other = second[key]
        if len(values) != len(other):
            raise LibertyError(f"table {key} differs in size")
        gap = max(abs(a - b) for a, b in zip(values, other))
        row = rows.setdefault(key[2], [0, 0, 0.0])
        row[0] += 1
        row[1] += gap < 1e-5
        row[2] = max(row[2], gap)
    lines = [f"{'timing type':<22} {'tables':>7} {'equal':>7} {'largest gap (ns)':>17}"]
    for kind in sorted(rows):
        count, equal, gap = rows[kind]
        lines.append(f"{kind:<22} {count:>7} {equal:>7} {gap:>17.5f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = compare(args.model, args.probe)
    except (LibertyError, OSError, ValueError) as error:
        print(f"FAIL model arcs: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"{args.model} against {args.probe} (no derate)\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
