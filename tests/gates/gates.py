#!/usr/bin/env python3
"""Helpers of the gate-level checks: chain lengths, cell models, faulty copies, verdicts."""

import argparse
import fnmatch
import pathlib
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
SCAN_FLOP = re.compile(r'^sg13g2_sdf')
CHAIN_LINE = re.compile(r'^(\d+) (\d+) (\S+)$')


class CheckError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f'{path}: missing or empty')
    return path.read_text()


def instance_name(text):
    return text[1:] if text.startswith('\\') else text


def netlist_instances(text):
    """Instance name -> (cell, line index) of every cell instance."""
    instances = {}
    for index, line in enumerate(text.splitlines()):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            instances[instance_name(match.group(2))] = (match.group(1), index)
    return instances


def read_chains(path, netlist_path):
    """Chain index -> list of flops, checked against the netlist's scan flops."""
    chains = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f'{path}:{number}: unparsed line: {line!r}')
        chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3).replace('\\', '')
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CheckError(f'{path}:{number}: chain {chain} position {position}, expected {len(flops)}')
        flops.append(name)

    instances = netlist_instances(read(netlist_path))
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    listed = [name for flops in chains.values() for name in flops]
    if len(set(listed)) != len(listed):
        raise CheckError(f'{path}: a flop is listed twice')
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        raise CheckError(f'{path}: {len(missing)} flops are no scan flops of {netlist_path}, first {missing[0]}')
    unchained = scan_flops - set(listed)
    if unchained:
        raise CheckError(f'{netlist_path}: {len(unchained)} scan flops in no chain, first {sorted(unchained)[0]}')
    return chains


def cell_block(lines, start):
    end = start
    while not lines[end].rstrip().endswith(');'):
        end += 1
    return end


def rewire(netlist, out, name, pin, value):
    """Writes a copy of the netlist with one pin of one instance tied to a constant."""
    text = read(netlist)
    instances = netlist_instances(text)
    if name not in instances:
        raise CheckError(f'{netlist}: no instance {name}')
    lines = text.splitlines()
    start = instances[name][1]
    end = cell_block(lines, start)
    pattern = re.compile(r'\.' + pin + r'\([^()]*\)')
    hits = 0
    for index in range(start, end + 1):
        lines[index], count = pattern.subn(f'.{pin}({value})', lines[index])
        hits += count
    if hits != 1:
        raise CheckError(f'{netlist}: {name} has {hits} {pin} connections')
    pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out).write_text('\n'.join(lines) + '\n')
    print(f'{out}: {name} ({instances[name][0]}) {pin} tied to {value}')


# ---------------------------------------------------------------- commands

def lengths(args):
    """Plusargs of the chain lengths, in the chain numbering of the level's ports."""
    chains = read_chains(args.chains, args.netlist)
    if sorted(chains) != list(args.own):
        raise CheckError(f'{args.chains}: chains {sorted(chains)}, expected {args.own}')
    length = {chain: len(flops) for chain, flops in chains.items()}
    if args.partition_chains:
        inner = read_chains(args.partition_chains, args.partition_netlist)
        per = len(inner)
        for copy in range(args.partitions):
            for chain, flops in inner.items():
                length[copy * per + chain] = len(flops)
    if sorted(length) != list(range(len(length))):
        raise CheckError(f'chains {sorted(length)} are not numbered 0 to {len(length) - 1}')
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(''.join(f'+length{c}={length[c]}\n' for c in sorted(length)))
    print(f'{args.out}: ' + ', '.join(f'chain {c} {length[c]}' for c in sorted(length)))


def models(args):
    """Copy of the cell models with a 10 ps output delay on every flop and latch.

    The netlist runs without timing, so a flop on a deeper branch of the clock
    tree would see its edge after its neighbour's output has already moved.
    The delay lets every clock edge settle first. Clock gates keep their
    latch undelayed, since their output is the clock itself.
    """
    text = read(args.cells)
    count = 0
    parts = re.split(r'(?m)^(?=module )', text)
    for index, part in enumerate(parts):
        if not re.search(r'\bihp_(dff|latch)\w*\s*\(', part) or 'GCLK' in part:
            continue
        part, hits = re.subn(r'(?m)^(\s*)buf \((Q|Q_N),', r'\1buf #(0.01) (\2,', part)
        if hits == 0:
            raise CheckError(f'{args.cells}: no output buffer in {part.split()[1]}')
        parts[index] = part
        count += 1
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(''.join(parts))
    print(f'{args.out}: {count} sequential cells with a delayed output')


def break_chain(args):
    chains = read_chains(args.chains, args.netlist)
    if args.chain not in chains:
        raise CheckError(f'{args.chains}: no chain {args.chain}')
    flops = chains[args.chain]
    position = len(flops) // 2 if args.position is None else args.position
    rewire(args.netlist, args.out, flops[position], 'SCD', "1'b0")


def tie_reset(args):
    names = [name for name in netlist_instances(read(args.netlist)) if fnmatch.fnmatchcase(name, args.instance)]
    if len(names) != 1:
        raise CheckError(f'{args.netlist}: {len(names)} instances match {args.instance}')
    rewire(args.netlist, args.out, names[0], 'RESET_B', "1'b1")


def verdict(args):
    """Reads a run's log: passes only on a complete, clean report."""
    status = read(args.status).strip() if args.status else '0'
    if status == '124':
        print('FAIL the simulator timed out')
        return 1
    text = read(args.log)
    problems = []
    if status != '0':
        problems.append(f'the simulator exited with {status}')
    for line in text.splitlines():
        if not line.startswith('GATES') and re.search(r'\b(error|fatal)\b', line, re.IGNORECASE):
            problems.append(f'simulator: {line.strip()}')

    grammar = [
        ('chain', re.compile(r'^GATES chain (\d+) length (\d+) compared (\d+) mismatches (\d+) '
                             r'(pass|FAIL first at edge \d+, observed length \d+)$')),
        ('unknown', re.compile(r'^GATES unknown (\S+) (at edge \d+|with its valid at edge \d+)$')),
        ('idle', re.compile(r'^GATES unknown after the idle cycles, not checked: (.+)$')),
        ('checked', re.compile(r'^GATES checked (\d+) edges, (\d+) unknown control outputs, (\d+) unknown while valid$')),
        ('seen', re.compile(r'^GATES seen (\d+) video words, (\d+) audio words, (\d+) of (\d+) reads$')),
        ('result', re.compile(r'^GATES (SCAN|RESET) (PASS|FAIL)( \d+ of \d+ chains)?$')),
    ]
    chains = {}
    unknown = set()
    results = []
    for line in text.splitlines():
        body = line[line.find('GATES'):] if 'GATES' in line else None
        if body is None:
            continue
        for kind, pattern in grammar:
            match = pattern.match(body.strip())
            if match:
                break
        else:
            problems.append(f'unparsed line: {line.strip()}')
            continue
        if kind == 'chain':
            chains[int(match.group(1))] = (int(match.group(2)), match.group(5) == 'pass')
        elif kind == 'unknown':
            unknown.add(match.group(1))
        elif kind == 'result':
            results.append(match.group(2))
        if kind in ('chain', 'idle', 'checked', 'seen'):
            print(body.strip()[6:])

    if args.lengths:
        expected = {}
        for line in read(args.lengths).split():
            match = re.match(r'^\+length(\d+)=(\d+)$', line)
            if not match:
                raise CheckError(f'{args.lengths}: unparsed word {line!r}')
            expected[int(match.group(1))] = int(match.group(2))
        if sorted(chains) != sorted(expected):
            problems.append(f'chains reported {sorted(chains)}, expected {sorted(expected)}')
        for chain, (length, _) in chains.items():
            if expected.get(chain) != length:
                problems.append(f'chain {chain} reported with length {length}, expected {expected.get(chain)}')
    if len(results) != 1:
        problems.append(f'{len(results)} result lines')

    if args.expect_broken is not None:
        failing = sorted(chain for chain, (_, passed) in chains.items() if not passed)
        if failing == [args.expect_broken] and results == ['FAIL']:
            print(f'broken chain {args.expect_broken} caught')
            return 0
        print(f'broken chain {args.expect_broken} NOT caught: failing chains {failing}, results {results}')
        return 1
    if args.expect_unknown is not None:
        if args.expect_unknown in unknown and results == ['FAIL']:
            print(f'unknown {args.expect_unknown} after reset caught')
            return 0
        print(f'unknown {args.expect_unknown} NOT caught: unknown {sorted(unknown)}, results {results}')
        return 1

    if any(not passed for _, passed in chains.values()) or results != ['PASS']:
        problems.append('the testbench reports a failure')
    for problem in problems:
        print(f'FAIL {problem}')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('lengths', help='chain lengths as plusargs')
    command.add_argument('--chains', required=True)
    command.add_argument('--netlist', required=True)
    command.add_argument('--own', required=True, type=lambda text: [int(c) for c in text.split(',')],
                         help='chain numbers of the level itself, such as 8,9')
    command.add_argument('--partition-chains')
    command.add_argument('--partition-netlist')
    command.add_argument('--partitions', type=int, default=0)
    command.add_argument('--out', required=True)
    command.set_defaults(run=lengths)

    command = commands.add_parser('models', help='cell models with delayed register outputs')
    command.add_argument('--cells', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=models)

    command = commands.add_parser('break', help='copy of a netlist with one scan input tied low')
    command.add_argument('--netlist', required=True)
    command.add_argument('--chains', required=True)
    command.add_argument('--chain', required=True, type=int)
    command.add_argument('--position', type=int)
    command.add_argument('--out', required=True)
    command.set_defaults(run=break_chain)

    command = commands.add_parser('tie-reset', help='copy of a netlist with one reset pin tied high')
    command.add_argument('--netlist', required=True)
    command.add_argument('--instance', required=True, help='instance name, wildcards allowed')
    command.add_argument('--out', required=True)
    command.set_defaults(run=tie_reset)

    command = commands.add_parser('verdict', help='pass or fail of a run from its log')
    command.add_argument('--log', required=True)
    command.add_argument('--status', help='file holding the exit status of the run')
    command.add_argument('--lengths', help='the plusargs file of the chain lengths')
    command.add_argument('--expect-broken', type=int, help='pass only if exactly this chain fails')
    command.add_argument('--expect-unknown', help='pass only if this output is reported unknown')
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    if args.command == 'lengths' and bool(args.partition_chains) != bool(args.partition_netlist):
        parser.error('--partition-chains and --partition-netlist go together')
    try:
        return args.run(args) or 0
    except CheckError as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
