#!/usr/bin/env python3
"""Diagnosis of the register-file clock branch from the timing sessions' tables."""

import argparse
import os
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK_CORNERS = ("SS", "FF")
GROUPS = [
    ("into_register_files", "into register files"),
    ("out_of_register_files", "out of register files"),
    ("between_register_files", "between register files"),
    ("overall", "overall"),
]
CLASSES = {
    "branch_leaf_output": "register-file branch leaf output",
    "macro_clock_pin": "macro clock pin",
    "branch_trunk_or_root": "branch trunk or root",
    "core_clk_tree": "core_clk tree pin",
    "other_tree": "other tree pin",
}
# The register files' designed lead on the core_clk registers' mean, and its tolerance (specification, section
# Clock tree)
DESIGNED_LEAD = {"SS": 50.0, "FF": 27.0}
LEAD_TOLERANCE = 10.0
# Release 1.2's own figures from its records, printed beside the ones measured here
RELEASE_SETUP_SS = 49.1
RELEASE_HOLD_FF = 1.6
RELEASE_AREA = (5787.3, 5884.3)
MACRO = re.compile(r"^(u_\w+_sram_\d+\.u_macro)/")

lines = []


def say(text=""):
    lines.append(text)


def fail(text):
    sys.exit("clock_branch_diagnosis: %s" % text)


def read_tsv(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not rows:
        fail("empty %s" % path)
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            fail("%s: unparsed line %s" % (path, "\t".join(row)))
    return [dict(zip(header, row)) for row in rows[1:]]


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


def number(text):
    return None if text in ("NA", "") else float(text)


def show(value, digits=1):
    return "NA" if value is None else "%+.*f" % (digits, value)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    say("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    say("  ".join("-" * width for width in widths))
    for row in rows:
        say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def macro_of(pin):
    found = MACRO.match(pin)
    return found.group(1) if found else None


def clock_slews(folder, limit):
    """Table 1: tree pins over the limit at each corner, with their nets."""
    pins = {}
    nets = {}
    for corner in CLOCK_CORNERS:
        pins[corner] = read_tsv(os.path.join(folder, corner, "func", "clock_pins.tsv"))
        nets[corner] = {row["net"]: row for row in read_tsv(os.path.join(folder, corner, "func", "clock_nets.tsv"))}
    slew_of = {corner: {row["pin"]: number(row["slew"]) for row in pins[corner]} for corner in CLOCK_CORNERS}

    say("1. Clock tree pins over %.0f ps (func constraints, routed parasitics)" % limit)
    say()
    summary = []
    over_rows = []
    for corner in CLOCK_CORNERS:
        rows = pins[corner]
        if not rows:
            fail("no tree pins at %s" % corner)
        unread = [row["pin"] for row in rows if row["slew"] == "NA"]
        read = [row for row in rows if row["slew"] != "NA"]
        worst = max(read, key=lambda row: float(row["slew"]))
        over = sorted((row for row in read if float(row["slew"]) > limit), key=lambda row: -float(row["slew"]))
        counts = {}
        for row in over:
            counts[row["class"]] = counts.get(row["class"], 0) + 1
        summary.append([corner, len(rows), len(unread), len(over), "%.1f" % float(worst["slew"]), worst["pin"],
                        ", ".join("%s %d" % (CLASSES[name], count) for name, count in sorted(counts.items()))])
        for row in over:
            net = nets[corner].get(row["net"])
            if net is None:
                fail("%s: no net row for %s" % (corner, row["net"]))
            other = "FF" if corner == "SS" else "SS"
            over_rows.append([corner, row["pin"], "%.1f" % float(row["slew"]), show(slew_of[other].get(row["pin"])),
                              CLASSES[row["class"]], row["net"], net["driver"], net["master"],
                              "%.1f" % float(net["load_ff"]), "%.2f" % float(net["wire_um"]), net["fanout"]])
    table(["corner", "tree pins", "no slew", "over", "worst ps", "worst pin", "over by cause"], summary)
    say()
    if over_rows:
        table(["corner", "pin", "slew ps", "other corner", "cause", "net", "driver", "master", "load fF", "wire um",
               "fanout"], over_rows)
    else:
        say("No tree pin is over the limit at SS or FF.")
    say()
    write_tsv(os.path.join(folder, "slew_over.tsv"),
              ["corner", "pin", "slew_ps", "other_corner_slew_ps", "cause", "net", "driver", "master", "load_ff",
               "wire_um", "fanout"], over_rows)


def leads(folder):
    """Table 2: each macro clock pin's arrival against the core_clk registers' mean."""
    say("2. Register-file clock arrivals (late, rise) against the core_clk registers' mean")
    say()
    say("Registers are the edge-triggered clock pins of core_clk, register files left out. The lead is the mean")
    say("less the pin's arrival. The first table keeps the constraints' derates (5% late on the clock paths); the")
    say("layout figures check judges the lead on nominal arrivals, which the second table gives.")
    say()
    for column, title, name in (("arrival_ps", "with the constraints' derates", "macro_leads.tsv"),
                                ("nominal_ps", "nominal, derates removed", "macro_leads_nominal.tsv")):
        rows = []
        pivot = {}
        means = {}
        for corner in CLOCK_CORNERS:
            arrivals = read_tsv(os.path.join(folder, corner, "func", "clock_arrivals.tsv"))
            missing = [row["pin"] for row in arrivals if row[column] == "NA"]
            if missing:
                fail("%s: %d clock pins without an arrival, first %s" % (corner, len(missing), missing[0]))
            registers = [float(row[column]) for row in arrivals if row["kind"] == "register"]
            macro_pins = [row for row in arrivals if row["kind"] == "macro"]
            if not registers or len(macro_pins) != 20:
                fail("%s: %d register clock pins, %d macro clock pins" % (corner, len(registers), len(macro_pins)))
            mean = statistics.fmean(registers)
            means[corner] = (mean, len(registers))
            for row in macro_pins:
                macro, pin = row["pin"].split("/")
                arrival = float(row[column])
                rows.append([macro, pin, corner, "%.3f" % arrival, "%.3f" % mean, "%.3f" % (mean - arrival)])
                pivot.setdefault((macro, pin), {})[corner] = (arrival, mean - arrival)
        rows.sort()
        write_tsv(os.path.join(folder, name), ["macro", "pin", "corner", "arrival_ps", "mean_ps", "lead_ps"], rows)
        say("%s (%s): register mean %s" % (title.capitalize(), name, ", ".join(
            "%.1f ps at %s over %d pins" % (means[corner][0], corner, means[corner][1]) for corner in CLOCK_CORNERS)))
        say()
        table(["macro", "pin", "SS arrival", "SS lead", "FF arrival", "FF lead"],
              [[macro, pin, "%.1f" % found["SS"][0], "%.1f" % found["SS"][1], "%.1f" % found["FF"][0],
                "%.1f" % found["FF"][1]] for (macro, pin), found in sorted(pivot.items())])
        for corner in CLOCK_CORNERS:
            values = [found[corner][1] for found in pivot.values()]
            inside = all(abs(value - DESIGNED_LEAD[corner]) <= LEAD_TOLERANCE for value in values)
            say("%s: lead %.1f to %.1f ps, designed %.0f ps within %.0f ps: %s" % (
                corner, min(values), max(values), DESIGNED_LEAD[corner], LEAD_TOLERANCE,
                "inside" if inside else "outside"))
        say()


def path_class(start, end):
    if macro_of(end) and macro_of(start):
        return "between register files"
    if macro_of(end):
        return "into register files"
    if macro_of(start):
        return "out of register files"
    return "none of the three (register, latch or port paths)"


def timing(folder, modes):
    """Table 3: worst setup at SS and hold at FF, TT and SS by group and by macro, in every mode."""
    say("3. Setup at SS and hold at FF, TT and SS, by group and by register file")
    say()
    say("Slacks in ps, with each mode's own constraints, 10 ps hold uncertainty and the constraints' derates. The")
    say("groups: into register files ends at a macro data, address or enable pin and starts at a register or port;")
    say("out of register files starts at a macro and ends at a register or port; between starts and ends at macros.")
    say()
    group_rows = []
    macro_rows = []
    worst_holds = []
    if "func" not in modes:
        fail("the modes leave out func")
    found_func = {}
    for mode in modes:
        found = {}
        for corner in CORNERS:
            for row in read_tsv(os.path.join(folder, corner, mode, "groups.tsv")):
                found[(row["check"], corner, row["group"])] = row
        for name, title in GROUPS:
            cells = [mode, title]
            for check, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "TT"), ("hold", "SS")):
                if (check, corner, name) not in found:
                    fail("%s: no %s %s row for %s" % (mode, check, corner, name))
                cells.append(show(number(found[(check, corner, name)]["slack"])))
            group_rows.append(cells)
        if mode == "func":
            found_func = found
        worst = found[("hold", "FF", "overall")]
        worst_holds.append([mode, show(number(worst["slack"])), worst["startpoint"], worst["endpoint"],
                            path_class(worst["startpoint"], worst["endpoint"])])

        pins = {}
        for corner in CORNERS:
            for row in read_tsv(os.path.join(folder, corner, mode, "macro_inputs.tsv")):
                entry = pins.setdefault(row["macro"], {})
                for check, column in (("setup", "setup_slack"), ("hold", "hold_slack")):
                    value = number(row[column])
                    key = (check, corner)
                    if value is not None and (key not in entry or value < entry[key][0]):
                        entry[key] = (value, row["pin"])
        if len(pins) != 10:
            fail("%s: input pins of %d register files" % (mode, len(pins)))
        for macro in sorted(pins):
            entry = pins[macro]
            cells = [mode, macro]
            for key in (("setup", "SS"), ("hold", "FF"), ("hold", "TT"), ("hold", "SS")):
                cells.append(show(entry[key][0]) if key in entry else "NA")
            hold_ff = entry.get(("hold", "FF"))
            cells.append(hold_ff[1].split("/")[1] if hold_ff else "")
            macro_rows.append(cells)

    table(["mode", "group", "setup SS", "hold FF", "hold TT", "hold SS"], group_rows)
    say()
    table(["mode", "macro", "setup SS", "hold FF", "hold TT", "hold SS", "worst FF hold pin"], macro_rows)
    say()
    say("Worst hold end at FF in each mode:")
    say()
    table(["mode", "slack", "startpoint", "endpoint", "group"], worst_holds)
    say()
    setup = number(found_func[("setup", "SS", "overall")]["slack"])
    hold = number(found_func[("hold", "FF", "overall")]["slack"])
    say("These slacks come from the router's SPEF read by OpenSTA, not from sign-off's own extraction, so they")
    say("differ from sign-off's figures for release 1.2: in func, setup at SS %s ps here against %+.1f ps there, and" %
        (show(setup), RELEASE_SETUP_SS))
    say("hold at FF %s ps here against %+.1f ps there." % (show(hold), RELEASE_HOLD_FF))
    say()
    write_tsv(os.path.join(folder, "timing_groups.tsv"),
              ["mode", "group", "setup_ss", "hold_ff", "hold_tt", "hold_ss"], group_rows)
    write_tsv(os.path.join(folder, "macro_timing.tsv"),
              ["mode", "macro", "setup_ss", "hold_ff", "hold_tt", "hold_ss", "worst_ff_hold_pin"], macro_rows)
    write_tsv(os.path.join(folder, "worst_hold_ff.tsv"), ["mode", "slack", "startpoint", "endpoint", "group"],
              worst_holds)


def sites(folder):
    """Table 4: free and fill sites beside each macro clock pin, outside the halo."""
    rows = read_tsv(os.path.join(folder, "layout", "clock_pin_sites.tsv"))
    if len(rows) != 20:
        fail("sites beside %d macro clock pins, not 20" % len(rows))
    say("4. Sites beside the macro clock pins, outside the halo")
    say()
    say("Window: up to 10 um of rows from the halo's edge on the pin's side, over the pin's row and two rows above")
    say("and below; it stops where the rows stop. Fill is FILLER* and DECAP* (the platform's fill cells); the run")
    say("is the longest stretch of empty or fill sites in one row, the widest cell that fits without moving others.")
    say()
    table(["pin", "side", "x um", "window x um", "rows", "sites", "empty", "filler", "decap", "other cells",
           "longest run"],
          [[row["pin"], row["side"], row["pin_x"], "%s-%s" % (row["window_x_low"], row["window_x_high"]), row["rows"],
            row["sites"], row["empty"], row["filler"], row["decap"], row["other"], row["longest_free_run"]]
           for row in rows])
    say()


def area(folder):
    """Table 5: cell area with a signal pin against the 50% ceiling."""
    found = {row["item"]: float(row["value"]) for row in read_tsv(os.path.join(folder, "layout", "area.tsv"))}
    for item in ("die_area_um2", "macro_area_um2", "signal_cell_area_um2", "signal_cells", "ceiling_um2"):
        if item not in found:
            fail("area table has no %s" % item)
    say("5. Cell area against the 50% ceiling")
    say()
    table(["figure", "this DEF", "release 1.2's record"], [
        ["die area um2", "%.1f" % found["die_area_um2"], ""],
        ["macro area um2", "%.1f" % found["macro_area_um2"], ""],
        ["ceiling (die/2 - macros) um2", "%.1f" % found["ceiling_um2"], "%.1f" % RELEASE_AREA[1]],
        ["cells with a signal pin um2", "%.1f" % found["signal_cell_area_um2"], "%.1f" % RELEASE_AREA[0]],
        ["cells with a signal pin", "%d" % found["signal_cells"], ""],
        ["room under the ceiling um2", "%.1f" % (found["ceiling_um2"] - found["signal_cell_area_um2"]),
         "%.1f" % (RELEASE_AREA[1] - RELEASE_AREA[0])],
    ])
    say()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    say("Register-file clock branch: diagnosis of %s with %s" % (arguments.def_file, arguments.spef))
    say()
    clock_slews(arguments.folder, arguments.limit)
    leads(arguments.folder)
    timing(arguments.folder, arguments.modes)
    sites(arguments.folder)
    area(arguments.folder)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
