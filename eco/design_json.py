#!/usr/bin/env python3
"""The design file of an ECO level: the release's, with the sources, the
bench, its cases and the model taken from the patched copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--design', required=True, help="the release's design file")
    parser.add_argument('--src', required=True, help='folder of the patched copy')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    source = args.src.rstrip('/') + '/'
    design['files'] = [source + path for path in design['files']]
    bench = design['bench']
    bench['files'] = [source + path for path in bench['files']]
    bench['data'] = [source + path for path in bench['data']]
    # the bench reads its cases from CASES_DIR (tb/stream_store.sv)
    defines = [d for d in bench.get('defines', []) if not d.startswith('CASES_DIR=')]
    bench['defines'] = defines + ['CASES_DIR="%stests/cases/"' % source]
    design['model'] = source + design['model']
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    main()
