#!/usr/bin/env python3
"""Copy of a netlist in which one instance takes another name; nothing else in the file changes."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: rename_instance.py NETLIST OLD NEW OUTPUT")
netlist, old, new, output = sys.argv[1:]

text = open(netlist).read()
escaped = "\\" + new + " " if re.search(r"[^A-Za-z0-9_]", new) else new
if re.search(r"(?<![\w\\])\\?" + re.escape(new) + r"(?![\w$])", text):
    sys.exit(f"rename_instance: {netlist} already holds the name {new}")

# The instance's own name stands between its master and its pin list
pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s+\()", re.M)
renamed, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text)
if count != 1:
    sys.exit(f"rename_instance: {netlist} has {count} instances named {old}")
if len(renamed) - len(text) != len(escaped) - len(old):
    sys.exit("rename_instance: the copy differs by more than the name")

with open(output, "w") as stream:
    stream.write(renamed)
print(f"rename_instance: {old} -> {new}")
