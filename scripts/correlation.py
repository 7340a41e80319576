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


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """{net: (wire capacitance in pF, wire resistance in ohm)}."""
    names = {}
    nets = {}
    scale_c = scale_r = 1.0
    net = None
    section = None
    capacitance = resistance = 0.0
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
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                section = None
                net = plain(names.get(words[1], words[1]))
                capacitance = float(words[2]) * scale_c
                resistance = 0.0
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*END":
                if net is not None:
                    nets[net] = (capacitance, resistance)
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "res" and len(words) == 4:
                resistance += float(words[3]) * scale_r
    if not nets:
        raise LayoutError(f"{path} holds no net")
    return nets


def read_layer_rc(path):
    """{layer: (ohm per um, fF per um)} of the estimates' set_layer_rc lines."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                found[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
    return found


def read_figures(path):
    words = open(path).read().split()
    return dict(zip(words[0::2], words[1::2]))


def compare(layout, estimate, extracted):
    """Rows of (main layer, length, C ratio, R ratio, extracted C in fF) of the long nets."""
    rows = []
    for net, lengths in layout.nets.items():
        length = sum(lengths.values())
        name = plain(net)
        if length <= LEAST_LENGTH_UM or name not in estimate or name not in extracted:
            continue
        (c_estimate, r_estimate), (c_extracted, r_extracted) = estimate[name], extracted[name]
        if c_extracted <= 0:
            continue
        layer = max(lengths, key=lengths.get)
        r_ratio = r_estimate / r_extracted if r_extracted > 0 else None
        rows.append((layer, length, c_estimate / c_extracted, r_ratio, c_extracted * 1e3))
    return rows


def close(ratios):
    return sum(1 for ratio in ratios if abs(ratio - 1) <= CLOSE) / len(ratios) if ratios else 0.0


def level_table(level, rows, layer_rc, order):
    lines = [level, "-" * len(level), ""]
    header = ["Layer", "Nets", "Estimate ohm/um", "Estimate fF/um", "Extracted fF/um", "C within 10%", "C estimate / extracted",
              "R within 10%", "R estimate / extracted"]
    body = []
    for layer in sorted({row[0] for row in rows}, key=order.index) + ["all"]:
        chosen = [row for row in rows if layer in ("all", row[0])]
        c_ratios = [row[2] for row in chosen]
        r_ratios = [row[3] for row in chosen if row[3] is not None]
        per_um = sum(row[4] for row in chosen) / sum(row[1] for row in chosen)
        r, c = layer_rc.get(layer, (None, None))
        body.append([layer, f"{len(chosen):,}", f"{r:.3f}" if r is not None else "", f"{c:.4f}" if c is not None else "",
                     f"{per_um:.4f}", f"{100 * close(c_ratios):.1f}%", f"{statistics.median(c_ratios):.3f}",
                     f"{100 * close(r_ratios):.1f}%" if r_ratios else "", f"{statistics.median(r_ratios):.3f}" if r_ratios else ""])
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="atvd_channel mapocho_atvd")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", default="build/{level}/route.def", help="routed DEF; {level} is the level")
    parser.add_argument("--estimate", default="build/checks/correlation/{level}.groute.spef")
    parser.add_argument("--extracted", default="build/{level}/route.spef")
    parser.add_argument("--before", default="build/{level}/cts.figures", help="figures of the post-CTS estimate")
    parser.add_argument("--after", default="build/{level}/route.figures", help="figures of the extracted routed layout")
    parser.add_argument("--layer-rc", default="build/tech/rc.tcl")
    parser.add_argument("--table", default="build/checks/correlation/correlation.rst")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    verdicts = Verdicts(options.pending)
    try:
        lef = read_lefs(options.lef)
        layer_rc = read_layer_rc(options.layer_rc)
    except (OSError, LayoutError) as error:
        verdicts.fail("correlation", f"cannot read the LEFs or {options.layer_rc} ({error})")
        return verdicts.summary()
    order = list(lef.layers) + ["all"]
    table = ["Correlation of estimates and extraction", "=======================================", "",
             f"Nets longer than {LEAST_LENGTH_UM:.0f} um, each under the layer that carries most of its length. "
             "The estimate is the global route's, with the set_layer_rc figures of each layer; extraction is of "
             "the routed layout. Ratios are medians.", ""]
    slack_rows = []
    for level in options.levels.split():
        paths = {name: getattr(options, name).format(level=level) for name in ("layout", "estimate", "extracted", "before", "after")}
        key = f"{level}-correlation-rc"
        if verdicts.missing(key, [paths["layout"], paths["estimate"], paths["extracted"]]):
            rows = None
            try:
                layout = read_def(paths["layout"], lef, nets=True)
                rows = compare(layout, read_spef(paths["estimate"]), read_spef(paths["extracted"]))
            except (OSError, ValueError, KeyError, LayoutError) as error:
                verdicts.fail(key, f"cannot run ({error})")
            if rows:
                share = close([row[2] for row in rows])
                verdicts.check(key, share >= SHARE,
                               f"{100 * share:.1f}% of {len(rows):,} nets over {LEAST_LENGTH_UM:.0f} um have their wire "
                               f"capacitance estimated within {100 * CLOSE:.0f}% of extraction",
                               f"{100 * SHARE:.0f}% at least")
                table += level_table(level, rows, layer_rc, order)
            elif rows is not None:
                verdicts.fail(key, f"no net over {LEAST_LENGTH_UM:.0f} um is in both parasitics files")

        key = f"{level}-correlation-wns"
        if verdicts.missing(key, [paths["before"], paths["after"]]):
            try:
                before = float(read_figures(paths["before"])["wns_ns"])
                after = float(read_figures(paths["after"])["wns_ns"])
            except (OSError, KeyError, ValueError) as error:
                verdicts.fail(key, f"cannot read the figures ({error})")
                continue
            verdicts.check(key, after >= before - WNS_DROP_NS,
                           f"extracted setup WNS {after:.3f} ns against {before:.3f} ns after the tree "
                           f"({1e3 * (after - before):+.0f} ps)", f"{1e3 * WNS_DROP_NS:.0f} ps below at most")
            slack_rows.append((level, before, after))

    if slack_rows:
        table += ["Setup WNS at the slow corner", "-" * 28, "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Level", "     - After the tree (ns)", "     - Extracted (ns)", "     - Change (ps)"]
        for level, before, after in slack_rows:
            table += [f"   * - {level}", f"     - {before:.3f}", f"     - {after:.3f}", f"     - {1e3 * (after - before):+.0f}"]
        table.append("")
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"table: {options.table}")
    return verdicts.summary()


if __name__ == "__main__":
    sys.exit(main())
