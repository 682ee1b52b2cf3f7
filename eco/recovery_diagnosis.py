"""The recovery's diagnosis of a routed layout: where its hold buffers sit and why, how many the routed parasitics
still need, which cells hold repair chose against the kit's delay cells, and where the workload's power goes.

Reads the tables of eco/recovery_timing.tcl for the FF, TT and SS corners (the flow's constraints, the layout's
routed SPEF), and the per-instance power table of a sign-off run. Writes a plain-text report. Every figure comes
from those inputs; a missing table or an unparsed line stops the script with an error.

    python3 eco/recovery_diagnosis.py --ff DIR --tt DIR --ss DIR --power instances.tsv --liberty DIR \
        --margin PS --report FILE
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_delay  # noqa: E402

from recovery_plan import HOLD, cell_of, read_pins, read_tsv  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def group_of(name, master):
    """The cell groups of the power and area tables."""
    if master.startswith("fakeregfile"):
        return "register files"
    if HOLD.match(name):
        return "hold buffers"
    if re.match(r"^(clkbuf|clkload|macro_clock)", name) or master.startswith("ICG"):
        return "clock tree and gates"
    if re.match(r"^(SDF|DFF|DLL|DHL)", master):
        return "registers and latches"
    if re.match(r"^(input|output|port_buffer)[0-9_]", name):
        return "port buffers"
    if re.match(r"^(eco_)?(rebuffer|load_slew|split|clone|remap)[0-9]+$", name):
        return "repair buffers and remaps"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        return "taps, fill and decaps"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ff", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--margin", type=float, required=True,
                        help="hold slack in ps that an end keeps at FF once a buffer goes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", help="a recovery plan: its removals and resizes are counted by the kind of end")
    args = parser.parse_args()

    out = []
    say = out.append

    cells = {}
    for row in read_tsv(os.path.join(args.ff, "cells.tsv")):
        row["name"] = row["cell"]
        row["area"] = float(row["area"])
        row["x"] = float(row["x"])
        row["y"] = float(row["y"])
        cells[row["cell"]] = row
    pins = {"FF": read_pins(args.ff), "TT": read_pins(args.tt), "SS": read_pins(args.ss)}
    buffers = {row["buffer"]: row for row in read_tsv(os.path.join(args.ff, "hold_buffers.tsv"))}
    with open(os.path.join(args.ff, "hold_paths.json")) as stream:
        paths = {check["endpoint"]: check for check in json.load(stream)["checks"]}

    macros = [cell for cell in cells.values() if cell["master"].startswith("fakeregfile")]
    passthrough = [cell for cell in cells.values() if cell["name"].startswith("u_passthrough")
                   and re.match(r"^(SDF|DFF)", cell["master"])]

    # ----------------------------------------------------------------------------------------------------------
    # The hold buffers' trees: each hangs off one driver, and its ends are the pins that no hold buffer owns
    children = collections.defaultdict(list)
    parent = {}
    for name, row in buffers.items():
        driver = row["driver"]
        if driver.startswith("port:") or driver == "none":
            root_pin = driver
        else:
            owner = cell_of(driver)
            if owner in buffers:
                parent[name] = owner
                children[owner].append(name)
                continue
            root_pin = driver
        row["root_pin"] = root_pin

    def ends_below(name):
        found = []
        for load in buffers[name]["loads"].split(","):
            if not load:
                continue
            owner = cell_of(load) if not load.startswith("port:") else None
            if owner in buffers:
                found.extend(ends_below(owner))
            else:
                found.append(load)
        return found

    def root_of(name):
        while name in parent:
            name = parent[name]
        return name

    def depth(name):
        count = 1
        while name in parent:
            name = parent[name]
            count += 1
        return count

    def end_kind(pin):
        if pin.startswith("port:"):
            return "output port"
        cell = cells[cell_of(pin)]
        master = cell["master"]
        pin_name = pin.rsplit("/", 1)[1]
        if master.startswith("fakeregfile"):
            return "register file input"
        if master.startswith("DLL") or master.startswith("DHL"):
            return "lockup latch"
        if re.match(r"^(SDF|DFF)", master):
            return "scan input" if pin_name == "SI" else "register data or control"
        return "logic input"

    trees = collections.defaultdict(list)
    for name in buffers:
        trees[root_of(name)].append(name)

    say("Hold buffers of the layout")
    say("==========================")
    masters = collections.Counter(cells[name]["master"] for name in buffers)
    area = sum(cells[name]["area"] for name in buffers)
    say("%d hold buffers, %.1f um2: %s" % (len(buffers), area, ", ".join("%d %s" % (count, master) for master, count
                                                                         in masters.most_common())))
    say("%d trees (one driver each); buffers in series on the way to an end: %s" % (
        len(trees), ", ".join("%d: %d ends" % (k, v) for k, v in sorted(collections.Counter(
            depth(name) for name in buffers if not children[name]).items()))))

    # Ends and the kind of each buffer's ends
    end_kinds = collections.Counter()
    buffer_kinds = collections.Counter()
    tree_ends = {}
    for root, members in trees.items():
        ends = ends_below(root)
        tree_ends[root] = ends
        kinds = sorted(set(end_kind(pin) for pin in ends))
        for pin in ends:
            end_kinds[end_kind(pin)] += 1
        buffer_kinds[" + ".join(kinds)] += len(members)
    say("ends that hold buffers drive, by kind: %s" % ", ".join("%d %s" % (v, k) for k, v in end_kinds.most_common()))
    say("buffers by the kinds of the ends below them: %s" % ", ".join("%d %s" % (v, k) for k, v in
                                                                      buffer_kinds.most_common()))
    say("")

    # ----------------------------------------------------------------------------------------------------------
    # Every hop into a scan input at FF: launch and capture clock pins, their leaves, skew, clock-to-output, hold
    say("Scan hops at FF (flow constraints: scan enable free, 10 ps hold uncertainty, 0.95/1.05 derates)")
    say("--------------------------------------------------------------------------------------------------")
    leaf_parent = {}
    for cell in cells.values():
        if cell["clock_net"]:
            leaf_parent[cell["clock_net"]] = cell["clock_parent_net"]

    def macro_between(a, b):
        low, high = sorted((a["x"], b["x"]))
        for macro in macros:
            left = macro["x"] - 1.0
            right = macro["x"] + 1.0
            # a macro's column lies between two registers when its whole width does
            if low < macro["x"] - 5 and high > macro["x"] + 5 and min(a["y"], b["y"]) < macro["y"] + 40 \
                    and max(a["y"], b["y"]) > macro["y"] - 40:
                return True
        return False

    def relation(launch, capture):
        if launch is None:
            return "from a port"
        if (launch["name"] in passthrough_names) != (capture["name"] in passthrough_names):
            return "into or out of the pass-through column"
        if launch["clock_net"] == capture["clock_net"]:
            return "same leaf"
        if macro_between(launch, capture):
            return "across a macro column"
        if leaf_parent.get(launch["clock_net"]) and leaf_parent.get(launch["clock_net"]) == \
                leaf_parent.get(capture["clock_net"]):
            return "neighbouring leaves (one parent)"
        return "leaves of other branches"

    passthrough_names = set(cell["name"] for cell in passthrough)
    buffered_ends = {}
    for root, ends in tree_ends.items():
        for pin in ends:
            buffered_ends.setdefault(pin, []).append(root)

    hops = []
    for endpoint, check in paths.items():
        if not endpoint.endswith("/SI"):
            continue
        source = check["source_path"]
        launch_clock = check["source_clock_path"][-1] if check.get("source_clock_path") else None
        capture_clock = check["target_clock_path"][-1] if check.get("target_clock_path") else None
        start = source[0]
        launch = cells.get(start.get("instance")) if start.get("instance") else None
        capture = cells[cell_of(endpoint)]
        clock_to_q = None
        for step in source:
            if step["pin"].endswith("/QN") or step["pin"].endswith("/Q"):
                clock_to_q = (step["arrival"] - (launch_clock["arrival"] if launch_clock else 0)) * 1e12
                q_arrival = step["arrival"]
                break
        else:
            q_arrival = source[0]["arrival"]
        buffered = [step["instance"] for step in source if step.get("instance") and HOLD.match(step["instance"])
                    and step["pin"].endswith("/Y")]
        chain = (check["data_arrival_time"] - q_arrival) * 1e12
        hop = {
            "end": endpoint,
            "relation": relation(launch, capture) if launch and re.match(r"^(SDF|DFF|DLL)", launch["master"])
            else "from a port or latch",
            "skew": ((capture_clock["arrival"] if capture_clock else 0) - (launch_clock["arrival"] if launch_clock
                                                                            else 0)) * 1e12,
            "crpr": check["crpr"] * 1e12,
            "clock_to_q": clock_to_q,
            "hold_time": check["margin"] * 1e12,
            "slack": check["slack"] * 1e12,
            "buffers": len(buffered),
            "chain": chain if buffered else 0.0,
        }
        hop["without"] = hop["slack"] - hop["chain"]
        hops.append(hop)
    if not hops:
        raise SystemExit("recovery_diagnosis: no scan hop in hold_paths.json")

    by_relation = collections.defaultdict(list)
    for hop in hops:
        by_relation[hop["relation"]].append(hop)
    say("%-40s %6s %9s %9s %9s %9s %9s %11s %11s" % ("launch and capture", "hops", "buffered", "buffers",
                                                     "skew", "clk-to-Q", "hold", "no buffer", "no buffer"))
    say("%-40s %6s %9s %9s %9s %9s %9s %11s %11s" % ("", "", "hops", "", "mean ps", "mean ps", "mean ps",
                                                     "meets 0", "keeps %g" % args.margin))
    for name, group in sorted(by_relation.items(), key=lambda item: -len(item[1])):
        buffered = [hop for hop in group if hop["buffers"]]
        say("%-40s %6d %9d %9d %9.1f %9.1f %9.1f %11d %11d" % (
            name, len(group), len(buffered), sum(hop["buffers"] for hop in group),
            sum(hop["skew"] + hop["crpr"] for hop in group) / len(group),
            sum(hop["clock_to_q"] or 0 for hop in group) / len(group),
            sum(hop["hold_time"] for hop in group) / len(group),
            sum(1 for hop in group if hop["without"] >= 0), sum(1 for hop in group if hop["without"] >= args.margin)))
    say("(skew: late capture clock arrival less early launch clock arrival, after the common-path credit, so with the")
    say(" 0.95/1.05 derates on the parts of the tree that the two do not share; 'no buffer': the hop's slack less the")
    say(" delay of its hold buffers, the direct wire's own delay left out)")
    worst = sorted((hop for hop in hops if hop["buffers"]), key=lambda hop: hop["skew"], reverse=True)[:5]
    for hop in worst:
        say("  e.g. %s: %s, skew %.1f ps, credit %.1f, clock-to-Q %.1f, hold %.1f, slack %.1f with %d buffers"
            " (%.1f ps), %.1f without" % (hop["end"], hop["relation"], hop["skew"], hop["crpr"],
                                         hop["clock_to_q"] or 0, hop["hold_time"], hop["slack"], hop["buffers"],
                                         hop["chain"], hop["without"]))
    say("")

    # ----------------------------------------------------------------------------------------------------------
    # Data and control ends
    say("Register, latch and register-file ends with hold buffers at FF")
    say("--------------------------------------------------------------")
    groups = collections.defaultdict(list)
    for endpoint, check in paths.items():
        if endpoint.endswith("/SI") or endpoint not in buffered_ends:
            continue
        capture = cells[cell_of(endpoint)]
        plain = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", capture["name"]))
        module = ".".join(plain.split(".")[:2])
        if capture["master"].startswith("fakeregfile"):
            module = "register file inputs"
        source = check["source_path"]
        launch_name = source[0].get("instance") or "port"
        launch = cells.get(launch_name)
        launch_clock = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
        capture_clock = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
        buffered = [step for step in source if step.get("instance") and HOLD.match(step["instance"])
                    and step["pin"].endswith("/Y")]
        first = next((i for i, step in enumerate(source) if step.get("instance") and HOLD.match(step["instance"])),
                     None)
        chain = (check["data_arrival_time"] - source[first - 1]["arrival"]) * 1e12 if first else 0.0
        launch_kind = "register file" if launch and launch["master"].startswith("fakeregfile") else (
            "port" if launch is None else "register")
        groups[(module, launch_kind, check["source_clock"] or "-", check["target_clock"] or "-")].append({
            "skew": (capture_clock - launch_clock) * 1e12, "slack": check["slack"] * 1e12,
            "buffers": len(buffered), "without": check["slack"] * 1e12 - chain})
    say("%-46s %-14s %-24s %5s %8s %9s %9s %11s" % ("capturing group", "launched by", "clocks", "ends", "buffers",
                                                   "skew", "slack", "no buffer"))
    say("%-46s %-14s %-24s %5s %8s %9s %9s %11s" % ("", "", "", "", "", "mean ps", "min ps", "keeps %g" % args.margin))
    for key, group in sorted(groups.items(), key=lambda item: -sum(e["buffers"] for e in item[1])):
        say("%-46s %-14s %-24s %5d %8d %9.1f %9.1f %11d" % (
            key[0][:46], key[1], "%s -> %s" % (key[2], key[3]), len(group), sum(e["buffers"] for e in group),
            sum(e["skew"] for e in group) / len(group), min(e["slack"] for e in group),
            sum(1 for e in group if e["without"] >= args.margin)))
    say("")

    # ----------------------------------------------------------------------------------------------------------
    # Each buffer with and without itself, at each corner: the worst hold slack through its output, and that slack
    # less its own delay
    say("Each hold buffer with and without itself (routed SPEF; worst hold slack through its output)")
    say("-------------------------------------------------------------------------------------------")
    table = collections.Counter()
    for corner in ("FF", "TT", "SS"):
        alone = 0
        keeps = 0
        missing = 0
        for name in buffers:
            a = pins[corner].get(name + "/A")
            y = pins[corner].get(name + "/Y")
            if a is None or y is None or y["slack_min"] is None or a["arrival_min"] is None \
                    or y["arrival_min"] is None:
                missing += 1
                continue
            own = y["arrival_min"] - a["arrival_min"]
            if y["slack_min"] - own >= 0:
                alone += 1
            if y["slack_min"] - own >= args.margin:
                keeps += 1
        say("%s: %d of %d buffers could go alone with the end keeping 0 ps, %d keeping %g ps; %d without timing"
            % (corner, alone, len(buffers), keeps, args.margin, missing))
        if missing:
            raise SystemExit("recovery_diagnosis: %d hold buffers have no timing at %s" % (missing, corner))
    # Trees whose every end keeps the margin with the whole tree gone, at every corner
    removable_trees = 0
    removable_buffers = 0
    for root, members in trees.items():
        ok = True
        for corner in ("FF", "TT", "SS"):
            driver = buffers[root]["root_pin"]
            start = pins[corner].get(driver) if not driver.startswith("port:") else None
            for pin in tree_ends[root]:
                end = pins[corner].get(pin) if not pin.startswith("port:") else None
                if end is None or end["slack_min"] is None or end["arrival_min"] is None:
                    ok = False
                    break
                base = start["arrival_min"] if start and start["arrival_min"] is not None else None
                if base is None:
                    ok = False
                    break
                if end["slack_min"] - (end["arrival_min"] - base) < args.margin:
                    ok = False
                    break
            if not ok:
                break
        if ok:
            removable_trees += 1
            removable_buffers += len(members)
    say("whole trees that can go with every end keeping %g ps at FF, TT and SS: %d trees, %d buffers"
        % (args.margin, removable_trees, removable_buffers))
    say("")

    # ----------------------------------------------------------------------------------------------------------
    # Cells: repair's buffers against the kit's delay cells
    say("Delay per area at FF and SS (input slew 15 ps, load 1.5 fF; the kit's tables)")
    say("-------------------------------------------------------------------------------")
    names = []
    for flavour in ("R", "L", "SL"):
        names += ["%s_ASAP7_75t_%s" % (cell, flavour) for cell in ("BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67",
                                                                   "HB3xp67", "HB4xp67")]
    say("%-22s %8s %8s %10s %8s %10s" % ("cell", "area", "FF ps", "FF ps/um2", "SS ps", "SS ps/um2"))
    tables = {}
    for corner in ("FF", "SS"):
        files = [os.path.join(args.liberty, "asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz" % (flavour, corner))
                 for flavour in ("R", "L", "SL")]
        tables[corner] = liberty_delay.read_buffers(files, names)
    for name in names:
        ff = liberty_delay.delay(tables["FF"][name], 15, 1.5)
        ss = liberty_delay.delay(tables["SS"][name], 15, 1.5)
        area = tables["FF"][name]["area"]
        say("%-22s %8.4f %8.1f %10.0f %8.1f %10.0f" % (name, area, ff, ff / area, ss, ss / area))
    say("")

    # ----------------------------------------------------------------------------------------------------------
    # Power and area by group, Vt mix, and cells with setup slack to spare at SS
    say("Workload power and cell area by group (power: the sign-off run's per-instance table)")
    say("------------------------------------------------------------------------------------")
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0.0])
    seen = 0
    for row in read_tsv(args.power):
        name = row["instance"]
        master = row["cell"]
        group = group_of(name, master)
        entry = power[group]
        entry[0] += float(row["internal_w"]) * 1e3
        entry[1] += float(row["switching_w"]) * 1e3
        entry[2] += float(row["leakage_w"]) * 1e3
        entry[3] += float(row["total_w"]) * 1e3
        entry[4] += 1
        entry[5] += cells[name]["area"] if name in cells else 0.0
        seen += 1
    say("%-28s %7s %9s %9s %9s %9s %9s" % ("group", "cells", "area um2", "internal", "switching", "leakage",
                                           "total mW"))
    for group, entry in sorted(power.items(), key=lambda item: -item[1][3]):
        say("%-28s %7d %9.1f %9.3f %9.3f %9.4f %9.3f" % (group, entry[4], entry[5], entry[0], entry[1], entry[2],
                                                          entry[3]))
    say("%-28s %7d %9.1f %9.3f %9.3f %9.4f %9.3f" % ("all", seen, sum(e[5] for e in power.values()),
                                                     sum(e[0] for e in power.values()),
                                                     sum(e[1] for e in power.values()),
                                                     sum(e[2] for e in power.values()),
                                                     sum(e[3] for e in power.values())))
    say("")
    vt = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells.values():
        match = FLAVOUR.search(cell["master"])
        if match and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell["master"]):
            vt[match.group(1)][0] += 1
            vt[match.group(1)][1] += cell["area"]
    total = sum(entry[1] for entry in vt.values())
    say("Vt mix of the cells with a signal pin: " + ", ".join(
        "%s %d cells %.1f um2 (%.1f%%)" % (name, vt[name][0], vt[name][1], 100 * vt[name][1] / total)
        for name in ("R", "L", "SL")))

    # Worst setup slack at SS through each cell's pins, for the cells that are not registers, macros or clock tree
    outputs = collections.defaultdict(list)
    for pin, value in pins["SS"].items():
        if value["slack_max"] is not None:
            outputs[cell_of(pin)].append(value["slack_max"])
    bands = ((300, "over 300 ps"), (150, "150 to 300 ps"), (60, "60 to 150 ps"), (-1e9, "under 60 ps"))
    say("")
    say("Setup slack at SS through each cell (worst over its pins), cells outside registers, macros and clock tree:")
    say("%-28s %-16s %7s %9s %11s" % ("group", "slack", "cells", "area um2", "x2 or more"))
    for group in ("logic", "repair buffers and remaps", "port buffers", "hold buffers"):
        counts = collections.defaultdict(lambda: [0, 0.0, 0])
        for name, cell in cells.items():
            if group_of(name, cell["master"]) != group or name not in outputs:
                continue
            worst = min(outputs[name])
            for bound, label in bands:
                if worst >= bound:
                    counts[label][0] += 1
                    counts[label][1] += cell["area"]
                    counts[label][2] += 1 if re.search(r"x([2-9]|1[0-9]|2[0-9])", cell["master"]) else 0
                    break
        for _, label in bands:
            if label in counts:
                say("%-28s %-16s %7d %9.1f %11d" % (group, label, counts[label][0], counts[label][1],
                                                   counts[label][2]))
    # The plan's outcome by the kinds of the ends below each buffer
    if args.plan:
        actions = {}
        for line in open(args.plan):
            words = line.split()
            if words and words[0] in ("remove", "resize"):
                actions[words[1]] = words[0] if words[0] == "remove" else "resize to " + words[2].split("_")[0]
        say("")
        say("The plan by the kinds of the ends below each buffer")
        say("--------------------------------------------------")
        outcome = collections.defaultdict(collections.Counter)
        for root, members in trees.items():
            kinds = " + ".join(sorted(set(end_kind(pin) for pin in tree_ends[root])))
            for name in members:
                outcome[kinds][actions.get(name, "kept as it is")] += 1
        for kinds, counter in sorted(outcome.items(), key=lambda item: -sum(item[1].values())):
            say("%-44s %5d: %s" % (kinds[:44], sum(counter.values()), ", ".join(
                "%d %s" % (count, action) for action, count in counter.most_common())))
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
