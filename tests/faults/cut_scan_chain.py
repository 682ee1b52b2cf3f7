"""Deliberate test bug: cuts one scan chain in a netlist, so that the scan shift simulation must fail on it.

python3 tests/faults/cut_scan_chain.py NETLIST CHAIN_REPORT CHAIN OUTPUT ties the SI pin of the chain's first flop,
as the chain report names it, to 0.
"""

import re
import sys

netlist, report, chain, output = sys.argv[1:]

first = None
for line in open(report):
    match = re.match(rf"chain {chain}: .* scan_in\[{chain}\] -> (\S+) ", line)
    if match:
        first = match.group(1).replace("\\", "")
if first is None:
    sys.exit(f"cut_scan_chain: {report} names no chain {chain}")

text = open(netlist).read()
instance = re.search(r"\\" + re.escape(first) + r"\s+\((.*?)\);", text, re.S)
if instance is None:
    sys.exit(f"cut_scan_chain: no instance {first} in {netlist}")
ports, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance.group(1))
if count != 1:
    sys.exit(f"cut_scan_chain: {first} has {count} SI pins")

with open(output, "w") as handle:
    handle.write(text[:instance.start(1)] + ports + text[instance.end(1):])
print(f"cut_scan_chain: chain {chain} cut at the SI pin of {first}")
