#!/usr/bin/env python3
"""Fail on a flow stage's miss that tb/pending does not list.

Usage: check_figures.py LEVEL STAGE [PENDING] [--setup-floor NS]

Reads build/LEVEL/STAGE.figures (written by the flow). Setup slack must be
present; hold slack, router violations and antenna violations are judged
where the stage reports them. A miss passes only if the pending list has
its row (LEVEL-STAGE-wns, -hold, -drc or -antenna), and a row with nothing
to list fails. --setup-floor sets the setup WNS that still passes (0 by
default); placement is held to 5% of the period below zero (the Makefile derives it from the period), since the clock
tree and routing repair follow it.
"""

import sys

# figure, pending suffix, required, test for a miss, unit
CHECKS = [
    ("wns_ns", "wns", True, lambda v: v < SETUP_FLOOR, "ns setup WNS"),
    ("hold_wns_ns", "hold", False, lambda v: v < 0, "ns hold WNS"),
    ("drc_violations", "drc", False, lambda v: v > 0, "router violations"),
    ("antenna_violations", "antenna", False, lambda v: v > 0, "antenna violations"),
]


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


SETUP_FLOOR = 0.0


def main():
    global SETUP_FLOOR
    args = sys.argv[1:]
    if "--setup-floor" in args:
        where = args.index("--setup-floor")
        try:
            SETUP_FLOOR = float(args[where + 1])
        except (IndexError, ValueError):
            print(__doc__)
            return 2
        del args[where:where + 2]
    if len(args) not in (2, 3):
        print(__doc__)
        return 2
    level, stage = args[0], args[1]
    pending = args[2] if len(args) == 3 else "tb/pending"
    figures_path = f"build/{level}/{stage}.figures"
    try:
        words = open(figures_path).read().split()
        if len(words) % 2:
            raise ValueError("odd number of words")
        figures = dict(zip(words[0::2], words[1::2]))
        keys = pending_keys(pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  {level} {stage}: figures cannot be read ({error})")
        return 1

    failed = 0
    for name, suffix, required, is_miss, unit in CHECKS:
        key = f"{level}-{stage}-{suffix}"
        if name not in figures:
            if required:
                print(f"FAIL  {level} {stage}: no {name} in {figures_path}")
                failed = 1
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"FAIL  {level} {stage}: {name} is not a number ({figures[name]})")
            failed = 1
            continue
        text = f"{value:g} {unit}"
        if not is_miss(value):
            print(f"PASS  {level} {stage}: {text}")
            if key in keys:
                print(f"FAIL  {level} {stage}: pending row {key} lists nothing that fails")
                failed = 1
        elif key in keys:
            print(f"OPEN  {level} {stage}: {text} (listed as {key})")
        else:
            print(f"FAIL  {level} {stage}: {text}, not listed in {pending}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
