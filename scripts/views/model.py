#!/usr/bin/env python3
"""The model generator's library finished for the chip's timers, and its companion for the early (hold) analysis.

The generator writes the supplies as plain input pins, so both libraries get them as supply pins at the library's
own voltage. It also keeps only the latest path to each output, so the companion moves each clock-to-output table to
the earliest arrival measured on the flat block. The generator gives each output pin the capacitance of the block's
own wire to it, which the chip's timer then drives as a lumped load. Behind a long wire that comes out later than the
flat block's distributed wire, which is safe for setup but not for hold, so the companion's output pins get none.

The generator leaves the block's on-chip variation derates out. At the outputs the chip's ordinary derate on the
model's cell delays puts them back, but it leaves the setup and hold tables at the inputs alone, and a derate on
checks would scale them rather than add what the flat paths lose. Both libraries therefore get, in every value of
those tables, the change that the derates make in the flat block's requirement at that input, clock edge and check,
as model.tcl measured it.

usage: model.py GENERATED_LIB OUTPUT_ARRIVALS INPUT_CHANGES MODEL_LIB EARLY_LIB
"""
import re
import sys

generated, arrivals, changes_file, model, early = sys.argv[1:6]

shifts = {}
for line in open(arrivals):
    port, clock, edge, transition, latest, earliest = line.split()
    shifts[(port.strip("{}"), clock, edge, transition)] = float(earliest) - float(latest)

# (input, clock, edge, check, transition) to picoseconds
changes = {}
for line in open(changes_file):
    fields = line.replace("{", "").replace("}", "").split()
    port, clock, edge, check = fields[:4]
    for transition, value in zip(("rise", "fall"), fields[4:6]):
        if value != "-":
            changes[(port, clock, edge, check, transition)] = float(value)
negative = [" ".join(key) for key, value in changes.items() if value < -0.01]
if negative:
    sys.exit(f"model: the derates shorten {len(negative)} requirements, such as {', '.join(negative[:3])}")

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
pin = direction = related = edge = transition = constraint = None
moved = 0
outputs = 0
unmatched = []
folded = set()
unfolded = []
for line in text.splitlines(keepends=True):
    name = re.match(r'\s*pin\("(.+)"\) \{', line)
    if name:
        pin, direction = name.group(1), None
    found = re.match(r"\s*direction : (\w+);", line)
    if found:
        direction = found.group(1)
    if re.match(r"\s*timing\(\) \{", line):
        related = edge = constraint = None
    found = re.match(r'\s*related_pin : "(\S+)";', line)
    if found:
        related = found.group(1)
    found = re.match(r"\s*timing_type : (rising|falling)_edge;", line)
    if found:
        edge = "^" if found.group(1) == "rising" else "v"
    found = re.match(r"\s*timing_type : (setup|hold)_(rising|falling);", line)
    if found:
        constraint = (found.group(2), found.group(1))
    found = re.match(r"\s*(cell|rise|fall)_(rise|fall|constraint)\(", line)
    if found and found.group(1) == "cell":
        transition = found.group(2)
    elif found and found.group(2) == "constraint":
        transition = found.group(1)
    elif re.match(r"\s*\w+\(", line) and not re.match(r"\s*(values|index_\d)\(", line):
        transition = None

    # setup and hold at the inputs, in both libraries
    if constraint and transition and re.match(r"\s*values\(", line):
        key = (pin, related, *constraint, transition)
        table = re.match(r'(\s*values\()(.*)(\);\s*)$', line)
        if key not in changes or not table:
            unfolded.append(" ".join(key))
        else:
            rows = re.sub(r"-?[\d.]+(?:e[-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) + changes[key]:.5f}", table.group(2))
            line = table.group(1) + rows + table.group(3)
            folded.add(key)
    late_lines.append(line)

    library = re.match(r"library \((\S+)\) \{", line)
    if library:
        line = f"library ({library.group(1)}_early) {{\n"
    capacitance = re.match(r"(\s*capacitance : )\S+;", line)
    if capacitance and direction == "output":
        line = f"{capacitance.group(1)}0.0000;\n"
        outputs += 1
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
if unfolded:
    sys.exit(f"model: {len(unfolded)} setup or hold tables without a measured change, such as"
             f" {', '.join(unfolded[:3])}")
unused = sorted(" ".join(key) for key in set(changes) - folded)
if unused:
    sys.exit(f"model: {len(unused)} measured changes without a table, such as {', '.join(unused[:3])}")
with open(model, "w") as stream:
    stream.writelines(late_lines)
with open(early, "w") as stream:
    stream.writelines(early_lines)
for check in ("setup", "hold"):
    values = [changes[key] for key in folded if key[3] == check]
    print(f"model: {len(values)} {check} tables widened by {min(values):.1f} to {max(values):.1f} ps")
print(f"model: {model} with supply pins at {voltage} V, and {early} with {moved} clock-to-output tables at the"
      f" earliest arrival and {outputs} output pins at 0 fF")
