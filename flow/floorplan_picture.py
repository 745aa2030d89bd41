import sys
from collections import Counter

import pya

sys.path.insert(0, "flow")
from flowlib import Def, PictureView, component_box, platform_lefs, read_lef_sizes, read_settings  # noqa: E402

UNITS = [
    ("u_ingest", ("u_ingest",), 0x1f77b4),
    ("u_projection", ("u_projection",), 0xff7f0e),
    ("u_coef_store", ("u_coef_store",), 0x8c564b),
    ("u_energy", ("u_energy",), 0x2ca02c),
    ("u_pursuit", ("u_pursuit",), 0xd62728),
    ("u_quantizer.u_report", ("u_quantizer.u_report",), 0xe377c2),
    ("u_quantizer", ("u_quantizer",), 0x9467bd),
    ("u_records", ("u_records",), 0x17becf),
    ("u_regs", ("u_regs",), 0xbcbd22),
    ("u_settings_sync", ("u_settings_sync",), 0x7f7f00),
    ("u_core_reset, u_ctrl_reset", ("u_core_reset", "u_ctrl_reset"), 0x000080),
]
CLOCK_TREE = ("clock tree", 0x404040)
OTHER = ("other", 0xc8c8c8)
PIN_GROUPS = [
    (("est_",), 0x1f77b4),
    (("rpt_",), 0x9467bd),
    (("reg_",), 0xbcbd22),
    (("scan_",), 0x555555),
    (("clk_", "rst_"), 0x000000),
]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PASSIVE_PINS = {"CLK", "SI", "SE"}
WIDE_NET = 32

settings = read_settings()
layout_def = Def(def_file)
units = layout_def.units
sizes = read_lef_sizes(platform_lefs(settings))
macro_masters = set(settings["MACROS"].split())


def unit_of(name):
    for unit, prefixes, _ in UNITS:
        if any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes):
            return unit
    return None


# Synthesis names only registers, clock gates and macros after their unit. Every other cell takes the unit
# of the nearest named cell in the netlist, over nets that carry neither a clock nor the scan chain.
cells = {name: item for name, item in layout_def.components.items()
         if item["x"] is not None and not item["master"].startswith(PHYSICAL)}
label = {}
for name, item in cells.items():
    if name.startswith("clkbuf_"):
        label[name] = CLOCK_TREE[0]
    elif unit_of(name):
        label[name] = unit_of(name)

members = {}
nets_of = {}
for net, pins in layout_def.nets.items():
    pins = [(inst, pin) for inst, pin in pins if inst in cells and pin not in PASSIVE_PINS]
    if len(pins) < 2 or len(pins) > WIDE_NET or any(label.get(inst) == CLOCK_TREE[0] for inst, _ in pins):
        continue
    members[net] = [inst for inst, _ in pins]
    for inst in members[net]:
        nets_of.setdefault(inst, []).append(net)

frontier = [name for name, unit in label.items() if unit != CLOCK_TREE[0]]
while frontier:
    votes = {}
    for name in frontier:
        for net in nets_of.get(name, []):
            for other in members[net]:
                if other not in label:
                    votes.setdefault(other, Counter())[label[name]] += 1
    for name, counter in votes.items():
        label[name] = counter.most_common(1)[0][0]
    frontier = list(votes)

# shapes, one layer for each unit
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("csi_engine")
legend = [(unit, colour) for unit, _, colour in UNITS] + [CLOCK_TREE, OTHER]
unit_layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(legend)}
counts = Counter()
macros = []
for name, item in cells.items():
    box = pya.Box(*component_box(item, sizes, units))
    if item["master"] in macro_masters:
        macros.append(box)
        continue
    unit = label.get(name, OTHER[0])
    top.shapes(unit_layers[unit]).insert(box)
    counts[unit] += 1

macro_layer = layout.layer(100, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)

keepout_layer = layout.layer(101, 0)
for kind, box in layout_def.blockages:
    if kind == "placement":
        top.shapes(keepout_layer).insert(pya.Box(*box))

die = pya.Box(*layout_def.die)
die_layer = layout.layer(102, 0)
top.shapes(die_layer).insert(die)

# pin marks outside the die edge
mark = round(4 * units)
half_width = round(0.6 * units)
pin_layers = {}
pin_places = {}
for name, pin in layout_def.pins.items():
    if pin["use"] != "SIGNAL" or pin["x"] is None:
        continue
    group = next((group for group in PIN_GROUPS if name.startswith(group[0])), None)
    if group is None:
        continue
    layer = pin_layers.setdefault(group[1], layout.layer(200 + len(pin_layers), 0))
    x, y = pin["x"], pin["y"]
    gaps = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    side = min(gaps, key=gaps.get)
    if side == "west":
        shape = pya.Box(die.left - mark, y - half_width, die.left, y + half_width)
    elif side == "east":
        shape = pya.Box(die.right, y - half_width, die.right + mark, y + half_width)
    elif side == "south":
        shape = pya.Box(x - half_width, die.bottom - mark, x + half_width, die.bottom)
    else:
        shape = pya.Box(x - half_width, die.top, x + half_width, die.top + mark)
    top.shapes(layer).insert(shape)
    pin_places.setdefault((group[0], side), []).append((x, y))

# labels of the pin groups, beside the middle of each group's span
text_layer = layout.layer(300, 0)
reach = round(5 * units)
for (prefixes, side), places in pin_places.items():
    x = (min(place[0] for place in places) + max(place[0] for place in places)) // 2
    y = (min(place[1] for place in places) + max(place[1] for place in places)) // 2
    label_text = ", ".join(prefixes) + " pins"
    if side == "west":
        text = pya.Text(label_text, pya.Trans(die.left - reach, y))
        text.halign, text.valign = pya.Text.HAlignRight, pya.Text.VAlignCenter
    elif side == "east":
        text = pya.Text(label_text, pya.Trans(die.right + reach, y))
        text.halign, text.valign = pya.Text.HAlignLeft, pya.Text.VAlignCenter
    elif side == "south":
        text = pya.Text(label_text, pya.Trans(x, die.bottom - reach))
        text.halign, text.valign = pya.Text.HAlignCenter, pya.Text.VAlignTop
    else:
        text = pya.Text(label_text, pya.Trans(x, die.top + reach))
        text.halign, text.valign = pya.Text.HAlignCenter, pya.Text.VAlignBottom
    top.shapes(text_layer).insert(text)

# legend under the die
square = round(5 * units)
column_width = round(135 * units)
row_height = round(9 * units)
legend_top = die.bottom - round(22 * units)
entries = [(unit, unit_layers[unit]) for unit, _ in legend if counts[unit]]
entries += [("SRAM macro", macro_layer), ("keep-out, 30 x 24 um", keepout_layer)]
for index, (name, layer) in enumerate(entries):
    column, row = index % 3, index // 3
    x = die.left + column * column_width
    y = legend_top - row * row_height
    top.shapes(layer).insert(pya.Box(x, y - square, x + square, y))
    text = pya.Text(name, pya.Trans(x + square + round(2 * units), y - square // 2))
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
legend_bottom = legend_top - ((len(entries) + 2) // 3) * row_height

# drawing
picture = PictureView(pya, layout)
show = picture.show

solid, hollow, hatched = 0, 1, 5
for unit, colour in legend:
    show(unit_layers[unit], colour, colour, solid, 0)
show(die_layer, 0xffffff, 0x000000, hollow)
show(macro_layer, 0xffffff, 0x000000, hollow, 2)
show(keepout_layer, 0xff0000, 0xff0000, hatched, 2)
for colour, layer in pin_layers.items():
    show(layer, colour, colour, solid, 0)
show(text_layer, 0x000000, 0x000000, solid)


margin = round(45 * units)
area = pya.Box(die.left - margin, legend_bottom - round(4 * units), die.right + margin, die.top + round(16 * units))
width = int(picture_width)
height = picture.save(out, area, width)
total = sum(counts.values())
print(f"{out}: {width} x {height} px, {total} cells: "
      + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
