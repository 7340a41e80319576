#!/usr/bin/env python3
"""Functional patch of a routed partition, to be built from spare cells.

The patched RTL is synthesized from the spare cells' kinds alone. Every net of
both netlists is simulated on the same random values of the registers,
macros and ports, and a net of the patched netlist whose function some net of
the routed database already has (proved with a solver) is taken from there.
The cells of the changed registers' cones that are left make the patch. The
result is a JSON file that the ECO stage maps onto spare cells, with a count
of cells by kind.
"""

import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(200000)

WIDTH = 4096
BLOCK = 256
MASK = (1 << WIDTH) - 1


# ---- Liberty: pin directions, clock pins, functions and sequential cells
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.split('/*')[0]
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and name is None:
                name = match.group(1)
                cells[name] = {'pins': {}, 'clocks': set(), 'sequential': False, 'functions': {}}
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and name is not None:
                pin = match.group(1)
                pin_depth = depth
            if name is not None:
                if re.match(r'\s*(ff|latch|clock_gating_integrated_cell)\b', text):
                    cells[name]['sequential'] = True
                if pin is not None:
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cells[name]['pins'][pin] = match.group(1)
                    if re.match(r'\s*clock\s*:\s*"?true"?', text):
                        cells[name]['clocks'].add(pin)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                    if match:
                        cells[name]['functions'][pin] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    return cells


def python_function(text, smt=None):
    """A Liberty function as a Python expression over ints of WIDTH bits, or,
    with smt (a pin-to-term map), as an SMT-LIB term."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!()*&+|^\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('(not %s)' if smt is not None else '(MASK ^ %s)') % primary()
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise SystemExit('spare_patch: cannot read the function %s' % text)
            result = inner if smt is not None else '(%s)' % inner
        elif token == '0':
            result = 'false' if smt is not None else '0'
        elif token == '1':
            result = 'true' if smt is not None else 'MASK'
        else:
            result = smt[token] if smt is not None else 'v["%s"]' % token
        while peek() == "'":
            take()
            result = ('(not %s)' if smt is not None else '(MASK ^ %s)') % result
        return result

    def join(operator, python_operator, terms):
        if len(terms) == 1:
            return terms[0]
        if smt is not None:
            return '(%s %s)' % (operator, ' '.join(terms))
        return '(%s)' % (' %s ' % python_operator).join(terms)

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&'):
            take()
            terms.append(primary())
        return join('and', '&', terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return join('xor', '^', terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return join('or', '|', terms)

    result = disjunction()
    if position != len(tokens):
        raise SystemExit('spare_patch: cannot read the function %s' % text)
    return result


# ---- structural Verilog: one flat module
def clean(name):
    return name.lstrip('\\').strip()


def base_of(name):
    return name.split('$')[0]


class Netlist:

    def __init__(self, path, cells, constants):
        self.cells = cells
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        if re.search(r'^\s*assign\b', text, re.M):
            raise SystemExit('spare_patch: %s has assign statements, which this reader does not take' % path)
        self.ports = {}
        for match in re.finditer(r'\b(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', text):
            for port in match.group(5).split(','):
                port = port.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports['%s[%d]' % (port, bit)] = match.group(1)
                else:
                    self.ports[port] = match.group(1)
        self.instances = {}
        ident = r'(\\\S+\s|[A-Za-z_][\w$]*)'
        pattern = re.compile(r'\b(sg13g2_\w+|RM_IHPSG13_\w+)\s+' + ident + r'\s*\((.*?)\)\s*;', re.S)
        for match in pattern.finditer(text):
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
                if net:
                    pins[pin] = clean(net)
            self.instances[clean(match.group(2))] = (match.group(1), pins)
        unknown = sorted({m for m, _ in self.instances.values() if m not in cells and not m.startswith('RM_IHPSG13_')})
        if unknown:
            raise SystemExit('spare_patch: no Liberty for %s' % ', '.join(unknown))
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    if net in self.driver:
                        raise SystemExit('spare_patch: %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell and cell['sequential'] and not master.startswith('sg13g2_slgcp') and not master.startswith('sg13g2_lgcp'):
                base = base_of(name)
                if base in self.registers:
                    raise SystemExit('spare_patch: two registers share the name %s' % base)
                self.registers[base] = name
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell:
            return cell['pins'].get(pin, 'input')
        return 'output' if pin.startswith(('A_DOUT', 'B_DOUT', 'DOUT')) else 'input'

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith('RM_IHPSG13_'):
            return 'macro'
        if master.startswith('sg13g2_tie'):
            return 'const'
        cell = self.cells[master]
        if cell['sequential']:
            return 'sequential'
        return 'gate'

    def leaf(self, net):
        """What drives a net if it is not a gate: a port, a register or
        clock gate output, a macro output or a constant; None for a gate."""
        if net in ("1'b0", "1'h0"):
            return ('const', 0)
        if net in ("1'b1", "1'h1"):
            return ('const', 1)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        if name == '<port>':
            if pin in self.constants:
                return ('const', self.constants[pin])
            return ('port', pin)
        kind = self.kind(name)
        if kind == 'sequential':
            return ('reg', base_of(name), pin)
        if kind == 'macro':
            return ('macro', name, pin)
        if kind == 'const':
            return ('const', 1 if self.instances[name][0].startswith('sg13g2_tiehi') else 0)
        return None

    def inputs(self, name):
        master, pins = self.instances[name]
        return {p: n for p, n in pins.items() if self.direction(master, p) != 'output'}


# ---- simulation: random values on every leaf, WIDTH at a time
def leaf_patterns(seed):
    """Values of a leaf in blocks of BLOCK bits: the first four at even odds,
    the others each at odds drawn for the leaf (from 1 in 16 to 15 in 16), so
    that wide ANDs and ORs and rare decodes also toggle."""
    generator = random.Random(seed)
    cache = {}

    def biased(ones):
        if ones == 0:
            return generator.getrandbits(BLOCK)
        bits = generator.getrandbits(BLOCK)
        for _ in range(abs(ones) - 1):
            if ones > 0:
                bits |= generator.getrandbits(BLOCK)
            else:
                bits &= generator.getrandbits(BLOCK)
        return bits

    def value(leaf):
        if leaf in cache:
            return cache[leaf]
        if leaf[0] == 'reg' and leaf[2] == 'Q_N':
            result = MASK ^ value(('reg', leaf[1], 'Q'))
        else:
            result = 0
            for block in range(WIDTH // BLOCK):
                ones = 0 if block < 4 else generator.choice((-4, -3, -2, 0, 2, 3, 4))
                result |= biased(ones) << (block * BLOCK)
        cache[leaf] = result
        return result
    return value


def simulate(netlist, leaf_value):
    values = {}
    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                values[current] = (MASK if leaf[1] else 0) if leaf[0] == 'const' else leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master = netlist.instances[name][0]
            inputs = netlist.inputs(name)
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                function = netlist.cells[master]['functions'].get(pin)
                if function is None:
                    raise SystemExit('spare_patch: no function for %s/%s' % key)
                compiled[key] = eval('lambda v: ' + python_function(function), {'MASK': MASK})
            values[current] = compiled[key]({p: values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        evaluate(net)
    return values


# ---- proofs of reused nets with a solver
class Terms:
    """Each net as an SMT-LIB definition over shared leaf constants."""

    def __init__(self, netlist, tag, leaves, lines):
        self.netlist = netlist
        self.tag = tag
        self.leaves = leaves
        self.lines = lines
        self.names = {}

    def leaf_term(self, leaf):
        if leaf[0] == 'reg' and leaf[2] == 'Q_N':
            return '(not %s)' % self.leaf_term(('reg', leaf[1], 'Q'))
        if leaf not in self.leaves:
            self.leaves[leaf] = 'leaf%d' % len(self.leaves)
        return self.leaves[leaf]

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.names[current] = ('true' if leaf[1] else 'false') if leaf[0] == 'const' else self.leaf_term(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.instances[name][0]
            inputs = self.netlist.inputs(name)
            missing = [n for n in inputs.values() if n not in self.names]
            if missing:
                stack.extend(missing)
                continue
            symbol = '%s%d' % (self.tag, len(self.names))
            self.lines.append('(define-fun %s () Bool %s)' % (
                symbol, python_function(self.netlist.cells[master]['functions'][pin],
                                        {p: self.names[n] for p, n in inputs.items()})))
            self.names[current] = symbol
            stack.pop()
        return self.names[net]


def prove(old, new, pairs, path, timeout_ms=20000):
    """For each (new net, old net, inverted) pair: 'unsat' when they are equal."""
    leaves = {}
    lines = []
    old_terms = Terms(old, 'o', leaves, lines)
    new_terms = Terms(new, 'n', leaves, lines)
    queries = []
    for new_net, old_net, inverted in pairs:
        a = new_terms.term(new_net)
        b = old_terms.term(old_net)
        if inverted:
            b = '(not %s)' % b
        queries.append('(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)' % (a, b))
    with open(path, 'w') as handle:
        handle.write('(set-option :timeout %d)\n' % timeout_ms)
        for symbol in leaves.values():
            handle.write('(declare-const %s Bool)\n' % symbol)
        handle.write('\n'.join(lines) + '\n' + '\n'.join(queries) + '\n')
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ('sat', 'unsat', 'unknown') for a in answers):
        raise SystemExit('spare_patch: the solver gave %d answers for %d questions: %s'
                         % (len(answers), len(pairs), (result.stdout + result.stderr)[-400:]))
    return answers


# ---- the patch
def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL, spare kinds only')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--scope', required=True, help='register name prefix that the patch may change')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in functional operation')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output port pattern that the layout rewires (scan outputs), not compared')
    parser.add_argument('--out', required=True, help='patch (JSON)')
    parser.add_argument('--report', required=True)
    parser.add_argument('--spares', default='spare_', help='name prefix of spare cells, which the patched netlist lacks')
    parser.add_argument('--fanout', type=int, default=8, help="the library's fanout limit")
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[port] = int(value)
    old = Netlist(args.base, cells, constants)
    new = Netlist(args.new, cells, constants)
    leaf_value = leaf_patterns(args.seed)
    old_values = simulate(old, leaf_value)
    new_values = simulate(new, leaf_value)
    report = []

    # nets of the routed database by function; a gate's net already at the
    # fanout limit takes no more loads (a register's may, by the mapping's
    # buffers or room), and the roomiest of equal nets comes first
    by_value = defaultdict(list)
    for net, value in old_values.items():
        leaf = old.leaf(net)
        if leaf is None and len(old.loads.get(net, ())) >= args.fanout:
            continue
        if leaf is None or leaf[0] in ('reg', 'port', 'macro'):
            by_value[value].append(net)
    for value in by_value:
        by_value[value].sort(key=lambda n: len(old.loads.get(n, ())))

    # registers whose next state, reset or clock source changed
    def data_pins(netlist, base):
        master, pins = netlist.instances[netlist.registers[base]]
        cell = netlist.cells[master]
        return {p: pins.get(p) for p in ('D', 'RESET_B', 'SET_B') if p in cell['pins']}

    # Equal values on random patterns are only a hint. A register of the scope
    # whose inputs simulate alike but read other registers or ports is proved
    # unchanged by the solver; with the same support it is taken as unchanged,
    # and the equivalence checks of the finished layout judge it.
    def support(netlist, net, memo):
        stack, found, seen = [net], set(), set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf[0] != 'const':
                    found.add(leaf[:2])
                continue
            stack.extend(netlist.inputs(netlist.driver[current][0]).values())
        return found

    changed = []
    to_prove = []
    for base in sorted(new.registers):
        if base not in old.registers:
            changed.append(base)
            continue
        old_pins = data_pins(old, base)
        differs = False
        for pin, net in data_pins(new, base).items():
            if (net is None) != (old_pins.get(pin) is None):
                differs = True
            elif net is not None and new_values[net] != old_values[old_pins[pin]]:
                differs = True
        if differs:
            changed.append(base)
        elif base.startswith(args.scope):
            new_pins = data_pins(new, base)
            if any(support(new, net, None) != support(old, old_pins[pin], None)
                   for pin, net in new_pins.items() if net is not None):
                to_prove.append(base)
    pairs = [(net, data_pins(old, base)[pin], False) for base in to_prove
             for pin, net in data_pins(new, base).items() if net is not None]
    answers = prove(old, new, pairs, args.out + '.registers.smt2')
    for (net, old_net, _), answer in zip(pairs, answers):
        if answer == 'unknown':
            raise SystemExit('spare_patch: the solver did not decide whether %s changed' % old_net)
        if answer == 'sat':
            base = next(b for b in to_prove if net in data_pins(new, b).values())
            if base not in changed:
                changed.append(base)
    changed.sort()
    report.append('registers of the scope proved unchanged: %d' % (len(to_prove) - len(
        [b for b in to_prove if b in changed])))
    removed = sorted(b for b in set(old.registers) - set(new.registers) if not b.startswith(args.spares))
    outside = [b for b in changed if not b.startswith(args.scope)]
    report.append('registers changed: %d, new: %d, removed: %d' % (
        len(changed), len([b for b in changed if b not in old.registers]), len(removed)))
    for base in changed:
        report.append('  %s %s' % ('new' if base not in old.registers else 'changed', base))
    for base in removed:
        report.append('  removed %s' % base)

    # outputs, macro inputs and clock gate enables must keep their functions
    def checkpoints(netlist):
        points = {}
        for port, direction in netlist.ports.items():
            if direction == 'output' and not any(fnmatch.fnmatchcase(port, p) for p in args.inserted):
                points[('port', port)] = port
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == 'macro' or (kind == 'sequential' and base_of(name) not in netlist.registers):
                for pin, net in netlist.inputs(name).items():
                    if pin not in netlist.cells.get(master, {'clocks': set()})['clocks']:
                        points[(name, pin)] = net
        return points

    old_points = checkpoints(old)
    moved = []
    for point, net in checkpoints(new).items():
        if point in old_points and old_points[point] in old_values and net in new_values:
            if old_values[old_points[point]] != new_values[net]:
                moved.append(point)
    for point in moved:
        report.append('  output or enable changed: %s' % (point,))
    if outside or removed:
        report.append('FAIL registers outside %s changed or were removed' % args.scope)

    # Candidates that the solver refutes are dropped, and the patch is built
    # again until every reused net is proved.
    refuted = set()
    for attempt in range(20):
        # cost of building each net of the patched netlist: 0 where the routed
        # database has it, 1 with an inverter where it has the complement
        cost = {}
        choice = {}

        def build(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cost:
                    stack.pop()
                    continue
                value = new_values[current]
                leaf = new.leaf(current)
                if leaf is not None and leaf[0] == 'const':
                    cost[current], choice[current] = 0, ('const', leaf[1])
                    stack.pop()
                    continue
                if leaf is not None and leaf[0] == 'reg' and leaf[1] not in old.registers:
                    cost[current], choice[current] = 0, ('register', leaf[1], leaf[2])
                    stack.pop()
                    continue
                same = [n for n in by_value.get(value, []) if (current, n) not in refuted]
                if same:
                    cost[current], choice[current] = 0, ('reuse', same, False)
                    stack.pop()
                    continue
                options = []
                inverted = [n for n in by_value.get(MASK ^ value, []) if (current, n) not in refuted]
                if inverted:
                    options.append((1, ('reuse', inverted, True)))
                if leaf is None:
                    name, _ = new.driver[current]
                    if new.instances[name][0].startswith('sg13g2_buf_'):
                        source_net = new.inputs(name)['A']
                        if source_net not in cost:
                            stack.append(source_net)
                            continue
                        cost[current], choice[current] = cost[source_net], ('same', source_net)
                        stack.pop()
                        continue
                    inputs = new.inputs(name)
                    missing = [n for n in inputs.values() if n not in cost]
                    if missing:
                        stack.extend(missing)
                        continue
                    options.append((1 + sum(cost[n] for n in set(inputs.values())), ('gate', name)))
                if not options:
                    raise SystemExit('spare_patch: %s (%s) has no source in the routed database' % (current, leaf))
                cost[current], choice[current] = min(options, key=lambda option: option[0])
                stack.pop()

        # every pin of a new register, the D pin of a changed one (equal
        # values on random patterns do not show that it kept its function),
        # and its other pins where their values differ
        targets = []
        for base in changed:
            old_pins = data_pins(old, base) if base in old.registers else {}
            for pin, net in data_pins(new, base).items():
                if net is None:
                    continue
                if pin != 'D' and old_pins.get(pin) is not None and old_values[old_pins[pin]] == new_values[net]:
                    continue
                targets.append((base, pin, net))
                build(net)

        # the chosen cells, with the pairs of nets that the solver must prove equal
        gates = {}
        inverters = {}
        pairs = {}

        def collect(net):
            kind = choice[net]
            if kind[0] in ('const', 'register'):
                return
            if kind[0] == 'same':
                collect(kind[1])
                return
            if kind[0] == 'reuse':
                pairs[net] = (kind[1][:48], kind[2])
                return
            name = kind[1]
            if name in gates:
                return
            gates[name] = new.instances[name]
            for n in new.inputs(name).values():
                collect(n)

        for _, _, net in targets:
            collect(net)

        # every candidate of a reused net is put to the solver, and those
        # proved are kept, so that the mapping can take the nearest
        questions = [(n, o, inv) for n, (candidates, inv) in pairs.items() for o in candidates]
        answers = prove(old, new, questions, args.out + '.smt2')
        proved = defaultdict(list)
        for (net, old_net, inv), answer in zip(questions, answers):
            if answer == 'unsat':
                proved[net].append(old_net)
            else:
                report.append('  reuse of %s for %s refuted (%s)' % (old_net, net, answer))
                refuted.add((net, old_net))
        if all(proved[n] for n in pairs):
            break
    else:
        raise SystemExit('spare_patch: reused nets still refuted after 20 rounds')
    failed = []
    inverters = {net: proved[net] for net, (candidates, inv) in pairs.items() if inv}

    # the patch, in terms of the routed database's nets
    def source(net):
        kind = choice[net]
        if kind[0] == 'const':
            return {'const': kind[1]}
        if kind[0] == 'register':
            return {'register': kind[1], 'pin': kind[2]}
        if kind[0] == 'same':
            return source(kind[1])
        if kind[0] == 'reuse':
            if kind[2]:
                return {'patch': 'inv:' + net}
            return {'net': proved[net][0], 'nets': proved[net]}
        return {'patch': net}

    patch = {'gates': [], 'registers': [], 'changed': changed}
    for name, (master, pins) in sorted(gates.items()):
        entry = {'name': name, 'master': master, 'pins': {}}
        for pin, net in pins.items():
            entry['pins'][pin] = {'patch': net} if new.direction(master, pin) == 'output' else source(net)
        patch['gates'].append(entry)
    for net, old_nets in sorted(inverters.items()):
        patch['gates'].append({'name': 'inv:' + net, 'master': 'sg13g2_inv_1',
                               'pins': {'A': {'net': old_nets[0], 'nets': old_nets}, 'Y': {'patch': 'inv:' + net}}})
    # A new register becomes a spare flop on the ungated clock, so a register
    # behind a clock gate takes the gate's enable as a hold mux.
    for base, pin, net in targets:
        entry = {'register': base, 'pin': pin, 'source': source(net)}
        if base not in old.registers:
            master, pins = new.instances[new.registers[base]]
            entry['new'] = True
            entry['master'] = master
            clock_driver = new.driver.get(pins['CLK'], ('<port>', None))[0]
            if pin == 'D' and clock_driver != '<port>':
                if clock_driver not in old.instances or 'GATE' not in old.instances[clock_driver][1]:
                    raise SystemExit('spare_patch: %s is clocked by %s, which is no clock gate of the routed database'
                                     % (base, clock_driver))
                hold = 'hold:' + base
                patch['gates'].append({'name': hold, 'master': 'sg13g2_mux2_1', 'pins': {
                    'A0': {'register': base, 'pin': 'Q'}, 'A1': entry['source'],
                    'S': {'net': old.instances[clock_driver][1]['GATE']}, 'X': {'patch': hold}}})
                entry['source'] = {'patch': hold}
                entry['enable'] = old.instances[clock_driver][1]['GATE']
        patch['registers'].append(entry)
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

    kinds = Counter(g['master'] for g in patch['gates'])
    kinds.update({e['register']: e['master'] for e in patch['registers'] if e.get('new')}.values())
    report.append('patch cells: %d' % sum(kinds.values()))
    for master, count in sorted(kinds.items()):
        report.append('  %-20s %d' % (master, count))
    report.append('reused nets proved equal: %d, with %d candidate drivers in all' % (
        len(pairs), sum(len(proved[n]) for n in pairs)))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    if outside or removed or failed or moved:
        sys.exit(1)


if __name__ == '__main__':
    main()
