#!/usr/bin/env python3
"""Every cell on the clock paths of a routed netlist, against the technology setup's clock lists."""

import argparse
import collections
import os
import re
import sys

from verdicts import Verdicts


class Unreadable(Exception):
    pass


# ---- technology setup: the lists and the Liberty files in tech.tcl
TCL_SET = re.compile(r"^set ::tech::(\S+) (.*)$")


def read_tech(path):
    values = {}
    for line in open(path):
        match = TCL_SET.match(line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    needed = ("clock_buffers", "clock_inverters", "delay_cells", "clock_cells_allowed", "sc_lib(typ)")
    absent = [name for name in needed if name not in values]
    if absent:
        raise Unreadable(f"{path} sets no {', '.join('::tech::' + name for name in absent)}")
    return values


# ---- Liberty: pins with direction, function and clock flags, and each
# cell's sequential and clock-gate groups
LIBERTY_STATEMENT = re.compile(r'((?:[^;{}"]|"[^"]*")*)([;{}])')
LIBERTY_GROUP = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.+)$", re.S)
PIN_FLAGS = ("direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin",
             "clock_gate_test_pin", "clock_gate_out_pin")


def read_liberty(path, cells, macro):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    # the kit's SRAM views end some simple attributes at the line, without a semicolon
    text = re.sub(r'^(\s*\w+\s*:\s*(?:"[^"\n]*"|[^;{}"\s]+))[ \t]*$', r"\1;", text, flags=re.M)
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
            stack.append({"kind": group.group(1), "name": group.group(2).strip().strip('"'),
                          "attributes": {}, "groups": []})
        elif match.group(2) == "}" and not head and stack:
            item = stack.pop()
            if stack:
                stack[-1]["groups"].append(item)
            if item["kind"] == "cell" and len(stack) == 1:
                cells[item["name"]] = liberty_cell(item, macro)
        elif match.group(2) == ";" and simple and stack:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip().strip('"')
        elif match.group(2) == ";" and group and stack:
            continue
        elif head:
            line = text.count("\n", 0, match.start(2)) + 1
            raise Unreadable(f"{path}:{line}: cannot parse {head[:60]!r}")
    if text[position:].strip() or stack:
        line = text.count("\n", 0, position) + 1
        raise Unreadable(f"{path}:{line}: cannot parse from here, or no whole library group")


def liberty_cell(group, macro):
    pins = {}
    for item in group["groups"]:
        if item["kind"] not in ("pin", "bus"):
            continue
        flags = {key: item["attributes"].get(key, "") for key in PIN_FLAGS}
        pins[item["name"]] = flags
        for bit in item["groups"]:
            if bit["kind"] == "pin":
                pins[bit["name"]] = {key: bit["attributes"].get(key) or flags[key] for key in PIN_FLAGS}
    kinds = {item["kind"] for item in group["groups"]}
    return {"pins": pins, "macro": macro,
            "sequential": "ff" if "ff" in kinds else "latch" if "latch" in kinds else "",
            "clock_gate": "clock_gating_integrated_cell" in group["attributes"]}


def inputs(cell):
    return [pin for pin, flags in cell["pins"].items() if flags["direction"] == "input"]


def outputs(cell):
    return [pin for pin, flags in cell["pins"].items() if flags["direction"] == "output"]


def buffer_kind(cell):
    """'buffer' or 'inverter' for a cell of one input and one output that passes or inverts it."""
    if len(inputs(cell)) != 1 or len(outputs(cell)) != 1:
        return ""
    given = inputs(cell)[0]
    function = cell["pins"][outputs(cell)[0]]["function"].replace(" ", "").replace("(", "").replace(")", "")
    if function == given:
        return "buffer"
    if function in ("!" + given, given + "'"):
        return "inverter"
    return ""


# ---- Verilog netlist of one flat module
VERILOG_TOKEN = re.compile(
    r"\s*(?:\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*)|(?P<constant>\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)|(?P<mark>[()\[\]{}:,.;=])|(?P<other>\S))")


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        text = open(path).read()
        lines = [0] + [match.end() for match in re.finditer(r"\n", text)]
        text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
        line = 0
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            while line + 1 < len(lines) and lines[line + 1] <= match.start(kind):
                line += 1
            if kind == "other":
                raise Unreadable(f"{path}:{line + 1}: cannot parse {text[match.start(kind):].splitlines()[0][:60]!r}")
            value = match.group(kind)
            self.items.append(("name" if kind == "escaped" else kind, int(value) if kind == "number" else value, line + 1))
        self.position = 0

    def peek(self, kind=None, value=None):
        item = self.items[self.position] if self.position < len(self.items) else ("end", None, 0)
        if kind is None:
            return item
        return item[0] == kind and (value is None or item[1] == value)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            where = f"line {item[2]}" if item[2] else "the end"
            raise Unreadable(f"{self.path}: cannot parse at {where} ({item[1]!r}), {value or kind} expected")
        self.position += 1
        return item[1]

    def span(self):
        self.take("mark", "[")
        first = self.take("number")
        last = self.take("number") if self.peek("mark", ":") and self.take() else first
        self.take("mark", "]")
        return range(first, last + (1 if last >= first else -1), 1 if last >= first else -1)


def read_verilog(path):
    tokens = Tokens(path)
    tokens.take("name", "module")
    design = tokens.take("name")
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
    instances = {}
    aliases = []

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
            return [None]
        name = tokens.take("name")
        if tokens.peek("mark", "["):
            return [f"{name}[{index}]" for index in tokens.span()]
        return bits(name)

    while (keyword := tokens.take("name")) != "endmodule":
        if keyword in ("input", "output", "inout", "wire"):
            span = tokens.span() if tokens.peek("mark", "[") else None
            while True:
                name = tokens.take("name")
                if span:
                    spans[name] = span
                if keyword != "wire":
                    directions[name] = keyword
                if not tokens.peek("mark", ","):
                    break
                tokens.take()
        elif keyword == "assign":
            left = expression()
            tokens.take("mark", "=")
            right = expression()
            if len(left) != len(right):
                raise Unreadable(f"{path}: an assign of {len(right)} bits to {len(left)} near line {tokens.peek()[2]}")
            aliases += zip(left, right)
        else:
            name = tokens.take("name")
            if name in instances:
                raise Unreadable(f"{path}: instance {name} twice")
            pins = {}
            tokens.take("mark", "(")
            while tokens.peek("mark", "."):
                tokens.take()
                pin = tokens.take("name")
                tokens.take("mark", "(")
                pins[pin] = [] if tokens.peek("mark", ")") else expression()
                tokens.take("mark", ")")
                if tokens.peek("mark", ","):
                    tokens.take()
            tokens.take("mark", ")")
            instances[name] = {"master": keyword, "pins": pins}
        tokens.take("mark", ";")
    if tokens.peek()[0] != "end":
        raise Unreadable(f"{path}: more than one module")
    ports = {}
    for name in order:
        if name not in directions:
            raise Unreadable(f"{path}: port {name} has no direction")
        for net in bits(name):
            ports[net] = directions[name]
    return {"design": design, "ports": ports, "instances": instances, "aliases": aliases}


# ---- the walk from each clock port
class Walk:
    def __init__(self, netlist, cells, tech):
        self.cells = cells
        self.buffers = set(tech["clock_buffers"])
        self.inverters = set(tech["clock_inverters"])
        self.delays = set(tech["delay_cells"])
        self.allowed = set(tech["clock_cells_allowed"])
        self.ports = netlist["ports"]
        self.instances = netlist["instances"]

        # nets joined by assigns are one net
        self.root = {}
        for left, right in netlist["aliases"]:
            if left and right and self.find(left) != self.find(right):
                self.root[self.find(left)] = self.find(right)
        self.loads = collections.defaultdict(list)
        for name, instance in self.instances.items():
            cell = cells[instance["master"]]
            for pin, nets in instance["pins"].items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    direction = cell["pins"].get(bit, cell["pins"].get(pin, {})).get("direction")
                    if direction in ("input", "inout"):
                        self.loads[self.find(net)].append((name, bit))
        self.sinks = collections.Counter()
        self.on_path = collections.Counter()
        self.faults = collections.defaultdict(list)
        self.seen = set()
        self.counted = set()
        self.named = set()

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def fault(self, key, name, master, text):
        if (key, name) not in self.named:
            self.named.add((key, name))
            self.faults[key].append(f"{name} ({master}) {text}")

    def walk(self, port):
        """Sink count of the port, each cell on its paths counted once."""
        sinks = 0
        nets = [self.find(port)]
        visited = set(nets)
        while nets:
            net = nets.pop()
            reached = []
            for other, direction in self.ports.items():
                if direction == "output" and self.find(other) == net:
                    self.sinks["output port"] += 1
                    sinks += 1
            for name, pin in self.loads[net]:
                if (name, pin) in self.seen:
                    continue
                self.seen.add((name, pin))
                sink, onward = self.step(name, pin)
                if sink:
                    self.sinks[sink] += 1
                    sinks += 1
                reached += onward
            for onward in reached:
                if onward not in visited:
                    visited.add(onward)
                    nets.append(onward)
        return sinks

    def step(self, name, pin):
        """The sink kind at an input pin, and the nets the clock goes on to."""
        master = self.instances[name]["master"]
        cell = self.cells[master]
        flags = cell["pins"].get(pin, {})
        clock = flags.get("clock") == "true"
        if cell["macro"]:
            if not clock:
                self.fault("other-cells", name, master, f"reached at {pin}, which is not a clock pin")
                return "", []
            return ("SRAM clock pin" if master.startswith("RM_IHPSG13_") else "partition clock pin"), []
        if name not in self.counted:
            self.counted.add(name)
            self.on_path[master] += 1
        if cell["sequential"]:
            if not clock:
                self.fault("other-cells", name, master, f"reached at {pin}, not at its clock pin")
                return "", []
            return {"ff": "flop", "latch": "latch"}[cell["sequential"]], []
        if cell["clock_gate"]:
            if master not in self.allowed:
                self.fault("other-cells", name, master, "clock gate not in the allowed clock cells")
            if flags.get("clock_gate_clock_pin") != "true":
                return "clock gate enable", []
            return "", self.driven(name, [p for p, f in cell["pins"].items() if f["clock_gate_out_pin"] == "true"])
        kind = buffer_kind(cell)
        if master in self.delays:
            self.fault("delay-cells", name, master, "delay cell")
            return "", self.driven(name, outputs(cell))
        if kind == "buffer":
            if master not in self.buffers:
                self.fault("buffers", name, master, "buffer not in the clock buffers")
            return "", self.driven(name, outputs(cell))
        if kind == "inverter":
            if master not in self.inverters:
                self.fault("inverters", name, master, "inverter not in the clock inverters")
            return "", self.driven(name, outputs(cell))
        if master in self.allowed:
            return ("" if outputs(cell) else "listed, no output"), self.driven(name, outputs(cell))
        self.fault("other-cells", name, master, f"reached at {pin}, neither a listed clock cell nor a sink")
        return "", []

    def driven(self, name, pins):
        nets = []
        for pin in pins:
            nets += [self.find(net) for net in self.instances[name]["pins"].get(pin, []) if net]
        return nets


# ---- command line
FAULT_KEYS = ("buffers", "inverters", "delay-cells", "other-cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the netlist's module")
    parser.add_argument("--netlist", required=True, help="the routed Verilog netlist")
    parser.add_argument("--tech", required=True, help="the technology setup's tech.tcl")
    parser.add_argument("--ports", nargs="+", required=True, help="clock ports")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro Liberty files beyond the kit SRAMs'")
    parser.add_argument("--pending", default="tb/pending")
    options = parser.parse_args()
    verdicts = Verdicts(options.pending)
    key = f"{options.level}-clock"

    try:
        tech = read_tech(options.tech)
        cells = {}
        read_liberty(tech["sc_lib(typ)"][0], cells, False)
        netlist = read_verilog(options.netlist)
        masters = {instance["master"] for instance in netlist["instances"].values()}
        for macro in sorted(masters - set(cells)):
            if f"macro({macro},typ)" in tech:
                read_liberty(tech[f"macro({macro},typ)"][0], cells, True)
        for path in options.liberty:
            read_liberty(path, cells, True)
    except (OSError, Unreadable) as error:
        verdicts.fail(f"{key}-inputs", f"cannot run ({error})")
        return verdicts.summary()
    if netlist["design"] != options.level:
        verdicts.fail(f"{key}-inputs", f"{options.netlist} holds {netlist['design']}, not {options.level}")
        return verdicts.summary()
    unknown = sorted(masters - set(cells))
    unknown_pins = sorted({f"{instance['master']}/{pin}" for instance in netlist["instances"].values()
                           if instance["master"] in cells for pin in instance["pins"]
                           if pin not in cells[instance["master"]]["pins"]})
    if unknown or unknown_pins:
        verdicts.fail(f"{key}-inputs", "no Liberty for " + " ".join(unknown + unknown_pins))
        return verdicts.summary()
    absent = [cell for cell in tech["clock_buffers"] + tech["clock_inverters"] + tech["clock_cells_allowed"]
              if cell not in cells]
    if absent:
        verdicts.fail(f"{key}-inputs", "listed clock cells without Liberty: " + " ".join(absent))
        return verdicts.summary()

    absent = [port for port in options.ports if netlist["ports"].get(port) != "input"]
    if absent:
        verdicts.fail(f"{key}-ports", f"{' '.join(absent)}: no such input port of {options.level}")
        return verdicts.summary()

    walk = Walk(netlist, cells, tech)
    reached = []
    for port in options.ports:
        sinks = walk.walk(port)
        verdicts.check(f"{key}-ports", sinks > 0, f"{port} reaches {sinks} sinks")
        reached.append(f"{port} {sinks}")

    verdicts.info(f"{key}-sinks", ", ".join(f"{kind} {count}" for kind, count in sorted(walk.sinks.items())) or "none")
    verdicts.info(f"{key}-cells", ", ".join(f"{master} {count}" for master, count in sorted(walk.on_path.items())))
    for fault in FAULT_KEYS:
        found = walk.faults[fault]
        for text in sorted(found):
            verdicts.fail(f"{key}-{fault}", text)
        if not found:
            verdicts.check(f"{key}-{fault}", True, "none on the clock paths")
    print(f"{options.level}: clock ports {', '.join(reached)} walked")
    return verdicts.summary()


if __name__ == "__main__":
    sys.exit(main())
