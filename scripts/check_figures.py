#!/usr/bin/env python3
"""Fail on a flow stage's miss that signoff/pending does not list.

Usage: check_figures.py LEVEL STAGE [PENDING]

Reads build/LEVEL/STAGE.figures (written by the flow). Setup slack must be
present; hold slack, router violations and antenna violations are judged
where the stage reports them. A miss passes only if the pending list has
its row (LEVEL-STAGE-wns, -hold, -drc or -antenna), and a row with nothing
to list fails.
"""

import sys

# figure, pending suffix, required, test for a miss, unit
CHECKS = [
    ("wns_ns", "wns", True, lambda v: v < 0, "ns setup WNS"),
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


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    level, stage = sys.argv[1], sys.argv[2]
    pending = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"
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
