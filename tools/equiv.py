#!/usr/bin/env python3
"""Netlist copies and job files of the equivalence check (eqcheck)."""

import argparse
import json
import pathlib
import re
import sys

SC_LIB = re.compile(r'^set ::tech::sc_lib\((\w+)\) \{(.+)\}$', re.M)
MACRO_LIB = re.compile(r'^set ::tech::macro\((\w+),(\w+)\) \{(.+)\}$', re.M)
MODULE = re.compile(r'^module\s+(\w+)\s*\((.*?)\);', re.M | re.S)

# the gate that the faulty copy changes, and what it becomes (same pins)
FAULT_CELL = 'sg13g2_nand2_1'
FAULT_INTO = 'sg13g2_nor2_1'


class EquivError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise EquivError(f'{path}: missing or empty')
    return path.read_text()


def drop_output(text, top, port):
    """The netlist with PORT no longer a port of TOP, its net kept as a wire."""
    modules = MODULE.findall(text)
    if [name for name, _ in modules] != [top]:
        raise EquivError(f'expected one flat module {top}, found {[name for name, _ in modules] or "none"}')
    header = MODULE.search(text)
    ports = [p.strip() for p in header.group(2).split(',')]
    if ports.count(port) != 1:
        raise EquivError(f'{top} has no port {port}')
    ports.remove(port)
    text = text[:header.start()] + f'module {top} (' + ',\n    '.join(ports) + ');' + text[header.end():]
    text, count = re.subn(rf'^(\s*)output(\s+\[\d+:\d+\])?\s+{port};', rf'\1wire\2 {port};', text, flags=re.M)
    if count != 1:
        raise EquivError(f'{top}: no single output declaration of {port}')
    return text


def loads_of(text, start):
    """The pins that the cell starting at START drives: (net, [instance/pin, ...])."""
    end = text.index(';', start)
    output = re.search(r'\.Y\((\\\S+ |[\w\[\]]+)\)', text[start:end])
    if not output:
        raise EquivError(f'no output pin in the cell at offset {start}')
    net = output.group(1).strip()
    pins = []
    for use in re.finditer(rf'\.(\w+)\({re.escape(net)}\s*\)', text):
        if start <= use.start() < end:
            continue
        head = text.rfind(';', 0, use.start())
        owner = re.match(r'\s*\S+\s+(\\\S+|\w+)', text[head + 1:use.start()])
        pins.append(f'{owner.group(1) if owner else "?"}/{use.group(1)}')
    if re.search(rf'^\s*assign\s+\S+\s*=\s*{re.escape(net)}\s*;', text, re.M):
        pins.append('an assign')
    return net, pins


def add_fault(text, skip=0):
    """The first FAULT_CELL after SKIP of them turned into FAULT_INTO; returns the text and the instance.
    The cells passed over are printed with the pins they drive, so that the skip can be checked."""
    matches = list(re.finditer(rf'^(\s*){FAULT_CELL}\s+(\\\S+|\w+)\s*\(', text, re.M))
    if len(matches) <= skip:
        raise EquivError(f'no {FAULT_CELL} to change')
    for passed in matches[:skip]:
        net, pins = loads_of(text, passed.start())
        print(f'   passed over: {passed.group(2)} drives {net} into {", ".join(pins) or "nothing"}')
    match = matches[skip]
    start = match.start() + len(match.group(1))
    text = text[:start] + FAULT_INTO + text[start + len(FAULT_CELL):]
    return text, match.group(2)


def command_netlist(args):
    text = read(args.netlist)
    for port in args.drop_output:
        text = drop_output(text, args.top, port)
    if args.fault:
        text, instance = add_fault(text, args.fault_skip)
        print(f'   fault: {instance} is a {FAULT_INTO} in place of a {FAULT_CELL}')
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def command_job(args):
    design = json.loads(read(args.design))
    if design.get('top') != args.top:
        raise EquivError(f'{args.design} describes {design.get("top")}, not {args.top}')
    clocks = [clock['port'] for clock in design.get('clocks', [])]
    if not clocks:
        raise EquivError(f'{args.design} lists no clock')

    tech = read(args.tech)
    sc_libs = dict(SC_LIB.findall(tech))
    macro_libs = {(name, role): path for name, role, path in MACRO_LIB.findall(tech)}
    if args.corner not in sc_libs:
        raise EquivError(f'{args.tech} has no {args.corner} standard-cell library')
    libs = [sc_libs[args.corner]]
    for macro in design.get('macros', []):
        if (macro, args.corner) in macro_libs:
            libs.append(macro_libs[(macro, args.corner)])
        elif macro not in args.partitions:
            raise EquivError(f'{macro} is neither a kit macro nor a partition')
    for lib in libs:
        if not pathlib.Path(lib).is_file():
            raise EquivError(f'{lib}: missing')
    pathlib.Path(args.libs).write_text('\n'.join(libs) + '\n')

    # Synthesis drops registers that only feed dead ones, so registers can't
    # pair one to one and the proof runs in mode replace. The control rule is
    # off because the top has two clocks, and because registers with an
    # asynchronous set become reset flops that hold the complement, for which
    # the rule finds no partner. The stages of synthesis are not given as
    # hints: they made the channel's proof slower, and the top's can't be
    # read while the partition is a box.
    holds = dict(item.split('=') for item in args.hold)
    lines = [
        'input_paths:',
        f'  - {quoted([args.golden, args.boxes])}',
        f'  - {quoted([args.candidate, args.boxes])}',
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(libs)}',
        'mode: replace',
        'golden_x: free',
        'coarse_cells: true',
        'control_rule: off',
        f'clock: {quoted(clocks)}',
        'constants: {' + ', '.join(f'{port}: {value}' for port, value in holds.items()) + '}',
    ]
    # A run that starts from a reset: after a metal-only ECO the search found
    # no pairing of the registers from any power-up state (a spare flop holds
    # a new register), and found one once both designs start from the reset.
    if args.hints:
        lines.append(f'hints: {quoted(args.hints)}')
    if args.reset:
        port, value = args.reset.split('=')
        lines += ['reset: {%s: %s}' % (port, value), f'reset_cycles: {args.reset_cycles}']
    lines += [
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}_detail.log'",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.budget}',
    ]
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    netlist = commands.add_parser('netlist', help='copy of a netlist without the scan outputs')
    netlist.add_argument('--netlist', required=True)
    netlist.add_argument('--top', required=True)
    netlist.add_argument('--drop-output', nargs='+', default=[])
    netlist.add_argument('--fault', action='store_true', help=f'also turn one {FAULT_CELL} into a {FAULT_INTO}')
    netlist.add_argument('--fault-skip', type=int, default=0, help=f'leave so many {FAULT_CELL} cells before the one changed')
    netlist.add_argument('--out', required=True)

    job = commands.add_parser('job', help='job file, and the list of libraries for the reference')
    job.add_argument('--design', required=True, help='design description (JSON)')
    job.add_argument('--tech', required=True, help='technology setup (tech.tcl)')
    job.add_argument('--top', required=True)
    job.add_argument('--partitions', nargs='*', default=[])
    job.add_argument('--corner', default='slow')
    job.add_argument('--golden', required=True, help='reference, relative to the run folder')
    job.add_argument('--boxes', required=True)
    job.add_argument('--candidate', required=True)
    job.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE')
    job.add_argument('--hints', nargs='*', default=[], help="folders of synthesis's inner stages")
    job.add_argument('--reset', default='', help='PORT=VALUE held at the start of the run')
    job.add_argument('--reset-cycles', type=int, default=4)
    job.add_argument('--name', required=True, help='stem of the report and the detail log')
    job.add_argument('--threads', type=int, default=4)
    job.add_argument('--budget', type=int, default=600, help='seconds')
    job.add_argument('--libs', required=True, help='file that gets the libraries, one a line')
    job.add_argument('--out', required=True)

    args = parser.parse_args()
    try:
        {'netlist': command_netlist, 'job': command_job}[args.command](args)
    except EquivError as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
