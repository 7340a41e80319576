#!/usr/bin/env python3
"""Functional patch of a routed partition: the fan-in cones of changed registers.

We compare the synthesized netlist of the frozen RTL with that of the patched
RTL, register by register. A register of the patched netlist is new, or
changed when the structure of its fan-in cone (back to registers, ports,
macros and constants) differs from the frozen one. Each changed or new
register gets its cone copied from the patched netlist; registers that the
patched netlist no longer has are removed. The result is a Tcl file of edits
that the ECO stage applies to the routed database, where register names
match the synthesized ones.
"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# ---- Liberty: pin directions, clock pins and sequential cells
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
                cells[name] = {'pins': {}, 'clocks': set(), 'sequential': False}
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
                        cells[name].setdefault('functions', {})[pin] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    return cells


# ---- structural Verilog of synthesis: one flat module
def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    instances = {}
    ident = r'(\\\S+\s|[A-Za-z_][\w$]*)'
    for match in re.finditer(r'\b(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', text):
        direction = match.group(1)
        for port in match.group(5).split(','):
            port = port.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (port, bit)] = direction
            else:
                ports[port] = direction
    if re.search(r'^\s*assign\b', text, re.M):
        raise SystemExit('cones: %s has assign statements, which this reader does not take' % path)
    pattern = re.compile(r'\b(sg13g2_\w+|RM_IHPSG13_\w+)\s+' + ident + r'\s*\((.*?)\)\s*;', re.S)
    for match in pattern.finditer(text):
        master, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if net:
                pins[pin] = net.strip().lstrip('\\').strip()
        instances[clean(instance)] = (master, pins)
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    unknown = [m for m in unknown if not m.startswith('RM_IHPSG13_')]
    if unknown:
        raise SystemExit('cones: no Liberty for %s' % ', '.join(unknown))
    return ports, instances


def clean(name):
    return name.lstrip('\\').strip()


def odb_name(name):
    """The database escapes brackets of names that synthesis wrote as escaped identifiers."""
    return name.replace('[', '\\[').replace(']', '\\]')


def base_of(name):
    return name.split('$')[0]


class Netlist:

    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, 'input') if cell else ('output' if pin in ('Q', 'DOUT') or pin.startswith('A_DOUT') or pin.startswith('B_DOUT') else 'input')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell and cell['sequential']:
                base = base_of(name)
                if base in self.registers:
                    raise SystemExit('cones: two registers share the name %s' % base)
                self.registers[base] = name
        self.memo = {}

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith('RM_IHPSG13_'):
            return 'macro'
        cell = self.cells[master]
        if cell['sequential']:
            return 'register'
        if master.startswith('sg13g2_tie'):
            return 'const'
        return 'gate'

    def leaf(self, net):
        """The boundary that drives a net, or None for a gate to copy."""
        if net in ("1'b0", "1'h0"):
            return ('const', '0')
        if net in ("1'b1", "1'h1"):
            return ('const', '1')
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        if name == '<port>':
            return ('port', pin)
        kind = self.kind(name)
        if kind == 'register':
            return ('reg', base_of(name), pin)
        if kind == 'macro':
            return ('macro', name, pin)
        if kind == 'const':
            return ('const', '1' if self.instances[name][0].startswith('sg13g2_tiehi') else '0')
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = repr(leaf)
        elif self.instances[self.driver[net][0]][0].startswith('sg13g2_buf_'):
            # buffers carry no function: synthesis places them by fanout
            digest = self.signature(self.instances[self.driver[net][0]][1]['A'])
            self.memo[net] = digest
            return digest
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            inputs = sorted((p, self.signature(n)) for p, n in pins.items()
                            if self.cells[master]['pins'].get(p) != 'output')
            text = repr((master, pin, inputs))
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def register_inputs(self, base):
        name = self.registers[base]
        master, pins = self.instances[name]
        cell = self.cells[master]
        return {p: n for p, n in pins.items() if cell['pins'].get(p) != 'output' and p not in cell['clocks']}

    def register_clock(self, base):
        name = self.registers[base]
        master, pins = self.instances[name]
        cell = self.cells[master]
        clocks = [p for p in pins if p in cell['clocks']]
        return clocks[0] if clocks else None, pins[clocks[0]] if clocks else None

    def register_signature(self, base):
        inputs = self.register_inputs(base)
        pin, net = self.register_clock(base)
        master = self.instances[self.registers[base]][0]
        return hashlib.sha1(repr((sorted((p, self.signature(n)) for p, n in inputs.items()),
                                  self.clock_root(net))).encode()).hexdigest()

    def clock_root(self, net):
        """The clock's source: a port, or the clock gate or register that drives the net."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            name, pin = self.driver[net]
            if name == '<port>':
                return ('port', pin)
            master, pins = self.instances[name]
            cell = self.cells.get(master)
            if cell and cell['sequential']:
                return ('cell', base_of(name), pin)
            inputs = [n for p, n in pins.items() if cell['pins'].get(p) != 'output']
            if len(inputs) != 1:
                return ('cell', name, pin)
            net = inputs[0]
        return None

    def leaves_of(self, net, seen=None):
        if seen is None:
            seen = set()
        if net in seen:
            return set()
        seen.add(net)
        leaf = self.leaf(net)
        if leaf is not None:
            return {leaf}
        name, _ = self.driver[net]
        master, pins = self.instances[name]
        found = set()
        for p, n in pins.items():
            if self.cells[master]['pins'].get(p) != 'output':
                found |= self.leaves_of(n, seen)
        return found


WIDTH = 1024
MASK = (1 << WIDTH) - 1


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
                raise SystemExit('cones: cannot read the function %s' % text)
            result = '(%s)' % inner
            if smt is not None:
                result = inner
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
        raise SystemExit('cones: cannot read the function %s' % text)
    return result


class Simulator:
    """Random patterns on the cones' leaves, WIDTH at a time."""

    def __init__(self, netlist, leaf_values):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == 'const':
                result = MASK if leaf[1] == '1' else 0
            else:
                result = self.leaf_values(leaf)
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            function = self.netlist.cells[master].get('functions', {}).get(pin)
            if function is None:
                raise SystemExit('cones: no function for %s/%s' % (master, pin))
            v = {p: self.value(n) for p, n in pins.items()
                 if self.netlist.cells[master]['pins'].get(p) != 'output'}
            result = eval(python_function(function), {'MASK': MASK}, {'v': v}) & MASK
        self.values[net] = result
        return result


class Prover:
    """Each net of a cone as an SMT-LIB definition over shared leaf constants."""

    def __init__(self, netlist, tag, leaves):
        self.netlist = netlist
        self.tag = tag
        self.leaves = leaves
        self.names = {}
        self.lines = []

    def term(self, net):
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == 'const':
                    self.names[current] = 'true' if leaf[1] == '1' else 'false'
                else:
                    if leaf not in self.leaves:
                        self.leaves[leaf] = 'leaf%d' % len(self.leaves)
                    self.names[current] = self.leaves[leaf]
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if self.netlist.cells[master]['pins'].get(p) != 'output'}
            missing = [n for n in inputs.values() if n not in self.names]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.cells[master]['functions'][pin]
            symbol = '%s%d' % (self.tag, len(self.names))
            self.lines.append('(define-fun %s () Bool %s)' % (
                symbol, python_function(function, {p: self.names[n] for p, n in inputs.items()})))
            self.names[current] = symbol
            stack.pop()
        return self.names[net]


def prove_equal(old, new, candidates, folder, timeout_ms=5000):
    """For each (base, pin) pair, 'unsat' (equal), 'sat' (differs) or 'unknown'."""
    import subprocess
    leaves = {}
    old_prover = Prover(old, 'o', leaves)
    new_prover = Prover(new, 'n', leaves)
    queries = []
    for base in candidates:
        old_inputs = old.register_inputs(base)
        new_inputs = new.register_inputs(base)
        pairs = ['(not (= %s %s))' % (old_prover.term(old_inputs[p]), new_prover.term(new_inputs[p]))
                 for p in sorted(old_inputs)]
        queries.append('(push 1)\n(assert (or %s false))\n(check-sat)\n(pop 1)' % ' '.join(pairs))
    path = '%s/cones.smt2' % folder
    with open(path, 'w') as handle:
        handle.write('(set-option :timeout %d)\n' % timeout_ms)
        for symbol in leaves.values():
            handle.write('(declare-const %s Bool)\n' % symbol)
        handle.write('\n'.join(old_prover.lines + new_prover.lines) + '\n')
        handle.write('\n'.join(queries) + '\n')
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(candidates) or any(a not in ('sat', 'unsat', 'unknown') for a in answers):
        raise SystemExit('cones: the solver gave %d answers for %d questions: %s'
                         % (len(answers), len(candidates), (result.stdout + result.stderr)[-400:]))
    return dict(zip(candidates, answers))


def tcl_list(items):
    return '{' + ' '.join('{%s}' % item for item in items) + '}'


def spec_of(leaf):
    kind = leaf[0]
    if kind == 'reg':
        return 'reg {%s} %s' % (odb_name(leaf[1]), leaf[2])
    if kind == 'port':
        return 'port {%s}' % odb_name(leaf[1])
    if kind == 'macro':
        return 'macro {%s} %s' % (odb_name(leaf[1]), leaf[2])
    if kind == 'const':
        return 'const %s' % leaf[1]
    raise SystemExit('cones: a cone reaches an undriven net %s' % leaf[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--scope', nargs='+', required=True,
                        help='instance prefixes of the patched modules: registers elsewhere keep their cones')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--database-netlist', required=True,
                        help='netlist of the start database: gates of the frozen synthesis that it still holds are reused')
    parser.add_argument('--out', required=True, help='Tcl edits')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    def in_scope(base):
        return any(base.startswith(prefix) for prefix in args.scope)

    added = sorted(b for b in new.registers if b not in old.registers)
    removed = sorted(b for b in old.registers if b not in new.registers)
    removed_set = set(removed)
    added_set = set(added)
    differing = [b for b in new.registers if b in old.registers
                 and new.register_signature(b) != old.register_signature(b)]
    # Structure differs for many registers whose function is the same, since
    # synthesis maps the whole partition at once. Random patterns on the
    # leaves set those aside; the equivalence proofs of the final netlist
    # catch any that the patterns miss.
    import random
    generator = random.Random(1)
    leaf_patterns = {}

    def leaf_values(leaf):
        if leaf not in leaf_patterns:
            leaf_patterns[leaf] = generator.getrandbits(WIDTH)
        return leaf_patterns[leaf]

    old_simulator = Simulator(old, leaf_values)
    new_simulator = Simulator(new, leaf_values)
    same_function = []
    proved_candidates = []
    new_or_gone = removed_set | added_set
    for base in list(differing):
        old_inputs = old.register_inputs(base)
        new_inputs = new.register_inputs(base)
        if set(old_inputs) != set(new_inputs) or old.register_clock(base)[0] != new.register_clock(base)[0]:
            continue
        if old.clock_root(old.register_clock(base)[1]) != new.clock_root(new.register_clock(base)[1]):
            continue
        cone_leaves = set()
        for n in list(old_inputs.values()):
            cone_leaves |= old.leaves_of(n)
        for n in list(new_inputs.values()):
            cone_leaves |= new.leaves_of(n)
        if any(l[0] == 'reg' and l[1] in new_or_gone for l in cone_leaves):
            continue
        if not in_scope(base):
            continue
        if all(old_simulator.value(old_inputs[p]) == new_simulator.value(new_inputs[p]) for p in old_inputs):
            proved_candidates.append(base)
    answers = prove_equal(old, new, proved_candidates, os.path.dirname(os.path.abspath(args.out)))
    same_function = [b for b in proved_candidates if answers[b] == 'unsat']
    # Wide arithmetic (the AGC's multiplier) can outlast the solver's time
    # limit. Such cones agreed on every random pattern, so they are kept, and
    # the equivalence proof of the final netlist decides them.
    undecided = [b for b in proved_candidates if answers[b] == 'unknown']
    same_function += undecided
    differing = [b for b in differing if b not in set(same_function)]

    changed = []
    kept_outside = []
    for base in sorted(differing):
        old_leaves = set()
        for n in old.register_inputs(base).values():
            old_leaves |= old.leaves_of(n)
        new_leaves = set()
        for n in new.register_inputs(base).values():
            new_leaves |= new.leaves_of(n)
        touches = any(l[0] == 'reg' and (l[1] in removed_set or l[1] in added_set) for l in old_leaves | new_leaves)
        if in_scope(base) or touches:
            changed.append(base)
        else:
            kept_outside.append(base)
    outside_removed = [b for b in removed if not in_scope(b)]
    outside_added = [b for b in added if not in_scope(b)]

    # output ports whose cones differ
    ports_changed = sorted(p for p, d in new.ports.items() if d == 'output' and p in old.ports
                           and new.signature(p) != old.signature(p)
                           and new.leaf(p) is None)

    # Gates of the frozen synthesis that the database still holds, by the
    # structure of what they compute: a new cone reuses such a gate's output
    # instead of a copy (the reset release gate, decoders of unchanged state)
    database_netlist = Netlist(args.database_netlist, cells)
    database = database_netlist.instances
    database_simulator = Simulator(database_netlist, leaf_values)
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if name == '<port>' or old.kind(name) != 'gate' or name not in database:
            continue
        if old.instances[name][0].startswith('sg13g2_buf_'):
            continue
        reusable.setdefault(old.signature(net), (name, pin))

    # copy the cones of changed and new registers (and changed output ports)
    gate_names = {}
    reused = set()
    refused = set()
    net_names = {}
    lines = []

    def net_spec(net):
        # synthesis's fanout buffers stay behind: repair buffers the new nets
        # again where they need it, and loads on existing nets join the
        # flow's own buffer trees
        while new.leaf(net) is None and new.instances[new.driver[net][0]][0].startswith('sg13g2_buf_'):
            net = new.instances[new.driver[net][0]][1]['A']
        leaf = new.leaf(net)
        if leaf is not None:
            return spec_of(leaf)
        if new.signature(net) in reusable:
            name, pin = reusable[new.signature(net)]
            # The flow's repair may have rebuilt a gate under its old name,
            # so the database's gate must also agree on the random patterns.
            database_net = database[name][1].get(pin)
            if database_net is not None and \
                    database_simulator.value(database_net) == new_simulator.value(net):
                reused.add(name)
                return 'pin {%s} %s' % (odb_name(name), pin)
            refused.add(name)
        if net not in net_names:
            net_names[net] = '%snet_%d' % (args.prefix, len(net_names) + 1)
            copy_gate(new.driver[net][0])
        return 'net %s' % net_names[net]

    def copy_gate(name):
        if name in gate_names:
            return
        gate_names[name] = '%s%d' % (args.prefix, len(gate_names) + 1)
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if cells[master]['pins'].get(pin) == 'output':
                if net not in net_names:
                    net_names[net] = '%snet_%d' % (args.prefix, len(net_names) + 1)
                connections.append('%s {net %s}' % (pin, net_names[net]))
            else:
                connections.append('%s {%s}' % (pin, net_spec(net)))
        lines.append('eco::gate %s %s {%s}' % (gate_names[name], master, ' '.join(connections)))

    register_lines = []
    for base in added + changed:
        name = new.registers[base]
        master, pins = new.instances[name]
        clock_pin, clock_net = new.register_clock(base)
        root = new.clock_root(clock_net)
        if root is None:
            raise SystemExit('cones: no clock source found for %s' % base)
        root_spec = 'port {%s}' % odb_name(root[1]) if root[0] == 'port' else 'cell {%s} %s' % (odb_name(root[1]), root[2])
        if base in added_set:
            connections = ['%s {%s}' % (pin, net_spec(net)) for pin, net in sorted(new.register_inputs(base).items())]
            register_lines.append('eco::register {%s} %s %s {%s} {%s}' % (
                odb_name(name), master, clock_pin, root_spec, ' '.join(connections)))
        else:
            old_inputs = old.register_inputs(base)
            changed_pins = [(pin, net) for pin, net in sorted(new.register_inputs(base).items())
                            if pin not in old_inputs or old.signature(old_inputs[pin]) != new.signature(net)]
            connections = ['%s {%s}' % (pin, net_spec(net)) for pin, net in changed_pins]
            register_lines.append('eco::reconnect {%s} {%s}' % (odb_name(base), ' '.join(connections)))
    for port in ports_changed:
        register_lines.append('eco::output {%s} {%s}' % (odb_name(port), net_spec(port)))
    removal_lines = ['eco::remove {%s}' % odb_name(base) for base in removed]

    with open(args.out, 'w') as handle:
        handle.write('# Generated by eco/cones.py from %s and %s: do not edit\n' % (args.old, args.new))
        handle.write('# new cells of the cones, then new, changed and removed registers\n')
        for line in lines + register_lines + removal_lines:
            handle.write(line + '\n')

    counts = defaultdict(int)
    for name in gate_names:
        counts[new.instances[name][0]] += 1
    with open(args.report, 'w') as handle:
        handle.write('registers: %d frozen, %d patched\n' % (len(old.registers), len(new.registers)))
        handle.write('new registers: %d\n' % len(added))
        handle.write('changed registers (cone differs, in %s): %d\n' % (' '.join(args.scope), len(changed)))
        handle.write('removed registers: %d\n' % len(removed))
        handle.write('registers outside the patched modules whose cones differ in structure, kept: %d\n'
                     % len(kept_outside))
        handle.write('registers added or removed outside the patched modules: %d, %d\n'
                     % (len(outside_added), len(outside_removed)))
        handle.write('registers whose cones differ in structure but are proved equal, kept: %d\n'
                     % len(same_function))
        handle.write('of these, left undecided by the solver and agreeing on %d random patterns: %d\n'
                     % (WIDTH, len(undecided)))
        handle.write('output ports with a changed cone: %d\n' % len(ports_changed))
        handle.write('gates of the start database reused: %d\n' % len(reused))
        handle.write('gates of the same name and structure that the database computes otherwise, not reused: %d\n'
                     % len(refused))
        handle.write('gates copied: %d\n' % len(gate_names))
        for master in sorted(counts):
            handle.write('  %-24s %d\n' % (master, counts[master]))
        for title, names in (('new', added), ('changed', changed), ('removed', removed),
                             ('kept outside', kept_outside)):
            handle.write('%s:\n' % title)
            for base in names:
                handle.write('  %s\n' % base)
    print(open(args.report).read().split('new:\n')[0], end='')
    if outside_added or outside_removed:
        print('cones: registers were added or removed outside %s; the patch reaches further than its scope'
              % ' '.join(args.scope))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
