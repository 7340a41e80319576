#!/usr/bin/env python3
"""Fail on a flow stage's miss that signoff/pending does not list.

Usage: check_figures.py LEVEL STAGE [PENDING]

Reads build/LEVEL/STAGE.figures (written by the flow) and fails when setup
slack is negative, unless the pending list has the row LEVEL-STAGE-wns.
"""

import sys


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
        figures = dict(zip(words[0::2], words[1::2]))
        wns = float(figures["wns_ns"])
        tns = float(figures["tns_ns"])
        keys = pending_keys(pending)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {level} {stage}: figures cannot be read ({error})")
        return 1

    key = f"{level}-{stage}-wns"
    if wns >= 0:
        print(f"PASS  {level} {stage}: WNS {wns:.3f} ns, TNS {tns:.3f} ns")
        if key in keys:
            print(f"FAIL  {level} {stage}: pending row {key} lists nothing that fails")
            return 1
        return 0
    if key in keys:
        print(f"OPEN  {level} {stage}: WNS {wns:.3f} ns, TNS {tns:.3f} ns (listed as {key})")
        return 0
    print(f"FAIL  {level} {stage}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, not listed in {pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
