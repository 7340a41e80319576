"""Readers for the LEF and DEF text that the layout targets and the correlation need."""

import re

# DEF orientation: where a point (x, y) of a w x h master lands, from the
# placed box's lower left corner
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
TURNED = {"W", "E", "FW", "FE"}


class LayoutError(Exception):
    pass


def transform_box(box, orient, width, height, x0, y0):
    corners = [ORIENT[orient](x, y, width, height) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (x0 + min(xs), y0 + min(ys), x0 + max(xs), y0 + max(ys))


# ---- LEF

class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        _read_lef(lef, path)
    return lef


def _read_lef(lef, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError(f"cannot read {path} ({error.strerror})")
    layer = via = macro = pin = site = None
    port_layer = None
    in_obs = in_properties = False
    for raw in lines:
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if key == "PROPERTYDEFINITIONS" or in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue

        # technology layers, sites and fixed vias
        if site is not None:
            if key == "SIZE":
                lef.sites[site] = (float(words[1]), float(words[3]))
            elif key == "END":
                site = None
            continue
        if macro is None and via is None and layer is None:
            if key == "SITE" and len(words) == 2:
                site = words[1]
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
                lef.layers[layer] = {"type": "", "width": None, "dc_limit": None}
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                lef.vias[via] = {"layers": [], "rects": {}}
            elif key == "MACRO":
                macro = words[1]
                lef.macros[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}, "use": {}}
            continue
        if layer is not None:
            if key == "END" and words[1:2] == [layer]:
                layer = None
            elif key == "TYPE":
                lef.layers[layer]["type"] = words[1]
            elif key == "WIDTH" and len(words) == 3 and words[2] == ";":
                lef.layers[layer]["width"] = float(words[1])
            elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and len(words) == 4:
                lef.layers[layer]["dc_limit"] = float(words[2])
            continue
        if via is not None:
            if key == "END" and words[1:2] == [via]:
                via = None
            elif key == "LAYER":
                port_layer = words[1]
                lef.vias[via]["layers"].append(port_layer)
                lef.vias[via]["rects"].setdefault(port_layer, [])
            elif key == "RECT":
                lef.vias[via]["rects"][port_layer].append(tuple(float(v) for v in words[1:5]))
            continue

        # macros: size, class and pin shapes
        if key == "END" and words[1:2] == [macro] and pin is None:
            macro = None
            in_obs = False
        elif key == "OBS":
            in_obs = True
        elif in_obs:
            if key == "END":
                in_obs = False
        elif key == "CLASS" and pin is None:
            lef.macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
        elif key == "SIZE":
            lef.macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            lef.macros[macro]["pins"].setdefault(pin, [])
        elif pin is not None and key == "END" and words[1:2] == [pin]:
            pin = None
        elif pin is not None and key == "USE":
            lef.macros[macro]["use"][pin] = words[1]
        elif pin is not None and key == "LAYER":
            port_layer = words[1]
        elif pin is not None and key == "RECT":
            values = [float(v) for v in words[1:] if v not in (";", "MASK") and _number(v)]
            lef.macros[macro]["pins"][pin].append((port_layer, tuple(values[-4:])))


def _number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


# ---- DEF

class Def:
    def __init__(self):
        self.units = 1000
        self.design = ""
        self.die = None
        self.rows = []
        self.components = []
        self.vias = {}
        self.special = []
        self.special_vias = []
        self.pins = []
        self.nets = {}
        self.supplies = {}

    def um(self, value):
        return value / self.units

    def core(self):
        """The core box: the rows' extent, in DEF units."""
        if not self.rows:
            raise LayoutError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def _section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def _statements(body):
    """The statements of a section: token lists, each from '-' to ';'."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_def(path, lef, nets=False):
    """Components, rows, vias, special wiring and pins; the routed length of
    each signal net by layer when nets is true. Coordinates in DEF units."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path} ({error.strerror})")
    layout = Def()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no UNITS line")
    layout.units = int(match.group(1))
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    layout.design = match.group(1) if match else ""
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no rectangular DIEAREA")
    layout.die = tuple(int(v) for v in match.groups())

    # rows: ROW name site x y orient DO nx BY ny
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y = match.groups()
        if site not in lef.sites:
            raise LayoutError(f"no LEF gives the site {site}")
        width, height = (round(v * layout.units) for v in lef.sites[site])
        if orient in TURNED:
            width, height = height, width
        x, y = int(x), int(y)
        layout.rows.append((x, y, x + int(count_x) * width, y + int(count_y) * height))

    _read_vias(layout, lef, _section(text, "VIAS"))
    _read_components(layout, lef, _section(text, "COMPONENTS"))
    _read_pins(layout, _section(text, "PINS"))
    _read_special(layout, lef, _section(text, "SPECIALNETS"))
    if nets:
        _read_nets(layout, lef, _section(text, "NETS"))
    return layout


def _read_vias(layout, lef, body):
    for words in _statements(body):
        name = words[1]
        via = {"layers": [], "cut": None, "cuts": 0, "rects": {}}
        fields = " ".join(words[2:]).split("+")
        options = {}
        for field in fields:
            parts = field.split()
            if parts:
                options.setdefault(parts[0], []).append(parts[1:])
        if "VIARULE" in options:
            cut_w, cut_h = (int(v) for v in options["CUTSIZE"][0][:2])
            bottom, cut, top = options["LAYERS"][0][:3]
            space_x, space_y = (int(v) for v in options["CUTSPACING"][0][:2])
            enclosure = [int(v) for v in options["ENCLOSURE"][0][:4]]
            rows, cols = (int(v) for v in options.get("ROWCOL", [["1", "1"]])[0][:2])
            origin = [int(v) for v in options.get("ORIGIN", [["0", "0"]])[0][:2]]
            offset = [int(v) for v in options.get("OFFSET", [["0", "0", "0", "0"]])[0][:4]]
            array_w = cols * cut_w + (cols - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                cx, cy = origin[0] + ox, origin[1] + oy
                via["rects"].setdefault(layer, []).append(
                    (cx - array_w // 2 - ex, cy - array_h // 2 - ey, cx + (array_w + 1) // 2 + ex, cy + (array_h + 1) // 2 + ey))
            via.update(layers=[bottom, cut, top], cut=cut, cuts=rows * cols)
        else:
            for field in options.get("RECT", []):
                layer = field[0]
                values = [int(v) for v in field if v.lstrip("-").isdigit()]
                via["rects"].setdefault(layer, []).append(tuple(values[:4]))
                if layer not in via["layers"]:
                    via["layers"].append(layer)
            cuts = [layer for layer in via["layers"] if lef.layers.get(layer, {}).get("type") == "CUT"]
            if cuts:
                via["cut"] = cuts[0]
                via["cuts"] = len(via["rects"][cuts[0]])
        layout.vias[name] = via


def via_info(layout, lef, name):
    """(bottom, cut, top, cut count, {layer: rects in DEF units}) of a DEF or LEF via."""
    if name in layout.vias:
        via = layout.vias[name]
        order = list(lef.layers)
        metals = sorted((layer for layer in via["rects"] if layer != via["cut"]), key=order.index)
        return metals[0], via["cut"], metals[-1], via["cuts"], via["rects"]
    if name in lef.vias:
        via = lef.vias[name]
        order = list(lef.layers)
        cut = next((layer for layer in via["layers"] if lef.layers[layer]["type"] == "CUT"), None)
        metals = sorted((layer for layer in via["layers"] if layer != cut), key=order.index)
        rects = {layer: [tuple(round(v * layout.units) for v in box) for box in boxes] for layer, boxes in via["rects"].items()}
        return metals[0], cut, metals[-1], len(via["rects"].get(cut, [])), rects
    raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF")


def _read_components(layout, lef, body):
    for words in _statements(body):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        if master not in lef.macros:
            raise LayoutError(f"component {name}: no LEF gives the master {master}")
        width, height = (round(v * layout.units) for v in lef.macros[master]["size"])
        if placed is None:
            layout.components.append({"name": name, "master": master, "box": None, "orient": None})
            continue
        x, y, orient, _ = placed
        w, h = (height, width) if orient in TURNED else (width, height)
        layout.components.append({"name": name, "master": master, "box": (x, y, x + w, y + h), "orient": orient})


def _read_pins(layout, body):
    for words in _statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        shapes = []
        place = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if place:
                    _place_pin(layout, name, net, shapes, place)
                shapes, place = [], None
            elif word == "LAYER":
                values = [int(v) for v in words[index + 2:index + 12] if v.lstrip("-").isdigit()][:4]
                shapes.append((words[index + 1], tuple(values)))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        if place:
            _place_pin(layout, name, net, shapes, place)


def _place_pin(layout, name, net, shapes, place):
    x, y, orient = place
    for layer, (x0, y0, x1, y1) in shapes:
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}[orient]
        points = [(turn[0] * px + turn[1] * py, turn[2] * px + turn[3] * py) for px in (x0, x1) for py in (y0, y1)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        layout.pins.append({"name": name, "net": net, "layer": layer,
                            "box": (x + min(xs), y + min(ys), x + max(xs), y + max(ys))})


def _points(words, index):
    """A routing point '( x y [ext] )' at words[index]: ((x, y), next index)."""
    end = words.index(")", index)
    return words[index + 1:end], end + 1


def _read_special(layout, lef, body):
    for words in _statements(body):
        if words[0] != "-":
            continue
        net = words[1]
        if "USE" in words:
            layout.supplies[net] = words[words.index("USE") + 1]
        index = 2
        layer = None
        width = 0
        last = None
        segment_start = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words):
                step = 3 if word == "SHIELD" else 2
                layer = words[index + step - 1] if word != "SHIELD" else words[index + 2]
                width = int(words[index + step]) if word != "SHIELD" else int(words[index + 3])
                index += step + 1 if word != "SHIELD" else 4
                last = None
                continue
            if word in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 2
                continue
            if word in ("POLYGON", "VIA"):
                index += 1
                while index < len(words) and words[index] not in ("+", "NEW"):
                    index += 1
                layer = None
                continue
            if word == "RECT" and index + 1 < len(words) and words[index + 1] != "(":
                rect_layer = words[index + 1]
                values = [int(v) for v in words[index + 2:index + 10] if v.lstrip("-").isdigit()][:4]
                layout.special.append((net, rect_layer, tuple(values)))
                index += 10
                continue
            if word == "(" and layer is not None:
                coordinates, index = _points(words, index)
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                if last is not None and (x, y) != last:
                    half = width // 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1:
                        layout.special.append((net, layer, (x0, y0 - half, x1, y0 + width - half)))
                    elif x0 == x1:
                        layout.special.append((net, layer, (x0 - half, y0, x0 + width - half, y1)))
                last = (x, y)
                continue
            if layer is not None and last is not None and word not in ("+", "NEW") and not word.lstrip("-").isdigit():
                repeat = (1, 1, 0, 0)
                if index + 1 < len(words) and words[index + 1] == "DO":
                    repeat = tuple(int(v) for v in (words[index + 2], words[index + 4], words[index + 6], words[index + 7]))
                    index += 7
                for i in range(repeat[0]):
                    for j in range(repeat[1]):
                        layout.special_vias.append((net, word, last[0] + i * repeat[2], last[1] + j * repeat[3]))
            index += 1


def _read_nets(layout, lef, body):
    for words in _statements(body):
        if words[0] != "-":
            continue
        net = words[1]
        lengths = {}
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word in ("TAPERRULE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "SHAPE", "PATTERN", "NONDEFAULTRULE"):
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                end = words.index(")", index)
                index = end + 1
                continue
            if word == "(" and layer is not None:
                coordinates, index = _points(words, index)
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                continue
            if layer is not None and last is not None and word not in ("+", "TAPER") and not word.lstrip("-").isdigit():
                bottom, _, top, _, _ = via_info(layout, lef, word)
                layer = top if layer == bottom else bottom
            index += 1
        layout.nets[net] = {name: length / layout.units for name, length in lengths.items()}
