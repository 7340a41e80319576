#!/usr/bin/env python3
"""Each own layout check on a clean copy of its input, then on one with a fault."""

import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


def option(args, name):
    return args[args.index(name) + 1]


def replaced(args, name, value):
    out = list(args)
    out[out.index(name) + 1] = value
    return out


def option_list(args, name):
    start = args.index(name) + 1
    end = start
    while end < len(args) and not args[end].startswith("--"):
        end += 1
    return args[start:end]


def replace_list(args, name, values):
    start = args.index(name) + 1
    return args[:start] + values + args[start + len(option_list(args, name)):]


def verdict(output, key):
    """The verdict on the first line whose name holds the key."""
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL", "OPEN") and key in words[1]:
            return words[0], line
    return None, ""


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


class Copies:
    """Copies of the checks' inputs, each one clean or with a fault."""

    def __init__(self, folder, options):
        self.folder = folder
        self.options = options
        self.mode = options.modes.split()[0]
        self.corner = options.corners.split()[0]
        self.session = f"{self.mode}_{self.corner}"

    def path(self, name):
        return os.path.join(self.folder, name)

    # ---- partition cells wider by a quarter: utilization
    def wider_cells(self, args):
        lefs = option_list(args, "--lef")
        cells = next(path for path in lefs if path.endswith("sg13g2_stdcell.lef"))
        text = open(cells).read()
        start = text.index("\nMACRO ")
        text = text[:start] + re.sub(r"SIZE\s+([\d.]+)\s+BY", lambda m: f"SIZE {float(m.group(1)) * 1.25:.2f} BY", text[start:])
        open(self.path("cells_wider.lef"), "w").write(text)
        return replace_list(args, "--lef", [self.path("cells_wider.lef") if path == cells else path for path in lefs])

    # ---- the second partition from the west 0.6 um closer: channels
    def closer_partition(self, args):
        text = open(option(args, "--top-def")).read()
        places = re.findall(r"^\s*- (\S+) atvd_channel \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
        name, status, x, y = sorted(places, key=lambda p: int(p[2]))[1]
        text = text.replace(f"- {name} atvd_channel + {status} ( {x} {y} )",
                            f"- {name} atvd_channel + {status} ( {int(x) - 600} {y} )")
        open(self.path("channel_narrow.def"), "w").write(text)
        return replaced(args, "--top-def", self.path("channel_narrow.def"))

    # ---- a TopMetal2 line as wide as a strap, 4 um beside it: TM2.bR
    def tm2_neighbour(self, args):
        text = open(option(args, "--top-def")).read()
        match = re.search(r"^(\s*NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) \S+ \))", text, re.M)
        line, width, x0, y, x1 = match.group(1), int(match.group(2)), match.group(3), int(match.group(4)), match.group(5)
        y_new = y + width + 4000
        text = text.replace(line, f"{line}\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {x0} {y_new} ) ( {x1} {y_new} )", 1)
        open(self.path("tm2_neighbour.def"), "w").write(text)
        return replaced(args, "--top-def", self.path("tm2_neighbour.def"))

    # ---- a thousand times the current in the partition's grid: current density
    def strong_current(self, args):
        folder = self.path("ir_current")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(option(args, "--partition-ir"), folder)
        path = os.path.join(folder, "VDD.current.csv")
        lines = open(path).read().splitlines()
        out = [lines[0]] + [",".join(f.split(",")[:6] + [f"{float(f.split(',')[6]) * 1000:.4e}"]) for f in lines[1:]]
        open(path, "w").write("\n".join(out) + "\n")
        return replaced(args, "--partition-ir", folder)

    # ---- both levels' voltages at the supply, the partitions drawing current:
    # a clean drop of zero, then 40 mV at one partition cell
    def voltages(self, args, drop, name=None):
        original = args
        args = list(args)
        for flag, level in (("--partition-ir", "partition"), ("--top-ir", "top")):
            folder = os.path.join(self.path(name or f"ir_{'drop' if drop else 'flat'}"), level, "ir")
            os.makedirs(folder, exist_ok=True)
            for net, supply in (("VDD", self.options.supply), ("VSS", 0.0)):
                source = os.path.join(option(args, flag), f"{net}.voltage.csv")
                rows = list(csv.reader(open(source)))
                for row in rows[1:]:
                    row[-1] = f"{supply:.6f}"
                if drop and level == "partition" and net == "VDD":
                    rows[1][-1] = f"{supply - 0.040:.6f}"
                csv.writer(open(os.path.join(folder, f"{net}.voltage.csv"), "w", newline="")).writerows(rows)
                shutil.copy(os.path.join(option(args, flag), f"{net}.current.csv"), folder)
            report = os.path.join(os.path.dirname(os.path.normpath(option(args, flag))), "report.json")
            if os.path.exists(report):
                shutil.copy(report, os.path.dirname(folder))
            args = replaced(args, flag, folder)
        power = os.path.join(os.path.dirname(option(args, "--top-ir")), "power")
        os.makedirs(power, exist_ok=True)
        shutil.copy(os.path.join(os.path.dirname(os.path.normpath(option(original, "--top-ir"))), "power", "instances.tsv"), power)
        return args

    # ---- the top's grid carrying only its own cells' current: every
    # segment's current scaled down to that share
    def idle_partitions(self, args):
        args = self.voltages(args, False, "ir_idle")
        folder = option(args, "--top-ir")
        tsv = os.path.join(os.path.dirname(os.path.normpath(folder)), "power", "instances.tsv")
        top_w = sum(float(row["total_w"]) for row in csv.DictReader(open(tsv), delimiter="\t"))
        report = os.path.join(os.path.dirname(os.path.normpath(option(args, "--partition-ir"))), "report.json")
        partition_w = json.load(open(report))["figures"]["power_mw"] / 1e3
        share = top_w / (top_w + 4 * partition_w)
        for net in ("VDD", "VSS"):
            path = os.path.join(folder, f"{net}.current.csv")
            lines = open(path).read().splitlines()
            out = [lines[0]] + [",".join(f.split(",")[:6] + [f"{float(f.split(',')[6]) * share:.4e}"]) for f in lines[1:]]
            open(path, "w").write("\n".join(out) + "\n")
        return args

    # ---- flat sessions: every port register at the mean, then one LATE ns late
    def registers(self, args, late):
        flat = self.path(f"flat_late_{late:g}" if late else "flat_even")
        target = os.path.join(flat, self.session)
        shutil.rmtree(flat, ignore_errors=True)
        shutil.copytree(os.path.join(option(args, "--flat"), self.session), target)
        summary = open(os.path.join(target, "summary.txt")).read()
        means = {m.group(1): float(m.group(2)) for m in re.finditer(r"^clock (\S+) \S+ (\S+)", summary, re.M)}
        path = os.path.join(target, "port_registers.tsv")
        rows = list(csv.reader(open(path), delimiter="\t"))
        for row in rows[1:]:
            row[3] = f"{means[row[1]]:.4f}"
        if late:
            rows[1][3] = f"{means[rows[1][1]] + late:.4f}"
        csv.writer(open(path, "w", newline=""), delimiter="\t").writerows(rows)
        args = replaced(replaced(replaced(args, "--flat", flat), "--modes", self.mode), "--corners", self.corner)
        return args

    # ---- a clock slew limit in an SDC, 10 ns and then 1 ps
    def slew_limit(self, args, limit):
        path = self.path(f"clock_slew_{limit}.sdc")
        open(path, "w").write(f"set_max_transition -clock_path {limit} [all_clocks]\n")
        return replaced(replaced(args, "--modes", self.mode), "--corners", self.corner) + ["--sdc", path]

    # ---- a flat session's setup slack, positive and then negative
    def slack(self, negative):
        flat = self.path(f"flat_slack_{'negative' if negative else 'positive'}")
        target = os.path.join(flat, self.session)
        shutil.rmtree(flat, ignore_errors=True)
        shutil.copytree(os.path.join(self.options.flat, self.session), target)
        path = os.path.join(target, "summary.txt")
        text = open(path).read()
        for side in ("setup", "hold"):
            value = {"setup": "0.1000" if negative else "0.3000", "hold": "0.1000"}[side]
            text = re.sub(rf"^{side}_wns_ns \S+", f"{side}_wns_ns {value}", text, flags=re.M)
            text = re.sub(rf"^{side}_tns_ns \S+", f"{side}_tns_ns 0.0000", text, flags=re.M)
        open(path, "w").write(text)
        return ["--folder", flat, "--modes", self.mode, "--corners", self.corner, "--pending", self.options.pending] \
            + shlex.split(self.options.flat_floors)

    # ---- the first of the tree builder's buffers at the lowest drive: clock paths
    def weak_clock_buffer(self, args):
        text = open(option(args, "--netlist")).read()
        match = re.search(r"^(\s*)sg13g2_buf_\d+ (clkbuf_\S+ \()", text, re.M)
        text = text[:match.start()] + f"{match.group(1)}sg13g2_buf_1 {match.group(2)}" + text[match.end():]
        open(self.path("clock_buffer_weak.v"), "w").write(text)
        return replaced(args, "--netlist", self.path("clock_buffer_weak.v"))

    # ---- extraction equal to the estimate, then 30% heavier: correlation of R and C
    def extraction(self, args, heavier):
        level = option(args, "--levels").split()[0]
        estimate = option(args, "--estimate").format(level=level)
        text = open(estimate).read()
        if heavier:
            text = re.sub(r"^\*C_UNIT (\S+) PF", lambda m: f"*C_UNIT {float(m.group(1)) * 1.3:g} PF", text, count=1, flags=re.M)
        path = self.path(f"{level}.{'heavier' if heavier else 'same'}.spef")
        open(path, "w").write(text)
        return replaced(replaced(args, "--extracted", path), "--levels", level)

    # ---- routed WNS equal to the post-CTS one, then 300 ps below
    def routed_slack(self, args, lower):
        level = option(args, "--levels").split()[0]
        before = open(option(args, "--before").format(level=level)).read().split()
        wns = float(dict(zip(before[0::2], before[1::2]))["wns_ns"]) - (0.300 if lower else 0.0)
        path = self.path(f"{level}.{'lower' if lower else 'same'}.figures")
        open(path, "w").write(f"wns_ns {wns:.3f} tns_ns 0.000\n")
        return replaced(replaced(args, "--after", path), "--levels", level)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="for the copies")
    parser.add_argument("--python", default="python3")
    parser.add_argument("--targets-args", required=True)
    parser.add_argument("--correlation-args", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--pnr", required=True, help="the layout tool's command")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--flat-floors", default="", help="flat_timing.py's floor options")
    parser.add_argument("--clock-args", required=True, help="clock_paths.py's options for one level")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)
    copies = Copies(options.folder, options)

    targets = [options.python, "scripts/layout_targets.py"]
    correlation = [options.python, "scripts/correlation.py"]
    flat = [options.python, "scripts/flat_timing.py"]
    clock = [options.python, "scripts/clock_paths.py"]
    target_args = shlex.split(options.targets_args)
    correlation_args = shlex.split(options.correlation_args) + ["--table", copies.path("correlation.rst")]
    clock_args = shlex.split(options.clock_args)

    def only(name):
        return target_args + ["--only", name]

    # name, key, command, clean arguments, faulty arguments
    cases = [
        ("cells a quarter wider", "-utilization", targets, lambda: only("utilization"),
         lambda: copies.wider_cells(only("utilization"))),
        ("a partition 0.6 um closer", "-channels", targets, lambda: only("channels"),
         lambda: copies.closer_partition(only("channels"))),
        ("a register 1 ns late", "flat-port-skew", targets, lambda: copies.registers(only("port-skew"), 0),
         lambda: copies.registers(only("port-skew"), 1.0)),
        ("a register 0.45 ns late", "flat-port-skew-aim", targets, lambda: copies.registers(only("port-skew"), 0),
         lambda: copies.registers(only("port-skew"), 0.45)),
        ("a 1 ps clock slew limit", "flat-clock-slew", targets, lambda: copies.slew_limit(only("clock-slew"), 10),
         lambda: copies.slew_limit(only("clock-slew"), 0.001)),
        ("a TopMetal2 line 4 um beside a strap", "-tm2-spacing", targets, lambda: only("tm2-spacing"),
         lambda: copies.tm2_neighbour(only("tm2-spacing"))),
        ("a thousand times the current", "atvd_channel-current-density", targets, lambda: only("current-density"),
         lambda: copies.strong_current(only("current-density"))),
        ("40 mV more drop in the partition", "hierarchy-ir-drop-VDD", targets, lambda: copies.voltages(only("ir-drop"), False),
         lambda: copies.voltages(only("ir-drop"), True)),
        ("partitions drawing no current at the top", "hierarchy-ir-current-VDD", targets,
         lambda: copies.voltages(only("ir-drop"), False), lambda: copies.idle_partitions(only("ir-drop"))),
        ("a missing top DEF", "top-layout", targets, lambda: only("tm2-spacing"),
         lambda: replaced(only("tm2-spacing"), "--top-def", copies.path("absent.def"))),
        ("a setup slack of +0.1 ns", "flat-", flat, lambda: copies.slack(False), lambda: copies.slack(True)),
        ("extraction 30% heavier", "correlation-rc", correlation, lambda: copies.extraction(correlation_args, False),
         lambda: copies.extraction(correlation_args, True)),
        ("routed WNS 300 ps below", "correlation-wns", correlation, lambda: copies.routed_slack(correlation_args, False),
         lambda: copies.routed_slack(correlation_args, True)),
        ("a clock-tree buffer of the lowest drive", "clock-buffers", clock, lambda: clock_args,
         lambda: copies.weak_clock_buffer(clock_args)),
    ]
    missed = 0
    for name, key, command, clean, faulty in cases:
        try:
            clean_args, faulty_args = clean(), faulty()
        except (OSError, ValueError, IndexError, KeyError, StopIteration, AttributeError) as error:
            print(f"MISSED {name}: the copies cannot be made ({error})")
            missed += 1
            continue
        _, clean_out = run(command + clean_args)
        code, out = run(command + faulty_args)
        before, _ = verdict(clean_out, key)
        after, line = verdict(out, key)
        if name == "a missing top DEF":
            before = "PASS" if verdict(clean_out, "tm2-spacing")[0] == "PASS" else before
        if before == "PASS" and after == "FAIL" and code != 0:
            print(f"caught {name}: {line.strip()[:170]}")
        else:
            print(f"MISSED {name}: clean {before}, with the fault {after} (exit {code})")
            missed += 1

    # a flat session without the top's extraction stops and names it
    env = dict(os.environ, CORNER=copies.corner, MODE=copies.mode, TOP_NETLIST=options.top_netlist,
               PARTITION_NETLIST=options.partition_netlist, PARTITION_SPEF=options.partition_spef,
               TOP_SPEF=copies.path("absent.spef"), OUT=copies.path("flat_absent"))
    code, out = run(shlex.split(options.pnr) + ["scripts/flat_timing.tcl"], env)
    lines = [line.strip() for line in out.splitlines() if "missing" in line]
    if code != 0 and lines:
        print(f"caught a missing parasitics file: {lines[0][:170]}")
    else:
        print(f"MISSED a missing parasitics file: exit {code}")
        missed += 1
    total = len(cases) + 1
    print(f"{total - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
