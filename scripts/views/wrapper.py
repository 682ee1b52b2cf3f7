#!/usr/bin/env python3
"""Write a wrapper module that instantiates grimma_op with every port brought out under its own name."""
import re
import sys

netlist, output = sys.argv[1:3]

# Port declarations of the block's module, which comes first in the netlist
text = open(netlist).read()
header = re.search(r"^module\s+grimma_op\b.*?^endmodule", text, re.S | re.M)
if not header:
    sys.exit(f"{netlist}: no module grimma_op")
declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
ports = declaration.findall(header.group(0))
if not ports:
    sys.exit(f"{netlist}: grimma_op declares no ports")

lines = ["module grimma_op_wrapper (" + ", ".join(name for _, _, name in ports) + ");"]
for direction, width, name in ports:
    lines.append(f"  {direction} {width}{name};")
lines.append("  grimma_op u_block (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
lines.append("  );")
lines.append("endmodule")
with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{output}: {len(ports)} ports")
