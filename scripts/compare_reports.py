#!/usr/bin/env python3
"""Compare the figures of two sign-off reports (report.json), as an reStructuredText table.

Usage: compare_reports.py BEFORE.json AFTER.json [BEFORE_LABEL AFTER_LABEL]

Prints setup and hold slack by mode and corner, the clock figures, power by part, the static drop and the cell and
wire counts, one row each, with the difference. A figure missing from either report is printed as 'missing' and makes
the script exit 1, so that a table with a hole can't pass for a whole one.
"""
import json
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "TT", "FF")


def rows():
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                yield (f"{kind} slack {mode} {corner}", f"{kind}_slack_{mode}_{corner}_ns", "ps", 1000.0)
    yield ("clock skew (launch/capture pairs)", "clock_skew_ns", "ps", 1000.0)
    yield ("port skew", "port_skew_ns", "ps", 1000.0)
    yield ("mean core_clk latency SS", "clock_latency_ns", "ps", 1000.0)
    yield ("clock slew", "clock_slew_ps", "ps", 1.0)
    yield ("power, workload", "power_mw", "mW", 1.0)
    yield ("power, register files", "macro_power_mw", "mW", 1.0)
    yield ("power, clock", "clock_power_mw", "mW", 1.0)
    yield ("power, sequential", "sequential_power_mw", "mW", 1.0)
    yield ("power, combinational", "combinational_power_mw", "mW", 1.0)
    yield ("power, leakage", "leakage_power_mw", "mW", 1.0)
    yield ("static IR drop", "ir_drop_pct", "%", 1.0)
    yield ("static IR drop", "ir_drop_mv", "mV", 1.0)
    yield ("synthesized cells", "synth_cells", "", 1.0)
    yield ("registers", "registers", "", 1.0)
    yield ("placed cells", "placed_cells", "", 1.0)
    yield ("cell area", "cell_area_um2", "um2", 1.0)
    yield ("wire length", "wire_length_um", "um", 1.0)
    yield ("vias", "vias", "", 1.0)
    yield ("timed endpoints", "timed_endpoints", "", 1.0)


def number(value, unit, signed):
    if unit == "ps":
        return f"{value:+.1f}" if signed else f"{value:.1f}"
    if unit in ("mW", "mV"):
        return f"{value:.2f}"
    if unit == "%":
        return f"{value:.2f}"
    if unit == "um2":
        return f"{value:,.1f}"
    return f"{value:,.0f}"


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before = json.load(open(sys.argv[1]))["figures"]
    after = json.load(open(sys.argv[2]))["figures"]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ("before", "after")
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - figure\n     - {labels[0]}\n     - {labels[1]}\n     - change")
    missing = 0
    for label, key, unit, scale in rows():
        cells = []
        values = []
        for figures in (before, after):
            if key in figures and isinstance(figures[key], (int, float)):
                values.append(figures[key] * scale)
                cells.append(number(values[-1], unit, key.startswith(("setup", "hold"))))
            else:
                cells.append("missing")
                missing += 1
        if len(values) == 2:
            change = values[1] - values[0]
            delta = "0" if abs(change) < 0.05 else (f"{change:+.1f}" if unit in ("ps", "um2", "um") else
                                                    f"{change:+.2f}" if unit in ("mW", "mV", "%") else f"{change:+,.0f}")
        else:
            delta = ""
        name = f"{label} ({unit})" if unit else label
        print(f"   * - {name}\n     - {cells[0]}\n     - {cells[1]}\n     - {delta}")
    if missing:
        print(f"FAIL compare_reports: {missing} figures missing", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
