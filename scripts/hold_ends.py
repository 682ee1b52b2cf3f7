"""Counts a netlist's hold cells by the kind of pin that they delay: scan input, register data, register file, logic
or port. A hold cell is one that hold repair added (instances named hold<N> or *_hold<N>), and the pins it delays are
those that its output reaches through buffers and delay cells.

python3 scripts/hold_ends.py NETLIST.v
"""

import collections
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")

cells = {}
loads = collections.defaultdict(list)
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in ("Y", "QN", "Q", "GCLK", "rd_out", "CON", "SN", "H", "L"):
            loads[net].append((name, pin))
ports = set(re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+);", text, re.M))
if not cells:
    sys.exit("hold_ends: no cells read from " + sys.argv[1])


def kind(name, pin):
    master = cells[name][0]
    if master.startswith("fakeregfile"):
        return "register file"
    if master.startswith("SDF"):
        return "scan input" if pin == "SI" else "register data"
    if master.startswith(("DFF", "DLL", "ICG")):
        return "register data"
    return "logic"


def ends(net, seen):
    found = set()
    if net in ports:
        found.add("port")
    for name, pin in loads[net]:
        master, pins = cells[name]
        if re.match(r"(BUF|HB)", master) and pin == "A" and name not in seen:
            seen.add(name)
            found |= ends(pins.get("Y", ""), seen)
        else:
            found.add(kind(name, pin))
    return found


hold = [name for name in cells if re.search(r"(^|_)hold\d+$", name)]
counts = collections.Counter()
masters = collections.Counter()
for name in hold:
    found = ends(cells[name][1].get("Y", ""), {name})
    counts[" and ".join(sorted(found)) or "nothing"] += 1
    masters[cells[name][0].split("_ASAP7")[0]] += 1
print(f"hold cells: {len(hold)}")
for key, value in counts.most_common():
    print(f"  delaying {key}: {value}")
print("  cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
