"""The recovery's plan for a routed layout's hold buffers: which go, and which delay cell each kept one becomes.

Reads the tables of eco/recovery_timing.tcl at FF, TT and SS (the flow's constraints, the layout's routed SPEF) and
the kit's Liberty tables. The model is linear: a buffer that goes takes its own delay (arrival at its output less
arrival at its input, at each corner) off every path through it; a buffer that changes cell changes that delay by
the difference of the two cells' table delays at its input slew and output load. The direct wire that a removed
buffer leaves is left out, which only adds delay to hold paths.

The rule (specification, section Hold repair): every register pin below a hold buffer keeps at least MARGIN ps of
hold slack at each corner, over the 10 ps hold uncertainty, and every kept buffer that changes cell keeps SETUP ps
of setup slack at SS. Trees of hold buffers that end at a pin of logic, whose paths may pass another tree, stay as
they are.

    python3 eco/recovery_plan.py --ff DIR --tt DIR --ss DIR --liberty DIR --margin 5 --setup 60 --plan FILE --ends FILE
"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_delay  # noqa: E402

HOLD = re.compile(r"^(eco_)?hold[0-9]+$")
# Cells whose input pins end timing paths: registers, latches and the register files
ENDPOINT = re.compile(r"^(SDF|DFF|DLL|DHL|fakeregfile)")
CORNERS = ("FF", "TT", "SS")
# The kit's delay cells and the buffers that hold repair used, in the flavour of the buffers that they replace
CHOICES = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx4")


def read_tsv(path):
    """Rows of a table, with the database's escapes taken out of names so that they read as the timer's"""
    with open(path) as stream:
        rows = [{key: value.replace("\\", "") for key, value in row.items()}
                for row in csv.DictReader(stream, delimiter="\t")]
    if not rows:
        raise SystemExit("recovery: %s is empty" % path)
    return rows


def number(text):
    return None if text in ("NA", "") else float(text)


def read_pins(directory):
    pins = {}
    for row in read_tsv(os.path.join(directory, "pins.tsv")):
        pins[row["pin"]] = {key: number(row[key]) for key in ("arrival_min", "arrival_max", "slack_min", "slack_max")}
    return pins


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


class Trees:
    """The hold buffers as trees: each hangs off one driver, and its ends are the pins that no hold buffer owns."""

    def __init__(self, rows):
        self.buffers = {row["buffer"]: row for row in rows}
        self.parent = {}
        self.children = collections.defaultdict(list)
        for name, row in self.buffers.items():
            driver = row["driver"]
            owner = cell_of(driver) if not driver.startswith("port:") and driver != "none" else None
            if owner in self.buffers:
                self.parent[name] = owner
                self.children[owner].append(name)
        self.members = collections.defaultdict(list)
        for name in self.buffers:
            self.members[self.root(name)].append(name)
        self.ends = {name: self._ends(name) for name in self.buffers}

    def root(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def depth(self, name):
        count = 1
        while name in self.parent:
            name = self.parent[name]
            count += 1
        return count

    def _ends(self, name):
        found = []
        for load in self.buffers[name]["loads"].split(","):
            if not load:
                continue
            owner = None if load.startswith("port:") else cell_of(load)
            if owner in self.buffers:
                found.extend(self._ends(owner))
            else:
                found.append(load)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ff", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--setup", type=float, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--ends", required=True, help="table of each pin's start and planned hold slack")
    args = parser.parse_args()
    directories = {"FF": args.ff, "TT": args.tt, "SS": args.ss}

    cells = {row["cell"]: row for row in read_tsv(os.path.join(args.ff, "cells.tsv"))}
    pins = {corner: read_pins(directories[corner]) for corner in CORNERS}
    loads = {corner: {row["buffer"]: row for row in read_tsv(os.path.join(directories[corner],
                                                                           "hold_buffer_loads.tsv"))}
             for corner in CORNERS}
    trees = Trees(read_tsv(os.path.join(args.ff, "hold_buffers.tsv")))
    buffers = trees.buffers

    flavours = set()
    for name in buffers:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cells[name]["master"])
        if match is None:
            raise SystemExit("recovery: %s is a %s" % (name, cells[name]["master"]))
        flavours.add(match.group(1))
    tables = {}
    for corner in CORNERS:
        files = [os.path.join(args.liberty, "asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz" % (flavour, corner))
                 for flavour in sorted(flavours)]
        names = ["%s_ASAP7_75t_%s" % (cell, flavour) for cell in CHOICES for flavour in sorted(flavours)]
        tables[corner] = liberty_delay.read_buffers(files, names)

    # Each buffer's own delay at each corner, and the hold budget of each pin below a buffer
    own = {}
    for name in buffers:
        own[name] = {}
        for corner in CORNERS:
            a = pins[corner].get(name + "/A")
            y = pins[corner].get(name + "/Y")
            if a is None or y is None or a["arrival_min"] is None or y["arrival_min"] is None:
                raise SystemExit("recovery: %s has no arrival at %s" % (name, corner))
            own[name][corner] = y["arrival_min"] - a["arrival_min"]
    budget = {}
    fixed = set()
    # A tree stays as it is where a port is among its ends, or a pin of logic: the paths through such a pin go on to
    # registers that may sit below another tree, so the two trees would spend one path's slack twice
    for name in buffers:
        for pin in trees.ends[name]:
            if pin.startswith("port:") or not ENDPOINT.match(cells[cell_of(pin)]["master"]):
                fixed.add(trees.root(name))
                continue
            if pin in budget:
                continue
            budget[pin] = {}
            for corner in CORNERS:
                value = pins[corner].get(pin)
                if value is None or value["slack_min"] is None:
                    raise SystemExit("recovery: %s has no hold slack at %s" % (pin, corner))
                budget[pin][corner] = value["slack_min"] - args.margin
    start_budget = {pin: dict(value) for pin, value in budget.items()}

    def table_delay(master, name, corner):
        row = loads[corner][name]
        slew = number(row["slew_in"])
        return liberty_delay.delay(tables[corner][master], slew if slew is not None else 15.0, float(row["load"]))

    def flavour_of(master):
        return re.search(r"_ASAP7_75t_(R|L|SL)$", master).group(1)

    masters = {name: cells[name]["master"] for name in buffers}
    removed = set()

    def fits(name, change):
        """change: delay added at each corner to every path through the buffer (negative takes delay off)"""
        return all(budget[pin][corner] + change[corner] >= 0 for pin in trees.ends[name] for corner in CORNERS)

    def apply(name, change):
        for pin in trees.ends[name]:
            for corner in CORNERS:
                budget[pin][corner] += change[corner]

    def delay_now(name):
        """The buffer's delay in the plan so far: its measured delay, moved by the table difference of a new cell"""
        start = cells[name]["master"]
        return {corner: own[name][corner] + table_delay(masters[name], name, corner)
                - table_delay(start, name, corner) for corner in CORNERS}

    def area(master):
        return tables["FF"][master]["area"]

    def remove_round():
        candidates = [name for name in buffers if name not in removed and trees.root(name) not in fixed]
        candidates.sort(key=lambda name: (-area(masters[name]), own[name]["FF"], name))
        count = 0
        for name in candidates:
            change = {corner: -value for corner, value in delay_now(name).items()}
            if fits(name, change):
                apply(name, change)
                removed.add(name)
                count += 1
        return count

    def setup_ok(name, master):
        slack = pins["SS"][name + "/Y"]["slack_max"]
        if slack is None:
            return True
        grown = table_delay(master, name, "SS") - table_delay(masters[name], name, "SS")
        return slack - max(grown, 0.0) >= args.setup

    def choose(name, prefer_delay):
        """The cell for a kept buffer: the least area that keeps every budget (or, with prefer_delay, the most
        delay per area), among the kit's delay cells and repair's buffers of its flavour"""
        flavour = flavour_of(masters[name])
        now = delay_now(name)
        best = None
        for cell in CHOICES:
            master = "%s_ASAP7_75t_%s" % (cell, flavour)
            if master == masters[name]:
                continue
            change = {corner: table_delay(master, name, corner) - table_delay(masters[name], name, corner)
                      for corner in CORNERS}
            if not fits(name, change) or not setup_ok(name, master):
                continue
            if prefer_delay:
                key = (-change["FF"] / area(master), area(master))
                better = change["FF"] > 0
            else:
                key = (area(master), -change["FF"])
                better = area(master) < area(masters[name])
            if better and (best is None or key < best[0]):
                best = (key, master, change)
        if best is not None:
            apply(name, best[2])
            masters[name] = best[1]
            return True
        return False

    history = []
    history.append(("removed, every end keeping its budget", remove_round()))
    # Chains that still hold several buffers: the first kept buffer of each takes the slowest cell for its area,
    # which lets more of the others go; then every kept buffer takes the least area that keeps the budgets
    for _ in range(3):
        slowed = 0
        for root, members in sorted(trees.members.items()):
            kept = [name for name in members if name not in removed]
            if len(kept) < 2 or root in fixed:
                continue
            first = min(kept, key=lambda name: (trees.depth(name), name))
            slowed += choose(first, prefer_delay=True)
        more = remove_round()
        history.append(("first kept buffer of a chain slowed, then removed", slowed, more))
    shrunk = sum(choose(name, prefer_delay=False) for name in sorted(buffers)
                 if name not in removed and trees.root(name) not in fixed)
    history.append(("kept buffers given the least area that keeps the budgets", shrunk))

    # The plan and its sums
    start_area = sum(area(cells[name]["master"]) for name in buffers)
    kept_area = sum(area(masters[name]) for name in buffers if name not in removed)
    changed = {name: masters[name] for name in buffers if name not in removed and masters[name] != cells[name]["master"]}
    worst = {corner: min(budget[pin][corner] for pin in budget) + args.margin for corner in CORNERS}
    with open(args.plan, "w") as stream:
        stream.write("# recovery plan, written by eco/recovery_plan.py: margin %g ps, setup %g ps\n"
                     % (args.margin, args.setup))
        for name in sorted(removed):
            stream.write("remove %s\n" % name)
        for name in sorted(changed):
            stream.write("resize %s %s\n" % (name, changed[name]))
    summary = [
        "hold buffers: %d (%.1f um2); removed %d, resized %d, kept as they are %d; %.1f um2 left, %.1f um2 saved"
        % (len(buffers), start_area, len(removed), len(changed), len(buffers) - len(removed) - len(changed),
           kept_area, start_area - kept_area),
        "trees left alone because a port or a logic pin is among their ends: %d (%d buffers)"
        % (len(fixed), sum(len(trees.members[root]) for root in fixed)),
        "kept cells: %s" % ", ".join("%d %s" % (count, master) for master, count in collections.Counter(
            masters[name] for name in buffers if name not in removed).most_common()),
        "least hold slack that the model leaves below a buffer: %s" % ", ".join(
            "%s %.1f ps" % (corner, worst[corner]) for corner in CORNERS),
    ]
    for step in history:
        summary.append("  " + ": ".join(str(part) for part in step))
    # Each pin below a hold buffer: its hold slack at the start and the plan's forecast, for the check on the result
    with open(args.ends, "w") as stream:
        stream.write("pin\tstart_ff\tplanned_ff\tplanned_tt\tplanned_ss\n")
        for pin in sorted(budget):
            stream.write("%s\t%.2f\t%.2f\t%.2f\t%.2f\n" % (pin, start_budget[pin]["FF"] + args.margin,
                                                           budget[pin]["FF"] + args.margin,
                                                           budget[pin]["TT"] + args.margin,
                                                           budget[pin]["SS"] + args.margin))
    with open(args.plan, "a") as stream:
        for line in summary:
            stream.write("# %s\n" % line)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
