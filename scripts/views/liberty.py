#!/usr/bin/env python3
"""Run-time copies of the kit's sequential libraries for the timer. The clock gates' clock-to-output fall arc carries
the condition that the gate is open, and OpenSTA turns a conditional arc off when case analysis holds the condition
true (scan enable at 1 in shift), so the registers behind every gate would go untimed. The copies drop that condition.

usage: liberty.py OUTPUT_DIR LIBRARY...
"""
import os
import re
import sys

output_dir = sys.argv[1]
os.makedirs(output_dir, exist_ok=True)
condition = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')
for library in sys.argv[2:]:
    text, count = condition.subn(r"\1", open(library).read())
    if not count:
        sys.exit(f"liberty: no clock gate arc to mend in {library}")
    with open(os.path.join(output_dir, os.path.basename(library)), "w") as stream:
        stream.write(text)
    print(f"liberty: {os.path.basename(library)}, {count} clock gate arcs made unconditional")
