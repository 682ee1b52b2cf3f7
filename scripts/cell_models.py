#!/usr/bin/env python3
"""Write the kit's RVT cell models under the LVT and SLVT cell names, for simulating a mixed-Vt netlist."""
import glob
import os
import re
import sys

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v")))
if not models:
    sys.exit(f"no RVT cell models in {cells}")

# Physical cells (taps, fillers, decaps) have empty modules of their own
models.append(os.path.join(cells, "empty.v"))

output_dir = sys.argv[1]
os.makedirs(output_dir, exist_ok=True)

# The primitives stay in the kit's own file, which the simulator reads in place beside these copies
primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
module_name = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)

for flavour in ("L", "SL"):
    path = os.path.join(output_dir, f"asap7_{flavour}.v")
    count = 0
    with open(path, "w") as out:
        for model in models:
            text = primitive.sub("", open(model).read())
            text, renamed = module_name.subn(rf"\1_ASAP7_75t_{flavour}", text)
            count += renamed
            out.write(text)
    print(f"{path}: {count} cells")
