#!/usr/bin/env python3
"""The model generator's library finished for the chip's timers, and its companion for the early (hold) analysis.

The generator writes the supplies as plain input pins, so both libraries get them as supply pins at the library's
own voltage. It also keeps only the latest path to each output, so the companion moves each clock-to-output table to
the earliest arrival measured on the flat block. The generator gives each output pin the capacitance of the block's
own wire to it, which the chip's timer then drives as a lumped load. Behind a long wire that comes out later than the
flat block's distributed wire, which is safe for setup but not for hold, so the companion's output pins get none.

usage: model.py GENERATED_LIB OUTPUT_ARRIVALS MODEL_LIB EARLY_LIB
"""
import re
import sys

generated, arrivals, model, early = sys.argv[1:5]

shifts = {}
for line in open(arrivals):
    port, clock, edge, transition, latest, earliest = line.split()
    shifts[(port.strip("{}"), clock, edge, transition)] = float(earliest) - float(latest)

text = open(generated).read()
voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text).group(1)
supplies = {"VDD": ("primary_power", voltage), "VSS": ("primary_ground", "0.0")}
for name, (kind, level) in supplies.items():
    plain = re.compile(rf'( *)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}}\n')
    text, count = plain.subn(rf'\1pg_pin("{name}") {{\n\1  voltage_name : {name};\n\1  pg_type : {kind};\n\1}}\n', text)
    if count != 1:
        sys.exit(f"model: {generated} has {count} plain pins {name}, one expected")
maps = "".join(f"  voltage_map ({name}, {level});\n" for name, (kind, level) in supplies.items())
text = re.sub(r"(\n  nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)

late_lines = []
early_lines = []
pin = direction = related = edge = transition = None
moved = 0
outputs = 0
unmatched = []
for line in text.splitlines(keepends=True):
    late_lines.append(line)
    library = re.match(r"library \((\S+)\) \{", line)
    if library:
        line = f"library ({library.group(1)}_early) {{\n"
    name = re.match(r'\s*pin\("(.+)"\) \{', line)
    if name:
        pin, direction = name.group(1), None
    found = re.match(r"\s*direction : (\w+);", line)
    if found:
        direction = found.group(1)
    capacitance = re.match(r"(\s*capacitance : )\S+;", line)
    if capacitance and direction == "output":
        line = f"{capacitance.group(1)}0.0000;\n"
        outputs += 1
    if re.match(r"\s*timing\(\) \{", line):
        related = edge = None
    found = re.match(r'\s*related_pin : "(\S+)";', line)
    if found:
        related = found.group(1)
    found = re.match(r"\s*timing_type : (rising|falling)_edge;", line)
    if found:
        edge = "^" if found.group(1) == "rising" else "v"
    found = re.match(r"\s*cell_(rise|fall)\(", line)
    if found:
        transition = found.group(1)
    elif re.match(r"\s*\w+\(", line) and not re.match(r"\s*(values|index_1)\(", line):
        transition = None
    values = re.match(r'(\s*values\(")([^"]+)("\);\s*)$', line)
    if values and edge and transition:
        key = (pin, related, edge, transition)
        if key not in shifts:
            unmatched.append(" ".join(key))
        else:
            numbers = [float(value) + shifts[key] for value in values.group(2).split(",")]
            line = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
            moved += 1
    early_lines.append(line)

if unmatched:
    sys.exit(f"model: {len(unmatched)} clock-to-output tables without arrivals, such as {', '.join(unmatched[:3])}")
with open(model, "w") as stream:
    stream.writelines(late_lines)
with open(early, "w") as stream:
    stream.writelines(early_lines)
print(f"model: {model} with supply pins at {voltage} V, and {early} with {moved} clock-to-output tables at the"
      f" earliest arrival and {outputs} output pins at 0 fF")
