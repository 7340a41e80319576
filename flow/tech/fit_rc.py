#!/usr/bin/env python3
"""Per-layer R and C for the estimates, from a build's routed layouts.

    python3 flow/tech/fit_rc.py --method fitted|routed|rules --out flow/tech/rc_METHOD.tsv

Run from the project's root after 'make correlation', which leaves the
global-route estimate's lengths by layer beside the estimate. Methods, each
per level:

    fitted   least squares of the relative error against the route stage's
             extraction, on the lengths by layer that the estimate prices
    routed   the same fit on the routed lengths, each net's routed cost then
             spread over the layers where the global route put that net
    rules    the kit's extraction rules at the widths, spacings and layers
             above and below that the routed DEF shows; no extraction read

The table is read by flow/tech/make_tech.py.
"""
import argparse
import bisect
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from correlation import LAYERS, LEAST_LENGTH_UM, compare, read_spef, relative_fit, routed_vias  # noqa: E402
from layout_files import read_def, read_lefs  # noqa: E402

LEVELS = {"atvd_channel": "partition", "mapocho_atvd": "top"}
PARTITION = "atvd_channel"
RULE_METALS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def lefs(build):
    names = ["sg13g2_tech", "sg13g2_stdcell", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
    return [os.path.join(build, "tech", "lef", f"{name}.lef") for name in names] \
        + [os.path.join(build, PARTITION, "abstract", f"{PARTITION}.lef")]


def level_rows(build, checks, level, lef):
    base = os.path.join(checks, f"{level}.groute")
    layout = read_def(os.path.join(build, level, "route.def"), lef, nets=True)
    lengths = {name: read_spef(f"{base}.{name}.spef").nets for name in LAYERS + ["vias"]}
    rows = compare(layout, read_spef(f"{base}.spef"), read_spef(os.path.join(build, level, "route.spef")), lengths,
                   routed_vias(os.path.join(build, level, "route.def"), set(layout.vias) | set(lef.vias)))
    placement = read_spef(f"{base}.placement.spef").nets
    for row in rows:
        row["placed"] = placement[row["net"]][0] * 1e3 if row["net"] in placement else 0.0
    return layout, rows


def used_layers(rows, key):
    """Layers that carry at least 1% of the nets' length."""
    lengths = {layer: sum(row[key].get(layer, 0.0) for row in rows) for layer in LAYERS}
    return [layer for layer in LAYERS if lengths[layer] >= 0.01 * sum(lengths.values())]


def wire_figures(rows, per_layer):
    """set_wire_rc figures: the placement lengths fitted to extraction, and the
    clock's from the tree's layers, Metal4 and Metal5.

    The signal fit is by plain least squares, so that the long nets, which
    carry the wire delay after the tree, weigh by their size: at the top the
    relative fit gave 0.21 ohm/um, half of what nets over 1 mm show."""
    placed = [row for row in rows if row["placed"] > 0]
    c_signal = sum(row["placed"] * row["c_extracted"] for row in placed) / sum(row["placed"] ** 2 for row in placed)
    r_signal = sum(row["placed"] * row["r_extracted"] for row in placed) / sum(row["placed"] ** 2 for row in placed)
    clock = [per_layer[layer] for layer in ("Metal4", "Metal5") if layer in per_layer]
    return {"wire_signal": (r_signal, c_signal),
            "wire_clock": (statistics.mean(r for r, _ in clock), statistics.mean(c for _, c in clock))}


# ---- fitted: on the estimate's own lengths
def fitted(rows):
    layers = used_layers(rows, "estimated")
    c = relative_fit([[row["estimated"].get(layer, 0.0) for layer in layers] for row in rows],
                     [row["c_extracted"] for row in rows])
    resistive = [row for row in rows if row["r_extracted"] > 0]
    r = relative_fit([[row["estimated"].get(layer, 0.0) for layer in layers] + [row["estimated_vias"]] for row in resistive],
                     [row["r_extracted"] for row in resistive])
    figures = {layer: (r[index], c[index]) for index, layer in enumerate(layers)}
    figures["via"] = (r[-1], 0.0)
    figures.update(wire_figures(rows, figures))
    return figures


# ---- routed: on the routed lengths, then over the global route's layers
def routed(rows):
    layers = used_layers(rows, "routed")
    c = relative_fit([[row["routed"].get(layer, 0.0) for layer in layers] for row in rows],
                     [row["c_extracted"] for row in rows])
    resistive = [row for row in rows if row["r_extracted"] > 0]
    r = relative_fit([[row["routed"].get(layer, 0.0) for layer in layers] + [row["vias"]] for row in resistive],
                     [row["r_extracted"] for row in resistive])
    estimated_layers = used_layers(rows, "estimated")
    cost = {layer: [0.0, 0.0, 0.0] for layer in estimated_layers}
    for row in rows:
        total = sum(row["estimated"].get(layer, 0.0) for layer in estimated_layers)
        if total <= 0:
            continue
        routed_c = sum(k * row["routed"].get(layer, 0.0) for k, layer in zip(c, layers))
        routed_r = sum(k * row["routed"].get(layer, 0.0) for k, layer in zip(r, layers))
        for layer in estimated_layers:
            share = row["estimated"].get(layer, 0.0) / total
            cost[layer][0] += share * routed_r
            cost[layer][1] += share * routed_c
            cost[layer][2] += row["estimated"].get(layer, 0.0)
    figures = {layer: (rc[0] / rc[2], rc[1] / rc[2]) for layer, rc in cost.items() if rc[2] > 0}
    figures["via"] = (r[-1], 0.0)
    figures.update(wire_figures(rows, figures))
    return figures


# ---- rules: the kit's tables at the router's geometry
def read_rules(path):
    """{(metal, below, above): [(spacing, coupling, fringe)]} in pF/um, and {metal: ohm/um}."""
    tables = {}
    resistance = {}
    key = None
    rows = None
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
            metal = int(words[1])
            rest = words[2:]
            key = None
            if rest[0] == "RESOVER" and len(rest) == 2:
                key = ("res", metal, int(rest[1]))
            elif rest[0] == "OVER" and len(rest) == 2:
                key = (metal, int(rest[1]), None)
            elif rest[0] == "UNDER" and len(rest) == 2:
                key = (metal, 0, int(rest[1]))
            elif rest[0] == "OVER" and len(rest) == 4 and rest[2] == "UNDER":
                key = (metal, int(rest[1]), int(rest[3]))
        elif words[:1] == ["DIST"] and key is not None:
            rows = []
        elif words[:2] == ["END", "DIST"] and key is not None:
            if key[0] == "res":
                if rows and key[2] == 0:
                    resistance[key[1]] = rows[0][3] * 1e3
            elif rows:
                tables[key] = sorted((row[0], row[1], row[2]) for row in rows)
            key = rows = None
        elif rows is not None and len(words) == 4:
            rows.append(tuple(float(word) for word in words))
    if not tables:
        raise ValueError(f"{path} holds no capacitance table")
    return tables, resistance


def per_side(table, spacing):
    """Coupling plus fringe on one side at an edge-to-edge spacing, linear between rows."""
    if spacing is None or spacing >= table[-1][0]:
        return table[-1][1] + table[-1][2]
    if spacing <= table[0][0]:
        return table[0][1] + table[0][2]
    index = bisect.bisect_left([row[0] for row in table], spacing)
    (s0, c0, f0), (s1, c1, f1) = table[index - 1], table[index]
    t = (spacing - s0) / (s1 - s0)
    return (c0 + f0) * (1 - t) + (c1 + f1) * t


def wires(path, lef):
    """Straight wire pieces of the DEF: (layer, vertical, centre, low, high, width, supply) in um."""
    text = open(path).read()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    default = {name: layer["width"] for name, layer in lef.layers.items() if layer["width"]}
    pieces = []
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            continue
        supply = section == "SPECIALNETS"
        for run in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                               match.group(1)):
            layer = run.group(1)
            if layer not in default:
                continue
            width = int(run.group(2)) / units if supply and run.group(2) else default[layer]
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", run.group(3))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    if x == last[0]:
                        pieces.append((layer, True, x / units, min(y, last[1]) / units, max(y, last[1]) / units, width, supply))
                    elif y == last[1]:
                        pieces.append((layer, False, y / units, min(x, last[0]) / units, max(x, last[0]) / units, width, supply))
                last = (x, y)
    return pieces


def neighbours(pieces, reach):
    """{layer: [(spacing or None, length)]}: for each side of each signal wire, the length along
    it that faces its nearest neighbour on the layer (signal or supply), by edge-to-edge spacing."""
    tracks = {}
    for layer, vertical, centre, low, high, width, _ in pieces:
        tracks.setdefault((layer, vertical), {}).setdefault(round(centre, 3), []).append((low, high, width))
    merged = {}
    for key, by_centre in tracks.items():
        merged[key] = {}
        for centre, spans in by_centre.items():
            spans.sort()
            out = []
            for low, high, width in spans:
                if out and low <= out[-1][1]:
                    out[-1] = (out[-1][0], max(out[-1][1], high), max(out[-1][2], width))
                else:
                    out.append((low, high, width))
            merged[key][centre] = ([span[0] for span in out], out, max(span[2] for span in out))
    centres = {key: sorted(by_centre) for key, by_centre in merged.items()}
    found = {}
    for layer, vertical, centre, low, high, width, supply in pieces:
        if supply or high - low <= 0:
            continue
        key = (layer, vertical)
        ordered = centres[key]
        at = bisect.bisect_left(ordered, round(centre, 3))
        for step in (-1, 1):
            left = [(low, high)]
            index = at + step
            while 0 <= index < len(ordered) and left:
                other = ordered[index]
                starts, spans, widest = merged[key][other]
                gap = abs(other - centre) - width / 2 - widest / 2
                if gap > reach:
                    break
                remaining = []
                for a, b in left:
                    cursor = a
                    for span in spans[max(bisect.bisect_right(starts, a) - 1, 0):]:
                        if span[0] >= b:
                            break
                        if span[1] <= cursor:
                            continue
                        if span[0] > cursor:
                            remaining.append((cursor, span[0]))
                        covered = min(span[1], b) - max(span[0], cursor)
                        if covered > 0:
                            found.setdefault(layer, []).append((max(gap, 0.0), covered))
                        cursor = max(cursor, span[1])
                    if cursor < b:
                        remaining.append((cursor, b))
                left = remaining
                index += step
            for a, b in left:
                found.setdefault(layer, []).append((None, b - a))
    return found


def density(pieces, layer, area):
    return min(sum((high - low) * width for name, _, _, low, high, width, _ in pieces if name == layer) / area, 1.0)


def rules_figures(rows, layout, layout_path, lef, rules_path, signal_layers):
    tables, resistance = read_rules(rules_path)
    pieces = wires(layout_path, lef)
    area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1]) / layout.units ** 2
    # Drawn metal alone: the blocks' abstracts obstruct whole layers, but
    # counted as metal below TopMetal1 they gave the top's TopMetal1 half as
    # much again as its extraction.
    densities = {layer: density(pieces, layer, area) for layer in RULE_METALS}
    # Metal1 holds the rails and the cells' own shapes, which the DEF lacks.
    densities["Metal1"] = 1.0
    reach = max(row[0] for table in tables.values() for row in table)
    sides = neighbours(pieces, reach)
    by_number = {number: name for name, number in RULE_METALS.items()}
    figures = {}
    for layer in signal_layers:
        metal = RULE_METALS[layer]
        if layer not in sides:
            continue
        # the nearest metal below and above, each layer there by its density
        below, chance = [], 1.0
        for lower in range(metal - 1, 0, -1):
            p = densities[by_number[lower]]
            below.append((lower, chance * p))
            chance *= 1 - p
        above, chance = [], 1.0
        for upper in range(metal + 1, 8):
            p = densities[by_number[upper]]
            above.append((upper, chance * p))
            chance *= 1 - p
        above.append((None, chance))
        length = sum(covered for _, covered in sides[layer]) / 2
        total = weight = 0.0
        for lower, p_below in below:
            for upper, p_above in above:
                table = tables.get((metal, lower, upper))
                if table is None or p_below * p_above <= 0:
                    continue
                total += p_below * p_above * sum(per_side(table, spacing) * covered for spacing, covered in sides[layer]) / length
                weight += p_below * p_above
        figures[layer] = (resistance.get(metal, 0.0), total / weight if weight else 0.0)
    # Via resistance: the rules have none; the platform's 2 ohm stays.
    figures["via"] = (2.0, 0.0)
    routed_length = {layer: sum(row["routed"].get(layer, 0.0) for row in rows) for layer in figures if layer in LAYERS}
    total = sum(routed_length.values())
    figures["wire_signal"] = (sum(figures[layer][0] * length for layer, length in routed_length.items()) / total,
                              sum(figures[layer][1] * length for layer, length in routed_length.items()) / total)
    clock = [figures[layer] for layer in ("Metal4", "Metal5") if layer in figures]
    figures["wire_clock"] = (statistics.mean(r for r, _ in clock), statistics.mean(c for _, c in clock))
    return figures, densities


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--method", choices=["fitted", "routed", "rules"], required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks", default="build/checks/correlation")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                                                        "librelane", "openrcx", "IHP_rcx_patterns.rules"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--basis", default="", help="the commit and run of the layouts, for the table's header")
    options = parser.parse_args()

    lef = read_lefs(lefs(options.build))
    basis = f" ({options.basis})" if options.basis else ""
    lines = [f"# Generated by flow/tech/fit_rc.py --method {options.method} from the route stage of both levels{basis}; "
             "do not edit.",
             "# level\titem\tohm_per_um (a via: ohm)\tfF_per_um\tnets"]
    for level, kind in LEVELS.items():
        layout, rows = level_rows(options.build, options.checks, level, lef)
        if not rows:
            sys.exit(f"fit_rc: no net over {LEAST_LENGTH_UM:.0f} um in {level}")
        if options.method == "fitted":
            figures = fitted(rows)
        elif options.method == "routed":
            figures = routed(rows)
        else:
            figures, densities = rules_figures(rows, layout, os.path.join(options.build, level, "route.def"), lef, options.rules,
                                               used_layers(rows, "routed"))
            print(f"{level}: layer densities " + ", ".join(f"{k} {v:.3f}" for k, v in densities.items()))
        for item, (r, c) in figures.items():
            lines.append(f"{kind}\t{item}\t{r:.4f}\t{1e3 * c:.4f}\t{len(rows)}")
            print(f"{level:14s} {item:12s} {r:8.4f} ohm/um {1e3 * c:8.4f} fF/um")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit_rc: {options.out}")


if __name__ == "__main__":
    main()
