#!/usr/bin/env python3
"""Pre-route estimates against extraction, per level and layer."""

import argparse
import os
import re
import statistics
import sys

from layout_files import LayoutError, read_def, read_lefs
from verdicts import Verdicts

# Nets that count, and how close their estimate must come to extraction.
LEAST_LENGTH_UM = 100.0
CLOSE = 0.10
SHARE = 0.90

# How far the extracted setup WNS may fall below the post-CTS estimate.
WNS_DROP_NS = 0.150

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GENERATOR = "scripts/correlation.py (make correlation RECORD=1)"


def plain(name):
    return name.replace("\\", "")


class Parasitics:
    """A SPEF's nets: {net: (capacitance pF, resistance ohm, kept couplings pF)}, and its PIN_CAP mode."""

    def __init__(self, nets, pin_cap, program):
        self.nets = nets
        self.pin_cap = pin_cap
        self.program = program

    def __contains__(self, net):
        return net in self.nets

    def __getitem__(self, net):
        return self.nets[net]


def read_spef(path):
    names = {}
    nets = {}
    scale_c = scale_r = 1.0
    pin_cap = program = ""
    net = None
    section = None
    capacitance = resistance = coupling = 0.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale_c = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*DESIGN_FLOW":
                match = re.search(r'"PIN_CAP\s+(\w+)"', line)
                pin_cap = match.group(1) if match else "not given"
            elif key == "*PROGRAM":
                program = line.split(None, 1)[1].strip().strip('"')
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                section = None
                net = plain(names.get(words[1], words[1]))
                capacitance = float(words[2]) * scale_c
                resistance = coupling = 0.0
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*CONN":
                section = None
            elif key == "*END":
                if net is not None:
                    nets[net] = (capacitance, resistance, coupling)
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "cap" and len(words) == 4:
                coupling += float(words[3]) * scale_c
            elif section == "res" and len(words) == 4:
                resistance += float(words[3]) * scale_r
    if not nets:
        raise LayoutError(f"{path} holds no net")
    return Parasitics(nets, pin_cap, program)


def read_layer_rc(path, level):
    """{layer: (ohm per um, fF per um)} of the estimates' set_layer_rc lines for a level.

    Lines inside a block 'if {$::setup(level) eq "LEVEL"}' count for that
    level alone; lines outside any block count for every level."""
    found = {}
    block = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r'\$::setup\(level\)\s+eq\s+"?(\w+)"?', line)
            if match:
                block = match.group(1)
                continue
            if re.match(r"\s*\}\s*$", line):
                block = None
                continue
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match and block in (None, level):
                found[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
    return found


def read_figures(path):
    words = open(path).read().split()
    return dict(zip(words[0::2], words[1::2]))


def routed_vias(path, via_names):
    """{net: via count} of the DEF's routed nets."""
    text = open(path).read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no NETS section")
    counts = {}
    for statement in re.split(r"\n\s*- ", match.group(1)):
        words = statement.split(None, 1)
        if not words:
            continue
        counts[plain(words[0])] = sum(1 for name in re.findall(r"\)\s+([A-Za-z]\w*)", statement) if name in via_names)
    return counts


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    place = share * (len(ordered) - 1)
    low = int(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def close(ratios):
    return sum(1 for ratio in ratios if abs(ratio - 1) <= CLOSE) / len(ratios) if ratios else 0.0


def relative_fit(rows, targets):
    """Coefficients k, none negative, that bring sum(k * row) closest to each
    target in relative terms (least squares of estimate / target - 1)."""
    used = [column for column in range(len(rows[0])) if any(row[column] > 0 for row in rows)]
    while used:
        scaled = [[row[column] / target for column in used] for row, target in zip(rows, targets)]
        size = len(used)
        matrix = [[sum(row[i] * row[j] for row in scaled) for j in range(size)] + [sum(row[i] for row in scaled)]
                  for i in range(size)]
        for pivot in range(size):
            best = max(range(pivot, size), key=lambda r: abs(matrix[r][pivot]))
            matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
            if abs(matrix[pivot][pivot]) < 1e-30:
                raise ValueError("the lengths leave the fit undetermined")
            for other in range(size):
                if other != pivot:
                    factor = matrix[other][pivot] / matrix[pivot][pivot]
                    matrix[other] = [a - factor * b for a, b in zip(matrix[other], matrix[pivot])]
        solution = [matrix[i][size] / matrix[i][i] for i in range(size)]
        negative = [column for column, value in zip(used, solution) if value < 0]
        if not negative:
            coefficients = [0.0] * len(rows[0])
            for column, value in zip(used, solution):
                coefficients[column] = value
            return coefficients
        used = [column for column in used if column not in negative]
    raise ValueError("no coefficient of the fit is positive")


def compare(layout, estimate, extracted, lengths, vias):
    """One row a long net: main layer, routed length by layer, estimate, extraction and lengths."""
    rows = []
    for net, routed in layout.nets.items():
        total = sum(routed.values())
        name = plain(net)
        if total <= LEAST_LENGTH_UM or name not in estimate or name not in extracted:
            continue
        c_extracted, r_extracted, coupling = extracted[name]
        if c_extracted <= 0:
            continue
        c_estimate, r_estimate, _ = estimate[name]
        row = {"net": name, "layer": max(routed, key=routed.get), "routed": routed, "length": total,
               "c_estimate": c_estimate, "c_extracted": c_extracted, "coupling": coupling,
               "r_estimate": r_estimate, "r_extracted": r_extracted, "vias": vias.get(name, 0)}
        row["c_ratio"] = c_estimate / c_extracted
        row["r_ratio"] = r_estimate / r_extracted if r_extracted > 0 else None
        row["estimated"] = {layer: lengths[layer][name][0] * 1e3 for layer in LAYERS if name in lengths[layer]}
        row["estimated_vias"] = round(lengths["vias"][name][1]) if name in lengths["vias"] else 0
        rows.append(row)
    return rows


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def spread(ratios):
    if not ratios:
        return ["", "", "", ""]
    return [f"{statistics.median(ratios):.3f}", f"{percentile(ratios, 0.1):.3f}", f"{percentile(ratios, 0.9):.3f}",
            f"{100 * close(ratios):.1f}%"]


def level_record(level, rows, layer_rc, order, estimate, extracted, via_fit):
    lines = [level, "-" * len(level), ""]
    layers = sorted({row["layer"] for row in rows}, key=order.index)

    # ---- estimate against extraction by main layer
    lines += ["Nets by the layer that carries most of their routed length. Ratios are estimate over extraction; "
              "the spread is the 10th and 90th percentile.", ""]
    header = ["Layer", "Nets", "Estimate ohm/um", "Estimate fF/um", "Extracted fF/um",
              "C median", "C 10th", "C 90th", "C within 10%", "R median", "R 10th", "R 90th", "R within 10%"]
    body = []
    for layer in layers + ["all"]:
        chosen = [row for row in rows if layer in ("all", row["layer"])]
        per_um = sum(row["c_extracted"] for row in chosen) / sum(row["length"] for row in chosen)
        r, c = layer_rc.get(layer, (None, None))
        body.append([layer, f"{len(chosen):,}", f"{r:.3f}" if r is not None else "", f"{c:.4f}" if c is not None else "",
                     f"{1e3 * per_um:.4f}"] + spread([row["c_ratio"] for row in chosen])
                    + spread([row["r_ratio"] for row in chosen if row["r_ratio"] is not None]))
    lines += list_table(header, body)

    # ---- where the estimate's wire goes, against the routed wire
    present = [layer for layer in order if any(row["routed"].get(layer, 0) > 0 or row["estimated"].get(layer, 0) > 0.5
                                               for row in rows)]
    routed_fit = relative_fit([[row["routed"].get(layer, 0.0) for layer in present] for row in rows],
                              [row["c_extracted"] for row in rows])
    estimated_fit = relative_fit([[row["estimated"].get(layer, 0.0) for layer in present] for row in rows],
                                 [row["c_extracted"] for row in rows])
    lines += ["Wire length by layer over the same nets: the routed DEF against the global route as the estimate "
              "prices it. The last two columns give the one capacitance a layer that fits extraction best "
              "(least squares of the relative error) on either length.", ""]
    header = ["Layer", "Routed um", "Estimated um", "Estimated / routed", "Fit on routed fF/um", "Fit on estimated fF/um"]
    body = []
    for index, layer in enumerate(present):
        routed = sum(row["routed"].get(layer, 0.0) for row in rows)
        estimated = sum(row["estimated"].get(layer, 0.0) for row in rows)
        body.append([layer, f"{routed:,.0f}", f"{estimated:,.0f}", f"{estimated / routed:.3f}" if routed else "",
                     f"{1e3 * routed_fit[index]:.4f}" if routed else "", f"{1e3 * estimated_fit[index]:.4f}" if estimated else ""])
    lines += list_table(header, body)

    length_ratios = [sum(row["estimated"].values()) / row["length"] for row in rows]
    same_layer = sum(1 for row in rows if row["estimated"] and max(row["estimated"], key=row["estimated"].get) == row["layer"])
    routed_share = close([sum(k * row["routed"].get(layer, 0.0) for k, layer in zip(routed_fit, present)) / row["c_extracted"]
                          for row in rows])
    estimated_share = close([sum(k * row["estimated"].get(layer, 0.0) for k, layer in zip(estimated_fit, present))
                             / row["c_extracted"] for row in rows])
    layer_median = {layer: statistics.median([row["c_extracted"] / row["length"] for row in rows if row["layer"] == layer])
                    for layer in layers}
    scatter = close([row["c_extracted"] / row["length"] / layer_median[row["layer"]] for row in rows])
    lines += [f"The estimate's length of a net is {statistics.median(length_ratios):.3f} times the routed length at the "
              f"median ({percentile(length_ratios, 0.1):.3f} to {percentile(length_ratios, 0.9):.3f}), within 10% for "
              f"{100 * close(length_ratios):.1f}% of the nets, and its main layer is the routed one for "
              f"{100 * same_layer / len(rows):.1f}%. The extracted capacitance per routed um is within 10% of its "
              f"main layer's median for {100 * scatter:.1f}% of the nets. One capacitance a layer brings "
              f"{100 * routed_share:.1f}% of the nets within 10% on the routed lengths and {100 * estimated_share:.1f}% on "
              "the estimated ones.", ""]

    # ---- what each side counts
    c_total = sum(row["c_extracted"] for row in rows)
    kept = sum(row["coupling"] for row in rows)
    estimate_kept = sum(estimate[row["net"]][2] for row in rows)
    header = ["Item", "Estimate", "Extraction"]
    body = [
        ["Couplings in the D_NET total", f"{100 * estimate_kept / sum(row['c_estimate'] for row in rows):.1f}% kept by pairs; "
         "the figure a layer carries them", f"{100 * kept / c_total:.1f}% kept by pairs, the rest grounded into the net"],
        ["Pin capacitance", f"PIN_CAP {estimate.pin_cap}", f"PIN_CAP {extracted.pin_cap}"],
        ["Via capacitance", "none: the estimate adds none for a via",
         f"{1e3 * via_fit[-1]:.3f} fF a via, fitted with the routed lengths" if via_fit else "not fitted"],
        ["Vias a net, median", f"{statistics.median([row['estimated_vias'] for row in rows]):.0f}",
         f"{statistics.median([row['vias'] for row in rows]):.0f}"],
    ]
    lines += ["What the two sides count, over the same nets:", ""]
    lines += list_table(header, body)
    return lines, 100 * close([row["c_ratio"] for row in rows])


def slack_record(slack_rows):
    lines = ["Setup WNS at the slow corner", "-" * 28, "",
             "Both sides read the functional constraints as sign-off does (scan_en held at 0), with propagated "
             "clocks and no repair margin. The estimate is the tree stage's (placement, the set_wire_rc and "
             "set_layer_rc figures). The verdict compares the routed netlist's estimate with its extraction; the "
             "tree stage's own netlist is shown beside it, as are the stages' own figures.", ""]
    header = ["Level", "Tree stage, estimate (ns)", "Routed netlist, estimate (ns)", "Routed netlist, extracted (ns)",
              "Extracted less estimate (ps)", "Stage figures, cts and route (ns)"]
    body = []
    for level, tree, before, after, stage_before, stage_after in slack_rows:
        body.append([level, f"{tree:.3f}", f"{before:.3f}", f"{after:.3f}", f"{1e3 * (after - before):+.0f}",
                     f"{stage_before:.3f}, {stage_after:.3f}"])
    lines += list_table(header, body)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="atvd_channel mapocho_atvd")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", default="build/{level}/route.def", help="routed DEF; {level} is the level")
    parser.add_argument("--estimate", default="build/checks/correlation/{level}.groute.spef",
                        help="global-route estimate; the estimate's lengths lie beside it as NAME.LAYER.spef")
    parser.add_argument("--extracted", default="build/{level}/route.spef")
    parser.add_argument("--tree", default="build/checks/correlation/{level}.cts_estimate.figures",
                        help="estimated WNS of the tree stage's netlist")
    parser.add_argument("--before", default="build/checks/correlation/{level}.route_estimate.figures",
                        help="estimated WNS of the routed netlist")
    parser.add_argument("--after", default="build/checks/correlation/{level}.route_extracted.figures",
                        help="extracted WNS of the routed netlist")
    parser.add_argument("--stage-figures", default="build/{level}/{stage}.figures",
                        help="the flow's own figures; {stage} is cts or route")
    parser.add_argument("--layer-rc", default="build/tech/rc.tcl")
    parser.add_argument("--table", default="build/checks/correlation/correlation.rst")
    parser.add_argument("--pending", default="tb/pending")
    options = parser.parse_args()

    verdicts = Verdicts(options.pending)
    try:
        lef = read_lefs(options.lef)
    except (OSError, LayoutError) as error:
        verdicts.fail("correlation", f"cannot read the LEFs ({error})")
        return verdicts.summary()
    order = [layer for layer in lef.layers if layer in LAYERS] + ["all"]
    rules = extraction_rules(os.path.join(os.path.dirname(options.layer_rc), "tech.tcl"))
    source = figures_source(options.layer_rc)
    table = [f".. Generated by {GENERATOR}; do not edit.", "",
             "Correlation of estimates and extraction", "=======================================", "",
             f"The global route's estimate of every net longer than {LEAST_LENGTH_UM:.0f} um is set against the "
             "route stage's extraction of the same netlist. The estimate prices the global route with the "
             f"set_layer_rc figures of the technology setup ({source}); extraction reads the routed layout with the kit's "
             f"rules ({rules}) at their one nominal "
             "model. A net counts under the layer that carries most of its routed length.", ""]
    slack_rows = []
    for level in options.levels.split():
        paths = {name: getattr(options, name).format(level=level) for name in
                 ("layout", "estimate", "extracted", "tree", "before", "after")}
        paths["stage_before"] = options.stage_figures.format(level=level, stage="cts")
        paths["stage_after"] = options.stage_figures.format(level=level, stage="route")
        base = os.path.splitext(paths["estimate"])[0]
        length_paths = {name: f"{base}.{name}.spef" for name in LAYERS + ["vias"]}
        key = f"{level}-correlation-rc"
        # Inputs that are missing or unreadable fail under a key of their own,
        # which the pending list never holds, so that they can't read as OPEN.
        inputs = f"{level}-correlation-inputs"
        if verdicts.missing(inputs, [paths["layout"], paths["estimate"], paths["extracted"], options.layer_rc]
                            + list(length_paths.values())):
            rows = None
            try:
                layer_rc = read_layer_rc(options.layer_rc, level_name(level))
                layout = read_def(paths["layout"], lef, nets=True)
                estimate = read_spef(paths["estimate"])
                extracted = read_spef(paths["extracted"])
                lengths = {name: read_spef(path).nets for name, path in length_paths.items()}
                vias = routed_vias(paths["layout"], set(layout.vias) | set(lef.vias))
                rows = compare(layout, estimate, extracted, lengths, vias)
                via_fit = None
                if rows:
                    present = [layer for layer in order if any(row["routed"].get(layer, 0) > 0 for row in rows)]
                    via_fit = relative_fit([[row["routed"].get(layer, 0.0) for layer in present] + [row["vias"]]
                                            for row in rows], [row["c_extracted"] for row in rows])
                    lines, share = level_record(level, rows, layer_rc, order, estimate, extracted, via_fit)
            except (OSError, ValueError, KeyError, ZeroDivisionError, statistics.StatisticsError, LayoutError) as error:
                verdicts.fail(inputs, f"cannot run ({error})")
                rows = None
            if rows:
                verdicts.check(key, share >= 100 * SHARE,
                               f"{share:.1f}% of {len(rows):,} nets over {LEAST_LENGTH_UM:.0f} um have their wire "
                               f"capacitance estimated within {100 * CLOSE:.0f}% of extraction",
                               f"{100 * SHARE:.0f}% at least")
                r_ratios = [row["r_ratio"] for row in rows if row["r_ratio"] is not None]
                verdicts.info(f"{level}-correlation-r", f"{100 * close(r_ratios):.1f}% of the same nets have their wire "
                              f"resistance within {100 * CLOSE:.0f}%, median ratio {statistics.median(r_ratios):.3f}")
                table += lines
            elif rows is not None:
                verdicts.fail(inputs, f"no net over {LEAST_LENGTH_UM:.0f} um is in both parasitics files")

        key = f"{level}-correlation-wns"
        if verdicts.missing(key, [paths[name] for name in ("tree", "before", "after", "stage_before", "stage_after")]):
            try:
                figures = {name: float(read_figures(paths[name])["wns_ns"])
                           for name in ("tree", "before", "after", "stage_before", "stage_after")}
            except (OSError, KeyError, ValueError) as error:
                verdicts.fail(key, f"cannot read the figures ({error})")
                continue
            before, after = figures["before"], figures["after"]
            verdicts.check(key, after >= before - WNS_DROP_NS,
                           f"extracted setup WNS {after:.3f} ns against {before:.3f} ns estimated as after the tree, "
                           f"on the routed netlist ({1e3 * (after - before):+.0f} ps)",
                           f"{1e3 * WNS_DROP_NS:.0f} ps below at most")
            slack_rows.append((level, figures["tree"], before, after, figures["stage_before"], figures["stage_after"]))

    if slack_rows:
        table += slack_record(slack_rows)
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"table: {options.table}")
    return verdicts.summary()


def figures_source(layer_rc):
    """Where the technology setup took the estimates' figures from."""
    try:
        text = open(layer_rc).read()
    except OSError:
        return "not read: the technology setup's figures file is missing"
    match = re.search(r"^# Each level's own (?:layers )?figures, from (\S+)", text, re.M)
    if match:
        return f"each level's own, fitted, from {match.group(1)}"
    return "the platform's, the same at every level"


def extraction_rules(tech):
    """The name of the rules file that the technology setup gives the flow's extraction."""
    try:
        match = re.search(r"^set ::tech::rcx_rules \{(.*)\}", open(tech).read(), re.M)
    except OSError:
        match = None
    return os.path.basename(match.group(1)) if match else "not named in the technology setup"


def level_name(level):
    """The level's kind in the technology setup: top for the level with partitions."""
    setup = f"flow/{level}/setup.tcl"
    if os.path.exists(setup):
        match = re.search(r"^\s*set\s+::setup\(level\)\s+(\w+)", open(setup).read(), re.M)
        if match:
            return match.group(1)
    return level


if __name__ == "__main__":
    sys.exit(main())
