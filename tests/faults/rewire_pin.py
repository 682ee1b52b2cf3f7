"""Deliberate test bug: moves one pin of an instance of a netlist onto another net, as a metal change left undone.

python3 tests/faults/rewire_pin.py NETLIST INSTANCE PIN NET OUTPUT
"""

import re
import sys

netlist, instance, pin, net, output = sys.argv[1:]

text = open(netlist).read()
found = re.search(r"\s" + re.escape(instance) + r"\s+\((.*?)\);", text, re.S)
if found is None:
    sys.exit(f"rewire_pin: no instance {instance} in {netlist}")
if not re.search(r"\(\s*\\?" + re.escape(net) + r"\s*\)", text):
    sys.exit(f"rewire_pin: no net {net} in {netlist}")
ports, count = re.subn(r"\." + re.escape(pin) + r"\([^)]*\)", f".{pin}({net})", found.group(1))
if count != 1:
    sys.exit(f"rewire_pin: {instance} has {count} pins {pin}")

with open(output, "w") as handle:
    handle.write(text[:found.start(1)] + ports + text[found.end(1):])
print(f"rewire_pin: {instance}/{pin} moved onto {net}")
