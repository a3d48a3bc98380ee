#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_eco.py
# Clock cells and instance count, eco against base
# ----------------------------------------------------------------------

import argparse
import fnmatch
import sys


class ListingError(Exception):
    pass


# ------------------------------ listing -------------------------------

FIELDS = {
    "listing": 2,
    "dbu": 2,
    "clock_net": 8,
    "sink": 4,
    "clock_cell": 8,
    "crosscheck": 4,
    "instance": 7,
    "end": 4,
}


def read_listing(path):
    listing = {
        "source": None,
        "dbu": None,
        "nets": {},
        "cells": {},
        "crosschecks": {},
        "instances": {},
    }
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise ListingError(f"{path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise ListingError(f"{where}: text after the end line")
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise ListingError(f"{where}: unparsed line: {line.strip()[:120]}")

            if kind == "listing":
                listing["source"] = fields[1]
            elif kind == "dbu":
                listing["dbu"] = int(fields[1])
            elif kind == "clock_net":
                _, name, root, driver, sigtype, wire_length, wire_digest, sinks = fields
                listing["nets"][name] = {
                    "root": root,
                    "driver": driver,
                    "sigtype": sigtype,
                    "wire": (int(wire_length), wire_digest),
                    "expected": int(sinks),
                    "sinks": {},
                }
            elif kind == "sink":
                _, net, pin, sink_kind = fields
                if net not in listing["nets"]:
                    raise ListingError(f"{where}: sink of an unlisted net {net}")
                listing["nets"][net]["sinks"][pin] = sink_kind
            elif kind == "clock_cell":
                _, name, master, x, y, orient, cell_kind, root = fields
                listing["cells"][name] = (master, int(x), int(y), orient, cell_kind, root)
            elif kind == "crosscheck":
                _, name, result, detail = fields
                if result not in ("pass", "fail"):
                    raise ListingError(f"{where}: unparsed result {result}")
                listing["crosschecks"][name] = (result, detail)
            elif kind == "instance":
                _, name, master, x, y, orient, status = fields
                if name in listing["instances"]:
                    raise ListingError(f"{where}: instance {name} listed twice")
                listing["instances"][name] = (master, int(x), int(y), orient)
            elif kind == "end":
                counts = tuple(int(value) for value in fields[1:])
                found = (len(listing["nets"]), len(listing["cells"]), len(listing["instances"]))
                if counts != found:
                    raise ListingError(f"{where}: end line gives {counts}, listing holds {found}")
                ended = True

    if not ended:
        raise ListingError(f"{path}: no end line, the listing is cut off")
    if listing["source"] is None or not listing["dbu"]:
        raise ListingError(f"{path}: no listing or dbu line")
    if not listing["nets"] or not listing["cells"] or not listing["crosschecks"]:
        raise ListingError(f"{path}: no clock nets, clock cells or cross-checks")
    for name, net in listing["nets"].items():
        if len(net["sinks"]) != net["expected"]:
            raise ListingError(f"{path}: clock net {name} lists {len(net['sinks'])} of {net['expected']} sinks")
    return listing


# ------------------------------ clocks --------------------------------

def place_text(cell, dbu):
    return f"({cell[1] / dbu:.2f}, {cell[2] / dbu:.2f}) {cell[3]}"


def compare_clocks(base, eco):
    differences = []
    rerouted = []
    dbu = base["dbu"]

    for name in sorted(set(base["crosschecks"]) | set(eco["crosschecks"])):
        for label, listing in (("base", base), ("eco", eco)):
            result = listing["crosschecks"].get(name)
            if result is None:
                differences.append(f"cross-check {name} missing from the {label} listing")
            elif result[0] != "pass":
                differences.append(f"cross-check {name} fails on the {label}: {result[1]}")

    for name in sorted(set(base["cells"]) | set(eco["cells"])):
        old = base["cells"].get(name)
        new = eco["cells"].get(name)
        if old is None:
            differences.append(f"clock cell {name} ({new[0]}) added at {place_text(new, dbu)}")
        elif new is None:
            differences.append(f"clock cell {name} ({old[0]}) removed from {place_text(old, dbu)}")
        else:
            if old[0] != new[0]:
                differences.append(f"clock cell {name} resized from {old[0]} to {new[0]}")
            if old[1:4] != new[1:4]:
                differences.append(f"clock cell {name} ({old[0]}) moved from {place_text(old, dbu)}"
                                   f" to {place_text(new, dbu)}")
            if old[4:] != new[4:]:
                differences.append(f"clock cell {name} is a {old[4]} of {old[5]} in the base"
                                   f" and a {new[4]} of {new[5]} in the eco")

    for name in sorted(set(base["nets"]) | set(eco["nets"])):
        old = base["nets"].get(name)
        new = eco["nets"].get(name)
        if old is None:
            differences.append(f"clock net {name} added, driven by {new['driver']}")
            continue
        if new is None:
            differences.append(f"clock net {name} removed, was driven by {old['driver']}")
            continue
        for field in ("root", "driver", "sigtype"):
            if old[field] != new[field]:
                differences.append(f"clock net {name}: {field} {old[field]} in the base, {new[field]} in the eco")
        if old["wire"] != new["wire"]:
            rerouted.append(f"clock net {name} routed again, {old['wire'][0] / dbu:.2f} um in the base,"
                            f" {new['wire'][0] / dbu:.2f} um in the eco")
        for pin in sorted(set(old["sinks"]) - set(new["sinks"])):
            differences.append(f"clock net {name}: sink {pin} removed")
        for pin in sorted(set(new["sinks"]) - set(old["sinks"])):
            differences.append(f"clock net {name}: sink {pin} added")
        for pin in sorted(set(old["sinks"]) & set(new["sinks"])):
            if old["sinks"][pin] != new["sinks"][pin]:
                differences.append(f"clock net {name}: sink {pin} is a {old['sinks'][pin]}"
                                   f" in the base and a {new['sinks'][pin]} in the eco")
    return differences, rerouted


# ------------------------------ count ---------------------------------

def is_filler(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def compare_instances(base, eco, patterns):
    base_cells = {name: cell for name, cell in base["instances"].items() if not is_filler(cell[0], patterns)}
    eco_cells = {name: cell for name, cell in eco["instances"].items() if not is_filler(cell[0], patterns)}
    base_fillers = {name: cell for name, cell in base["instances"].items() if is_filler(cell[0], patterns)}
    eco_fillers = {name: cell for name, cell in eco["instances"].items() if is_filler(cell[0], patterns)}

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved = []
    resized = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        old = base_cells[name]
        new = eco_cells[name]
        if old[1:] != new[1:]:
            moved.append(name)
        elif old[0] != new[0]:
            resized.append(name)

    # A filler counts as removed when its name is gone or stands elsewhere.
    fillers_removed = sorted(name for name, cell in base_fillers.items() if eco_fillers.get(name) != cell)
    fillers_placed = sorted(name for name, cell in eco_fillers.items() if base_fillers.get(name) != cell)

    return {
        "base": base_cells,
        "eco": eco_cells,
        "added": added,
        "removed": removed,
        "moved": moved,
        "moved_resized": [name for name in moved if base_cells[name][0] != eco_cells[name][0]],
        "resized": resized,
        "base_fillers": base_fillers,
        "fillers_removed": fillers_removed,
        "fillers_placed": fillers_placed,
    }


# ------------------------------ report --------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--filler", action="append", required=True)
    parser.add_argument("--shown", type=int, default=20)
    args = parser.parse_args()

    try:
        base = read_listing(args.base)
        eco = read_listing(args.eco)
    except ListingError as error:
        print(f"FAIL the comparison can't run: {error}")
        print("eco comparison: FAIL")
        return 2
    except ValueError as error:
        print(f"FAIL the comparison can't run: unparsed number: {error}")
        print("eco comparison: FAIL")
        return 2

    if base["dbu"] != eco["dbu"]:
        print(f"FAIL the listings use {base['dbu']} and {eco['dbu']} database units per micron")
        print("eco comparison: FAIL")
        return 2

    clock_differences, rerouted = compare_clocks(base, eco)
    count = compare_instances(base, eco, args.filler)
    dbu = base["dbu"]

    base_total = len(count["base"])
    if base_total == 0:
        print("FAIL the base lists no instances besides fillers")
        print("eco comparison: FAIL")
        return 2
    counted = len(count["added"]) + len(count["moved"])
    share = 100.0 * counted / base_total
    over = share > args.limit_pct

    sinks = {label: sum(len(net["sinks"]) for net in listing["nets"].values())
             for label, listing in (("base", base), ("eco", eco))}
    checks = {label: sum(result[0] == "pass" for result in listing["crosschecks"].values())
              for label, listing in (("base", base), ("eco", eco))}

    lines = []
    lines.append(f"base  {base['source']}")
    lines.append(f"eco   {eco['source']}")
    lines.append("")
    lines.append(f"{'Clock network':<34} {'base':>9} {'eco':>9}")
    lines.append(f"{'clock nets':<34} {len(base['nets']):>9,} {len(eco['nets']):>9,}")
    lines.append(f"{'clock cells':<34} {len(base['cells']):>9,} {len(eco['cells']):>9,}")
    lines.append(f"{'clock net sinks':<34} {sinks['base']:>9,} {sinks['eco']:>9,}")
    lines.append(f"{'cross-checks passed':<34} {checks['base']:>9} {checks['eco']:>9}")
    lines.append(f"{'clock cells compared':<34} {len(set(base['cells']) | set(eco['cells'])):>9,}")
    lines.append(f"{'clock differences':<34} {len(clock_differences):>9,}")
    lines.append(f"{'clock nets routed again (note)':<34} {len(rerouted):>9,}")
    lines.append("")
    lines.append(f"{'Instances, fillers not counted':<34} {'count':>9}")
    lines.append(f"{'base instances without fillers':<34} {base_total:>9,}")
    lines.append(f"{'eco instances without fillers':<34} {len(count['eco']):>9,}")
    lines.append(f"{'added':<34} {len(count['added']):>9,}")
    lines.append(f"{'moved':<34} {len(count['moved']):>9,}")
    lines.append(f"{'added or moved':<34} {counted:>9,}  {share:.3f}% of the base, limit {args.limit_pct:g}%")
    lines.append(f"{'moved and resized':<34} {len(count['moved_resized']):>9,}")
    lines.append(f"{'resized in place':<34} {len(count['resized']):>9,}")
    lines.append(f"{'removed':<34} {len(count['removed']):>9,}")
    lines.append(f"{'fillers in the base':<34} {len(count['base_fillers']):>9,}")
    lines.append(f"{'fillers removed from the base':<34} {len(count['fillers_removed']):>9,}")
    lines.append(f"{'fillers placed in the eco':<34} {len(count['fillers_placed']):>9,}")
    lines.append("")

    failures = [f"FAIL clock: {difference}" for difference in clock_differences]
    if over:
        failures.append(f"FAIL count: {counted:,} instances added or moved, {share:.3f}% of"
                        f" {base_total:,}, above the limit of {args.limit_pct:g}%")
    verdict = "FAIL" if failures else "PASS"

    # A clock net routed again with its cells and sinks unchanged is noted,
    # not failed: the limit names cells, and sign-off times the routed tree.
    notes = [f"note: {text}" for text in rerouted]

    summary = list(lines)
    summary.extend(notes[:args.shown])
    if len(notes) > args.shown:
        summary.append(f"... {len(notes) - args.shown} more notes in {args.report}")
    summary.extend(failures[:args.shown])
    if len(failures) > args.shown:
        summary.append(f"... {len(failures) - args.shown} more failures in {args.report}")
    summary.append(f"eco comparison: {verdict}")
    print("\n".join(summary))

    def cell_text(cell):
        return f"{cell[0]} ({cell[1] / dbu:.2f}, {cell[2] / dbu:.2f}) {cell[3]}"

    details = list(lines)
    details.extend(notes)
    details.extend(failures)
    for title, names, source in (("added", count["added"], count["eco"]),
                                 ("removed", count["removed"], count["base"])):
        details.append("")
        details.append(f"Instances {title} ({len(names):,})")
        details.extend(f"  {name}  {cell_text(source[name])}" for name in names)
    for title, names in (("moved", count["moved"]), ("resized in place", count["resized"])):
        details.append("")
        details.append(f"Instances {title} ({len(names):,})")
        details.extend(f"  {name}  {cell_text(count['base'][name])} -> {cell_text(count['eco'][name])}"
                       for name in names)
    details.append("")
    details.append(f"Fillers removed from the base ({len(count['fillers_removed']):,})")
    details.extend(f"  {name}  {cell_text(count['base_fillers'][name])}" for name in count["fillers_removed"])
    details.append("")
    details.append(f"eco comparison: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(details) + "\n")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
