#!/usr/bin/env python3
"""Masks that a metal change touched: the shapes of each layer, the cells and the nets of two DEFs compared."""

import collections
import re
import sys

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
          "V9", "Pad"]


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if match is None:
        sys.exit("masks: %s has no %s section" % (path, name))
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def via_layer(name):
    match = re.match(r"VIA(\d)\d", name)
    if match is None:
        sys.exit("masks: via %s names no cut layer" % name)
    return "V" + match.group(1)


# Each wire element of a net, keyed by the layer that it draws on
def wire_shapes(entry, name):
    shapes = collections.Counter()
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", entry)
    for part in parts[1:]:
        element = " ".join(re.split(r"\s+\+ ", part)[0].split())
        layer = element.split()[0]
        if layer not in LAYERS:
            sys.exit("masks: net %s draws on unknown layer %s" % (name, layer))
        points = re.findall(r"\( [-\d*]+ [-\d*]+(?: -?\d+)? \)", element)
        via = re.search(r"\) (VIA\w+)", element)
        if via is not None:
            shapes[(via_layer(via.group(1)), element)] += 1
        if len(points) > 1 or "RECT" in element:
            shapes[(layer, element)] += 1
        if via is None and len(points) < 2 and "RECT" not in element:
            sys.exit("masks: net %s has an element that draws nothing: %s" % (name, element))
    return shapes


def read(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        cells[words[1]] = " ".join(words[2:])
    nets = {}
    for entry in section(text, "NETS", path):
        name = entry.split()[1]
        nets[name] = wire_shapes(entry, name)
    special = section(text, "SPECIALNETS", path)
    return cells, nets, special


def main():
    arguments = [word for word in sys.argv[1:] if word != "--nets"]
    if len(arguments) != 2:
        sys.exit("usage: revc_masks.py [--nets] START.def FINAL.def")
    start_cells, start_nets, start_special = read(arguments[0])
    final_cells, final_nets, final_special = read(arguments[1])

    changed_cells = sorted(name for name in set(start_cells) | set(final_cells)
                           if start_cells.get(name) != final_cells.get(name))
    changed_nets = sorted(name for name in set(start_nets) | set(final_nets)
                          if start_nets.get(name) != final_nets.get(name))

    if "--nets" in sys.argv:
        print("\n".join(changed_nets))
        return

    added = collections.Counter()
    removed = collections.Counter()
    nets_on = collections.defaultdict(set)
    for name in changed_nets:
        before = start_nets.get(name, collections.Counter())
        after = final_nets.get(name, collections.Counter())
        for (layer, element), count in (after - before).items():
            added[layer] += count
            nets_on[layer].add(name)
        for (layer, element), count in (before - after).items():
            removed[layer] += count
            nets_on[layer].add(name)

    print("cells whose master or place changed, fill included: %d of %d" % (len(changed_cells), len(final_cells)))
    for name in changed_cells[:20]:
        print("  %s: %s -> %s" % (name, start_cells.get(name, "absent"), final_cells.get(name, "absent")))
    print("power and ground wiring: %s" % ("unchanged" if start_special == final_special else "CHANGED"))
    print("nets whose wiring changed: %d" % len(changed_nets))
    print("  " + " ".join(changed_nets))
    print()
    print("%-5s %8s %8s %6s  %s" % ("layer", "added", "removed", "nets", "mask"))
    for layer in LAYERS:
        state = "changed" if added[layer] or removed[layer] else "unchanged"
        print("%-5s %8d %8d %6d  %s" % (layer, added[layer], removed[layer], len(nets_on[layer]), state))
    masks = [layer for layer in LAYERS if added[layer] or removed[layer]]
    print()
    print("masks changed: %s" % (" ".join(masks) if masks else "none"))


if __name__ == "__main__":
    main()
