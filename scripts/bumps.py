#!/usr/bin/env python3
# Bump feed points on the M9 straps, for [power] sources: 50 um array, VDD and VSS in a checkerboard,
# each bump feeding the straps of its net under a 16 um pad
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--phase", type=float, default=0.0, help="shift of the array to the east, um")
parser.add_argument("--centre-row", action="store_true",
                    help="the die centre lies on a bump row rather than between two rows (the tall outline)")
args = parser.parse_args()

text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
x0, y0, x1, y1 = (int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {"VDD": [], "VSS": []}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for x, ya, xb, yb in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        straps.setdefault(net, []).append((int(x) / dbu, int(ya) / dbu, int(yb) / dbu))

pitch, half = 50.0, 8.0
cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
x_origin = cx + pitch / 2
y_origin = cy if args.centre_row else cy + pitch / 2


# Array lines whose pads reach into the die, by their index from the origin
def lines(origin, low, high):
    first = math.floor((low - half - origin) / pitch)
    last = math.ceil((high + half - origin) / pitch)
    return [(k, origin + pitch * k) for k in range(first, last + 1)
            if origin + pitch * k + half > low and origin + pitch * k - half < high]


# The checkerboard keeps the array's own indices, so a phase moves every bump with its net. VDD sits on the
# south-west bump at phase 0.
columns = lines(x_origin + args.phase, x0, x1)
rows = lines(y_origin, y0, y1)
if not columns or not rows:
    sys.exit(f"{args.def_file}: no bump over the die at phase {args.phase:g} um")
parity = (lines(x_origin, x0, x1)[0][0] + rows[0][0]) % 2

points = {"VDD": [], "VSS": []}
for i, bx in columns:
    for j, by in rows:
        net = "VDD" if (i + j) % 2 == parity else "VSS"
        for sx, ya, yb in straps[net]:
            if abs(sx - bx) <= half:
                for y in (by - half, by, by + half):
                    if ya <= y <= yb:
                        points[net].append(("M9", round(sx, 3), round(y, 3)))

xs = [x for _, x in columns]
ys = [y for _, y in rows]
print(f"# die {x1 - x0:g} x {y1 - y0:g} um, bumps at x {[round(x, 2) for x in xs]} and y {[round(y, 2) for y in ys]}")
for net, found in points.items():
    print(f"sources.{net} = [" + ", ".join(f'["{l}", {x}, {y}]' for l, x, y in found) + "]")

# A net without a feed point would leave the grid analysis nothing to solve against
empty = [net for net, found in points.items() if not found]
if empty:
    sys.exit(f"{args.def_file}: no M9 strap of {' and '.join(empty)} under a bump at phase {args.phase:g} um")
