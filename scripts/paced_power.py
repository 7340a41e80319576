#!/usr/bin/env python3
"""Activity of a gate-level run by cell pin, and the power figures of its report."""

import argparse
import json
import pathlib
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)')
SAIF_NET = re.compile(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG (\d+)\))?\)$')
SAIF_HEADER = re.compile(r'^\((TIMESCALE|DURATION|DIVIDER)\s+(.*?)\s*\)$')
ANNOTATION = re.compile(r'^(\w[\w ]*?)\s+(\d+)$')


class CheckError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f'{path}: missing or empty')
    return path.read_text()


def plain(name):
    """Net or instance name as the netlist means it, without Verilog escapes."""
    return name[1:] if name.startswith('\\') else name


def saif_name(name):
    # Only brackets are escaped: the power reader finds no instance whose
    # name has an escaped '.' or '$'.
    return re.sub(r'([\[\]])', r'\\\1', name)


def unsaif(name):
    return re.sub(r'\\(.)', r'\1', name)


def netlist_pins(path, module):
    """Instance -> list of (pin, net) of every cell of the module, bus bits expanded."""
    text = read(path)
    start = re.search(r'(?m)^module\s+' + re.escape(module) + r'\b', text)
    if not start:
        raise CheckError(f'{path}: no module {module}')
    end = text.find('\nendmodule', start.end())
    if end < 0:
        raise CheckError(f'{path}: module {module} is not closed (truncated?)')
    body = text[start.end():end]
    statements = body.split(';')
    cells = {}
    for statement in statements:
        line = ' '.join(statement.split())
        if not line or line.split()[0] in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1'):
            continue
        if line.startswith('assign'):
            raise CheckError(f'{path}: assign statements are not read: {line[:80]}')
        match = INSTANCE.match(line)
        if not match or not line.endswith(')'):
            if line.startswith('(') or ',' in line.split('(')[0]:
                continue
            raise CheckError(f'{path}: unparsed statement: {line[:100]}')
        name = plain(match.group(2))
        pins = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins.append((f'{pin}[{len(bits) - 1 - index}]', plain(bit)))
            elif net:
                pins.append((pin, plain(net)))
        cells[name] = pins
    if not cells:
        raise CheckError(f'{path}: module {module} has no cells')
    return cells


def read_saif_nets(path, scope):
    """Header values and net -> (T0, T1, TX, TC) at the scope, which must be the file's only instance path."""
    header = {}
    nets = {}
    path_now = []
    in_net = False
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        match = SAIF_HEADER.match(line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        if line.startswith('(INSTANCE '):
            path_now.append(line.split()[1])
            continue
        if line == '(NET':
            in_net = True
            continue
        if line == ')':
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
            continue
        if in_net:
            match = SAIF_NET.match(line)
            if not match:
                raise CheckError(f'{path}:{number}: unparsed net line: {line[:100]}')
            if '/'.join(path_now) == scope:
                nets[unsaif(match.group(1))] = tuple(int(value or 0) for value in match.group(2, 3, 4, 5))
    for key in ('TIMESCALE', 'DURATION'):
        if key not in header:
            raise CheckError(f'{path}: no {key}')
    if not nets:
        raise CheckError(f'{path}: no nets under {scope}')
    return header, nets


def pins(args):
    """Writes the run's activity again with every cell pin under its instance, as read_saif wants it."""
    header, nets = read_saif_nets(args.saif, args.scope)
    cells = netlist_pins(args.netlist, args.module)
    missing = set()
    count = 0
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.module}")',
             '(DIVIDER / )', f'(TIMESCALE {header["TIMESCALE"]})', f'(DURATION {header["DURATION"]})']
    for part in args.scope.split('/'):
        lines.append(f'(INSTANCE {saif_name(part)}')
    lines.append('(NET')
    for net, values in sorted(nets.items()):
        lines.append(f'({saif_name(net)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))')
    lines.append(')')
    for name, connections in sorted(cells.items()):
        known = [(pin, net) for pin, net in connections if net in nets]
        missing.update(net for pin, net in connections if net not in nets and not re.match(r"^\d+'[bh]", net))
        if not known:
            continue
        lines.append(f'(INSTANCE {saif_name(name)}')
        lines.append('(NET')
        for pin, net in known:
            values = nets[net]
            lines.append(f'({saif_name(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))')
            count += 1
        lines.append(')')
        lines.append(')')
    lines.extend([')'] * len(args.scope.split('/')))
    lines.append(')')
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'{args.out}: {count} cell pins of {len(cells)} cells from {len(nets)} nets'
          f', {len(missing)} connected nets not in the run')
    if missing:
        raise CheckError(f'nets of the netlist missing from the run, first {sorted(missing)[0]}')


def summary(args):
    """Checks a report's annotation and prints its totals in mW."""
    text = read(args.activity)
    counts = {}
    for line in text.splitlines():
        match = ANNOTATION.match(line.strip())
        if match:
            counts[match.group(1).strip().lower()] = int(match.group(2))
    if 'saif' not in counts or 'unannotated' not in counts:
        raise CheckError(f'{args.activity}: no saif and unannotated counts')
    if 'open outputs' not in counts:
        raise CheckError(f'{args.activity}: no count of open outputs')
    try:
        report = json.loads(read(args.json))
    except json.JSONDecodeError as error:
        raise CheckError(f'{args.json}: {error}')
    total = find_total(report)
    if total is None:
        raise CheckError(f'{args.json}: no total row')
    internal, switching, leakage, power = total
    if power <= 0:
        raise CheckError(f'{args.json}: total power {power}')
    match = re.search(r'^Found (\d+) unannotated drivers', read(args.parasitics), re.MULTILINE)
    if not match:
        raise CheckError(f'{args.parasitics}: no count of drivers without parasitics')
    bare = int(match.group(1))
    annotated = counts['saif']
    open_outputs = counts['open outputs']
    left = counts['unannotated'] - open_outputs
    if left < 0:
        raise CheckError(f'{args.activity}: more open outputs ({open_outputs}) than pins without activity')
    limit = args.max_unannotated
    line = (f'{args.name}: total {power * 1e3:.3f} mW (internal {internal * 1e3:.3f}, switching {switching * 1e3:.3f},'
            f' leakage {leakage * 1e3:.4f}); pins from the run {annotated}, without activity {left}'
            f' and {open_outputs} open outputs'
            f'; drivers without parasitics {bare}')
    print(line)
    if args.out:
        pathlib.Path(args.out).write_text(line + '\n')
    if left > limit:
        raise CheckError(f'{left} pins without activity from the run (at most {limit})')


def total(args):
    """Adds up the figures lines of a level's parts."""
    sums = [0.0, 0.0, 0.0, 0.0]
    parts = []
    pattern = re.compile(r'^(.+): total ([\d.]+) mW \(internal ([\d.]+), switching ([\d.]+), leakage ([\d.]+)\)')
    for path in args.figures:
        match = pattern.match(read(path).strip())
        if not match:
            raise CheckError(f'{path}: unparsed figures line')
        values = [float(match.group(index)) for index in (2, 3, 4, 5)]
        sums = [a + b for a, b in zip(sums, values)]
        parts.append(f'{match.group(1)} {values[0]:.3f}')
    lines = parts + [f'{args.name}: total {sums[0]:.3f} mW (internal {sums[1]:.3f}, switching {sums[2]:.3f},'
                     f' leakage {sums[3]:.4f}), {len(parts)} parts']
    print('\n'.join(lines))
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')


def find_total(report):
    """(internal, switching, leakage, total) in W of the report's Total row."""
    row = report.get('Total') if isinstance(report, dict) else None
    if not isinstance(row, dict):
        return None
    values = [row.get(name) for name in ('internal', 'switching', 'leakage', 'total')]
    return values if all(isinstance(value, (int, float)) for value in values) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('pins', help='activity by cell pin')
    command.add_argument('--saif', required=True, help='activity of the run, nets of the scope')
    command.add_argument('--scope', required=True, help='instance path of the level, such as atvd_channel_tb/dut')
    command.add_argument('--netlist', required=True)
    command.add_argument('--module', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=pins)

    command = commands.add_parser('summary', help='totals of a power report')
    command.add_argument('--name', required=True)
    command.add_argument('--activity', required=True, help='the activity annotation report')
    command.add_argument('--json', required=True, help='the power report in json')
    command.add_argument('--parasitics', required=True, help='the parasitics annotation report')
    command.add_argument('--max-unannotated', type=int, default=0)
    command.add_argument('--out')
    command.set_defaults(run=summary)

    command = commands.add_parser('total', help='sum of figures lines')
    command.add_argument('--name', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('figures', nargs='+')
    command.set_defaults(run=total)

    args = parser.parse_args()
    try:
        args.run(args)
    except CheckError as error:
        print(f'FAIL {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
