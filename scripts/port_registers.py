#!/usr/bin/env python3
"""Distance of each port of a group from the register that drives or samples it, through buffers and inverters."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("pattern", help="port names, such as 'xbar_snoop_*'")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
components = {}
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
    components[name] = (master, int(x) / units, int(y) / units)
pins = {}
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
for name, x, y in re.findall(r"\n\s*- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
    pins[name.replace("\\", "")] = (int(x) / units, int(y) / units)

# Nets by the pins on them, and the nets of each cell pin
nets = {}
pin_net = {}
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in re.split(r"\n\s*- ", section)[1:]:
    head = entry.split("+", 1)[0]
    name = head.split()[0]
    members = re.findall(r"\( (\S+) (\S+) \)", head)
    nets[name] = members
    for cell, pin in members:
        pin_net[(cell, pin)] = name

BUFFERS = re.compile(r"^(BUF|INV|HB)")


def register(start):
    """The register reached from a net through buffers and inverters, with the steps taken."""
    net, seen = start, set()
    for _ in range(16):
        seen.add(net)
        for cell, pin in nets.get(net, []):
            if cell == "PIN" or cell not in components:
                continue
            master = components[cell][0]
            if re.match(r"^(SDF|DFF)", master) and pin in ("QN", "Q", "D"):
                return cell
            if BUFFERS.match(master):
                other = pin_net.get((cell, "Y" if pin == "A" else "A"))
                if other and other not in seen:
                    net = other
                    break
        else:
            return None
    return None


found = 0
worst = 0.0
unregistered = []
for port in sorted(p for p in pins if fnmatch.fnmatch(p, args.pattern)):
    net = next((n for n, members in nets.items() if ("PIN", port) in members
                or ("PIN", port.replace("[", "\\[").replace("]", "\\]")) in members), None)
    cell = register(net) if net else None
    if net is None:
        sys.exit(f"port_registers: no net on {port}")
    if cell is None:
        unregistered.append(port)
        print(f"{port} - no register behind buffers")
        continue
    px, py = pins[port]
    _, cx, cy = components[cell]
    distance = abs(px - cx) + abs(py - cy)
    worst = max(worst, distance)
    found += 1
    print(f"{port} {cell.replace(chr(92), '')} {distance:.1f}")
if found == 0:
    sys.exit(f"port_registers: no register for any port of {args.pattern}")
print(f"port_registers: {found} ports of {args.pattern}, farthest register {worst:.1f} um (Manhattan, pin to cell "
      f"origin); {len(unregistered)} without a register: {' '.join(unregistered)}")
