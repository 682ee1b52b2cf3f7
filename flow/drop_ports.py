#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header)
    header = re.sub(r",\s*$", "", header)
body = text[header_end:]
for port in ports:
    body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body)
open(target, "w").write(header + body)
