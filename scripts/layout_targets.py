#!/usr/bin/env python3
"""The layout targets that sign-off does not measure, a line each."""

import argparse
import csv
import json
import glob
import math
import os
import re
import sys

from layout_files import LayoutError, read_def, read_lefs, transform_box, via_info
from verdicts import Verdicts

TARGETS = ("utilization", "channels", "port-skew", "clock-slew", "tm2-spacing", "current-density", "ir-drop")

# The partition's placed utilization that the plan gives, and the most that the
# routed partition may reach.
PLANNED_UTILIZATION = 62.0
ROUTED_UTILIZATION = 68.0

# The plan's channels between the partitions and to the top's SRAMs, and the
# least that passes, which leaves room for the rounding of each partition's
# place to the 0.48 um track grid. Release 4.2's outline, sized at 62% at its
# RTL freeze, narrows the channels to 17.70 um in the same die (the plan,
# Floorplan).
PLANNED_CHANNEL = 17.70
LEAST_CHANNEL = 17.2

# The kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25, TopMetal2): a
# TopMetal2 line wider than 5 um keeps 5 um to a line that runs beside it for
# over 50 um.
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0

# The static drop that both levels' drops add up to, per rail.
IR_SHARE = 3.0
# How close the current into the top's grid must come to its load.
CURRENT_CLOSE = 0.05

# Sign-off's clock slew rule at the typical corner, and its port-register
# rule: within the larger of 3% of the period and 500 ps of the mean arrival
# where the layout holds macros.
CLOCK_SLEW_PS = 150.0
PORT_SKEW_SHARE = 0.03
PORT_SKEW_LEAST = 0.5


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def box_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def is_physical(name, lef_class):
    return "SPACER" in lef_class or name.startswith(("sg13g2_fill", "sg13g2_decap"))


# ---- partition utilization

def utilization(verdicts, lef, layout):
    key = f"{layout.design}-utilization"
    core = layout.core()
    cells = macros = 0
    for component in layout.components:
        master = lef.macros[component["master"]]
        if component["box"] is None:
            verdicts.fail(key, f"{component['name']} is not placed")
            return
        if master["class"].startswith("BLOCK"):
            inside = overlap(component["box"], core)
            if inside[2] > inside[0] and inside[3] > inside[1]:
                macros += area(inside)
        elif master["class"].startswith("CORE") and not is_physical(component["master"], master["class"]):
            cells += area(component["box"])
    free = area(core) - macros
    if free <= 0:
        verdicts.fail(key, "the macros cover the whole core")
        return
    share = 100.0 * cells / free
    um2 = layout.units ** 2
    verdicts.check(key, share <= ROUTED_UTILIZATION,
                   f"{share:.1f}% ({cells / um2:,.0f} um2 of cells in the {free / um2:,.0f} um2 of core beside the macros; "
                   f"planned {PLANNED_UTILIZATION:.0f}%)", f"{ROUTED_UTILIZATION:.0f}% at most")


# ---- channels at the top

def channels(verdicts, lef, layout, partition):
    key = f"{layout.design}-channels"
    blocks = [c for c in layout.components if c["master"] == partition and c["box"]]
    others = [c for c in layout.components if c["master"] != partition and c["box"]
              and lef.macros[c["master"]]["class"].startswith("BLOCK")]
    if len(blocks) < 2:
        verdicts.fail(key, f"{len(blocks)} placed instances of {partition} in {layout.design}")
        return
    widths = []
    ordered = sorted(blocks, key=lambda c: c["box"][0])
    for left, right in zip(ordered, ordered[1:]):
        if min(left["box"][3], right["box"][3]) > max(left["box"][1], right["box"][1]):
            widths.append((layout.um(right["box"][0] - left["box"][2]), f"{left['name']} to {right['name']}"))
    for block in blocks:
        for other in others:
            widths.append((layout.um(box_distance(block["box"], other["box"])), f"{block['name']} to {other['name']}"))
    if not widths:
        verdicts.fail(key, "no two partitions stand side by side")
        return
    least, where = min(widths)
    verdicts.check(key, least >= LEAST_CHANNEL,
                   f"least {least:.2f} um ({where}); {len(widths)} channels, planned {PLANNED_CHANNEL:.2f} um",
                   f"{LEAST_CHANNEL} um at least")


# ---- TopMetal2 spacing at the top

def tm2_spacing(verdicts, layout):
    key = f"{layout.design}-tm2-spacing"
    try:
        import klayout.db as kdb
    except ImportError:
        verdicts.fail(key, "cannot run: the klayout Python module is not installed")
        return
    region = kdb.Region()
    shapes = 0
    for _, layer, box in layout.special:
        if layer == "TopMetal2":
            region.insert(kdb.Box(*box))
            shapes += 1
    for pin in layout.pins:
        if pin["layer"] == "TopMetal2":
            region.insert(kdb.Box(*pin["box"]))
            shapes += 1
    if not shapes:
        verdicts.fail(key, "no TopMetal2 shape in the layout")
        return
    region.merge()
    half = round(TM2_WIDE / 2 * layout.units)
    wide = region.sized(-half).sized(half)
    run = round(TM2_RUN * layout.units) + 1
    faults = region.separation_check(wide, round(TM2_SPACE * layout.units), False, kdb.Region.Euclidian, None, run, None, False)
    # the least space beside a wide line over a long run, for the record
    near = region.separation_check(wide, round(100 * layout.units), False, kdb.Region.Euclidian, None, run, None, False)
    least = min((pair.distance() for pair in near.each()), default=None)
    text = f"least {layout.um(least):.2f} um" if least is not None else "no wide lines within 100 um of another"
    count = faults.count()
    where = ""
    if count:
        first = next(faults.each()).bbox()
        where = f"; {count} places, first at ({layout.um(first.left):.1f}, {layout.um(first.bottom):.1f})"
    verdicts.check(key, count == 0,
                   f"{text} beside lines over {TM2_WIDE:g} um wide along more than {TM2_RUN:g} um "
                   f"({shapes} TopMetal2 shapes){where}", f"{TM2_SPACE:g} um (TM2.bR)")


# ---- current density on the supply nets

class Shapes:
    """The supply shapes of one net on each layer, binned for look-up."""

    def __init__(self, step):
        self.step = step
        self.bins = {}

    def add(self, key, box, item=None):
        for bx in range(box[0] // self.step, box[2] // self.step + 1):
            for by in range(box[1] // self.step, box[3] // self.step + 1):
                self.bins.setdefault((key, bx, by), []).append((box, item))

    def under(self, key, point):
        for box, item in self.bins.get((key, point[0] // self.step, point[1] // self.step), []):
            if box[0] - 1 <= point[0] <= box[2] + 1 and box[1] - 1 <= point[1] <= box[3] + 1:
                yield box, item

    def width(self, layer, a, b):
        """The widest shape under the straight piece from a to b, across it."""
        middle = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
        best = None
        for box, _ in self.under(layer, middle):
            if all(box[0] - 1 <= p[0] <= box[2] + 1 and box[1] - 1 <= p[1] <= box[3] + 1 for p in (a, b)):
                across = box[3] - box[1] if a[1] == b[1] else box[2] - box[0]
                best = across if best is None else max(best, across)
        return best


def supply_shapes(lef, layout, net, use):
    """The net's wires and pins by layer, and its vias by their two metals."""
    shapes = Shapes(20 * layout.units)
    for owner, layer, box in layout.special:
        if owner == net:
            shapes.add(layer, box)
    for pin in layout.pins:
        if pin["net"] == net:
            shapes.add(pin["layer"], pin["box"])
    count = 0
    for owner, name, x, y in layout.special_vias:
        if owner != net:
            continue
        bottom, cut, top, cuts, rects = via_info(layout, lef, name)
        for layer in (bottom, top):
            for box in rects.get(layer, []):
                shapes.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
        box = rects[bottom][0]
        shapes.add((bottom, top), (x + box[0], y + box[1], x + box[2], y + box[3]), (count, cuts))
        count += 1
    # macro and partition supply pins
    for component in layout.components:
        master = lef.macros[component["master"]]
        if not master["class"].startswith("BLOCK") or component["box"] is None:
            continue
        width, height = (round(v * layout.units) for v in master["size"])
        for pin, ports in master["pins"].items():
            if master["use"].get(pin) != use:
                continue
            for layer, box in ports:
                scaled = tuple(round(v * layout.units) for v in box)
                shapes.add(layer, transform_box(scaled, component["orient"], width, height, *component["box"][:2]))
    return shapes


def current_density(verdicts, lef, layout, folder, level):
    key = f"{level}-current-density"
    nets = {net: use for net, use in layout.supplies.items() if use in ("POWER", "GROUND")}
    if not nets:
        verdicts.fail(key, f"{layout.design} has no supply net")
        return
    files = {net: os.path.join(folder, re.sub(r"[^\w.!-]", "_", net) + ".current.csv") for net in nets}
    if not verdicts.missing(key, list(files.values())):
        return
    order = list(lef.layers)
    worst = (0.0, "")
    pieces = guessed_wires = guessed_vias = over = 0
    to_cells = []
    by_layer = {}
    for net, path in files.items():
        shapes = supply_shapes(lef, layout, net, nets[net])
        with open(path) as handle:
            rows = list(csv.reader(handle))
        if not rows or len(rows[0]) < 7 or not rows[0][6].lower().startswith("current"):
            verdicts.fail(key, f"{path} is not a current file of the grid")
            return

        # The solver may split a via array into several resistors, each at a
        # node of its own, so each one gets its share of the array's cuts.
        pieces_of = {}
        found = []
        for row in rows[1:]:
            a = (round(float(row[1]) * layout.units), round(float(row[2]) * layout.units))
            b = (round(float(row[4]) * layout.units), round(float(row[5]) * layout.units))
            via = None
            if row[0] != row[3]:
                # the via stands at one of its two nodes
                metals = tuple(sorted((row[0], row[3]), key=order.index))
                via = next((item for point in (a, b) for _, item in shapes.under(metals, point)), None)
                if via:
                    pieces_of[via[0]] = pieces_of.get(via[0], 0) + 1
            found.append((row, a, b, via))

        for row, a, b, via in found:
            milliamps = abs(float(row[6])) * 1e3
            if row[0] == row[3] and a == b:
                continue
            pieces += 1
            if row[0] == row[3]:
                layer = row[0]
                width = shapes.width(layer, a, b)
                if width is None and not all(any(True for _ in shapes.under(layer, p)) for p in (a, b)):
                    # The solver's link from the grid to a cell's own supply
                    # pin: the cell's metal is the kit's, so only its current
                    # is reported.
                    to_cells.append((milliamps, net, a))
                    continue
                if width is None:
                    guessed_wires += 1
                    width = round(lef.layers[layer]["width"] * layout.units)
                density = milliamps / layout.um(width)
                unit = "mA/um"
            else:
                layer = order[min(order.index(row[0]), order.index(row[3])) + 1]
                if via:
                    cuts = via[1] / pieces_of[via[0]]
                else:
                    guessed_vias += 1
                    cuts = 1
                density = milliamps / cuts
                unit = "mA a cut"
            limit = lef.layers[layer]["dc_limit"]
            if limit is None:
                verdicts.fail(key, f"the technology LEF gives {layer} no DCCURRENTDENSITY")
                return
            share = density / limit
            if share > 1:
                over += 1
            if share > by_layer.get(layer, (0.0,))[0]:
                by_layer[layer] = (share, density, unit, limit)
            if share > worst[0]:
                worst = (share, f"{net} {layer} {density:.3g} {unit} of {limit:g} at "
                                f"({layout.um(a[0]):.1f}, {layout.um(a[1]):.1f})")
    notes = []
    if to_cells:
        most, net, point = max(to_cells)
        notes.append(f"{len(to_cells)} links into cell pins not judged (at most {most:.3g} mA, {net} at "
                     f"({layout.um(point[0]):.1f}, {layout.um(point[1]):.1f}))")
    if guessed_wires:
        notes.append(f"{guessed_wires} wire pieces taken at the layer's least width")
    if guessed_vias:
        notes.append(f"{guessed_vias} vias taken as one cut")
    verdicts.check(key, over == 0,
                   f"worst {100 * worst[0]:.1f}% of the limit ({worst[1]}); {over} of {pieces} pieces over"
                   + ("; " + ", ".join(notes) if notes else ""), "DCCURRENTDENSITY AVERAGE of the technology LEF")
    for layer, (share, density, unit, limit) in sorted(by_layer.items(), key=lambda item: order.index(item[0])):
        verdicts.info(f"{key}-{layer}", f"{density:.3g} {unit} of {limit:g} ({100 * share:.1f}%)")


# ---- IR drop of both levels

def worst_drops(path, supply, instances=None):
    """The largest drop in the voltage file (volts) and its instance, over the instances given or all."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "Voltage" not in rows[0]:
        raise LayoutError(f"{path} is not a voltage file of the grid")
    worst = None
    for row in rows:
        name = row["Instance"].replace("\\", "")
        if instances is not None and name not in instances:
            continue
        drop = abs(float(row["Voltage"]) - supply)
        if worst is None or drop > worst[0]:
            worst = (drop, name)
    return worst


def feed_current(path):
    """Current (A) that enters a grid solution at the two ends of its TopMetal2 straps.

    The file gives each segment's current without a sign, so we take the
    first and last segment of every strap, where the feed points are.
    """
    straps = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1] != "Current" or len(header) != 7:
            raise LayoutError(f"{path} is not a current file of the grid")
        for row in reader:
            if len(row) != 7:
                raise LayoutError(f"{path}: unparsed line {row}")
            if row[0] == row[3] == "TopMetal2" and row[2] == row[5]:
                straps.setdefault(row[2], []).append((min(float(row[1]), float(row[4])), float(row[6])))
    if not straps:
        raise LayoutError(f"{path} has no TopMetal2 strap")
    return sum(min(segments)[1] + max(segments)[1] for segments in straps.values())


def ir_drop(verdicts, lef, partition, top, partition_folder, top_folder, supply):
    key = "hierarchy-ir-drop"
    instances = {c["name"] for c in top.components if c["master"] == partition.design}
    if not instances:
        verdicts.fail(key, f"{top.design} holds no instance of {partition.design}")
        return
    # Fill and decap cells draw no current of their own, so sign-off leaves
    # them out of the drop, and so do we.
    loads = set()
    for component in partition.components:
        master = lef.macros[component["master"]]
        if any(master["use"].get(pin) not in ("POWER", "GROUND") for pin in master["pins"]):
            loads.add(component["name"])
    # The top's drop at a partition counts only if the top's grid carried the
    # partition's current. The instance table of the top's power run lists the
    # partitions with no power, so we check the grid's solution itself: the
    # current that enters at the ends of the TopMetal2 straps must match the
    # top's own cells plus every partition at its own run's power.
    top_power = os.path.join(os.path.dirname(os.path.normpath(top_folder)), "power", "instances.tsv")
    own_power = os.path.join(os.path.dirname(os.path.normpath(partition_folder)), "report.json")
    if not verdicts.missing(key, [top_power, own_power]):
        return
    try:
        with open(top_power) as handle:
            top_w = sum(float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t"))
        with open(own_power) as handle:
            partition_mw = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        verdicts.fail(key, f"cannot read the power of the levels ({error})")
        return
    nets = {net: use for net, use in top.supplies.items() if use in ("POWER", "GROUND")}
    expected = (top_w + len(instances) * partition_mw / 1e3) / supply
    carried = {}
    for net in sorted(nets):
        stem = re.sub(r"[^\w.!-]", "_", net) + ".current.csv"
        path = os.path.join(top_folder, stem)
        if not verdicts.missing(f"hierarchy-ir-current-{net}", [path]):
            continue
        try:
            drawn = feed_current(path)
        except (OSError, ValueError, KeyError, LayoutError) as error:
            verdicts.fail(f"hierarchy-ir-current-{net}", f"cannot read the currents ({error})")
            continue
        carried[net] = abs(drawn / expected - 1) <= CURRENT_CLOSE
        verdicts.check(f"hierarchy-ir-current-{net}", carried[net],
                       f"{drawn * 1e3:.1f} mA enters the top's grid on {net}, against {expected * 1e3:.1f} mA for "
                       f"its own cells ({top_w * 1e3:.1f} mW) and {len(instances)} partitions at {partition_mw:.2f} mW",
                       f"within {CURRENT_CLOSE:.0%}")
    limit_mv = IR_SHARE / 100 * supply * 1e3
    for net, use in sorted(nets.items()):
        stem = re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv"
        paths = [os.path.join(partition_folder, stem), os.path.join(top_folder, stem)]
        if not verdicts.missing(f"{key}-{net}", paths):
            continue
        level = supply if use == "POWER" else 0.0
        try:
            own = worst_drops(paths[0], level, loads)
            above = worst_drops(paths[1], level, instances)
        except (OSError, ValueError, KeyError, LayoutError) as error:
            verdicts.fail(f"{key}-{net}", f"cannot read the voltages ({error})")
            continue
        if own is None or above is None:
            verdicts.fail(f"{key}-{net}", f"no voltage for {'the partition' if own is None else ', '.join(sorted(instances))}")
            continue
        total = (own[0] + above[0]) * 1e3
        if not carried.get(net):
            verdicts.fail(f"{key}-{net}", f"{total:.1f} mV cannot stand: the top's grid did not carry the partitions' current")
            continue
        verdicts.check(f"{key}-{net}", total <= limit_mv,
                       f"{own[0] * 1e3:.1f} mV in the partition (at {own[1]}) + {above[0] * 1e3:.1f} mV at {above[1]} "
                       f"= {total:.1f} mV ({100 * total / 1e3 / supply:.2f}% of {supply:g} V)",
                       f"{limit_mv:.0f} mV ({IR_SHARE:g}%)")


# ---- clock arrival at the port registers across the hierarchy

def read_summary(path):
    figures, clocks, insertion = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 7 and words[0] == "clock":
                clocks[words[1]] = {"period": float(words[2]), "mean": float(words[3]), "sinks": int(words[4]),
                                    "least": float(words[5]), "most": float(words[6])}
            elif len(words) >= 5 and words[0] == "insertion":
                insertion.setdefault(words[1], {})[words[2]] = (float(words[3]), int(words[4]))
            elif len(words) >= 2:
                figures[words[0]] = words[1:]
    return figures, clocks, insertion


def flat_sessions(verdicts, key, folder, modes, corners):
    found = []
    for mode in modes:
        for corner in corners:
            session = os.path.join(folder, f"{mode}_{corner}")
            if verdicts.missing(f"{key}-{mode}-{corner}", [os.path.join(session, "summary.txt")]):
                found.append((mode, corner, session))
    return found


def means(pairs):
    return ", ".join(f"{level} {mean:.3f}" for level, mean in sorted(pairs.items()))


def port_skew(verdicts, folder, modes, corners, aim=0.0, aim_corners=()):
    for mode, corner, session in flat_sessions(verdicts, "flat-port-skew", folder, modes, corners):
        key = f"flat-port-skew-{mode}-{corner}"
        if not verdicts.missing(key, [os.path.join(session, "port_registers.tsv")]):
            continue
        _, clocks, insertion = read_summary(os.path.join(session, "summary.txt"))
        registers = {}
        with open(os.path.join(session, "port_registers.tsv")) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                registers.setdefault(row["clock"], []).append((float(row["latency_ns"]), row["pin"], row["level"]))
        if not registers:
            verdicts.fail(key, "no register on a port path")
            continue
        for clock, found in sorted(registers.items()):
            if clock not in clocks:
                verdicts.fail(f"{key}-{clock}", f"the session gives no mean arrival of {clock}")
                continue
            mean = clocks[clock]["mean"]
            bar = max(PORT_SKEW_SHARE * clocks[clock]["period"], PORT_SKEW_LEAST)
            off, latency, pin = max((abs(latency - mean), latency, pin) for latency, pin, _ in found)
            spread = max(f[0] for f in found) - min(f[0] for f in found)
            outside = sum(1 for f in found if abs(f[0] - mean) > bar)
            verdicts.check(f"{key}-{clock}", outside == 0,
                           f"{off * 1e3:.0f} ps from the mean {mean:.3f} ns ({pin}); spread {spread * 1e3:.0f} ps; "
                           f"{outside} of {len(found)} port registers over", f"{bar * 1e3:.0f} ps")
            # the design's own aim, a margin inside the limit at the corners named
            if aim and corner in aim_corners:
                verdicts.check(f"flat-port-skew-aim-{mode}-{corner}-{clock}", off <= aim,
                               f"{off * 1e3:.0f} ps from the mean", f"{aim * 1e3:.0f} ps")
            at_ports = {}
            for level in {f[2] for f in found}:
                times = [f[0] for f in found if f[2] == level]
                at_ports[level] = sum(times) / len(times)
            every = {level: value[0] for level, value in insertion.get(clock, {}).items()}
            verdicts.info(f"flat-insertion-{mode}-{corner}-{clock}",
                          f"mean arrival (ns) at all registers: {means(every)}; at the port registers: {means(at_ports)}; "
                          f"all {clocks[clock]['sinks']} from {clocks[clock]['least']:.3f} to {clocks[clock]['most']:.3f}")


def sdc_clock_slew_limit(paths):
    """The least set_max_transition on clock paths in the SDC files, in ns, or None."""
    limits = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                code = line.split("#")[0]
                if "set_max_transition" in code and "-clock_path" in code:
                    numbers = [float(w) for w in code.split() if re.fullmatch(r"[0-9.]+(e-?\d+)?", w)]
                    if numbers:
                        limits.append(numbers[0])
    return min(limits) if limits else None


def clock_slew(verdicts, folder, modes, corners, sdc_files):
    limit = sdc_clock_slew_limit(sdc_files)
    for mode, corner, session in flat_sessions(verdicts, "flat-clock-slew", folder, modes, corners):
        key = f"flat-clock-slew-{mode}-{corner}"
        figures, _, _ = read_summary(os.path.join(session, "summary.txt"))
        if "clock_slew_ns" not in figures or "clock_pin_slew_ns" not in figures:
            verdicts.fail(key, "the session gives no clock slew")
            continue
        slew, pin = float(figures["clock_slew_ns"][0]), " ".join(figures["clock_slew_ns"][1:])
        at_sinks, sink = float(figures["clock_pin_slew_ns"][0]), " ".join(figures["clock_pin_slew_ns"][1:])
        text = f"{slew * 1e3:.0f} ps on the tree ({pin}), {at_sinks * 1e3:.0f} ps at a register ({sink})"
        if limit is not None:
            verdicts.check(key, slew <= limit, text, f"{limit * 1e3:.0f} ps (set_max_transition -clock_path)")
        elif corner == "typ":
            verdicts.info(key, f"{text}; no clock slew limit in the SDC; sign-off's rule at the register clock pins is "
                               f"{CLOCK_SLEW_PS:.0f} ps at the typical corner ({'within' if at_sinks * 1e3 <= CLOCK_SLEW_PS else 'over'})")
        else:
            verdicts.info(key, f"{text}; no clock slew limit in the SDC")


# ---- command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", default=",".join(TARGETS), help="targets, with commas between them")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="atvd_channel", help="the partition's master name")
    parser.add_argument("--partition-ir", required=True, help="sign-off's ir folder of the partition")
    parser.add_argument("--top-ir", required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--flat", required=True, help="the flat timing sessions' folder")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--sdc", nargs="*", default=sorted(glob.glob("constraints/*/*.sdc")))
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of sign-off's ir corner")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--port-skew-aim", type=float, default=0.0, help="port-register skew aimed at, ns (0: none)")
    parser.add_argument("--port-skew-aim-corners", default="slow", help="corners that the aim holds at")
    options = parser.parse_args()
    targets = options.only.split(",")
    unknown = [t for t in targets if t not in TARGETS]
    if unknown:
        parser.error(f"unknown targets {', '.join(unknown)}; known: {', '.join(TARGETS)}")

    verdicts = Verdicts(options.pending)
    modes, corners = options.modes.split(), options.corners.split()
    try:
        lef = read_lefs(options.lef)
    except LayoutError as error:
        verdicts.fail("lef", str(error))
        return verdicts.summary()

    layouts = {}
    for level, path in (("partition", options.partition_def), ("top", options.top_def)):
        needed = {"partition": ("utilization", "current-density", "ir-drop"),
                  "top": ("channels", "tm2-spacing", "current-density", "ir-drop")}[level]
        if not any(t in targets for t in needed):
            continue
        if not verdicts.missing(f"{level}-layout", [path]):
            continue
        try:
            layouts[level] = read_def(path, lef)
        except LayoutError as error:
            verdicts.fail(f"{level}-layout", str(error))

    partition, top = layouts.get("partition"), layouts.get("top")
    if "utilization" in targets and partition:
        utilization(verdicts, lef, partition)
    if "channels" in targets and top:
        channels(verdicts, lef, top, options.partition)
    if "port-skew" in targets:
        port_skew(verdicts, options.flat, modes, corners, options.port_skew_aim, options.port_skew_aim_corners.split())
    if "clock-slew" in targets:
        clock_slew(verdicts, options.flat, modes, corners, options.sdc)
    if "tm2-spacing" in targets and top:
        tm2_spacing(verdicts, top)
    if "current-density" in targets:
        for layout, folder in ((partition, options.partition_ir), (top, options.top_ir)):
            if layout:
                try:
                    current_density(verdicts, lef, layout, folder, layout.design)
                except (OSError, ValueError, IndexError, LayoutError) as error:
                    verdicts.fail(f"{layout.design}-current-density", f"cannot run ({error})")
    if "ir-drop" in targets and top and partition:
        ir_drop(verdicts, lef, partition, top, options.partition_ir, options.top_ir, options.supply)
    return verdicts.summary()


if __name__ == "__main__":
    sys.exit(main())
