#!/usr/bin/env python3
"""Slack of the flat timing sessions, a line per mode, corner and side."""

import argparse
import os
import sys

from verdicts import Verdicts


def read_summary(path):
    figures = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "clock":
                clocks[words[1]] = words[2:]
            else:
                figures[words[0]] = " ".join(words[1:])
    return figures, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the flat sessions' folder, one MODE_CORNER folder each")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--setup-floor", type=float, default=0.0, help="least setup WNS that passes, ns")
    parser.add_argument("--hold-floor", type=float, default=0.0, help="least hold WNS that passes, ns")
    options = parser.parse_args()

    verdicts = Verdicts(options.pending)
    rows = []
    for mode in options.modes.split():
        for corner in options.corners.split():
            key = f"flat-{mode}-{corner}"
            path = os.path.join(options.folder, f"{mode}_{corner}", "summary.txt")
            if not verdicts.missing(key, [path]):
                continue
            try:
                figures, _ = read_summary(path)
                slack = {side: (float(figures[f"{side}_wns_ns"]), float(figures[f"{side}_tns_ns"])) for side in ("setup", "hold")}
                unannotated = int(figures["unannotated_drivers"])
            except (OSError, KeyError, ValueError) as error:
                verdicts.fail(key, f"cannot read {path} ({error})")
                continue
            for side, (wns, tns) in slack.items():
                floor = options.setup_floor if side == "setup" else options.hold_floor
                verdicts.check(f"{key}-{side}", wns >= floor, f"WNS {wns:.3f} ns, TNS {tns:.3f} ns", f"at least {floor:+.3f} ns")
            rows.append((mode, corner, slack, unannotated, figures.get("partition_spef", "")))

    if rows:
        print()
        print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'hold TNS':>10s} {'unannotated':>11s}")
        for mode, corner, slack, unannotated, _ in rows:
            print(f"{mode:6s} {corner:6s} {slack['setup'][0]:10.3f} {slack['setup'][1]:11.3f} "
                  f"{slack['hold'][0]:9.3f} {slack['hold'][1]:10.3f} {unannotated:11d}")
        print(f"parasitics: {rows[0][4]} and the top's, by corner")
    return verdicts.summary()


if __name__ == "__main__":
    sys.exit(main())
