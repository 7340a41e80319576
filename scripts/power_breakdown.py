#!/usr/bin/env python3
"""Power of a routed level by unit and class, and of each register group.

Reads the sign-off command's per-instance power table (instances.tsv of its
power check: internal, switching and leakage of every leaf cell, with the
workload's activity at the typical corner), the activity that it was
computed with, and the level's routed netlist for the connections. Classes:
clock network (cells that carry the clock, gates included, with the clock
nets they drive), registers (flop and latch internal power and their output
nets), combinational logic, SRAMs and other hard macros, and leakage apart.
A register belongs to the unit named by its first hierarchy level; a clock
cell and a logic cell are shared out over the units of the registers they
reach, in proportion.
"""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"sg13g2_(s?dfr\w*|dll\w*|dlh\w*|sdf\w*|dfr\w*)$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PASSIVE = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
CLOCK_PORTS = ("clk_core", "clk_reg")


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *map(float, fields[2:6]))
            except ValueError:
                fail(f"{path}:{number}: unparsed figure")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_directions(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as lib:
            for line in lib:
                m = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    continue
                m = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if m:
                    pin = m.group(2)
                    continue
                m = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if m and cell and pin and m.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Instances of the level's module: name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    body = re.search(r"\bmodule\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        m = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, pins = m.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip().lstrip("\\")
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)
    return instances


def read_activity(path):
    """Transition density (per second) of each pin, as the power run annotated it."""
    density = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as annotate:
        for line in annotate:
            m = pattern.match(line)
            if m:
                density[m.group(1).replace("\\", "")] = float(m.group(2))
    if not density:
        fail(f"{path}: no activity")
    return density


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "ports"


def group_of(name):
    stem = re.sub(r"\$_\w+$", "", name)
    stem = re.sub(r"\[\d+\]", "[]", stem)
    return stem.rstrip("_").replace("[]", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", required=True, help="the sign-off command's instances.tsv")
    parser.add_argument("--activity", required=True, help="its activity.tcl")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-mhz", type=float, default=130.0)
    parser.add_argument("--sample-cycles", type=float, default=4.0)
    parser.add_argument("--groups", help="write the register groups here (TSV)")
    parser.add_argument("--min-group-mw", type=float, default=0.05)
    args = parser.parse_args()

    power = read_table(args.power)
    outputs = read_directions(args.liberty)
    netlist = read_netlist(args.netlist)
    density = read_activity(args.activity)
    clock_hz = args.clock_mhz * 1e6

    missing = [n for n in power if n not in netlist]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    unpriced = [n for n in netlist if n not in power]
    if unpriced:
        fail(f"{len(unpriced)} instances of the netlist are not in the power table, e.g. {unpriced[:3]}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if cell not in outputs and not PASSIVE.match(cell):
            fail(f"no Liberty pin directions for {cell}")
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    kind = {}
    for name, (cell, _) in netlist.items():
        if name not in power:
            continue
        if PASSIVE.match(cell):
            kind[name] = "other"
        elif not cell.startswith("sg13g2_"):
            kind[name] = "macro"
        elif REGISTER.match(cell):
            kind[name] = "register"
        else:
            kind[name] = "logic"

    # clock network: from each clock port through buffers, inverters and gates
    clock_cells = set()
    clock_sinks = collections.defaultdict(list)
    gated_by = {}
    for port in CLOCK_PORTS:
        stack = [(port, None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, ()):
                cell = netlist[name][0]
                if kind.get(name) == "logic" and (GATE.match(cell) and pin == "CLK" or not GATE.match(cell)):
                    if name in clock_cells:
                        continue
                    clock_cells.add(name)
                    for out in outputs[cell]:
                        out_net = netlist[name][1].get(out)
                        if out_net:
                            stack.append((out_net, name if GATE.match(cell) else gate))
                elif kind.get(name) in ("register", "macro"):
                    if gate:
                        gated_by[name] = gate
    for name in clock_cells:
        kind[name] = "clock"

    # units reached by each cell, as weights
    weights = {}

    def reach(name, seen):
        if name in weights:
            return weights[name]
        if kind.get(name) in ("register", "macro"):
            weights[name] = {unit_of(name): 1.0}
            return weights[name]
        if name in seen:
            return {}
        seen.add(name)
        total = collections.Counter()
        cell, pins = netlist[name]
        for out in outputs.get(cell, ()):
            net = pins.get(out)
            for load, _ in loads.get(net, ()):
                for unit, w in reach(load, seen).items():
                    total[unit] += w
            if net and not loads.get(net):
                total["ports"] += 1.0
        norm = sum(total.values())
        weights[name] = {u: w / norm for u, w in total.items()} if norm else {"unreached": 1.0}
        return weights[name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in power.items():
        k = kind[name]
        share = {unit_of(name): 1.0} if k in ("register", "macro") else reach(name, set())
        for unit, w in share.items():
            row = table[unit]
            row["leakage"] += w * leakage
            if k == "other":
                row["logic"] += w * (internal + switching)
            else:
                row[k] += w * (internal + switching)
            if k == "register":
                row["flops"] += 1

    classes = ["clock", "register", "logic", "macro", "leakage"]
    grand = collections.Counter()
    print(f"# {args.level}: power by unit and class (mW), the sign-off command's typical-corner figures")
    print("unit\tregisters\t" + "\t".join(classes) + "\ttotal")
    for unit in sorted(table, key=lambda u: -sum(table[u][c] for c in classes)):
        row = table[unit]
        print(f"{unit}\t{int(row['flops'])}\t" + "\t".join(f"{row[c] * 1e3:.3f}" for c in classes)
              + f"\t{sum(row[c] for c in classes) * 1e3:.3f}")
        for c in classes + ["flops"]:
            grand[c] += row[c]
    print(f"total\t{int(grand['flops'])}\t" + "\t".join(f"{grand[c] * 1e3:.3f}" for c in classes)
          + f"\t{sum(grand[c] for c in classes) * 1e3:.3f}")
    check = sum(v[4] for v in power.values())
    if abs(check - sum(grand[c] for c in classes)) > 1e-6:
        fail(f"classes add to {sum(grand[c] for c in classes) * 1e3:.3f} mW, the table to {check * 1e3:.3f}")

    if not args.groups:
        return
    # register groups: flops, their own power, the clock leaves' share, and
    # the group's highest output toggle rate per sample as a floor on its load rate
    leaf_share = collections.Counter()
    for name in clock_cells:
        cell, pins = netlist[name]
        sinks = []
        for out in outputs[cell]:
            sinks += [l for l, _ in loads.get(pins.get(out), ()) if kind.get(l) == "register"]
        if sinks:
            p = power[name][1] + power[name][2]
            for s in sinks:
                leaf_share[s] += p / len(sinks)
    groups = collections.defaultdict(lambda: {"flops": 0, "own": 0.0, "clock": 0.0, "rate": 0.0, "gated": set()})
    for name, k in kind.items():
        if k != "register":
            continue
        g = groups[group_of(name)]
        g["flops"] += 1
        g["own"] += power[name][1] + power[name][2]
        g["clock"] += leaf_share[name]
        q = density.get(f"{name}.Q", 0.0)
        g["rate"] = max(g["rate"], q / clock_hz * args.sample_cycles)
        if name in gated_by:
            g["gated"].add(gated_by[name])
    # the groups by how often they load, judged by their outputs' toggles
    # (a floor on the load rate: a register that reloads its value shows none)
    rates = collections.defaultdict(lambda: [0, 0, 0.0])
    for g in groups.values():
        if g["gated"]:
            rate = "gated"
        elif g["rate"] <= 0.05:
            rate = "line or slower"
        elif g["rate"] <= 1.0:
            rate = "once a sample"
        else:
            rate = "more than once a sample"
        rates[rate][0] += 1
        rates[rate][1] += g["flops"]
        rates[rate][2] += g["own"] + g["clock"]
    all_power = sum(v[4] for v in power.values())
    print(f"\n# {args.level}: register groups by load rate (register and clock-leaf power)")
    print("rate\tgroups\tflops\tpower_mw\tshare_pct")
    for rate in ("gated", "line or slower", "once a sample", "more than once a sample"):
        n, flops, p = rates[rate]
        print(f"{rate}\t{n}\t{flops}\t{p * 1e3:.2f}\t{100 * p / all_power:.1f}")
    with open(args.groups, "w") as out:
        out.write("group\tflops\tregister_mw\tclock_leaf_mw\tq_toggles_per_sample\tgated\n")
        for stem, g in sorted(groups.items(), key=lambda i: -(i[1]["own"] + i[1]["clock"])):
            out.write(f"{stem}\t{g['flops']}\t{g['own'] * 1e3:.4f}\t{g['clock'] * 1e3:.4f}\t{g['rate']:.3f}\t"
                      f"{'yes' if g['gated'] else 'no'}\n")


if __name__ == "__main__":
    main()
