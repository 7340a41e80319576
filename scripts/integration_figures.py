#!/usr/bin/env python3
"""Writes the measured figures of the integration notes from a sign-off run of both levels."""

import argparse
import json
import os
import re
import shutil
import sys
import textwrap

PARTITION = "atvd_channel"
TOP = "mapocho_atvd"
INSTANCES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")
LEVEL_CLOCKS = {PARTITION: ("clk_core",), TOP: ("clk_core", "clk_reg")}
MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
RAILS = ("VDD", "VSS")

# Clocks are tabled in the functional mode alone: the shift mode runs the
# same trees, and sign-off gives the same arrivals there.
CLOCK_MODE = "func"

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Missing:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        return None


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# ---- sign-off's report of one level

class Report:
    def __init__(self, folder, level, missing):
        self.level = level
        self.path = os.path.join(folder, level, "report.json")
        self.folder = os.path.join(folder, level)
        self.missing = missing
        self.data = {}
        try:
            with open(self.path) as handle:
                self.data = json.load(handle)
        except OSError as error:
            missing.add(f"{self.path}: cannot read ({error.strerror})")
            return
        except ValueError as error:
            missing.add(f"{self.path}: not JSON ({error})")
            return
        if not isinstance(self.data.get("figures"), dict):
            missing.add(f"{self.path}: no \"figures\"")
        if not isinstance(self.data.get("checks"), dict):
            missing.add(f"{self.path}: no \"checks\"")

    def field(self, key):
        value = self.data.get(key)
        if not isinstance(value, str) or not value:
            return self.missing.add(f"{self.path}: no \"{key}\"")
        return value

    def figure(self, key):
        figures = self.data.get("figures")
        if not isinstance(figures, dict):
            return None
        if key not in figures:
            return self.missing.add(f"{self.path}: no figure \"{key}\"")
        value = number(figures[key])
        if value is None:
            return self.missing.add(f"{self.path}: figure \"{key}\" is not a number ({figures[key]!r})")
        return value

    def check(self, name):
        checks = self.data.get("checks")
        if not isinstance(checks, dict):
            return None
        check = checks.get(name)
        if not isinstance(check, dict) or not isinstance(check.get("items"), list):
            return self.missing.add(f"{self.path}: no check \"{name}\" with items")
        return check

    def item(self, check_name, item_name, pattern):
        """The groups of pattern in the text of a check's item."""
        check = self.check(check_name)
        if check is None:
            return None
        for item in check["items"]:
            if item.get("name") == item_name:
                found = re.search(pattern, str(item.get("text", "")))
                if not found:
                    return self.missing.add(f"{self.path}: item {check_name} {item_name} not parsed ({item.get('text')!r})")
                return found.groups()
        return self.missing.add(f"{self.path}: no item {check_name} {item_name}")

    def notes(self, check_name):
        check = self.check(check_name)
        if check is None:
            return []
        notes = [str(note) for note in check.get("notes", []) if str(note).strip()]
        if not notes:
            self.missing.add(f"{self.path}: check \"{check_name}\" has no notes")
        return notes


def read_arrivals(report, mode, corner_name):
    """Each clock's register clock-pin arrivals in sign-off's timing session."""
    path = os.path.join(report.folder, "timing", mode, corner_name, "sta.tsv")
    arrivals = {}
    try:
        with open(path) as handle:
            for count, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] != "sink":
                    continue
                value = number(words[3]) if len(words) == 4 else None
                if value is None:
                    report.missing.add(f"{path}:{count}: sink line not parsed ({line.strip()!r})")
                    continue
                arrivals.setdefault(words[1], []).append(value)
    except OSError as error:
        report.missing.add(f"{path}: cannot read ({error.strerror})")
    return arrivals


# ---- flat timing sessions

class Flat:
    def __init__(self, folder, mode, role, corner_name, missing):
        self.path = os.path.join(folder, f"{mode}_{role}", "summary.txt")
        self.missing = missing
        self.values = {}
        self.clocks = {}
        self.insertion = {}
        try:
            with open(self.path) as handle:
                lines = handle.readlines()
        except OSError as error:
            missing.add(f"{self.path}: cannot read ({error.strerror})")
            return
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            where = f"{self.path}:{count}"
            if words[0] == "clock":
                numbers = [number(word) for word in words[2:]]
                if len(words) != 7 or None in numbers:
                    missing.add(f"{where}: clock line not parsed ({line.strip()!r})")
                    continue
                period, mean, registers, least, most = numbers
                self.clocks[words[1]] = {"period": period, "mean": mean, "registers": int(registers),
                                         "least": least, "most": most}
            elif words[0] == "insertion":
                numbers = [number(word) for word in words[3:]]
                if len(words) != 5 or None in numbers:
                    missing.add(f"{where}: insertion line not parsed ({line.strip()!r})")
                    continue
                self.insertion[(words[1], words[2])] = (numbers[0], int(numbers[1]))
            else:
                self.values[words[0]] = words[1:]
        if self.values.get("corner_name", [""])[0] != corner_name:
            missing.add(f"{self.path}: corner_name is not {corner_name}")
        if self.values.get("mode", [""])[0] != mode:
            missing.add(f"{self.path}: mode is not {mode}")

    def value(self, key):
        if not self.values and not self.clocks:
            return None
        words = self.values.get(key)
        value = number(words[0]) if words else None
        if value is None:
            return self.missing.add(f"{self.path}: no line \"{key} NUMBER\"")
        return value

    def clock(self, name):
        if not self.values and not self.clocks:
            return None
        if name not in self.clocks:
            return self.missing.add(f"{self.path}: no line \"clock {name} ...\"")
        return self.clocks[name]

    def level_mean(self, clock, level):
        if not self.values and not self.clocks:
            return None
        if (clock, level) not in self.insertion:
            return self.missing.add(f"{self.path}: no line \"insertion {clock} {level} ...\"")
        return self.insertion[(clock, level)][0]


def read_pending(path, missing):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    if len(words) < 2:
                        missing.add(f"{path}: row {words[0]} has no figure")
                        continue
                    rows.append((words[0], " ".join(words[1].split())))
    except OSError as error:
        missing.add(f"{path}: cannot read ({error.strerror})")
    return rows


# ---- reST

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\"))
    lines.append("")
    return lines


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def bullet(text):
    return textwrap.wrap(text, 100, initial_indent="- ", subsequent_indent="  ")


def ns(value):
    return f"{value:.3f}"


def drop(millivolts, supply):
    return f"{millivolts:.2f} mV ({100 * millivolts / 1e3 / supply:.3f}%)"


def level_name(level):
    return "partition" if level == PARTITION else "top"


def render(options, reports, flats, pending):
    top = reports[TOP]
    run, commit = options.run, options.commit
    version = top.field("version")
    verdicts = {level: reports[level].field("verdict") for level in (PARTITION, TOP)}
    lines = [
        f".. Generated by scripts/integration_figures.py from {options.signoff} (sign-off's reports and timing",
        f"   sessions of both levels), {options.flat} (flat timing) and {options.pending}.",
        f"   Run {run}, commit {commit}. Do not edit: make integration-figures RUN=NAME COMMIT=HASH",
        "   writes it again.",
        "",
        "Measured figures",
        "----------------",
        "",
    ]
    lines += paragraph(
        f"Every figure in this section comes from run {run} of commit {commit}: the sign-off command "
        f"(version {version}) on both levels, verdicts {verdicts[PARTITION]} ({PARTITION}) and "
        f"{verdicts[TOP]} ({TOP}), and the flat timing of the top with its four partitions. Figures "
        "marked as estimates rest on the partition's abstract timing model or on the typical corner "
        "alone, where the SRAMs' power comes from the kit's typical Liberty.")
    substitutions = {"figures_run": run, "figures_commit": commit}

    # ---- outline
    rows = []
    for level in (PARTITION, TOP):
        report = reports[level]
        width, height, area = (report.figure(f"die_{key}") for key in ("width_um", "height_um", "area_um2"))
        if None not in (width, height, area):
            rows.append([f"{level_name(level)} ``{level}``", f"{width:,.2f} x {height:,.2f}", f"{area / 1e6:.4f}"])
    lines += table(f"Outline (run {run})", ["Level", "Width x height (um)", "Area (mm2)"], rows)

    # ---- clock arrival per level
    rows = []
    for level in (PARTITION, TOP):
        report = reports[level]
        arrivals = {corner_name: read_arrivals(report, CLOCK_MODE, corner_name) for _, corner_name in CORNERS}
        for clock in LEVEL_CLOCKS[level]:
            for role, corner_name in CORNERS:
                mean = report.figure(f"clock_arrival_{clock}_{CLOCK_MODE}_{corner_name}_ns")
                offset = report.item("clocks", f"port_skew/{CLOCK_MODE}/{corner_name}/{clock}", rf"^({NUMBER}) ns")
                times = arrivals[corner_name].get(clock)
                if not times:
                    report.missing.add(f"{report.folder}/timing/{CLOCK_MODE}/{corner_name}/sta.tsv: no sink line of {clock}")
                    continue
                if mean is None or offset is None:
                    continue
                least, most = min(times), max(times)
                rows.append([level_name(level), f"``{clock}``", role, f"{len(times):,}", ns(mean), ns(least), ns(most),
                             ns(most - least), ns(float(offset[0]))])
                if level == TOP:
                    substitutions[f"top_{clock}_{role}"] = f"{mean:.2f} ns"
    lines += table(f"Clock arrival at each level's own registers, {CLOCK_MODE} mode, ns from the clock pin (run {run})",
                   ["Level", "Clock", "Corner", "Registers", "Mean", "Least", "Most", "Skew", "Port registers, farthest from the mean"],
                   rows)
    lines += paragraph("At the top the partitions count as blocks, so its registers are its own: the south strip's "
                       "port registers, the register port and the north strip. The port budgets count from the mean.")

    # ---- clock arrival flat
    rows = []
    means = []
    for role, corner_name in CORNERS:
        flat = flats[(CLOCK_MODE, role)]
        for clock in LEVEL_CLOCKS[TOP]:
            found = flat.clock(clock)
            if found:
                rows.append([f"``{clock}``", role, f"{found['registers']:,}", ns(found["mean"]), ns(found["least"]),
                             ns(found["most"]), ns(found["most"] - found["least"])])
        values = [flat.level_mean("clk_core", instance) for instance in INSTANCES + ("top",)]
        if None not in values:
            means.append([role] + [ns(value) for value in values])
    lines += table(f"Clock arrival across both levels (flat), {CLOCK_MODE} mode, ns from the clock pin (run {run})",
                   ["Clock", "Corner", "Registers", "Mean", "Least", "Most", "Skew"], rows)
    lines += table(f"Mean ``clk_core`` arrival by partition instance and at the top (flat), ns (run {run})",
                   ["Corner"] + [f"``{instance}``" for instance in INSTANCES] + ["top"], means)

    # ---- IR drop
    drops = {}
    for level in (PARTITION, TOP):
        for rail in RAILS:
            found = reports[level].item("ir", f"drop/{rail}", rf"({NUMBER}) mV")
            if found:
                drops[(level, rail)] = float(found[0])
    budget = options.ir_budget_pct / 100 * options.supply * 1e3
    rows = []
    left = {}
    for rail in RAILS:
        if (PARTITION, rail) not in drops or (TOP, rail) not in drops:
            continue
        own, above = drops[(PARTITION, rail)], drops[(TOP, rail)]
        added = own + above
        left[rail] = budget - added
        rows.append([rail, drop(own, options.supply), drop(above, options.supply), drop(added, options.supply), f"{budget:.1f} mV ({options.ir_budget_pct:g}%)",
                     f"{left[rail]:.1f} mV"])
        substitutions[f"block_ir_{rail.lower()}"] = f"{added:.1f} mV"
        substitutions[f"chip_ir_{rail.lower()}"] = f"{left[rail]:.1f} mV"
    lines += table(f"Static IR drop per rail, estimate, at {options.supply:g} V (run {run})",
                   ["Rail", "Partition", "Top", "Both levels added", "Budget", "Left for the chip's grid"], rows)
    lines += paragraph("Both levels added is the sum of each level's worst drop, which bounds the drop at any cell "
                       "of the block. The chip's grid may drop what is left, at the worst strap end.")
    for level in (PARTITION, TOP):
        for note in reports[level].notes("ir"):
            lines += bullet(f"Supply feed of the {level_name(level)}'s run: {note}.")
    lines.append("")

    # ---- power
    rows = []
    for level in (PARTITION, TOP):
        report = reports[level]
        total, macros, clock, leakage = (report.figure(f"{key}_mw") for key in ("power", "macro_power", "clock_power", "leakage_power"))
        corner = report.item("power", "total", r"corner (\S+)")
        if None in (total, macros, clock, leakage) or corner is None:
            continue
        rows.append([level_name(level), f"{total:.1f}", f"{macros:.1f}", f"{total - macros:.1f}", f"{clock:.1f}",
                     f"{leakage:.3f}", corner[0]])
        if level == TOP:
            substitutions["block_power"] = f"{total:.1f} mW"
            substitutions["block_current"] = f"{total / options.supply:.0f} mA"
    lines += table(f"Power on the workload, estimate, mW (run {run})",
                   ["Level", "Total", "In blocks and SRAMs", "Own cells", "Clock network", "Leakage", "Corner"], rows)
    for level in (PARTITION, TOP):
        for note in reports[level].notes("power"):
            lines += bullet(f"Power of the {level_name(level)}: {note}.")
    lines.append("")

    # ---- the own estimates on bench runs: the paced run beside the workload
    rows = []
    for level, name in ((PARTITION, "figures.txt"), (TOP, "top_figures.txt")):
        path = os.path.join(options.power, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            reports[PARTITION].missing.add(f"{path}: cannot read")
            continue
        for bench_run in ("paced", "workload"):
            total = re.search(rf"^{level} {bench_run}: total (\S+) mW", text, re.M)
            own = re.search(rf"^{level} {bench_run} own cells (\S+)", text, re.M)
            if not total or (level == TOP and not own):
                reports[PARTITION].missing.add(f"{path}: no {bench_run} total")
                continue
            rows.append([level_name(level), bench_run, total.group(1), own.group(1) if own else total.group(1)])
            substitutions[f"{level}_{bench_run}_power"] = f"{float(total.group(1)):.1f} mW"
    lines += table(f"Power on bench runs, own estimate from the routed netlists' activity, mW (run {run})",
                   ["Level", "Bench run", "Total", "Own cells"], rows)
    lines.append("")

    # ---- slack
    rows = []
    worst_flat_hold = None
    for mode in MODES:
        for role, corner_name in CORNERS:
            row = [mode, role]
            for level in (PARTITION, TOP):
                for side in ("setup", "hold"):
                    value = reports[level].figure(f"{side}_slack_{mode}_{corner_name}_ns")
                    row.append(ns(value) if value is not None else "")
            flat = flats[(mode, role)]
            for side in ("setup", "hold"):
                value = flat.value(f"{side}_wns_ns")
                row.append(ns(value) if value is not None else "")
                if side == "hold" and value is not None:
                    worst_flat_hold = value if worst_flat_hold is None else min(worst_flat_hold, value)
            rows.append(row)
    lines += table(f"Worst slack per mode and corner, ns (run {run})",
                   ["Mode", "Corner", "Partition setup", "Partition hold", "Top setup (estimate)", "Top hold (estimate)",
                    "Flat setup", "Flat hold"], rows)
    lines += paragraph("The top's own sign-off times each partition by its abstract timing model, so its columns "
                       "are estimates. The flat columns time the top's netlist with the four partition netlists and "
                       "both levels' extracted parasitics.")
    if worst_flat_hold is not None:
        substitutions["flat_hold_worst"] = f"{worst_flat_hold * 1e3:+.1f} ps"

    # ---- open items
    rows = [[f"``{key}``", text] for key, text in pending] or [["none", ""]]
    lines += table("Open items of the sign-off configuration at generation", ["Item", "Figure and cause"], rows, [30, 70])

    # ---- substitutions for the notes' text
    lines += [f".. |{name}| replace:: {text}" for name, text in sorted(substitutions.items())]
    lines.append("")
    return lines


def generate(options):
    missing = Missing()
    reports = {level: Report(options.signoff, level, missing) for level in (PARTITION, TOP)}
    flats = {(mode, role): Flat(options.flat, mode, role, corner_name, missing)
             for mode in MODES for role, corner_name in CORNERS}
    pending = read_pending(options.pending, missing)
    lines = render(options, reports, flats, pending)
    return lines, missing.items


# ---- faulty copies of the inputs

def drop_figure(report):
    del report["figures"]["clock_arrival_clk_core_func_slow_1p08V_125C_ns"]


def drop_item(report):
    items = report["checks"]["ir"]["items"]
    items[:] = [item for item in items if item.get("name") != "drop/VSS"]


def cut_clock_line(text):
    return re.sub(r"^(clock clk_core \S+ \S+ \S+).*$", r"\1", text, count=1, flags=re.M)


# case: (what is wrong, level and change of its report, flat session and change
# of its summary, text that the failure must name)
FAULTS = (
    ("a figure dropped from the top's report", (TOP, drop_figure), None,
     "no figure \"clock_arrival_clk_core_func_slow_1p08V_125C_ns\""),
    ("the top's VSS drop item dropped", (TOP, drop_item), None, "no item ir drop/VSS"),
    ("the partition's report removed", (PARTITION, None), None, f"{PARTITION}/report.json: cannot read"),
    ("a clock line cut short in the fast functional summary", None, ("func_fast", cut_clock_line),
     "clock line not parsed"),
)


def faulty_copy(options, folder, report_change, flat_change):
    signoff = os.path.join(folder, "signoff")
    flat = os.path.join(folder, "flat")
    for level in (PARTITION, TOP):
        os.makedirs(os.path.join(signoff, level))
        os.symlink(os.path.abspath(os.path.join(options.signoff, level, "timing")), os.path.join(signoff, level, "timing"))
        if report_change and report_change[0] == level and report_change[1] is None:
            continue
        with open(os.path.join(options.signoff, level, "report.json")) as handle:
            report = json.load(handle)
        if report_change and report_change[0] == level:
            report_change[1](report)
        with open(os.path.join(signoff, level, "report.json"), "w") as handle:
            json.dump(report, handle)
    for mode in MODES:
        for role, _ in CORNERS:
            session = f"{mode}_{role}"
            os.makedirs(os.path.join(flat, session))
            with open(os.path.join(options.flat, session, "summary.txt")) as handle:
                text = handle.read()
            if flat_change and flat_change[0] == session:
                text = flat_change[1](text)
            with open(os.path.join(flat, session, "summary.txt"), "w") as handle:
                handle.write(text)
    return argparse.Namespace(**{**vars(options), "signoff": signoff, "flat": flat})


def faults(options):
    if os.path.exists(options.faults):
        shutil.rmtree(options.faults)
    missed = 0
    for index, (what, report_change, flat_change, expected) in enumerate(FAULTS):
        copy = faulty_copy(options, os.path.join(options.faults, f"case{index}"), report_change, flat_change)
        _, missing = generate(copy)
        named = [text for text in missing if expected in text]
        if named:
            print(f"FAILS  {what}: {named[0]}")
        else:
            missed += 1
            print(f"MISSED {what}: {'no failure' if not missing else 'failed for another reason: ' + missing[0]}")
    _, missing = generate(options)
    if missing:
        missed += 1
        print(f"MISSED the inputs themselves fail: {missing[0]}")
    else:
        print("PASSES the inputs themselves")
    cases = len(FAULTS) + 1
    print(f"integration figures: {cases - missed} of {cases} cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder, one LEVEL folder each")
    parser.add_argument("--flat", default="build/checks/flat", help="the flat timing sessions, one MODE_CORNER folder each")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--run", required=True, help="the run's name in the table of runs")
    parser.add_argument("--commit", required=True, help="the commit whose layouts were signed off")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    parser.add_argument("--power", default="build/power", help="the own power estimates on bench runs (make paced-power, top-paced-power)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of sign-off's power and IR corner, V")
    parser.add_argument("--ir-budget-pct", type=float, default=3.0, help="static drop allowed over both levels and the chip")
    parser.add_argument("--faults", help="make faulty copies of the inputs here; each must fail for its own fault")
    options = parser.parse_args()
    if not re.fullmatch(r"R\d{3,}", options.run):
        parser.error(f"--run {options.run!r} is not a run name such as R005")
    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        parser.error(f"--commit {options.commit!r} is not a commit hash")
    if options.faults:
        return faults(options)

    lines, missing = generate(options)
    if missing:
        for text in missing:
            print(f"integration figures: missing {text}", file=sys.stderr)
        print(f"integration figures: {len(missing)} inputs missing or not parsed; {options.out} not written",
              file=sys.stderr)
        return 1

    temporary = options.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, options.out)
    print(f"integration figures: {options.out} from run {options.run}, commit {options.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
