#!/usr/bin/env python3
"""Summary of the 900 MHz grade's diagnosis from the timing sessions' tables."""

import argparse
import collections
import json
import os
import re
import sys

PERIOD_PS = 1111.0
UNCERTAINTY_PS = 33.4

# display order; other_register_paths is the union of the two queries that leave the forwarding loop out
GROUPS = {
    "func": [
        ("overall", "every path"),
        ("into_register_files", "(a) into the register files"),
        ("out_of_register_files", "(b) out of the register files"),
        ("between_register_files", "(c) between register files"),
        ("p2_table_to_node_address", "(c) P2: lock table to wait-list read address"),
        ("forwarding_loop", "(d) forwarding loop, P3 to P3 registers"),
        ("forwarding_to_node_address", "(d) P3 registers to wait-list read address"),
        ("crossbar_inputs", "(e) crossbar inputs"),
        ("crossbar_outputs", "(e) crossbar outputs"),
        ("memory_controller_input", "(e) memory controller input"),
        ("memory_controller_outputs", "(e) memory controller outputs"),
        ("pass_through_inputs", "(e) pass-through inputs"),
        ("pass_through_outputs", "(e) pass-through outputs"),
        ("other_register_paths", "(h) other register to register"),
    ],
    "capture": [
        ("overall", "every path"),
        ("fabric_to_core", "(f) fabric_clk to core_clk"),
        ("core_to_fabric", "(f) core_clk to fabric_clk"),
        ("tck_to_core", "(f) tap_tck to core_clk"),
        ("core_to_tck", "(f) core_clk to tap_tck"),
    ],
    "bist": [
        ("overall", "every path"),
        ("bist_into_register_files", "(g) into the register files"),
        ("bist_out_of_register_files", "(g) out of the register files"),
        ("bist_controller", "(g) from the BIST controller"),
        ("bist_controller_ends", "(g) into the BIST controller"),
    ],
    "shift": [
        ("overall", "every path"),
    ],
}

PORTS = {
    "crossbar_inputs": 650.0, "crossbar_outputs": 650.0,
    "memory_controller_input": 450.0, "memory_controller_outputs": 450.0,
    "pass_through_inputs": 600.0, "pass_through_outputs": 600.0,
}

# Revision B's workload power by cell group at 800 MHz and TT (run recovery-1, from sign-off's per-instance table):
# internal, switching, leakage in mW
REVB_POWER = [
    ("register files, kit's Liberty view", 43.039, 0.018, 1.2890),
    ("registers and latches", 4.544, 0.244, 0.0027),
    ("clock tree and gates", 0.831, 1.559, 0.0002),
    ("port buffers", 0.188, 0.938, 0.0002),
    ("logic", 0.232, 0.368, 0.0067),
    ("hold buffers", 0.353, 0.077, 0.0005),
    ("repair buffers and remaps", 0.044, 0.361, 0.0008),
]
MACROS = 10
MACRO_MW_800 = 1.5
MACRO_MW_900 = 1.69
# sign-off's totals and drops at 800 MHz (runs signoff-7 and recovery-1)
REVB_TOTAL_800 = 69.10
RELEASE_TOTAL_800 = 68.84
REVB_DROP = (2.15, 2.07)
RELEASE_DROP = (2.14, 2.07)
DROP_LIMIT = 2.4
# area ceiling: 50% of the die less the macros (specification, section Floorplan)
CELL_CEILING_UM2 = 5884.3

lines = []


def say(text=""):
    lines.append(text)


def fail(text):
    sys.exit("grade_diagnosis: %s" % text)


def read_tsv(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip() and not line.startswith("#")]
    if not rows:
        fail("empty %s" % path)
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def read_ends(folder, name):
    ends = {}
    for row in read_tsv(os.path.join(folder, "ends_%s.tsv" % name)):
        slack = float(row["slack"])
        ends[row["endpoint"]] = min(slack, ends.get(row["endpoint"], slack))
    return ends


def group_figures(folder, mode):
    rows = {row["group"]: row for row in read_tsv(os.path.join(folder, "groups.tsv"))}
    figures = {}
    for name, _ in GROUPS[mode]:
        parts = [name, name + "_loop"] if name == "other_register_paths" else [name]
        worst = None
        ends = {}
        for part in parts:
            if part not in rows:
                fail("%s has no group %s" % (folder, part))
            if rows[part]["worst_slack"] != "NA":
                slack = float(rows[part]["worst_slack"])
                if worst is None or slack < worst[0]:
                    worst = (slack, part)
            for end, slack in read_ends(folder, part).items():
                ends[end] = min(slack, ends.get(end, slack))
        figures[name] = {"wns": worst[0] if worst else None, "part": worst[1] if worst else None,
                         "tns": sum(ends.values()), "failing": len(ends), "ends": ends}
    return figures


def slack_text(value):
    return "-" if value is None else "%+.1f" % value


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return found.group(1) if found else "-"


def base_of(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def path_facts(folder, name, ideal):
    """Depth, cells, Vt and delays of a group's worst path, from the pin table and the timer's JSON report."""
    points = read_tsv(os.path.join(folder, "path_%s.tsv" % name))
    with open(os.path.join(folder, "path_%s.json" % name)) as stream:
        text = stream.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    check = min(checks, key=lambda item: item["slack"])
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
    # ideal clocks: every clock pin at the edge itself, whatever the report's clock section holds
    if ideal:
        launch = capture = 0.0
    start_instance = points[0]["instance"]
    cells = []
    wire = 0.0
    cell = 0.0
    stages = []
    previous = None
    for point in points:
        arrival = float(point["arrival"])
        if previous is not None:
            step = arrival - float(previous["arrival"])
            if point["direction"] == "input" or point["master"] == "port" and point["direction"] == "output":
                wire += step
            else:
                cell += step
                stages.append((step, point["master"], point["instance"]))
        if point["direction"] == "output" and point["master"] != "port" and point["instance"] != start_instance:
            cells.append(point["master"])
        previous = point
    first = float(points[0]["arrival"])
    start_delay = first - launch if points[0]["master"] != "port" else 0.0
    vt = collections.Counter(vt_of(master) for master in cells)
    kinds = collections.Counter(base_of(master) for master in cells)
    return {
        "slack": check["slack"] * 1e12, "start": check["startpoint"], "end": check["endpoint"],
        "launch": launch, "capture": capture, "skew": capture - launch, "crpr": check.get("crpr", 0.0) * 1e12,
        "margin": check.get("margin", 0.0) * 1e12, "start_delay": start_delay, "start_master": points[0]["master"],
        "depth": len(cells), "vt": vt, "kinds": kinds, "wire": wire, "cell": cell,
        "arrival": float(points[-1]["arrival"]), "stages": sorted(stages, reverse=True)[:3],
    }


def power_and_drop():
    scale = 900.0 / 800.0
    say("Power of the workload at 900 MHz, revision B's figures scaled (not measured)")
    say("----------------------------------------------------------------------------")
    say("%-38s %9s %9s %9s %9s" % ("part", "dyn 800", "leak", "total 800", "total 900"))
    total_800 = 0.0
    total_900 = 0.0
    for name, internal, switching, leakage in REVB_POWER:
        at_800 = internal + switching + leakage
        at_900 = (internal + switching) * scale + leakage
        total_800 += at_800
        total_900 += at_900
        say("%-38s %9.3f %9.4f %9.3f %9.3f" % (name, internal + switching, leakage, at_800, at_900))
    say("%-38s %9s %9s %9.3f %9.3f" % ("register files, specification's adder", "", "", MACROS * MACRO_MW_800,
                                       MACROS * MACRO_MW_900))
    total_800 += MACROS * MACRO_MW_800
    total_900 += MACROS * MACRO_MW_900
    say("%-38s %9s %9s %9.3f %9.3f" % ("total", "", "", total_800, total_900))
    say("sign-off's total at 800 MHz: revision B %.2f mW, release 1.2 %.2f mW (table sum %.2f mW)"
        % (REVB_TOTAL_800, RELEASE_TOTAL_800, total_800))
    # release 1.2 differs only in the hold buffers' switching and internal power
    release_900 = total_900 - (REVB_TOTAL_800 - RELEASE_TOTAL_800) * scale
    revb_ratio = total_900 / total_800
    release_ratio = release_900 / RELEASE_TOTAL_800
    say("at 900 MHz: revision B %.2f mW (x%.4f), release 1.2 %.2f mW (x%.4f)" % (total_900, revb_ratio, release_900,
                                                                             release_ratio))
    say("")
    say("Static drop scaled with the workload's current (same grid, same supply; not measured)")
    say("--------------------------------------------------------------------------------------")
    say("%-12s %14s %14s %14s %14s %8s" % ("layout", "VDD 800 %", "VSS 800 %", "VDD 900 %", "VSS 900 %", "limit"))
    for name, drop, ratio in (("revision B", REVB_DROP, revb_ratio), ("release 1.2", RELEASE_DROP, release_ratio)):
        say("%-12s %14.2f %14.2f %14.2f %14.2f %8.1f" % (name, drop[0], drop[1], drop[0] * ratio, drop[1] * ratio,
                                                        DROP_LIMIT))
    say("")


def area(folder, title):
    rows = read_tsv(os.path.join(folder, "cells.tsv"))
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    macro_area = 0.0
    for row in rows:
        count = int(row["count"])
        size = float(row["area"]) * count
        if row["master"].startswith("fakeregfile"):
            macro_area += size
            continue
        entry = by_vt[vt_of(row["master"])]
        entry[0] += count
        entry[1] += size
    cells = sum(entry[0] for entry in by_vt.values())
    total = sum(entry[1] for entry in by_vt.values())
    mix = ", ".join("%s %d cells %.1f um2" % (vt, entry[0], entry[1]) for vt, entry in sorted(by_vt.items()))
    say("%s: %d cells, %.1f um2 beside %.1f um2 of register files (ceiling %.1f um2, %+.1f um2); %s; SLVT %.1f%% "
        "of the cells" % (title, cells, total, macro_area, CELL_CEILING_UM2, total - CELL_CEILING_UM2, mix,
                          100.0 * by_vt["SL"][0] / cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = [("routed", os.path.join(args.folder, "routed", "SS")), ("synthesized", os.path.join(args.folder, "synth", "SS"))]
    figures = {}
    for view, base in views:
        for mode in GROUPS:
            figures[(view, mode)] = group_figures(os.path.join(base, mode), mode)

    say("Setup at SS against the 900 MHz grade's constraints, by group")
    say("==============================================================")
    say("revision B's routed layout (routed parasitics, propagated clocks) and its synthesized netlist (ideal clocks,")
    say("no wires); slack in ps, failing endpoints counted once per group")
    say("")
    for mode in GROUPS:
        say("mode %s" % mode)
        say("%-48s %9s %10s %6s   %9s %10s %6s" % ("group", "WNS", "TNS", "fail", "WNS", "TNS", "fail"))
        say("%-48s %27s   %27s" % ("", "routed", "synthesized"))
        for name, title in GROUPS[mode]:
            cells = []
            for view, _ in views:
                group = figures[(view, mode)][name]
                cells.append("%9s %10.1f %6d" % (slack_text(group["wns"]), group["tns"], group["failing"]))
            say("%-48s %s   %s" % (title, cells[0], cells[1]))
        if mode == "func":
            for view, _ in views:
                found = figures[(view, mode)]
                listed = set()
                for name, _ in GROUPS[mode][1:]:
                    listed |= set(found[name]["ends"])
                left = set(found["overall"]["ends"]) - listed
                say("%s: %d failing endpoints in no listed group%s" % (
                    view, len(left), (", such as " + ", ".join(sorted(left)[:3])) if left else ""))
        say("")

    say("Port paths in func: the block's own share at the kept external delays")
    say("---------------------------------------------------------------------")
    say("%-34s %9s %12s %9s %12s %12s" % ("group", "external", "inside share", "routed", "used routed", "used synth"))
    for name, external in PORTS.items():
        share = PERIOD_PS - external - UNCERTAINTY_PS
        routed = figures[("routed", "func")][name]["wns"]
        synth = figures[("synthesized", "func")][name]["wns"]
        say("%-34s %9.1f %12.1f %9s %12s %12s" % (
            name, external, share, slack_text(routed), "-" if routed is None else "%.1f" % (share - routed),
            "-" if synth is None else "%.1f" % (share - synth)))
    say("(used: the share less the slack, so it holds the clock offsets of both registers from the reference)")
    say("")

    say("Worst path of each group")
    say("------------------------")
    for view, base in views:
        for mode in GROUPS:
            for name, title in GROUPS[mode]:
                group = figures[(view, mode)][name]
                if group["wns"] is None:
                    continue
                facts = path_facts(os.path.join(base, mode), group["part"], view == "synthesized")
                vt = " ".join("%s %d" % (key, facts["vt"][key]) for key in ("L", "R", "SL") if facts["vt"][key])
                kinds = " ".join("%s %d" % item for item in facts["kinds"].most_common(6))
                data = facts["wire"] + facts["cell"]
                say("%s %s %s: slack %+.1f, %s -> %s" % (view, mode, title, facts["slack"], facts["start"], facts["end"]))
                say("  depth %d cells (%s); Vt %s" % (facts["depth"], kinds, vt or "-"))
                say("  launch %s: %.1f ps after its clock; data path %.1f ps, cells %.1f ps (%.0f%%), wires %.1f ps (%.0f%%)"
                    % (facts["start_master"], facts["start_delay"], data, facts["cell"],
                       100.0 * facts["cell"] / data if data else 0, facts["wire"],
                       100.0 * facts["wire"] / data if data else 0))
                say("  clock at launch %.1f ps, at capture %.1f ps, skew %+.1f ps, pessimism credit %.1f ps, setup %.1f ps"
                    % (facts["launch"], facts["capture"], facts["skew"], facts["crpr"], facts["margin"]))
                say("  slowest stages: " + ", ".join("%s %.1f ps" % (master, delay) for delay, master, _
                                                      in facts["stages"]))
        say("")

    what_if = os.path.join(args.folder, "routed", "SS", "func")
    say("What-if, not a layout: threshold swaps to SLVT in a scratch session of the routed func timing")
    say("-------------------------------------------------------------------------------------------")
    say("each group's worst path with every cell on it in SLVT (clock tree and register files kept), then put back")
    say("%-48s %9s %6s %8s %12s" % ("group", "slack", "cells", "swapped", "after swap"))
    titles = dict(GROUPS["func"])
    titles["other_register_paths_loop"] = "(h) other register to register (from P3)"
    for row in read_tsv(os.path.join(what_if, "what_if_paths.tsv")):
        say("%-48s %+9.1f %6s %8s %+12.1f" % (titles.get(row["group"], row["group"]), float(row["slack"]),
                                              row["cells"], row["swapped"], float(row["slack_swapped"])))
    say("")
    say("rounds: every cell on the worst path to each failing endpoint in SLVT, three times; then every cell outside")
    say("the clock tree ('all', past the 25% bound); (h) adds the failing counts of its two queries")
    rounds = collections.OrderedDict()
    for row in read_tsv(os.path.join(what_if, "what_if_rounds.tsv")):
        rounds.setdefault(row["round"], []).append(row)
    for round_name, rows in rounds.items():
        first = rows[0]
        say("round %s: %s cells swapped in all, SLVT %s of %s cells (%.1f%%)" % (
            round_name, first["swapped"], first["slvt_cells"], first["cells"],
            100.0 * int(first["slvt_cells"]) / int(first["cells"])))
        merged = collections.OrderedDict()
        for row in rows:
            name = row["group"].replace("other_register_paths_loop", "other_register_paths")
            slack = None if row["worst_slack"] == "NA" else float(row["worst_slack"])
            found = merged.setdefault(name, [None, 0])
            if slack is not None and (found[0] is None or slack < found[0]):
                found[0] = slack
            # an endpoint reached both from the loop and from elsewhere may count twice here
            found[1] += int(row["failing_endpoints"])
        for name, (slack, failing) in merged.items():
            say("    %-48s %9s %6d failing" % (titles.get(name, name), slack_text(slack), failing))
    say("")

    say("Hold at the register files' inputs at FF (routed, the layout's constraints, every mode at once)")
    say("-----------------------------------------------------------------------------------------------")
    hold = read_tsv(os.path.join(args.folder, "routed", "FF", "hold", "macro_hold.tsv"))
    slacks = [float(row["slack_min"])
              for row in hold if row["slack_min"] != "NA"]
    unconstrained = sum(1 for row in hold if row["slack_min"] == "NA")
    say("%d inputs, %d of them unconstrained; worst %+.1f ps" % (len(hold), unconstrained, min(slacks)))
    for limit in (0, 10, 17, 27, 33, 50):
        say("  under %2d ps: %4d inputs" % (limit, sum(1 for slack in slacks if slack < limit)))
    say("")

    say("Cell area and threshold mix")
    say("---------------------------")
    area(os.path.join(args.folder, "routed", "SS", "func"), "routed revision B")
    area(os.path.join(args.folder, "synth", "SS", "func"), "synthesized revision B")
    say("")

    power_and_drop()

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
