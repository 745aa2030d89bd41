# Picture of the ECO revision's routed layout: the die, the SRAM macros and the base's cells in grey, and
# each cell that the ECO added, resized or moved as a mark large enough to see at the picture's scale.
# Run by make eco-picture with klayout -zz; base_def, eco_def, out and picture_width come from -rd.
import sys

import pya

sys.path.insert(0, "flow")
from flowlib import Def, PictureView, component_box, platform_lefs, read_lef_sizes, read_settings  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MARK_UM = 2.5
KINDS = [("added", 0xd62728), ("resized", 0x1f77b4), ("moved", 0x2ca02c)]

settings = read_settings()
sizes = read_lef_sizes(platform_lefs(settings))
macro_masters = set(settings["MACROS"].split())
base = Def(base_def).components
layout_def = Def(eco_def)
units = layout_def.units

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("csi_engine_eco")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(300, 0)
kind_layers = {kind: layout.layer(10 + index, 0) for index, (kind, _) in enumerate(KINDS)}

counts = {kind: 0 for kind, _ in KINDS}
half = round(MARK_UM * units / 2)
for name, item in layout_def.components.items():
    if item["x"] is None or item["master"].startswith(PHYSICAL):
        continue
    box = pya.Box(*component_box(item, sizes, units))
    if item["master"] in macro_masters:
        top.shapes(macro_layer).insert(box)
        continue
    top.shapes(cell_layer).insert(box)
    old = base.get(name)
    kinds = []
    if old is None:
        kinds.append("added")
    else:
        if old["master"] != item["master"]:
            kinds.append("resized")
        if (old["x"], old["y"]) != (item["x"], item["y"]):
            kinds.append("moved")
    for kind in kinds:
        counts[kind] += 1
        centre = box.center()
        top.shapes(kind_layers[kind]).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

die = pya.Box(*layout_def.die)
top.shapes(die_layer).insert(die)

# legend under the die
square = round(5 * units)
column_width = round(130 * units)
legend_top = die.bottom - round(8 * units)
entries = [(f"{kind} by the ECO: {counts[kind]}", kind_layers[kind]) for kind, _ in KINDS]
for index, (text, layer) in enumerate(entries):
    x = die.left + index * column_width
    top.shapes(layer).insert(pya.Box(x, legend_top - square, x + square, legend_top))
    label = pya.Text(text, pya.Trans(x + square + round(2 * units), legend_top - square // 2))
    label.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(label)

picture = PictureView(pya, layout)
show = picture.show

solid, hollow = 0, 1
show(cell_layer, 0xdddddd, 0xdddddd, solid, 0)
show(die_layer, 0xffffff, 0x000000, hollow)
show(macro_layer, 0xffffff, 0x000000, hollow, 2)
for kind, colour in KINDS:
    show(kind_layers[kind], colour, colour, solid, 0)
show(text_layer, 0x000000, 0x000000, solid)

margin = round(6 * units)
area = pya.Box(die.left - margin, legend_top - square - round(6 * units), die.right + margin, die.top + margin)
width = int(picture_width)
height = picture.save(out, area, width)
print(f"{out}: {width} x {height} px, " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
