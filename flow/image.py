# Picture of a placed or routed design without its wires: cells, macros, pins, the pass-through region and the pin channels
import os

import pya

platform = os.environ["FLOW_PLATFORM"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
config.macro_resolution_mode = 1
config.produce_inst_names = True
config.inst_property_name = 1
options.lefdef_config = config
layout = pya.Layout(True)
layout.read(os.environ["FLOW_DEF"], options)

# Each instance becomes its box on a layer of its own kind, and the instances go
top = layout.top_cell()
kinds = {"macro": layout.layer(100, 0, "MACROS"), "tap": layout.layer(101, 0, "TAPS"),
         "flop": layout.layer(102, 0, "FLOPS"), "cell": layout.layer(103, 0, "CELLS"),
         "spare": layout.layer(104, 0, "SPARES")}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "FILLER", "DECAP")):
        continue
    if str(instance.property(1) or "").startswith("spare_"):
        kind = "spare"
    elif name.startswith("fakeregfile"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("SDF", "DFF", "DLL")):
        kind = "flop"
    else:
        kind = "cell"
    top.shapes(kinds[kind]).insert(instance.bbox())
top.clear_insts()

# Wires of the nets that FLOW_MARK_NETS lists (a file, one name a line), drawn as centre lines over the cells
marked = layout.layer(105, 0, "MARKED")
if os.environ.get("FLOW_MARK_NETS"):
    import re
    with open(os.environ["FLOW_MARK_NETS"]) as stream:
        names = set(stream.read().split())
    with open(os.environ["FLOW_DEF"]) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = set()
    half = int(0.25 / layout.dbu)
    for entry in nets.split(";"):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        found.add(words[1])
        for element in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", element)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(round(int(x) / units / layout.dbu))
                y = last[1] if y == "*" else int(round(int(y) / units / layout.dbu))
                if last is not None:
                    top.shapes(marked).insert(pya.Box(min(last[0], x) - half, min(last[1], y) - half,
                                                      max(last[0], x) + half, max(last[1], y) + half))
                last = (x, y)
    if found != names:
        raise SystemExit("image: no net %s in %s" % (" ".join(sorted(names - found)), os.environ["FLOW_DEF"]))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layer, colour and fill pattern (0 solid, 1 hollow, others dotted)
shown = {
    "CELLS": (0xb8bcc8, 0),
    "FLOPS": (0x7080a8, 0),
    "TAPS": (0xd8d8d8, 0),
    "MACROS": (0x303848, 0),
    "SPARES": (0xe07010, 0),
    "MARKED": (0x10a020, 0),
    "REGIONS": (0x2060d0, 1),
    "PLACEMENT_BLK": (0x20a040, 1),
    "M4.PIN": (0xd02020, 0),
    "M5.PIN": (0xd02020, 0),
}
for layer in view.each_layer():
    name = layer.source.split()[0].split("(")[0].strip()
    name = name if name in shown else layout.get_info(layer.layer_index()).name
    layer.visible = name in shown
    if name in shown:
        layer.frame_color, layer.dither_pattern = shown[name]
        layer.fill_color = layer.frame_color

view.zoom_fit()
width, height = (int(size) for size in os.environ.get("FLOW_IMAGE_SIZE", "1600x1000").split("x"))
view.save_image(os.environ["FLOW_IMAGE"], width, height)
