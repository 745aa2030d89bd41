import gzip
import math
import os
import re


def read_settings(path="flow/settings.mk"):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    for name in list(settings):
        if name in os.environ:
            settings[name] = os.environ[name]
    lookup = dict(os.environ, **settings)
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda match: lookup.get(match.group(1), ""), value)
    return settings


def numbers(text):
    return [float(word) for word in text.split()]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def platform_lefs(settings):
    platform = settings["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in settings["MACROS"].split()]
    return lefs


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


MACRO_PATTERNS = {
    "raw": ("fakeram_256x128", r"u_ingest[./]g_raw\\?\[(\d+)\\?\][./]u_raw[./]u_macro$"),
    "coef": ("fakeram_256x64",
             r"u_coef_store[./]g_point\\?\[(\d+)\\?\][./]g_antenna\\?\[(\d+)\\?\][./]u_bank[./]u_macro$"),
    "energy": ("fakeram7_64x256", r"u_energy[./]g_point\\?\[(\d+)\\?\][./]u_store[./]u_macro$"),
}

# pin edge of each orientation: the SRAMs have every signal pin on the west edge in R0
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}


def def_sections(path):
    sections = {}
    header = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) >= 2:
                    current = words[0]
                    sections[current] = []
                else:
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                sections[current].append(line)
    return header, sections


def statements(lines):
    text = "".join(lines)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


class Def:
    def __init__(self, path):
        header, sections = def_sections(path)
        self.units = 1000
        self.die = None
        self.rows = []
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words and words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words and words[0] == "ROW":
                self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                  "count": int(words[7]), "step": int(words[11])})
        self.components = {}
        for words in statements(sections.get("COMPONENTS", [])):
            item = {"master": words[1], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    item.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
            self.components[words[0]] = item
        self.pins = {}
        for words in statements(sections.get("PINS", [])):
            item = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None, "box": None}
            for index, word in enumerate(words):
                if word == "USE":
                    item["use"] = words[index + 1]
                elif word == "NET":
                    item["net"] = words[index + 1]
                elif word == "DIRECTION":
                    item["direction"] = words[index + 1]
                elif word == "LAYER" and item["layer"] is None:
                    item["layer"] = words[index + 1]
                    item["box"] = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED"):
                    item.update(x=int(words[index + 2]), y=int(words[index + 3]))
            self.pins[words[0]] = item
        self.nets = {}
        self.net_layers = {}
        for words in statements(sections.get("NETS", [])):
            pins = []
            layers = set()
            index = 1
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    layers.add(words[position + 1])
            self.nets[words[0]] = pins
            self.net_layers[words[0]] = layers
        self.special_shapes = []
        for words in statements(sections.get("SPECIALNETS", [])):
            layer = None
            width = 0
            points = []
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED"):
                    self._flush_special(words[0], layer, width, points)
                    layer, width, points = words[position + 1], int(words[position + 2]), []
                elif word == "(" and layer is not None:
                    points.append((words[position + 1], words[position + 2]))
            self._flush_special(words[0], layer, width, points)
        self.blockages = []
        for words in statements(sections.get("BLOCKAGES", [])):
            kind = "placement" if words[0] == "PLACEMENT" else words[1] if words[0] == "LAYER" else words[0]
            numbers_ = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers_) >= 4:
                self.blockages.append((kind, tuple(numbers_[-4:])))

    def _flush_special(self, net, layer, width, points):
        if layer is None or not points:
            return
        coordinates = []
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) if re.fullmatch(r"-?\d+", x) else None
            y = previous[1] if y == "*" else int(y) if re.fullmatch(r"-?\d+", y) else None
            if x is None or y is None:
                continue
            previous = (x, y)
            coordinates.append(previous)
        if len(coordinates) == 1:
            x, y = coordinates[0]
            self.special_shapes.append((net, layer, (x, y, x, y)))
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            half = width // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            self.special_shapes.append((net, layer, box))

    def um(self, value):
        return value / self.units


def component_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


class PictureView:
    """A white klayout view of one layout, with layers shown in the order added."""

    def __init__(self, pya, layout):
        self.pya = pya
        self.layout = layout
        self.view = pya.LayoutView()
        self.view.show_layout(layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-color", "#000000"), ("text-font", "0")):
            self.view.set_config(key, value)
        self.view.clear_layers()

    def show(self, layer, fill, frame, pattern, width=1):
        node = self.pya.LayerPropertiesNode()
        info = self.layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        self.view.insert_layer(self.view.end_layers(), node)

    def save(self, out, area, width):
        """Write area (a database-unit box) as a PNG of the given width; returns the height."""
        self.view.max_hier()
        self.view.update_content()
        height = round(width * area.height() / area.width())
        self.view.save_image_with_options(out, width, height, 0, 2, 0, area.to_dtype(self.layout.dbu), False)
        return height
