#!/usr/bin/env python3
# Bump feed points on the M9 straps, for [power] sources: 50 um array, VDD and VSS in a checkerboard,
# the die centre at the middle of one array cell, each bump feeding the straps of its net under a 16 um pad.
import re, sys
text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
x0, y0, x1, y1 = (int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for x, ya, xb, yb in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        straps.setdefault(net, []).append((int(x) / dbu, int(ya) / dbu, int(yb) / dbu))
pitch, half = 50.0, 8.0
cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
xs = [cx + pitch * (k + 0.5) for k in range(-10, 10) if x0 <= cx + pitch * (k + 0.5) <= x1]
ys = [cy + pitch * (k + 0.5) for k in range(-10, 10) if y0 <= cy + pitch * (k + 0.5) <= y1]
points = {"VDD": [], "VSS": []}
for i, bx in enumerate(xs):
    for j, by in enumerate(ys):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        for sx, ya, yb in straps[net]:
            if abs(sx - bx) <= half:
                for y in (by - half, by, by + half):
                    if ya <= y <= yb:
                        points[net].append(("M9", round(sx, 3), round(y, 3)))
print(f"# die {x1 - x0:g} x {y1 - y0:g} um, bumps at x {[round(x, 2) for x in xs]} and y {[round(y, 2) for y in ys]}")
for net, rows in points.items():
    print(f"sources.{net} = [" + ", ".join(f'["{l}", {x}, {y}]' for l, x, y in rows) + "]")
