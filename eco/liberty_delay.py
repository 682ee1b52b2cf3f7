"""Delay of a buffer from the kit's Liberty tables, by bilinear interpolation of cell_rise and cell_fall.

Used by the recovery's diagnosis to rank the buffers and the kit's delay cells by delay per area, and by the
recovery's own check of the cell choice.
"""

import gzip
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_buffers(paths, names):
    """Area and the A to Y delay tables of the named cells: {cell: {"area": a, "rise": t, "fall": t}}, each table
    {"slew": [...], "load": [...], "values": [[...]]} in the files' units (ps, fF)."""
    cells = {}
    for path in paths:
        text = _open(path).read()
        for name in names:
            start = text.find("cell (%s)" % name)
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            area = float(re.search(r"area : ([0-9.]+)", body).group(1))
            tables = {}
            for kind, key in (("cell_rise", "rise"), ("cell_fall", "fall")):
                match = re.search(kind + r" \([^)]*\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                                  r"\s*values \((.*?)\);", body, re.S)
                if match is None:
                    raise ValueError("no %s table for %s in %s" % (kind, name, path))
                slews = _numbers(match.group(1))
                loads = _numbers(match.group(2))
                flat = _numbers(match.group(3).replace("\\", " "))
                if len(flat) != len(slews) * len(loads):
                    raise ValueError("%s of %s: %d values for a %dx%d table" % (kind, name, len(flat), len(slews),
                                                                              len(loads)))
                rows = [flat[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
                tables[key] = {"slew": slews, "load": loads, "values": rows}
            cells[name] = {"area": area, **tables}
    missing = [name for name in names if name not in cells]
    if missing:
        raise ValueError("cells not found in the Liberty files: %s" % ", ".join(missing))
    return cells


def _bracket(axis, value):
    for i in range(len(axis) - 1):
        if value <= axis[i + 1]:
            return i
    return len(axis) - 2


def lookup(table, slew, load):
    i = _bracket(table["slew"], slew)
    j = _bracket(table["load"], load)
    s0, s1 = table["slew"][i], table["slew"][i + 1]
    l0, l1 = table["load"][j], table["load"][j + 1]
    v = table["values"]
    ts = (slew - s0) / (s1 - s0)
    tl = (load - l0) / (l1 - l0)
    return ((1 - ts) * (1 - tl) * v[i][j] + ts * (1 - tl) * v[i + 1][j] + (1 - ts) * tl * v[i][j + 1]
            + ts * tl * v[i + 1][j + 1])


def delay(cell, slew, load):
    """Mean of the rising and falling delays at an input slew and an output load."""
    return (lookup(cell["rise"], slew, load) + lookup(cell["fall"], slew, load)) / 2.0
