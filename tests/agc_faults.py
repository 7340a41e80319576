#!/usr/bin/env python3
"""Writes a faulty copy of the AGC unit for the channel bench's agc_write run.

The faults are those of the tip sum's datapath (design review, DR-50): the tip
zero-extended in the gain error, the tip declared unsigned, a sum that wraps
at 17 bits with bit 17 held at 0, and a lower limit of -2,047. Each edit must
match exactly once in the unit, or the script fails, so that a fault that no
longer applies is never run as the unchanged unit.
"""

import argparse
import sys

FAULTS = {
    'tip_zero_extended': [
        ("- 14'(tip));", "- 14'({1'b0, tip[12:0]}));"),
    ],
    'tip_unsigned': [
        ('logic signed [12:0] tip;', 'logic        [12:0] tip;'),
    ],
    'sum_wraps_17': [
        ("tip_sum <= tip_sum + 18'(tip_value);", "tip_sum <= {1'b0, 17'(tip_sum + 18'(tip_value))};"),
    ],
    'lower_limit_2047': [
        ("(clamp_difference < -17'sd2048) ? -13'sd2048", "(clamp_difference < -17'sd2047) ? -13'sd2047"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--fault', required=True, choices=sorted(FAULTS))
    parser.add_argument('--rtl', required=True, help='the AGC unit')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    text = open(args.rtl).read()
    for old, new in FAULTS[args.fault]:
        count = text.count(old)
        if count != 1:
            sys.exit('FAIL fault %s: %r matches %d times in %s, not once' % (args.fault, old, count, args.rtl))
        text = text.replace(old, new)
    with open(args.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
