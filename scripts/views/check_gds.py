"""Read-back of the merged GDS in KLayout: one top cell at the fixed outline, a label for every port, and no empty
cell but the register files, whose kit views carry no layout.

klayout -zz -rd gds=FILE -rd def_file=FILE -rd outline="W x H" -r check_gds.py
"""
import re
import sys

import pya

failures = 0


def judge(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
judge("top cell", tops == ["grimma_op"], f"top cells {', '.join(tops)}")
top = layout.top_cells()[0]
box = top.dbbox()
size = f"{box.width():.3f} x {box.height():.3f}"
judge("outline", size == outline and box.left == 0 and box.bottom == 0, f"{size} um from ({box.left}, {box.bottom})")

# Port labels on the top cell, against the DEF's ports
ports = set(re.findall(r"^\s+- (\S+) \+ NET", open(def_file).read().split("\nPINS ")[1].split("\nEND PINS")[0], re.M))
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
missing = sorted(ports - labels)
judge("port labels", not missing, f"{len(labels & ports)} of {len(ports)} ports labelled{', missing ' + ', '.join(missing[:5]) if missing else ''}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeregfile_")]
judge("cells", not unexpected, f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
print("GDS CHECK FAIL" if failures else "GDS CHECK PASS")
sys.exit(1 if failures else 0)
