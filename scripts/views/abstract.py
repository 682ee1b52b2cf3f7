#!/usr/bin/env python3
"""Abstract LEF of the routed block for the chip's router, built from two abstracts that OpenROAD writes of the
same layout: one whose obstructions close the gaps of up to ten pitches, and one that is the exact union of the
shapes.

usage: abstract.py TECH_LEF CLOSED_LEF EXACT_LEF DEF OUTPUT_LEF
"""
import re
import sys
from collections import defaultdict

import numpy

tech_lef, closed_lef, exact_lef, def_file, output_lef = sys.argv[1:6]

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
BAND = 0.5
SUPPLIES = ("VDD", "VSS")


def routing_layers(path):
    """Direction, pitch and width of every routing layer of the technology LEF."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            layers.setdefault(name, {})
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and len(words) >= 3 and words[0] in ("DIRECTION", "PITCH", "WIDTH") and words[0].lower() not in layers[name]:
            values = words[1:words.index(";")] if ";" in words else words[1:]
            layers[name][words[0].lower()] = values[0] if words[0] == "DIRECTION" else [float(w) for w in values]
    found = {}
    for name, layer in layers.items():
        if "pitch" in layer and "direction" in layer:
            # a pitch of two values is x then y, and the tracks follow the layer's direction
            pitch = layer["pitch"][-1] if layer["direction"] == "HORIZONTAL" else layer["pitch"][0]
            found[name] = {"direction": layer["direction"], "pitch": pitch, "width": layer["width"][0]}
    return found


def tech_vias(path):
    """Metal rectangles of each fixed via of the technology LEF, by layer, in microns about the via's origin."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"] and layer.startswith("M"):
            vias[name][layer] = tuple(map(float, words[1:5]))
    return vias


def def_vias(path):
    """Metal rectangles of each via that the DEF defines, by layer, in microns about the via's origin."""
    text = open(path).read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    vias = {}
    for entry in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        shapes = {}
        for layer, a0, b0, a1, b1 in re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes[layer] = tuple(int(v) / 1000 for v in (a0, b0, a1, b1))
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (M\d) \S+ (M\d).*CUTSPACING (\d+) (\d+).*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2
            shapes[bottom] = tuple(v / 1000 for v in (-half_x - int(bx), -half_y - int(by), half_x + int(bx), half_y + int(by)))
            shapes[top] = tuple(v / 1000 for v in (-half_x - int(tx), -half_y - int(ty), half_x + int(tx), half_y + int(ty)))
        vias[name.group(1)] = shapes
    return vias


def read_abstract(path):
    """The text ahead of the obstructions, the signal pins' rectangles and the obstructions, by layer."""
    text = open(path).read()
    head = text[:text.index("\n  OBS\n") + 1]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", head, re.S | re.M):
        if name in SUPPLIES:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+([^;]+);", rects):
                pins.append((name, layer, tuple(map(float, rect.split()))))
    obstructions = defaultdict(list)
    layer = None
    for line in text[len(head):].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(map(float, words[1:5])))
    return head, (float(size.group(1)), float(size.group(2))), pins, obstructions


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    low, high = max(y0, b0), min(y1, b1)
    if a0 > x0:
        pieces.append((x0, low, a0, high))
    if a1 < x1:
        pieces.append((a1, low, x1, high))
    return pieces


def subtract_all(rects, holes):
    for hole in holes:
        rects = [piece for rect in rects for piece in subtract(rect, hole)]
    return rects


def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


layers = routing_layers(tech_lef)
vias = tech_vias(tech_lef)
vias.update(def_vias(def_file))
head, (width, height), pins, closed = read_abstract(closed_lef)
_, _, _, exact = read_abstract(exact_lef)

# The chip's wire reaches a pin from outside the block on the pin's own layer. The router finds no access where an
# obstruction touches the pin, so each pin gets a cut that reaches one pitch further in than the pin, which takes
# off the pin's own wire there.
cuts = defaultdict(list)
for name, layer, (x0, y0, x1, y1) in pins:
    pitch = layers[layer]["pitch"]
    if y1 >= height:
        cut = (x0, y0 - pitch, x1, y1)
    elif y0 <= 0:
        cut = (x0, y0, x1, y1 + pitch)
    elif x0 <= 0:
        cut = (x0, y0, x1 + pitch, y1)
    elif x1 >= width:
        cut = (x0 - pitch, y0, x1, y1)
    else:
        sys.exit(f"abstract: pin {name} does not touch the outline")
    cuts[layer].append((name, cut))
pin_layers = sorted(cuts)

# A cut must hold nothing but its pin's own net. Wires and vias of other nets are read from the DEF.
def_units = 1000.0
foreign = []
section = None
net = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
by_layer = {layer: [(name, tuple(round(v * def_units) for v in cut)) for name, cut in items]
            for layer, items in cuts.items()}
pin_nets = {}
def_width, def_height = width * def_units, height * def_units
margin = BAND * def_units
for line in open(def_file):
    if line.startswith(("NETS", "SPECIALNETS")):
        section = line.split()[0]
        continue
    if line.startswith(("END NETS", "END SPECIALNETS")):
        section = None
        continue
    pin = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
    if pin and not section:
        pin_nets[pin.group(1).replace("\\", "")] = pin.group(2).replace("\\", "")
    if not section:
        continue
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1).replace("\\", "")
    route = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d)(?:\s+(\d+))?", line)
    if not route:
        continue
    layer = route.group(1)
    half = (int(route.group(2)) if section == "SPECIALNETS" and route.group(2) else layers[layer]["width"] * def_units) / 2
    rest = line[route.end():]
    coordinates = []
    x = y = None
    for match in point.finditer(rest):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        coordinates.append((x, y))
    if not coordinates:
        continue
    shapes = defaultdict(list)
    for (ax, ay), (bx, by) in zip(coordinates, coordinates[1:] or coordinates):
        shapes[layer].append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    x, y = coordinates[-1]
    patch = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if patch:
        a0, b0, a1, b1 = map(int, patch.groups())
        shapes[layer].append((x + a0, y + b0, x + a1, y + b1))
    tail = rest[rest.rfind(")") + 1:].split()
    if tail and tail[0] not in ("RECT", "VIRTUAL", "+", ";", "MASK"):
        via = vias.get(tail[0])
        if via is None:
            sys.exit(f"abstract: via {tail[0]} of net {net} has no known geometry")
        for name, (a0, b0, a1, b1) in via.items():
            shapes[name].append((x + a0 * def_units, y + b0 * def_units, x + a1 * def_units, y + b1 * def_units))
    for name, rects in shapes.items():
        rects = [r for r in rects if r[0] < margin or r[1] < margin or r[2] > def_width - margin or r[3] > def_height - margin]
        if not rects:
            continue
        for pin, cut in by_layer.get(name, []):
            if pin_nets.get(pin, pin) == net:
                continue
            for rect in rects:
                if overlaps(rect, cut):
                    foreign.append((name, pin, net, rect, cut))
if foreign:
    for layer, pin, other, rect, cut in sorted(set(foreign))[:20]:
        print(f"abstract: the cut at pin {pin} on {layer} holds a shape of net {other} {rect} {cut}")
    sys.exit(f"abstract: {len(set(foreign))} pin cuts hold shapes of other nets")

# Obstructions: the closed shapes on every routing layer up to M8. On the pin layers a band along the outline takes
# the exact shapes instead, less the cuts, so that the router sees the true neighbours of each pin. M9 holds only
# the two supplies' straps, which are pins, so it gets no obstruction and the chip's grid can land on them.
strips = [(0, 0, width, BAND), (0, height - BAND, width, height),
          (0, BAND, BAND, height - BAND), (width - BAND, BAND, width, height - BAND)]
lines = [head, "  OBS\n"]
summary = []
cell = 0.054
for layer in ROUTING:
    rule_width = max([min(r[2] - r[0], r[3] - r[1]) for r in exact[layer]] + [layers[layer]["width"]])
    rects = closed[layer]
    edge = []
    if layer in pin_layers:
        rects = subtract_all(rects, strips)
        for rect in exact[layer]:
            for strip in strips:
                piece = clip(rect, strip)
                if piece:
                    edge.append(piece)
        edge = subtract_all(edge, [cut for _, cut in cuts[layer]])
    # Each merged obstruction is taken as wide as the layer's widest shape, so that the chip's wires keep the
    # spacing that the widest shape under it would need
    lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {rule_width:.3f} ;\n")
    lines += [f"     RECT  {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;\n" for r in rects]
    if edge:
        lines.append(f"    LAYER {layer} ;\n")
        lines += [f"     RECT  {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;\n" for r in edge]

    # Share of the layer covered, and tracks that cross the block free
    grid = numpy.zeros((int(height / cell) + 1, int(width / cell) + 1), bool)
    for x0, y0, x1, y1 in rects + edge:
        grid[int(y0 / cell):int(numpy.ceil(y1 / cell)), int(x0 / cell):int(numpy.ceil(x1 / cell))] = True
    pitch = layers[layer]["pitch"]
    vertical = layers[layer]["direction"] == "VERTICAL"
    span = width if vertical else height
    blocked = numpy.zeros(int(span / pitch), bool)
    for x0, y0, x1, y1 in rects + edge:
        low, high = (x0, x1) if vertical else (y0, y1)
        blocked[max(0, int(low / pitch - 0.5)):int(numpy.ceil(high / pitch + 0.5))] = True
    summary.append(f"{layer}: {len(rects) + len(edge)} rectangles, {100 * grid.mean():.1f}% covered, "
                   f"{int((~blocked).sum())} of {len(blocked)} tracks free across, design rule width {rule_width:.3f}")
lines.append("  END\nEND grimma_op\n\nEND LIBRARY\n")
with open(output_lef, "w") as stream:
    stream.writelines(lines)

print(f"abstract: {output_lef}, {len(pins)} signal pin shapes on {', '.join(pin_layers)}, cuts clear of other nets")
for line in summary:
    print(f"abstract: {line}")
