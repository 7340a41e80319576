#!/usr/bin/env python3
"""Hold a placed or routed DEF to the floorplan and scan targets of its level.

Usage: check_floorplan.py LEVEL DEF LEF... [--tech TECH_TCL] [--max-utilization SHARE]

The partition's utilization (standard-cell area over the core less the SRAM
footprints) is held to 62% by default, the placement target. After the clock
tree, hold repair and routing, --max-utilization gives the routed bound.

Prints one line per check (PASS or FAIL with the figure) and exits 1 if any
check fails or cannot be evaluated.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dfrbpq_2|dfrbp_2|dfrbpq_1|dfrbp_1)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|antennanp)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tielo|tiehi|antennanp)")
LATCH = re.compile(r"^sg13g2_dl")

# partition width of the plan (section Partition outline), um
PLAN_WIDTH = 771.42

# die of release 2.4 (um), which every later outline must undercut
RELEASE_24_DIE = (3300.0, 2121.0)

# DEF orientation -> transform of a point (x, y) in a w x h cell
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


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {figure}")
        if not ok:
            self.failed += 1


# ---- LEF: sizes, pin directions and pin shapes of every macro
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as fh:
            for raw in fh:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "dir": {}, "shapes": {}, "class": ""}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["shapes"].setdefault(pin, [])
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["dir"][pin] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    box = [float(v) for v in words[1:5]]
                    macros[name]["shapes"][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# ---- DEF: die, components, pins, nets, regions
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0, "rows": []}
    section = None
    pending = ""
    with open(path) as fh:
        for raw in fh:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = [v / design["units"] for v in numbers[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((float(words[3]) / design["units"], float(words[4]) / design["units"]))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS) ", line):
                section = line.split()[0]
                pending = ""
            elif line.startswith("END "):
                section = None
                pending = ""
            elif section in ("COMPONENTS", "PINS", "NETS"):
                pending += " " + line
                if line.endswith(";"):
                    parse_statement(design, section, pending.strip())
                    pending = ""
    return design


def parse_statement(design, section, text):
    units = design["units"]
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        words = text.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][name] = {"master": master, "loc": location}
    elif section == "PINS":
        name = text.split()[1]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units)
        if re.search(r"\+ USE (POWER|GROUND)", text):
            return
        design["pins"][name] = {
            "loc": location,
            "layer": layer.group(1) if layer else None,
            "dir": direction.group(1) if direction else None,
        }
    elif section == "NETS":
        head = text.split("(", 1)[0].split()
        name = head[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0].split("+ USE")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
        design["nets"][name] = {"conns": connections, "layers": layers}


def unescape(name):
    return name.replace("\\", "")


# ---- geometry helpers
def cell_box(design, lefs, name):
    comp = design["components"][name]
    width, height = lefs[comp["master"]]["size"]
    x, y, orient = comp["loc"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(design, lefs, name):
    """Side of the macro's bounding box that holds most of its signal pins."""
    comp = design["components"][name]
    lef = lefs[comp["master"]]
    width, height = lef["size"]
    x0, y0, x1, y1 = cell_box(design, lefs, name)
    transform = ORIENT[comp["loc"][2]]
    votes = {"north": 0, "south": 0, "east": 0, "west": 0}
    for pin, shapes in lef["shapes"].items():
        if lef["dir"].get(pin) not in ("INPUT", "OUTPUT", "INOUT"):
            continue
        for _, box in shapes:
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            tx, ty = transform(cx, cy, width, height)
            px, py = x0 + tx, y0 + ty
            distances = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
            votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get), votes


def edge_of(design, point):
    x0, y0, x1, y1 = design["die"]
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def match(name, patterns):
    return any(re.fullmatch(p.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name) for p in patterns)


# ---- scan chains
def trace_chains(design, lefs, count, partition_master=None):
    """Follow scan_in[i] to scan_out[i] through buffers, scan flops, lockup
    latches and partition instances. Returns ({chain: [flops]}, problems)."""
    sinks = {}
    drivers = {}
    for net, data in design["nets"].items():
        for comp, pin in data["conns"]:
            comp = unescape(comp)
            if comp == "PIN":
                direction = design["pins"].get(pin, {}).get("dir")
                (drivers if direction == "INPUT" else sinks).setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(comp, {}).get("master")
            if master is None:
                continue
            direction = lefs.get(master, {}).get("dir", {}).get(pin.replace("\\", ""))
            (drivers if direction == "OUTPUT" else sinks).setdefault(net, []).append((comp, pin))
    net_of = {}
    for net, data in design["nets"].items():
        for comp, pin in data["conns"]:
            net_of[(unescape(comp), pin)] = net

    chains = {}
    problems = []
    for index in range(count):
        start = f"scan_in[{index}]"
        finish = f"scan_out[{index}]"
        net = net_of.get(("PIN", start))
        flops = []
        steps = 0
        while net is not None and steps < 200000:
            steps += 1
            scan_sinks = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for comp, pin in sinks.get(current, []):
                    if comp == "PIN":
                        if pin == finish:
                            scan_sinks.append((comp, pin))
                        continue
                    master = design["components"][comp]["master"]
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        scan_sinks.append((comp, pin))
                    elif LATCH.match(master) and pin == "D":
                        scan_sinks.append((comp, pin))
                    elif partition_master and master == partition_master and unescape(pin).startswith("scan_in"):
                        scan_sinks.append((comp, pin))
                    elif BUFFER.match(master) and pin == "A" and not master.startswith("sg13g2_antennanp"):
                        output = "Y" if master.startswith("sg13g2_inv") else "X"
                        following = net_of.get((comp, output))
                        if following:
                            frontier.append(following)
            if len(scan_sinks) != 1:
                problems.append(f"chain {index}: net {net} reaches {len(scan_sinks)} scan inputs")
                break
            comp, pin = scan_sinks[0]
            if comp == "PIN":
                chains[index] = flops
                break
            master = design["components"][comp]["master"]
            flops.append(comp)
            if SCAN_FLOP.match(master) or LATCH.match(master):
                net = net_of.get((comp, "Q"))
            else:
                out_pin = pin.replace("scan_in", "scan_out")
                net = net_of.get((comp, out_pin))
        else:
            problems.append(f"chain {index}: does not reach {finish}")
    return chains, problems


# ---- levels
def setup_die(level):
    text = open(f"flow/{level}/setup.tcl").read()
    found = re.search(r"set ::setup\(die\) \{([^}]*)\}", text)
    return [float(v) for v in found.group(1).split()]


def check_partition(design, lefs, report, tech, max_utilization, min_utilization=None):
    x0, y0, x1, y1 = design["die"]
    want = setup_die("atvd_channel")
    width, height = want[2] - want[0], want[3] - want[1]
    report.check("outline", (x1 - x0, y1 - y0) == (width, height) and width == PLAN_WIDTH, f"{x1 - x0:.2f} x {y1 - y0:.2f} um (flow {width:.0f} x {height:.0f}, plan width {PLAN_WIDTH:.0f})")

    srams = sorted(
        (n for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")),
        key=lambda n: design["components"][n]["loc"][1],
    )
    masters = [design["components"][n]["master"] for n in srams]
    report.check("SRAM count", len(srams) == 3, f"{len(srams)} SRAMs")
    report.check("SRAM column order", masters[:1] == ["RM_IHPSG13_2P_512x32_c2_bm_bist"], "south to north: " + ", ".join(m.split("_")[2] for m in masters))
    for name in srams:
        side, votes = pin_side(design, lefs, name)
        report.check(f"pins face west {name}", side == "west", f"{side} {votes}")
        box = cell_box(design, lefs, name)
        report.check(f"on east edge {name}", x1 - box[2] <= 10.0, f"{x1 - box[2]:.2f} um from the east edge")

    sram_boxes = [cell_box(design, lefs, n) for n in srams]
    intruders = 0
    for name, comp in design["components"].items():
        if comp["loc"] is None or name in srams:
            continue
        box = cell_box(design, lefs, name)
        if any(overlaps(box, (b[0] - 2, b[1] - 2, b[2] + 2, b[3] + 2)) for b in sram_boxes):
            intruders += 1
    report.check("SRAM keep-outs", intruders == 0, f"{intruders} cells within 2 um of an SRAM")

    south = ["clk_core", "rst_core_n", "iq_*", "vid_*", "aud_*"]
    north = ["cfg_*", "gcr_*", "evt_*", "scan_*", "test_mode"]
    wrong = []
    for pin, data in design["pins"].items():
        if data["loc"] is None:
            wrong.append(pin + " unplaced")
            continue
        edge = edge_of(design, data["loc"])
        want = "south" if match(pin, south) else "north" if match(pin, north) else None
        if want != edge:
            wrong.append(f"{pin} on {edge}")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f" ({', '.join(wrong[:4])})" if wrong else ""))

    utilization(design, lefs, report, srams, limit=max_utilization, floor=min_utilization)
    scan(design, lefs, report, 2, None)
    layers(report, tech, "partition", "Metal5", design)


def utilization(design, lefs, report, macros, limit, floor=None):
    x0, y0, x1, y1 = design["die"]
    if not design["rows"]:
        report.check("utilization", False, "no rows in the DEF")
        return
    row_x = min(r[0] for r in design["rows"])
    row_y = min(r[1] for r in design["rows"])
    core = ((x1 - row_x) - row_x + x0) * ((y1 - row_y) - row_y + y0)
    macro_area = sum(lefs[design["components"][m]["master"]]["size"][0] * lefs[design["components"][m]["master"]]["size"][1] for m in macros)
    cells = 0.0
    for comp in design["components"].values():
        master = comp["master"]
        lef = lefs.get(master)
        if lef is None or master.startswith("RM_IHPSG13") or PHYSICAL.match(master) and "tie" not in master:
            continue
        if lef["class"].startswith("BLOCK"):
            continue
        cells += lef["size"][0] * lef["size"][1]
    value = cells / (core - macro_area)
    if floor is None:
        report.check("utilization", value <= limit, f"{100 * value:.1f}% of {(core - macro_area) / 1e6:.3f} mm2 (target {100 * limit:.0f}%)")
    else:
        report.check("utilization", floor <= value <= limit,
                     f"{100 * value:.2f}% of {(core - macro_area) / 1e6:.3f} mm2 (window {100 * floor:.1f}% to {100 * limit:.1f}%)")


def scan(design, lefs, report, count, partition_master, own_chains=None):
    chains, problems = trace_chains(design, lefs, count, partition_master)
    report.check("scan chains traced", not problems and len(chains) == count, f"{len(chains)} of {count}" + (f" ({problems[0]})" if problems else ""))
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    plain = [n for n, c in design["components"].items() if PLAIN_FLOP.match(c["master"])]
    in_chains = {f for chain in chains.values() for f in chain}
    missing = flops - in_chains
    report.check("every flop in a chain", not missing and not plain, f"{len(missing)} scan flops outside chains, {len(plain)} flops not swapped")
    own = own_chains if own_chains is not None else list(chains)
    lengths = [len([f for f in chains[c] if f in flops]) for c in own if c in chains]
    if lengths:
        spread = max(lengths) - min(lengths)
        report.check("chains balanced", spread <= max(2, max(lengths) // 20), f"lengths {lengths}")
    return chains


def layers(report, tech, level, top_layer, design):
    text = open(tech).read() if tech else ""
    found = re.search(r"layers\(" + level + r",signal_max\)\s+(\S+)", text)
    report.check("signal layer setting", bool(found) and found.group(1) == top_layer, f"{found.group(1) if found else 'not set'} (target {top_layer})")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    above = {l for net in design["nets"].values() for l in net["layers"] if l in order and order.index(l) > order.index(top_layer)}
    report.check("signal wires in layers", not above, "none above " + top_layer if not above else ", ".join(sorted(above)))


def check_top(design, lefs, report, tech):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("die area", width * height < 7.0e6, f"{width:.0f} x {height:.0f} um = {width * height / 1e6:.3f} mm2")
    report.check("die below release 2.4", width * height < RELEASE_24_DIE[0] * RELEASE_24_DIE[1],
                 f"{width * height / 1e6:.4f} mm2 against {RELEASE_24_DIE[0] * RELEASE_24_DIE[1] / 1e6:.4f} mm2")
    report.check("aspect ratio", 1.55 <= width / height <= 1.65, f"{width / height:.3f}")

    parts = sorted(
        (n for n, c in design["components"].items() if c["master"] == "atvd_channel"),
        key=lambda n: design["components"][n]["loc"][0],
    )
    report.check("partitions", [p.split(".")[-1] for p in parts] == [f"u_channel{i}" for i in range(4)], ", ".join(parts))
    boxes = [cell_box(design, lefs, p) for p in parts]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report.check("channels", gaps and all(0 < g <= 35.0 + 1e-6 for g in gaps), "gaps " + ", ".join(f"{g:.1f}" for g in gaps) + " um")
    bottoms = {round(b[1], 2) for b in boxes}
    report.check("partition row", len(bottoms) == 1, f"bottoms {sorted(bottoms)}")
    part_bottom = min(b[1] for b in boxes) if boxes else 0.0
    part_top = max(b[3] for b in boxes) if boxes else 0.0

    srams = [n for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")]
    report.check("profile SRAMs", len(srams) == 2, f"{len(srams)} SRAMs")
    for name in srams:
        side, votes = pin_side(design, lefs, name)
        orient = design["components"][name]["loc"][2]
        box = cell_box(design, lefs, name)
        report.check(f"SRAM {name}", side == "south" and orient == "N" and box[1] >= part_top, f"{orient}, pins {side}, y {box[1]:.1f}")

    in_channel = 0
    strip_other = []
    io_outside = []
    logic_low = []
    for name, comp in design["components"].items():
        if comp["loc"] is None or comp["master"] == "atvd_channel" or name in srams:
            continue
        box = cell_box(design, lefs, name)
        if any(overlaps(box, (boxes[i][2], part_bottom, boxes[i + 1][0], part_top)) for i in range(len(boxes) - 1)):
            in_channel += 1
        # port registers, their reset retiming register and the clk_core reset synchronizer
        is_io = name.startswith(("u_io.", "u_io_reset.", "u_core_reset."))
        if box[3] <= part_bottom + 1e-6:
            if not is_io and not BUFFER.match(comp["master"]) and not PHYSICAL.match(comp["master"]):
                strip_other.append(name)
        elif is_io:
            io_outside.append(name)
        elif box[1] < part_top - 1e-6 and not BUFFER.match(comp["master"]) and not PHYSICAL.match(comp["master"]):
            logic_low.append(name)
    report.check("channels hold no cells", in_channel == 0, f"{in_channel} cells")
    report.check("south strip holds port registers", not strip_other, f"{len(strip_other)} other cells" + (f" ({strip_other[0]})" if strip_other else ""))
    report.check("port registers in the strip", not io_outside, f"{len(io_outside)} outside" + (f" ({io_outside[0]})" if io_outside else ""))
    report.check("top logic in the north strip", not logic_low, f"{len(logic_low)} cells below it" + (f" ({logic_low[0]})" if logic_low else ""))

    # pins: groups on the south edge in bit-interleaved order, west of the video
    # group to east of the audio group
    wrong = []
    for pin, data in design["pins"].items():
        if data["loc"] is None:
            wrong.append(pin + " unplaced")
            continue
        edge = edge_of(design, data["loc"])
        if match(pin, ["iq*", "vid*", "aud*", "clk_core", "rst_core_n"]):
            want = "south"
        elif match(pin, ["reg_*", "clk_reg", "rst_reg_n"]):
            want = "west"
        elif match(pin, ["scan_*", "test_mode"]):
            want = "north"
        else:
            want = None
        if want != edge:
            wrong.append(f"{pin} on {edge}")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f" ({', '.join(wrong[:4])})" if wrong else ""))

    groups = {
        "video": interleaved("vid", [("luma", 10), ("hsync", 0), ("vsync", 0), ("field", 0), ("valid", 0)]),
        "channelizer": interleaved("iq", [("data", 24), ("valid", 0)]),
        "audio": interleaved("aud", [("left", 16), ("right", 16), ("valid", 0)]),
    }
    spans = {}
    for group, names in groups.items():
        xs = [design["pins"][n]["loc"][0] for n in names if n in design["pins"] and design["pins"][n]["loc"]]
        in_order = len(xs) == len(names) and all(xs[i] < xs[i + 1] for i in range(len(xs) - 1))
        report.check(f"{group} pin order", in_order, f"{len(xs)} of {len(names)} pins placed" + ("" if in_order else ", not in bit-interleaved order"))
        if xs:
            spans[group] = (min(xs), max(xs))
    if len(spans) == 3:
        clock = design["pins"].get("clk_core", {}).get("loc")
        ordered = spans["video"][1] < spans["channelizer"][0] and spans["channelizer"][1] < spans["audio"][0]
        centred = clock is not None and spans["channelizer"][0] < clock[0] < spans["channelizer"][1]
        report.check("pin groups", ordered and centred, f"video {spans['video'][0]:.0f}-{spans['video'][1]:.0f}, channelizer {spans['channelizer'][0]:.0f}-{spans['channelizer'][1]:.0f} (clock at {clock[0] if clock else 'none'}), audio {spans['audio'][0]:.0f}-{spans['audio'][1]:.0f}")

    chains = scan(design, lefs, report, 10, "atvd_channel", own_chains=[8, 9])
    if 9 in chains:
        chain = chains[9]
        latches = [i for i, f in enumerate(chain) if LATCH.match(design["components"][f]["master"])]
        report.check("lockup latch in chain 9", len(latches) == 1, f"latch at positions {latches} of {len(chain)}")
    layers(report, tech, "top", "TopMetal1", design)


def interleaved(prefix, fields):
    names = []
    for field, width in fields:
        bits = range(width) if width else [None]
        for bit in bits:
            for channel in range(4):
                base = f"{prefix}{channel}_{field}"
                names.append(base if bit is None else f"{base}[{bit}]")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["atvd_channel", "mapocho_atvd"])
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--max-utilization", type=float, default=0.62)
    parser.add_argument("--min-utilization", type=float, default=None)
    args = parser.parse_args()

    report = Report()
    try:
        lefs = read_lefs(args.lefs)
        design = read_def(args.def_file)
        if design["die"] is None or not design["components"]:
            raise ValueError("no die area or no components in the DEF")
        if args.level == "atvd_channel":
            check_partition(design, lefs, report, args.tech, args.max_utilization, args.min_utilization)
        else:
            check_top(design, lefs, report, args.tech)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"{'FLOORPLAN PASS' if report.failed == 0 else 'FLOORPLAN FAIL'} {args.level}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
