#!/usr/bin/env python3
"""Worst drop of each supply net at each phase of the bump array, against the limit."""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power-log", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--run", nargs=5, action="append", metavar=("PHASE", "NET", "SOURCES", "LOG", "VOLTAGES"),
                    required=True)
parser.add_argument("--macro-mw", type=float, required=True)
parser.add_argument("--macro-add", action="store_true", help="register files at Liberty's power plus --macro-mw")
parser.add_argument("--supply-v", type=float, required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL ir-phases: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path).read()


def number(pattern, text, source):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"{source} has no line matching '{pattern}'")
    return found.group(1)


# Workload activity on nearly every pin, or the power below means nothing
power_log = read(args.power_log)
block = re.search(r"^Annotated \d+ pin activities\.\n((?:\s*\w+\s+\d+\n)+)", power_log, re.M)
if not block:
    fail(f"{args.power_log} has no activity annotation report")
origins = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)$", block.group(1), re.M)}
pins = sum(origins.values())
annotated_pct = 100.0 * origins.get("vcd", 0) / pins if pins else 0.0
if annotated_pct < 95.0:
    fail(f"only {annotated_pct:.1f}% of {pins} pins take the workload's activity")

# Power that every grid analysis must have set
cells_w = 0.0
macros_w = 0.0
for row in csv.reader(read(args.instances).splitlines(), delimiter="\t"):
    if len(row) != 6:
        fail(f"{args.instances}: row of {len(row)} fields")
    if row[1].startswith("fakeregfile_"):
        macros_w += args.macro_mw * 1e-3 + (float(row[5]) if args.macro_add else 0.0)
    else:
        cells_w += float(row[5])
if macros_w == 0:
    fail(f"{args.instances} lists no register file")
expected_w = (cells_w + macros_w) * args.scale

runs = []
for phase, net, sources, log, voltages in args.run:
    points = [line for line in read(sources).splitlines() if line.strip()]
    if not points:
        fail(f"{sources} holds no feed point")

    text = read(log)
    if number(r"^Net\s*:\s*(\S+)", text, log) != net:
        fail(f"{log} analysed another net than {net}")
    if number(r"Reading location of sources from: (\S+?)\.?$", text, log) != sources:
        fail(f"{log} read its feed points from another file than {sources}")
    given_w = float(number(r"^IR ESTIMATE power (\S+) W", text, log))
    solved_w = float(number(r"^Total power\s*:\s*(\S+) W", text, log))
    report_v = float(number(r"^Worstcase IR drop:\s*(\S+) V", text, log))
    if abs(given_w - expected_w) > 1e-4 * expected_w:
        fail(f"{log}: {given_w:.4e} W set, {expected_w:.4e} W expected")
    # The report rounds to three figures
    if abs(solved_w - given_w) > 0.006 * given_w:
        fail(f"{log}: the analysis solved for {solved_w:.3e} W, not the {given_w:.4e} W set")

    # Worst instance pin from the voltage file, which has more digits than the report
    worst = None
    for row in csv.DictReader(read(voltages).splitlines()):
        try:
            volts = float(row["Voltage"])
            where = (row["Instance"], float(row["X location"]), float(row["Y location"]))
        except (KeyError, TypeError, ValueError):
            fail(f"{voltages}: unreadable row {row}")
        drop = volts if net == "VSS" else args.supply_v - volts
        if worst is None or drop > worst[0]:
            worst = (drop, *where)
    if worst is None:
        fail(f"{voltages} is empty")
    if abs(worst[0] - report_v) > 0.006 * report_v:
        fail(f"{voltages}: worst pin {worst[0] * 1e3:.2f} mV against {report_v * 1e3:.2f} mV in the report")
    runs.append({"phase": phase, "net": net, "points": len(points), "drop_mv": worst[0] * 1e3,
                 "drop_pct": 100.0 * worst[0] / args.supply_v, "instance": worst[1], "x": worst[2], "y": worst[3]})

lines = [
    f"static drop at {args.scale:g} times the workload's power ({expected_w * 1e3:.3f} mW, "
    f"{annotated_pct:.1f}% of {pins} pins annotated), limit {args.limit_pct:g}% of {args.supply_v} V",
    "",
    f"{'phase um':>8}  {'net':4} {'points':>6} {'drop mV':>8} {'drop %':>7} {'left %':>7}  worst pin",
]
for run in runs:
    lines.append(f"{float(run['phase']):8.2f}  {run['net']:4} {run['points']:6d} {run['drop_mv']:8.2f} "
                 f"{run['drop_pct']:7.3f} {args.limit_pct - run['drop_pct']:7.3f}  "
                 f"{run['instance']} ({run['x']:.2f}, {run['y']:.2f})")
over = [run for run in runs if run["drop_pct"] > args.limit_pct]
worst = max(runs, key=lambda run: run["drop_pct"])
lines.append("")
lines.append(f"worst: {worst['net']} at phase {worst['phase']} um, {worst['drop_pct']:.3f}%")
summary = "\n".join(lines) + "\n"
with open(args.output, "w") as out:
    out.write(summary)
print(summary, end="")

if over:
    fail(", ".join(f"{run['net']} at phase {run['phase']} um drops {run['drop_pct']:.3f}%" for run in over)
         + f", over {args.limit_pct:g}%")
print("IR PHASES PASS")
