#!/usr/bin/env python3
"""Table of the Liberty models' timing at the sampled ports, as generated and with the block's derates on the model,
next to the routed block's flat timing under the same constraints, at SS and FF.

usage: port_timing.py PORTS_TCL WORK_DIR OUTPUT
"""
import os
import re
import shlex
import sys

ports_tcl, work, output = sys.argv[1:4]
corners = ("ss", "ff")

body = re.search(r"set port_samples \{(.*?)\n\}", open(ports_tcl).read(), re.S).group(1)
samples = [line.split() for line in body.strip().splitlines()]


def read(path, width):
    """{(port, check): fields} from a file of Tcl lists; a missing file reads as empty."""
    figures = {}
    if not os.path.exists(path):
        return figures
    for line in open(path):
        fields = shlex.split(line.replace("{", '"').replace("}", '"'))
        if len(fields) == width:
            figures[(fields[0], fields[1])] = fields[2:]
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


rows = []
missing = []
gaps = {}
derated_gaps = {}
for interface, mode, port in samples:
    figures = {corner: (read(os.path.join(work, f"model_{mode}_{corner}.txt"), 5),
                        read(os.path.join(work, f"flat_{mode}_{corner}.txt"), 5)) for corner in corners}
    checks = [check for check in ("setup", "hold", "latest", "earliest")
              if any((port, check) in files[1] or (port, check) in files[0] for files in figures.values())]
    if not checks:
        missing.append(f"{port} ({mode})")
        continue
    for check in checks:
        row = [interface, mode, port, check]
        clock = "-"
        for corner in corners:
            model = figures[corner][0].get((port, check))
            flat = figures[corner][1].get((port, check))
            clock = (flat or model or [clock])[0]
            model_value = number(model[1]) if model else None
            derated_value = number(model[2]) if model else None
            flat_value = number(flat[1]) if flat else None
            plain_value = number(flat[2]) if flat else None
            row += [model_value, derated_value, flat_value, plain_value]
            if model_value is None or derated_value is None or flat_value is None:
                missing.append(f"{port} {check} ({mode}, {corner.upper()}) untimed")
                continue
            # how far a model is optimistic: a larger setup, hold or latest arrival is worse for the chip, and so is
            # a smaller earliest arrival
            for table, value in ((gaps, model_value), (derated_gaps, derated_value)):
                gap = value - flat_value if check == "earliest" else flat_value - value
                low, high = table.get((check, corner), ((gap, port), (gap, port)))
                table[(check, corner)] = (min(low, (gap, port)), max(high, (gap, port)))
        row.insert(4, clock)
        rows.append(row)

header = ["interface", "mode", "port", "check", "clock", "SS model", "SS model+OCV", "SS flat", "SS no OCV",
          "FF model", "FF model+OCV", "FF flat", "FF no OCV"]
table = [header] + [[cell if isinstance(cell, str) else ("-" if cell is None else f"{cell:.1f}") for cell in row]
                    for row in rows]
widths = [max(len(row[i]) for row in table) for i in range(len(header))]
lines = [
    "Port timing of grimma_op: the Liberty models against the routed block's flat timing, same constraints, in ps",
    "",
    "setup, hold: the model's setup and hold times at the port, and for the flat block the path delay to the",
    "register less the capture clock's latency, plus the register's own setup (for hold, the reverse).",
    "latest, earliest: arrival at the port after the launching clock edge, at the constraints' output load.",
    "model: timed through a wrapper, with the model for the late analysis and its companion for the early one.",
    "At the inputs its setup and hold tables carry the change that the block's derates make on the flat block.",
    "model+OCV: the same, with the block's derates (0.95 early, 1.05 late) set as the chip's ordinary derate,",
    "which changes cell and net delays and no setup or hold table.",
    "flat: as signed off, with the 5% on-chip variation derates (10% on the register files).",
    "no OCV: the same flat paths without those derates, which the model generator leaves out.",
    "",
]
for row in table:
    lines.append("  ".join(cell.ljust(widths[i]) if i < 5 else cell.rjust(widths[i]) for i, cell in enumerate(row)))
lines.append("")
lines.append("Largest amount by which a model is optimistic against the flat block, over the sampled ports:")
for corner in corners:
    for check in ("setup", "hold", "latest", "earliest"):
        if (check, corner) in gaps:
            gap, port = gaps[(check, corner)][1]
            lines.append(f"  {corner.upper()} {check:8s} {gap:6.1f} ps at {port}")
lines.append("")
lines.append("The same for the models with the derates, as the range over the sampled ports (below zero: pessimistic):")
for corner in corners:
    for check in ("setup", "hold", "latest", "earliest"):
        if (check, corner) in derated_gaps:
            (low, low_port), (high, high_port) = derated_gaps[(check, corner)]
            lines.append(f"  {corner.upper()} {check:8s} {low:6.1f} to {high:5.1f} ps, largest at {high_port}")

# The output models read back as generated: the latest arrival no earlier than the flat paths without derates and
# the earliest no later. The arrival tables are built at the output driver's input slew on the latest path, which can
# move an earliest arrival by a picosecond or so. At the inputs the chip's derate must leave the setup and hold as they
# are, and those must then cover the flat block with its derates, at most 2 ps optimistic and no more than a few ps
# pessimistic, since they carry the measured change and no margin.
tolerance = {"latest": 2.0, "earliest": 2.0}
optimistic = 2.0
pessimistic = 5.0
wrong = []
derated_wrong = []
input_wrong = []
for row in rows:
    check = row[3]
    for corner, (model_value, derated_value, flat_value, plain_value) in zip(corners, (row[5:9], row[9:13])):
        if check in ("setup", "hold"):
            if model_value is None or derated_value is None or flat_value is None:
                continue
            where = f"{row[2]} {check} at {corner.upper()} ({row[1]})"
            if abs(derated_value - model_value) > 0.1:
                input_wrong.append(f"{where}: model {model_value:.1f}, model+OCV {derated_value:.1f}")
            if not -pessimistic <= flat_value - derated_value <= optimistic:
                input_wrong.append(f"{where}: model+OCV {derated_value:.1f}, flat {flat_value:.1f}")
            continue
        if model_value is None or plain_value is None:
            continue
        # with the derates the model must cover the flat block's signed-off arrivals at the outputs
        if check == "latest" and derated_value is not None and flat_value is not None \
                and derated_value < flat_value - tolerance[check]:
            derated_wrong.append(f"{row[2]} latest at {corner.upper()} ({row[1]}): model+OCV {derated_value:.1f},"
                                 f" flat {flat_value:.1f}")
        if check == "earliest" and derated_value is not None and flat_value is not None \
                and derated_value > flat_value + tolerance[check]:
            derated_wrong.append(f"{row[2]} earliest at {corner.upper()} ({row[1]}): model+OCV {derated_value:.1f},"
                                 f" flat {flat_value:.1f}")
        if check == "latest":
            ok = model_value >= plain_value - tolerance[check]
        else:
            ok = model_value <= plain_value + tolerance[check]
        if not ok:
            wrong.append(f"{row[2]} {check} at {corner.upper()} ({row[1]}): model {model_value:.1f}, no OCV {plain_value:.1f}")
outputs = sum(1 for row in rows if row[3] in ("latest", "earliest"))
inputs = len(rows) - outputs
lines.append("")
lines.append("Models against the flat paths without derates at the outputs: latest arrival no earlier and earliest no"
             " later, within 2 ps")
lines += [f"FAIL {line}" for line in wrong] or [f"PASS all {outputs} output rows"]
lines.append("Models with the derates against the flat block at the outputs: latest arrival no earlier and earliest"
             " no later, within 2 ps")
lines += [f"FAIL {line}" for line in derated_wrong] or [f"PASS all {outputs} output rows"]
lines.append(f"Models with the derates against the flat block at the inputs: setup and hold unchanged by the chip's"
             f" derate, and at most {optimistic:.0f} ps optimistic and {pessimistic:.0f} ps pessimistic")
lines += [f"FAIL {line}" for line in input_wrong] or [f"PASS all {inputs} input rows"]
if missing:
    lines.append("FAIL not timed: " + "; ".join(missing))
failed = wrong or derated_wrong or input_wrong or missing or not outputs or not inputs
lines.append("PORT TIMING CHECK FAIL" if failed else "PORT TIMING CHECK PASS")
with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
