#!/usr/bin/env python3
# ----------------------------------------------------------------------
# moved_lef_pin.py
# LEF abstract with one pin moved along x
# ----------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

moved = 0
inside = False
lines = []
with open(args.lef) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x1 + args.dx:g} {y1:g} {x2 + args.dx:g} {y2:g} ;\n"
            moved += 1
        lines.append(line)

if moved == 0:
    sys.exit(f"moved_lef_pin.py: no shape of pin {args.pin} in {args.lef}")

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"moved {moved} shapes of {args.pin} by {args.dx} um")
