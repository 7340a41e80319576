#!/usr/bin/env python3
"""Hold the hand-off views of each level to one another and to the layout.

Usage: check_views.py --build B --levels "L1 L2" --modes "M1 M2" [--faults FOLDER --jobs N]

With --faults, the check must fail on each faulty copy of the views made in
FOLDER, each time for its own fault, and then pass on the views themselves.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools"))
import messages as tool_messages

# Sign-off's RC corners: one extraction, its capacitance scaled by corner
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SUPPLY_USES = {"POWER": "primary_power", "GROUND": "primary_ground"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, level, name, problems, figure=""):
        if problems:
            self.failed += 1
            more = [f"{len(problems) - 8} more"] if len(problems) > 8 else []
            print(f"FAIL  {level:13s} {name}: " + "; ".join(problems[:8] + more))
        else:
            self.passed += 1
            print(f"PASS  {level:13s} {name}: {figure}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---- DEF: die size, pins in order, and the masters placed
def read_def(path):
    units = die = section = None
    pins = []
    masters = set()
    statement = []
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}:{number}: cannot parse {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                masters.add(statement[2])
            else:
                pins.append(def_pin(statement, f"{path}:{number}"))
            statement = []
    if not units or not die or len(die) != 4 or not pins:
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or PINS")
    return {"size": ((die[2] - die[0]) / units, (die[3] - die[1]) / units), "pins": pins, "masters": masters}


def def_pin(statement, where):
    pin = {"name": unescape(statement[1]), "direction": "INPUT", "use": "SIGNAL", "layers": set()}
    text = " ".join(statement[2:-1])
    if not text.startswith("+"):
        raise Unreadable(f"{where}: cannot parse pin {statement[1]}")
    for part in text[1:].split(" + "):
        key, *values = part.split()
        if key in ("DIRECTION", "USE"):
            pin[key.lower()] = values[0]
        elif key == "LAYER":
            pin["layers"].add(values[0])
        elif key not in ("NET", "SPECIAL", "PORT", "PLACED", "FIXED", "COVER", "POLYGON", "VIA"):
            raise Unreadable(f"{where}: pin {statement[1]} has an unknown part + {key}")
    return pin


# ---- LEF abstract: the statements each block may hold, and the blocks it opens
LEF_ALLOWED = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "units": {"DATABASE"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "SIZE"},
    "pin": {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR"},
    "port": {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"},
    "obs": {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH"},
}
LEF_OPENS = {("top", "UNITS"): "units", ("top", "MACRO"): "macro", ("macro", "PIN"): "pin",
             ("macro", "OBS"): "obs", ("pin", "PORT"): "port"}


def read_lef(path, design):
    size = None
    macros = []
    pins = []
    blocks = ["top"]
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            inside = blocks[-1]
            if key == "END" and (len(blocks) > 1 or words[1:] == ["LIBRARY"]):
                if inside == "pin" and words[1:] != [pins[-1]["name"]]:
                    raise Unreadable(f"{path}:{number}: END {' '.join(words[1:])} closes PIN {pins[-1]['name']}")
                blocks[1:] = blocks[1:-1]
            elif (inside, key) in LEF_OPENS:
                blocks.append(LEF_OPENS[(inside, key)])
                if key == "MACRO":
                    macros.append(words[1])
                elif key == "PIN":
                    pins.append({"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()})
            elif key in LEF_ALLOWED[inside] or (inside == "pin" and key.startswith("ANTENNA")):
                if key == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif inside == "pin" and key in ("DIRECTION", "USE"):
                    pins[-1][key.lower()] = words[1]
                elif inside == "port" and key == "LAYER":
                    pins[-1]["layers"].add(words[1])
            else:
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()}")
    if macros != [design] or size is None or blocks != ["top"]:
        raise Unreadable(f"{path}: macros {macros}, not one complete MACRO {design} with a SIZE")
    return {"size": size, "pins": pins}


# ---- Liberty: every statement of the generic syntax, and the level's cell
LIBERTY_STATEMENT = re.compile(r'((?:[^;{}"]|"[^"]*")*)([;{}])')
LIBERTY_GROUP = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.+)$", re.S)


def read_liberty(path, design):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    library = {"name": None, "attributes": {}, "voltages": {}, "cells": {}}
    stack = []
    position = 0
    for match in LIBERTY_STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            break
        position = match.end()
        head = " ".join(match.group(1).split())
        group = LIBERTY_GROUP.match(head)
        simple = LIBERTY_SIMPLE.match(head)
        if match.group(2) == "{" and group:
            stack.append({"kind": group.group(1), "name": group.group(2).strip('"'), "attributes": {}, "pins": []})
        elif match.group(2) == "}" and not head and stack:
            liberty_close(stack, library)
        elif match.group(2) == ";" and simple and stack:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif match.group(2) == ";" and group and stack:
            if group.group(1) == "voltage_map" and len(stack) == 1:
                supply, volts = [value.strip().strip('"') for value in group.group(2).split(",")]
                library["voltages"][supply] = float(volts)
        elif head:
            line = text.count("\n", 0, match.start(2)) + 1
            raise Unreadable(f"{path}:{line}: cannot parse {head[:60]!r}")
    if text[position:].strip() or stack or library["name"] is None:
        line = text.count("\n", 0, position) + 1
        raise Unreadable(f"{path}:{line}: cannot parse from here, or no whole library group")
    if design not in library["cells"]:
        raise Unreadable(f"{path}: no cell {design}")
    return library


def liberty_close(stack, library):
    group = stack.pop()
    if group["kind"] == "library" and not stack:
        library["name"] = group["name"]
        library["attributes"] = group["attributes"]
    elif group["kind"] in ("pin", "pg_pin", "bus") and stack:
        stack[-1]["pins"].append(group)
    elif group["kind"] == "cell" and len(stack) == 1:
        pins = {}
        supplies = {}
        for item in group["pins"]:
            direction = item["attributes"].get("direction")
            if item["kind"] == "pg_pin":
                supplies[item["name"]] = item["attributes"].get("pg_type")
            for bit in item["pins"] if item["kind"] == "bus" else [item] if item["kind"] == "pin" else []:
                pins[bit["name"]] = (bit["attributes"].get("direction") or direction or "none").upper()
        library["cells"][group["name"]] = {"pins": pins, "supplies": supplies}


# ---- Verilog netlist: ports, instances, and the pins on each net
VERILOG_TOKEN = re.compile(
    r"\s*(?:\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*)|(?P<constant>\d+'[bdhoBDHO][\w]+)"
    r"|(?P<number>\d+)|(?P<mark>[()\[\]{}:,.;=#])|(?P<other>\S))")


class Tokens:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.items = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise Unreadable(f"{path}: cannot parse {text[match.start():match.start() + 40]!r}")
            value = match.group(kind)
            self.items.append(("name" if kind == "escaped" else kind, int(value) if kind == "number" else value))
        self.position = 0

    def peek(self, kind=None, value=None):
        item = self.items[self.position] if self.position < len(self.items) else ("end", None)
        if kind is None:
            return item
        return item[0] == kind and (value is None or item[1] == value)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise Unreadable(f"{self.path}: cannot parse at token {self.position} ({item[1]!r}), "
                             f"{value or kind} expected")
        self.position += 1
        return item[1]

    def span(self):
        self.take("mark", "[")
        first = self.take("number")
        last = self.take("number") if self.peek("mark", ":") and self.take() else first
        self.take("mark", "]")
        return range(first, last + (1 if last >= first else -1), 1 if last >= first else -1)


def read_verilog(path, design):
    tokens = Tokens(path)
    tokens.take("name", "module")
    if tokens.take("name") != design:
        raise Unreadable(f"{path}: the first module is not {design}")
    order = []
    tokens.take("mark", "(")
    while not tokens.peek("mark", ")"):
        order.append(tokens.take("name"))
        if tokens.peek("mark", ","):
            tokens.take()
    tokens.take("mark", ")")
    tokens.take("mark", ";")
    directions = {}
    spans = {}
    pins_on = {}
    instances = set()
    undeclared = set()

    def bits(name):
        return [f"{name}[{index}]" for index in spans[name]] if name in spans else [name]

    def expression():
        if tokens.peek("mark", "{"):
            tokens.take()
            found = expression()
            while tokens.peek("mark", ","):
                tokens.take()
                found += expression()
            tokens.take("mark", "}")
            return found
        if tokens.peek("constant"):
            tokens.take()
            return []
        name = tokens.take("name")
        if tokens.peek("mark", "["):
            return [f"{name}[{index}]" for index in tokens.span()]
        return bits(name)

    def connect(nets):
        for net in nets:
            if net not in pins_on:
                undeclared.add(net)
            pins_on[net] = pins_on.get(net, 0) + 1

    while (keyword := tokens.take("name")) != "endmodule":
        if keyword in ("input", "output", "inout", "wire"):
            span = tokens.span() if tokens.peek("mark", "[") else None
            while True:
                name = tokens.take("name")
                if span:
                    spans[name] = span
                for net in bits(name):
                    pins_on.setdefault(net, 0)
                if keyword != "wire":
                    directions[name] = keyword.upper()
                if not tokens.peek("mark", ","):
                    break
                tokens.take()
        elif keyword == "assign":
            connect(expression())
            tokens.take("mark", "=")
            connect(expression())
        else:
            instances.add(tokens.take("name"))
            tokens.take("mark", "(")
            while tokens.peek("mark", "."):
                tokens.take()
                tokens.take("name")
                tokens.take("mark", "(")
                if not tokens.peek("mark", ")"):
                    connect(expression())
                tokens.take("mark", ")")
                if tokens.peek("mark", ","):
                    tokens.take()
            tokens.take("mark", ")")
        tokens.take("mark", ";")
    if tokens.peek()[0] != "end":
        raise Unreadable(f"{path}: more than one module")
    ports = {}
    for name in order:
        if name not in directions:
            raise Unreadable(f"{path}: port {name} has no direction")
        for net in bits(name):
            ports[net] = directions[name]
            pins_on[net] += 1
    return {"ports": ports, "nets": pins_on, "instances": instances, "undeclared": undeclared}


# ---- SPEF: header, comments, ports, nets, and the instances on them
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_DIRECTIONS = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}


def read_spef(path):
    spef = {"header": {}, "comments": [], "ports": {}, "nets": set(), "instances": set()}
    names = {}
    section = "header"
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            if line.startswith("//"):
                spef["comments"].append(line[2:].strip())
                continue
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif key == "*D_NET":
                spef["nets"].add(unescape(names.get(words[1], words[1])))
                section = key
            elif section == "header" and key in SPEF_HEADER:
                spef["header"][key] = line.split(None, 1)[1].strip() if len(words) > 1 else ""
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                names[key] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in SPEF_DIRECTIONS:
                spef["ports"][unescape(names.get(key, key))] = SPEF_DIRECTIONS[words[1]]
            elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                if key == "*I":
                    instance = words[1].rsplit(":", 1)[0]
                    spef["instances"].add(unescape(names.get(instance, instance)))
            elif not (section in ("*CAP", "*RES") and key.isdigit() and len(words) in (3, 4)):
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
    for key in ("*SPEF", "*DESIGN", "*C_UNIT"):
        if key not in spef["header"]:
            raise Unreadable(f"{path}: no {key} line")
    return spef


# ---- GDS: the level's top cell and a layout for each cell placed in it or
# in a partition below it. The kit's SRAMs hold a few empty cells of their
# own, so only placed cells are held to that.
def read_gds(path, design, masters):
    layout = kdb.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append(f"top cells {' '.join(tops[:4])}, not {design} alone")
    if layout.cell(design) is None:
        return problems
    below = {layout.cell(index).name: layout.cell(index) for index in layout.cell(design).called_cells()}
    absent = sorted(masters - set(below))
    empty = sorted(name for name in masters & set(below) if below[name].is_empty())
    if absent:
        problems.append(f"no layout for {' '.join(absent[:6])}")
    if empty:
        problems.append(f"{len(empty)} empty cells: {' '.join(empty[:6])}")
    return problems


# ---- a partition's cell in the level's GDS against the partition's own GDS:
# the same placed cells and the same shapes on every layer
def cell_contents(path, name):
    import hashlib
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        raise Unreadable(f"{path} has no cell {name}")
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            shapes[f"{info.layer}/{info.datatype}"] = (len(texts), hashlib.sha1("\n".join(texts).encode()).hexdigest())
    return instances, shapes


def compare_partition_cell(level_gds, partition_gds, partition):
    level_instances, level_shapes = cell_contents(level_gds, partition)
    own_instances, own_shapes = cell_contents(partition_gds, partition)
    problems = []
    if level_instances != own_instances:
        problems.append(f"{partition} places {len(level_instances)} cells, its own GDS {len(own_instances)}, or others")
    for layer in sorted(set(level_shapes) | set(own_shapes)):
        if level_shapes.get(layer) != own_shapes.get(layer):
            count = level_shapes.get(layer, (0, ""))[0]
            own = own_shapes.get(layer, (0, ""))[0]
            problems.append(f"{partition} on layer {layer} differs from its own GDS ({count} shapes against {own})")
    return problems


# ---- the reading log of a written SDC on the netlist
def read_log(path, sdc):
    if not os.path.exists(path):
        return [f"{path} is missing"]
    problems = []
    state = "before"
    for line in open(path):
        text = line.strip()
        if tool_messages.ERROR_MARK in text or text.startswith(("VIEWS: error", tool_messages.ERROR_START)):
            problems.append(f"{os.path.basename(path)}: {text[:100]}")
        if text.startswith("VIEWS: reading ") and text.endswith(sdc):
            state = "reading"
        elif text.startswith("VIEWS: read ") and text.endswith(sdc) and state == "reading":
            state = "read"
        elif state == "reading" and tool_messages.WARNING_MARK in text:
            problems.append(f"{os.path.basename(path)}: {text[:100]}")
    if state != "read":
        problems.append(f"{os.path.basename(path)} does not show {sdc} read to its end")
    return problems


def compare_pins(reference, other, kind):
    problems = []
    for name, direction in reference.items():
        if name not in other:
            problems.append(f"LEF pin {name} missing from the {kind}")
        elif other[name] != direction:
            problems.append(f"{name} is {other[name]} in the {kind}, {direction} in the LEF")
    return problems + [f"{kind} pin {name} is not in the LEF" for name in sorted(set(other) - set(reference))]


def corner_figures(corner):
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        raise Unreadable(f"corner {corner} gives no voltage and temperature")
    return float(f"{match.group(1)}.{match.group(2)}"), float(match.group(4)) * (-1 if match.group(3) else 1)


def read_corners(tech):
    corners = dict(re.findall(r"^set ::tech::corner\((\w+)\) (\S+)$", open(tech).read(), flags=re.M))
    if set(corners) != set(CAPACITANCE_SCALE):
        raise Unreadable(f"{tech}: corners {sorted(corners)}, not {sorted(CAPACITANCE_SCALE)}")
    return corners


def check_lef(lef, layout):
    problems = []
    if any(abs(a - b) > 1e-6 for a, b in zip(lef["size"], layout["size"])):
        problems.append(f"size {lef['size']} against the die {layout['size']}")
    for kind in ("signal", "supply"):
        lef_pins = [pin for pin in lef["pins"] if (pin["use"] in SUPPLY_USES) == (kind == "supply")]
        def_pins = {pin["name"]: pin for pin in layout["pins"] if (pin["use"] in SUPPLY_USES) == (kind == "supply")}
        lef_names = [pin["name"] for pin in lef_pins]
        if set(lef_names) != set(def_pins):
            problems.append(f"{kind} pins only in the LEF: {' '.join(sorted(set(lef_names) - set(def_pins))[:5])}, "
                            f"only in the DEF: {' '.join(sorted(set(def_pins) - set(lef_names))[:5])}")
        elif lef_names != list(def_pins):
            first = next(i for i, (a, b) in enumerate(zip(lef_names, def_pins)) if a != b)
            problems.append(f"{kind} pin order differs from the DEF's at {lef_names[first]} "
                            f"(DEF {list(def_pins)[first]})")
        for pin in lef_pins:
            other = def_pins.get(pin["name"])
            for key in ("direction", "use", "layers") if other else ():
                if pin[key] != other[key]:
                    shown = [sorted(p[key]) if key == "layers" else p[key] for p in (pin, other)]
                    problems.append(f"{pin['name']} {key} {shown[0]} in the LEF, {shown[1]} in the DEF")
    return problems


def check_level(report, build, level, modes, corners, placed):
    views = os.path.join(build, "views", level)

    def view(name):
        return os.path.join(views, name)

    def attempt(name, work):
        try:
            return work()
        except FileNotFoundError as error:
            report.check(level, name, [f"{error.filename} is missing"])
        except (Unreadable, OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
            report.check(level, name, [str(error)])
        return None

    names = [f"{level}.{kind}" for kind in ("gds", "lef", "v", "pg.v")]
    names += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in corners.values()]
    names += [f"{level}_{mode}.sdc" for mode in modes]
    absent = [name for name in names if not os.path.isfile(view(name))]
    report.check(level, "files", [f"{name} is missing" for name in absent], f"{len(names)} views in {views}")

    layout = attempt("final DEF", lambda: read_def(os.path.join(build, level, "final.def")))
    lef = attempt(f"{level}.lef", lambda: read_lef(view(f"{level}.lef"), level))
    if layout is None or lef is None:
        report.check(level, "views", ["no layout or LEF to hold them to"])
        return
    signal = {pin["name"]: pin["direction"] for pin in lef["pins"] if pin["use"] not in SUPPLY_USES}
    supply = {pin["name"]: pin["use"] for pin in lef["pins"] if pin["use"] in SUPPLY_USES}
    report.check(level, f"{level}.lef against final.def", check_lef(lef, layout),
                 f"{len(signal)} signal and {len(supply)} supply pins in order, directions and layers as laid out")

    masters = set(layout["masters"])
    for partition in layout["masters"] & set(placed):
        masters |= placed[partition]
    placed[level] = masters
    problems = attempt(f"{level}.gds", lambda: read_gds(view(f"{level}.gds"), level, masters))
    if problems is not None:
        report.check(level, f"{level}.gds", problems, f"a layout for each of the {len(masters)} masters placed "
                                                       "at this level and below")

    # each partition's cell as its own GDS has it
    for partition in sorted(layout["masters"] & set(placed)):
        own = os.path.join(build, "views", partition, f"{partition}.gds")
        problems = attempt(f"{level}.gds {partition}", lambda: compare_partition_cell(view(f"{level}.gds"), own, partition))
        if problems is not None:
            report.check(level, f"{level}.gds: {partition}", problems,
                         f"the cell {partition} as in {partition}.gds, shape for shape")

    # netlists without and with the supplies
    netlists = {}
    for name, pins in ((f"{level}.v", signal), (f"{level}.pg.v", dict(signal, **dict.fromkeys(supply, "INOUT")))):
        netlist = attempt(name, lambda: read_verilog(view(name), level))
        if netlist is None:
            continue
        netlists[name] = netlist
        problems = compare_pins(pins, netlist["ports"], "netlist")
        if netlist["undeclared"]:
            problems.append(f"{len(netlist['undeclared'])} nets undeclared: "
                            f"{' '.join(sorted(netlist['undeclared'])[:4])}")
        if len(netlists) == 2 and netlists[f"{level}.v"]["instances"] != netlist["instances"]:
            problems.append(f"instances differ from {level}.v")
        report.check(level, name, problems, f"{len(netlist['ports'])} ports, {len(netlist['instances'])} instances")
    netlist = netlists.get(f"{level}.v")

    for role, corner in corners.items():
        name = f"{level}_{corner}.lib"
        library = attempt(name, lambda: read_liberty(view(name), level))
        if library is None:
            continue
        cell = library["cells"][level]
        problems = compare_pins(signal, cell["pins"], "Liberty")
        volts, celsius = corner_figures(corner)
        if library["name"] != f"{level}_{corner}":
            problems.append(f"library {library['name']}, not {level}_{corner}")
        for attribute, value in (("nom_voltage", volts), ("nom_temperature", celsius)):
            found = library["attributes"].get(attribute)
            if found is None or abs(float(found) - value) > 1e-6:
                problems.append(f"{attribute} {found}, not {value:g} of {corner}")
        for pin, use in supply.items():
            if cell["supplies"].get(pin) != SUPPLY_USES[use]:
                problems.append(f"pg_pin {pin} is {cell['supplies'].get(pin)}, not {SUPPLY_USES[use]}")
            expected = volts if use == "POWER" else 0.0
            if abs(library["voltages"].get(pin, -1.0) - expected) > 1e-6:
                problems.append(f"voltage_map {pin} {library['voltages'].get(pin)}, not {expected:g}")
        report.check(level, name, problems, f"{len(cell['pins'])} pins, {corner} at {volts:g} V and {celsius:g} C")

    for role, corner in corners.items():
        name = f"{level}_{corner}.spef"
        spef = attempt(name, lambda: read_spef(view(name)))
        if spef is None:
            continue
        problems = compare_pins(signal, spef["ports"], "SPEF")
        unit = spef["header"]["*C_UNIT"].split()
        scale = CAPACITANCE_SCALE[role]
        if spef["header"]["*DESIGN"].strip('"') != level:
            problems.append(f"design {spef['header']['*DESIGN']}")
        if len(unit) != 2 or unit[1] != "PF" or abs(float(unit[0]) - scale) > 1e-9:
            problems.append(f"*C_UNIT {' '.join(unit)}, not {scale:g} PF of sign-off's {role} RC corner")
        if not any(corner in line for line in spef["comments"]):
            problems.append("no header comment naming the corner")
        if netlist is not None:
            connected = {net for net, count in netlist["nets"].items() if count >= 2}
            for found, kind in ((spef["nets"] - set(netlist["nets"]), "nets not in the netlist"),
                                (connected - spef["nets"], "connected nets of the netlist without parasitics"),
                                (spef["instances"] - netlist["instances"], "instances not in the netlist")):
                if found:
                    problems.append(f"{len(found)} {kind}: {' '.join(sorted(found)[:4])}")
        report.check(level, name, problems, f"{len(spef['nets'])} nets as in {level}.v, capacitance x{scale:g}")

    for mode in modes:
        name = f"{level}_{mode}.sdc"
        problems = [] if os.path.isfile(view(name)) else [f"{name} is missing"]
        problems += read_log(os.path.join(build, level, f"views_reading_{mode}.log"), name)
        report.check(level, name, problems, f"read on {level}.v without an error or a warning")


def check(build, levels, modes):
    report = Report()
    try:
        corners = read_corners(os.path.join(build, "tech", "tech.tcl"))
        placed = {}
        for level in levels:
            check_level(report, build, level, modes, corners, placed)
    except (Unreadable, OSError) as error:
        report.check("-", "setup", [str(error)])
    if report.failed or not report.passed:
        print(f"views: FAIL, {report.failed} of {report.passed + report.failed} checks")
        return 1
    print(f"views: PASS, {report.passed} checks")
    return 0


# ---- faulty copies: each a folder of links to the views, one of them changed
def edit(change):
    def apply(source, target):
        text = open(source).read()
        changed = change(text)
        if changed == text:
            raise Unreadable(f"the fault changes nothing in {source}")
        open(target, "w").write(changed)
    return apply


def remove(source, target):
    pass


def copy_of(name):
    def apply(source, target):
        shutil.copyfile(os.path.join(os.path.dirname(source), name), target)
    return apply


def emptied(cell):
    def apply(source, target):
        layout = kdb.Layout()
        layout.read(source)
        layout.cell(cell).prune_subcells()
        layout.cell(cell).clear_shapes()
        layout.write(target)
    return apply


def without_first_shape(cell):
    def apply(source, target):
        layout = kdb.Layout()
        layout.read(source)
        for index in layout.layer_indexes():
            shapes = layout.cell(cell).shapes(index)
            if not shapes.is_empty():
                shapes.erase(next(iter(shapes.each())))
                break
        layout.write(target)
    return apply


def drop_liberty_pin(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    return text


def swap_first_lef_pins(text):
    first, second = list(re.finditer(r"  PIN (\S+)\n.*?  END \1\n", text, flags=re.S))[:2]
    return text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]


def move_first_lef_pin(text):
    match = re.search(r"  PIN \S+\n.*?PORT\n\s+LAYER (\S+)", text, flags=re.S)
    return text[:match.start(1)] + ("Metal3" if match.group(1) != "Metal3" else "Metal2") + text[match.end(1):]


FAULTS = [
    # fault, level, file in the level's views, change, text of the failure
    ("Liberty pin dropped", "atvd_channel", "{level}_{slow}.lib",
     edit(lambda text: drop_liberty_pin(text, "iq_valid")), "iq_valid missing from the Liberty"),
    ("Liberty line unparsed", "mapocho_atvd", "{level}_{typ}.lib",
     edit(lambda text: text.replace("  cell (", "  stray words\n  cell (", 1)), "cannot parse"),
    ("slow Liberty as the fast one", "mapocho_atvd", "{level}_{fast}.lib",
     copy_of("mapocho_atvd_slow_1p08V_125C.lib"), "not mapocho_atvd_fast"),
    ("LEF pin renamed", "atvd_channel", "{level}.lef",
     edit(lambda text: re.sub(r"\b(PIN|END) cfg_req\n", r"\1 cfg_request\n", text)), "only in the DEF: cfg_req"),
    ("LEF pins out of order", "atvd_channel", "{level}.lef", edit(swap_first_lef_pins), "pin order differs"),
    ("LEF pin on another layer", "mapocho_atvd", "{level}.lef", edit(move_first_lef_pin), "layers"),
    ("netlist port direction", "mapocho_atvd", "{level}.v",
     edit(lambda text: text.replace(" input reg_req;", " output reg_req;", 1)), "reg_req is OUTPUT"),
    ("supply port dropped from the netlist", "atvd_channel", "{level}.pg.v",
     edit(lambda text: text.replace("    VSS,\n", "", 1).replace(" inout VSS;\n", "", 1)), "VSS missing"),
    ("SPEF missing", "mapocho_atvd", "{level}_{fast}.spef", remove, "is missing"),
    ("SPEF net renamed", "atvd_channel", "{level}_{typ}.spef",
     edit(lambda text: re.sub(r"^(\*NAME_MAP\n\*\d+ \S+)", r"\1_renamed", text, count=1, flags=re.M)),
     "nets not in the netlist"),
    ("SPEF at nominal capacitance", "mapocho_atvd", "{level}_{slow}.spef",
     edit(lambda text: text.replace("*C_UNIT 1.12 PF", "*C_UNIT 1 PF", 1)), "*C_UNIT"),
    ("SDC read with an error", "mapocho_atvd", "../../{level}/views_reading_func.log",
     edit(lambda text: text.replace("VIEWS: read ", tool_messages.SDC_READ_ERROR + "\nVIEWS: error in ", 1)),
     tool_messages.SDC_READ_ERROR),
    ("SDC reading log missing", "atvd_channel", "../../{level}/views_reading_shift.log", remove, "is missing"),
    ("partition cell in the top's GDS not the partition's own", "mapocho_atvd", "{level}.gds",
     without_first_shape("atvd_channel"), "differs from its own GDS"),
    ("SRAM left empty in the partition's GDS", "atvd_channel", "{level}.gds",
     emptied("RM_IHPSG13_2P_512x32_c2_bm_bist"), "empty cells: RM_IHPSG13_2P_512x32_c2_bm_bist"),
]


def faulty_copy(build, folder, levels, corners, fault):
    name, level, file, change, _ = fault
    shutil.rmtree(folder, ignore_errors=True)
    links = [os.path.join("tech", "tech.tcl")]
    for each in levels:
        links += [os.path.join(each, "final.def")]
        links += [os.path.join(each, entry) for entry in os.listdir(os.path.join(build, each))
                  if entry.startswith("views_reading_")]
        links += [os.path.join("views", each, entry) for entry in os.listdir(os.path.join(build, "views", each))]
    for link in links:
        os.makedirs(os.path.dirname(os.path.join(folder, link)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(build, link)), os.path.join(folder, link))
    target = os.path.normpath(os.path.join(folder, "views", level, file.format(level=level, **corners)))
    source = os.path.realpath(target)
    os.remove(target)
    change(source, target)


def run_faults(arguments, levels, modes):
    corners = read_corners(os.path.join(arguments.build, "tech", "tech.tcl"))
    command = [sys.executable, os.path.abspath(__file__), "--levels", " ".join(levels), "--modes", " ".join(modes)]
    folders = [os.path.join(arguments.faults, re.sub(r"\W+", "_", fault[0].lower())) for fault in FAULTS]
    for folder, fault in zip(folders, FAULTS):
        faulty_copy(arguments.build, folder, levels, corners, fault)
    runs = [command + ["--build", folder] for folder in folders + [arguments.build]]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: subprocess.run(run, capture_output=True, text=True), runs))

    missed = 0
    for (name, level, _, _, expected), folder, result in zip(FAULTS, folders, results):
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        seen = result.returncode == 1 and any(expected in line for line in failures)
        missed += not seen
        print(f"{'SEEN  ' if seen else 'MISSED'} {name} ({level}, exit {result.returncode})")
        for line in failures[:3] or (result.stdout + result.stderr).splitlines()[-3:]:
            print(f"        {line[:160]}")
        if seen:
            shutil.rmtree(folder)
    clean = results[-1].returncode == 0
    print(f"{'PASS  ' if clean else 'FAIL  '} the views themselves (exit {results[-1].returncode})")
    if not clean:
        print(results[-1].stdout[-3000:] + results[-1].stderr[-2000:])
    if missed or not clean:
        print(f"views-faults: FAIL, {missed} of {len(FAULTS)} faults missed")
        return 1
    print(f"views-faults: PASS, all {len(FAULTS)} faults seen, and the views pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--faults")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.faults:
        return run_faults(arguments, arguments.levels.split(), arguments.modes.split())
    return check(arguments.build, arguments.levels.split(), arguments.modes.split())


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views: FAIL, the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
