#!/usr/bin/env python3
"""Standard-cell area of one level by unit and by kind, at the stages given.

    area_breakdown.py --level NAME --lef CELLS.lef [--lef MORE.lef]
                      --stage synth=PATH.v --stage place=PATH.v ... --out DIR

Each netlist is a flat gate-level Verilog file of the level (the flow writes
one a stage).  Fill cells are left out, as the placed utilization leaves
them out; macros (the SRAMs and hardened partitions) are counted apart.

Unit: a cell whose name carries the hierarchy (registers, and the cells
that a stage names after one) belongs to the first level of that name
(u_equalizer, u_top_corr, ...); registers at the level itself form
"(ports)".  A cell without such a name (the logic that synthesis numbers,
repair and hold cells) takes the unit that most of its loads belong to,
in reverse topological order, so that logic belongs to the registers that
it feeds; logic that only ports or macros read goes to "(ports)" or to the
macro's own unit.  The clock tree, the port buffers and the spares are
units of their own.

Kind: by the cell's function and by the names that the flow's stages give
(see KIND_RULES).  XOR and XNOR cells stand for arithmetic (the sum bits;
carry networks are AND-OR logic and count as other logic), AND-OR-INVERT
cells with two or more AND terms (a22oi, a221oi) and mux2 for multiplexers.

Writes DIR/NAME_units.csv, DIR/NAME_kinds.csv, DIR/NAME_unit_kind.csv and
DIR/NAME_registers.csv (register, stage, bits).  Exits 1 on a netlist line
that it can't read, on a cell without a LEF size, or on an empty stage.
"""
import argparse
import collections
import csv
import os
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_s?dfr")
LATCH = re.compile(r"^sg13g2_dll")
GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie")
ANT = re.compile(r"^sg13g2_antenna")
DLY = re.compile(r"^sg13g2_dlygate")
BUFINV = re.compile(r"^sg13g2_(buf|inv)_")
XOR = re.compile(r"^sg13g2_x(n)?or")
MUX = re.compile(r"^sg13g2_(mux|a22oi|a221oi|a222oi)")

KINDS = ["scan flops", "flops (before scan)", "lockup latches", "clock gates",
         "arithmetic (XOR/XNOR)", "multiplexers (AND-OR and mux2)", "other logic",
         "synthesis buffers and inverters", "repair buffers and inverters",
         "port buffers", "hold delay cells", "clock tree", "antenna diodes",
         "spares", "ties"]


def kind_of(master, name):
    if name.startswith("spare_"):
        return "spares"
    if ANT.match(master) or name.startswith("ANTENNA"):
        return "antenna diodes"
    if name.startswith(("clkbuf", "clkload", "clkinv", "cts_")):
        return "clock tree"
    if FLOP.match(master):
        return "scan flops" if master.startswith("sg13g2_sdf") else "flops (before scan)"
    if GATE.match(master):
        return "clock gates"
    if LATCH.match(master):
        return "lockup latches"
    if TIE.match(master):
        return "ties"
    if DLY.match(master) or name.startswith("hold"):
        return "hold delay cells"
    if name.startswith(("input", "output")) and BUFINV.match(master):
        return "port buffers"
    if name.startswith(("rebuffer", "fanout", "load_slew", "split", "wire", "max_cap",
                        "max_length", "buffer", "repair")) and BUFINV.match(master):
        return "repair buffers and inverters"
    if master.startswith("sg13g2_buf_"):
        return "synthesis buffers and inverters"
    if XOR.match(master):
        return "arithmetic (XOR/XNOR)"
    if MUX.match(master):
        return "multiplexers (AND-OR and mux2)"
    return "other logic"


def read_lef(paths):
    size, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                w = line.split()
                if not w:
                    continue
                if w[0] == "MACRO":
                    macro = w[1]
                elif w[0] == "SIZE" and macro:
                    size[macro] = float(w[1]) * float(w[3])
                elif w[0] == "PIN" and macro:
                    pin = w[1]
                elif w[0] == "DIRECTION" and pin and w[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif w[0] == "END" and len(w) > 1 and w[1] == macro:
                    macro = pin = None
    return size, outputs


INST = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "//", "reg", "`")


def read_netlist(path):
    """Instances as (master, name, {pin: net}); module ports as a set."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    insts, ports, assigns = [], set(), []
    for stmt in text.split(";"):
        s = stmt.strip()
        if not s:
            continue
        head = s.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            for p in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", " ", s.split(None, 1)[1])):
                if p:
                    ports.add(p)
            continue
        if head == "assign":
            m = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", s, re.S)
            if not m:
                raise SystemExit(f"{path}: unread assign: {s[:80]}")
            assigns.append((m.group(1).strip(), m.group(2).strip()))
            continue
        if head.startswith(SKIP) or head in SKIP:
            continue
        m = INST.match(s + ";")
        if not m:
            raise SystemExit(f"{path}: unread statement: {s[:120]}")
        master, name, body = m.group(1), m.group(2).strip(), m.group(3)
        pins = {}
        for p, n in CONN.findall(body):
            n = n.strip()
            if n.startswith("{"):       # a bus pin joined to several nets
                for i, part in enumerate(n.strip("{} ").split(",")):
                    pins[f"{p}#{i}"] = part.strip()
            else:
                pins[p] = n
        insts.append((master, name.lstrip("\\"), pins))
    return insts, ports, assigns


def is_output(outputs, master, pin):
    return pin.split("#", 1)[0] in outputs.get(master, ())


def base_unit(name):
    if "." not in name:
        return None
    return name.split(".", 1)[0]


def register_of(name):
    r = re.sub(r"\$_.*$", "", name)
    r = re.sub(r"\[\d+\]$", "", r)
    return r


def analyse(path, size, outputs, macro_names):
    insts, ports, assigns = read_netlist(path)
    if not insts:
        raise SystemExit(f"{path}: no instances")
    drivers, loads = {}, collections.defaultdict(list)
    alias = {}
    for lhs, rhs in assigns:
        alias[lhs] = rhs
    cells = []
    for i, (master, name, pins) in enumerate(insts):
        if FILL.match(master):
            continue
        if master not in size:
            raise SystemExit(f"{path}: no LEF size for {master} ({name})")
        cells.append((master, name, pins))
    unit = {}
    for idx, (master, name, pins) in enumerate(cells):
        k = kind_of(master, name)
        u = None
        if k == "spares":
            u = "(spares)"
        elif k == "clock tree":
            u = "(clock tree)"
        elif k == "port buffers":
            u = "(port buffers)"
        else:
            u = base_unit(name)
            if u is None and (FLOP.match(master) or LATCH.match(master)):
                u = "(ports)"
            if u is None and master in macro_names:
                u = "(macros)"
        unit[idx] = u
        for p, n in pins.items():
            if not n:
                continue
            if is_output(outputs, master, p):
                drivers[n] = idx
            else:
                loads[n].append(idx)
    # nets read by ports (through assigns too) vote "(ports)"
    port_nets = set(ports)
    for lhs, rhs in assigns:
        if lhs in ports:
            port_nets.add(rhs)
    # reverse topological vote: a cell with no unit takes its loads' majority
    fanout = {}
    for idx, (master, name, pins) in enumerate(cells):
        ls, port = [], False
        for p, n in pins.items():
            if n and is_output(outputs, master, p):
                ls.extend(l for l in loads.get(n, ()) if l != idx)
                port = port or n in port_nets or re.sub(r"\[\d+\]$", "", n) in port_nets
        fanout[idx] = (ls, port)
    votes = {}
    for root in range(len(cells)):
        if unit[root] is not None or root in votes:
            continue
        stack = [(root, False)]
        while stack:               # iterative post-order; a loop's back edge is not counted
            idx, done = stack.pop()
            if done:
                tally = collections.Counter()
                for l in fanout[idx][0]:
                    lu = unit[l] if unit[l] is not None else votes.get(l)
                    if lu and lu not in ("(clock tree)", "(spares)", "(unread)"):
                        tally[lu] += 1
                if fanout[idx][1]:
                    tally["(ports)"] += 1
                votes[idx] = tally.most_common(1)[0][0] if tally else "(unread)"
                continue
            if idx in votes:
                continue
            votes[idx] = None
            stack.append((idx, True))
            for l in fanout[idx][0]:
                if unit[l] is None and l not in votes:
                    stack.append((l, False))

    def resolve(idx):
        return votes[idx]

    rows = []
    for idx, (master, name, pins) in enumerate(cells):
        u = unit[idx] if unit[idx] is not None else resolve(idx)
        k = "macros" if master in macro_names else kind_of(master, name)
        rows.append((u, k, master, name, size[master]))
    return rows


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--level", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--macro", action="append", default=[], help="macro master names")
    ap.add_argument("--stage", action="append", required=True, help="NAME=netlist.v")
    ap.add_argument("--out", required=True)
    a = ap.parse_args()
    size, outputs = read_lef(a.lef)
    macros = set(a.macro)
    os.makedirs(a.out, exist_ok=True)
    stages = [s.split("=", 1) for s in a.stage]
    by_unit = collections.defaultdict(float)
    by_kind = collections.defaultdict(float)
    by_uk = collections.defaultdict(float)
    cnt_kind = collections.defaultdict(int)
    regs = collections.defaultdict(int)
    for st, path in stages:
        rows = analyse(path, size, outputs, macros)
        for u, k, master, name, area in rows:
            if k == "macros":
                continue
            by_unit[(st, u)] += area
            by_kind[(st, k)] += area
            cnt_kind[(st, k)] += 1
            by_uk[(st, u, k)] += area
            if k in ("scan flops", "flops (before scan)"):
                regs[(st, register_of(name))] += 1
    names = [s for s, _ in stages]
    units = sorted({u for (_, u) in by_unit}, key=lambda u: -by_unit.get((names[-1], u), 0))
    with open(os.path.join(a.out, f"{a.level}_units.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["unit"] + [f"{s}_um2" for s in names])
        for u in units:
            w.writerow([u] + [f"{by_unit.get((s, u), 0):.1f}" for s in names])
        w.writerow(["total"] + [f"{sum(v for (s2, _), v in by_unit.items() if s2 == s):.1f}" for s in names])
    with open(os.path.join(a.out, f"{a.level}_kinds.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["kind"] + [x for s in names for x in (f"{s}_cells", f"{s}_um2")])
        for k in KINDS:
            w.writerow([k] + [x for s in names for x in (cnt_kind.get((s, k), 0), f"{by_kind.get((s, k), 0):.1f}")])
    with open(os.path.join(a.out, f"{a.level}_unit_kind.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["stage", "unit", "kind", "um2"])
        for (s, u, k), v in sorted(by_uk.items()):
            w.writerow([s, u, k, f"{v:.1f}"])
    with open(os.path.join(a.out, f"{a.level}_registers.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["register"] + [f"{s}_bits" for s in names])
        for r in sorted({r for (_, r) in regs}):
            w.writerow([r] + [regs.get((s, r), 0) for s in names])
    for s in names:
        tot = sum(v for (s2, _), v in by_unit.items() if s2 == s)
        print(f"{a.level} {s}: standard-cell area {tot:,.0f} um2")


if __name__ == "__main__":
    main()
