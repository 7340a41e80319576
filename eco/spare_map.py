#!/usr/bin/env python3
"""Map a functional patch (eco/spare_patch.py) onto the spare cells of a routed database.

Each cell of the patch takes a free spare of its own kind. We first give
every patch cell a desired place, the mean of the places of what it connects
to (drivers of the database nets it reads, registers and other patch cells),
then hand out spares nearest first and improve by swaps of equal kinds. The
result is a Tcl file of connection edits for the ECO stage, and a report of
the spares used and their distances.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from spare_patch import Netlist, read_liberty, base_of  # noqa: E402

OUTPUTS = {'Y', 'X', 'Q'}


def read_components(path):
    """Instance name (unescaped) -> (master, x, y) in um."""
    places = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', section, re.S):
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(3))
        if place:
            name = match.group(1).replace('\\', '')
            places[name] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    return places


def source_key(source):
    if 'net' in source:
        return ('net', tuple(source.get('nets', [source['net']])))
    if 'patch' in source:
        return ('patch', source['patch'])
    if 'register' in source:
        return ('register', source['register'], source.get('pin', 'Q'))
    return ('const', source.get('const'))


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(name):
    return '{%s}' % odb_name(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--patch', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--netlist', required=True, help='netlist of the routed database')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of the new nets')
    parser.add_argument('--spares', default='spare_', help='name prefix of spare cells')
    parser.add_argument('--fanout', type=int, default=8, help="the library's fanout limit")
    parser.add_argument('--buffers', default='sg13g2_buf_2,sg13g2_buf_1',
                        help='spare kinds that buffer a net over the fanout limit')
    parser.add_argument('--tie-low', default='sg13g2_tielo')
    parser.add_argument('--out', required=True, help='Tcl edits')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    places = read_components(args.def_file)
    netlist = Netlist(args.netlist, read_liberty(args.liberty), {})

    # Free spares by kind: every data input on a tie cell's net and, but for
    # a flop, whose scan chain reads its Q, the output open. A spare that an
    # earlier fix used keeps its name and is passed over.
    def free(name):
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        for pin, direction in cell['pins'].items():
            net = pins.get(pin)
            if direction == 'input' and pin not in cell['clocks'] and pin not in ('SCD', 'SCE'):
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == '<port>' or not netlist.instances[driver[0]][0].startswith('sg13g2_tie'):
                    return False
            if direction == 'output' and not cell['sequential'] and net is not None and netlist.loads.get(net):
                return False
        return True

    spares = defaultdict(list)
    used = 0
    for name, (master, x, y) in places.items():
        if name.startswith(args.spares) and '_tie' not in name:
            if name in netlist.instances and free(name):
                spares[master].append(name)
            else:
                used += 1
    flop_kind = next((m for m in spares if m.startswith('sg13g2_sdfrbpq')), None)

    def kind_of(master):
        if master in args.buffers.split(','):
            return 'buffer'
        return flop_kind if master.startswith('sg13g2_dfrbpq') else master

    by_master = spares
    spares = defaultdict(list)
    for master, names in by_master.items():
        spares[kind_of(master)].extend(names)

    cells = {g['name']: g for g in patch['gates']}
    new_registers = sorted({r['register'] for r in patch['registers'] if r.get('new')})
    register_master = {r['register']: r['master'] for r in patch['registers'] if r.get('new')}

    # Cells of the old logic that nothing live reads once the patch is in:
    # their input pins may leave a net that needs room for the patch's loads
    # (they move to a tie cell's net).
    moved_pins = set()
    for r in patch['registers']:
        if not r.get('new') and 'const' not in r['source']:
            moved_pins.add((netlist.registers[r['register']], r['pin']))
    # nets that the patch reads stay live, whatever their old loads
    read_by_patch = set()
    for entry in [g['pins'] for g in cells.values()] + [{'D': r['source']} for r in patch['registers']]:
        for source in entry.values():
            read_by_patch.update(source.get('nets', [source['net']] if 'net' in source else []))
    dead = set()
    changed_nets = True
    while changed_nets:
        changed_nets = False
        for name, (master, pins) in netlist.instances.items():
            if name in dead or netlist.kind(name) != 'gate':
                continue
            outputs = [n for p, n in pins.items() if netlist.direction(master, p) == 'output']
            if not outputs:
                continue
            if all(netlist.ports.get(n) != 'output' and n not in read_by_patch and all(
                    (i, p) in moved_pins or i in dead for i, p in netlist.loads.get(n, ())) for n in outputs):
                dead.add(name)
                changed_nets = True

    def dead_loads(net):
        return [(i, p) for i, p in netlist.loads.get(net, ()) if i in dead]

    # Fanout: the loads that the patch adds to a net, with those it has, stay
    # within the library's limit. A database net takes the new loads itself
    # where one of its equal nets has room, counting the dead cells' pins that
    # can leave it, else through buffers; a patch net whose loads pass the
    # limit gets buffers too.
    sinks = defaultdict(list)
    for name, g in cells.items():
        for pin, source in g['pins'].items():
            if pin not in OUTPUTS:
                sinks[source_key(source)].append(source)
    for r in patch['registers']:
        if 'const' not in r['source']:
            sinks[source_key(r['source'])].append(r['source'])
    buffers = 0
    for key, sources in sorted(sinks.items()):
        loads = len(sources)
        if key[0] == 'net':
            rooms = {n: args.fanout - len(netlist.loads.get(n, ())) + len(dead_loads(n)) for n in key[1]}
        elif key[0] == 'register' and key[1] not in register_master:
            q_net = netlist.instances[netlist.registers[key[1]]][1][key[2]]
            rooms = {q_net: args.fanout - len(netlist.loads.get(q_net, ())) + len(dead_loads(q_net))}
        elif key[0] == 'register':
            rooms = {None: args.fanout - 1}
        else:
            rooms = {None: args.fanout}
        if max(rooms.values()) >= loads:
            if key[0] == 'net':
                for source in sources:
                    source['nets'] = [n for n in key[1] if rooms[n] >= loads]
            continue
        # b buffers of fanout loads each, and room - b loads left on the net
        room = max(rooms.values())
        count = -(-(loads - room) // (args.fanout - 1))
        if room < count:
            raise SystemExit('spare_map: %s cannot take %d buffers for %d loads' % (key, count, loads))
        template = dict(sources[0])
        if key[0] == 'net':
            template['nets'] = [n for n in key[1] if rooms[n] >= room]
            for source in sources[:room - count]:
                source['nets'] = template['nets']
        for index in range(count):
            name = 'buf%d:%s' % (buffers, key[1])
            buffers += 1
            cells[name] = {'name': name, 'master': 'buffer', 'pins': {'A': dict(template), 'X': {'patch': name}}}
            first = room - count + index * args.fanout
            for source in sources[first:first + args.fanout]:
                source.clear()
                source['patch'] = name
            print('spare_map: a buffer for %d of the %d loads of %s' % (len(sources[first:first + args.fanout]), loads, key[1]))
    if buffers:
        print('spare_map: %d buffers for the fanout limit' % buffers)
    need = defaultdict(int)
    for g in cells.values():
        need[kind_of(g['master'])] += 1
    for base in new_registers:
        need[kind_of(register_master[base])] += 1
    short = {k: (n, len(spares.get(k, []))) for k, n in need.items() if n > len(spares.get(k, []))}
    if short:
        raise SystemExit('spare_map: too few spares: %s' % ', '.join(
            '%s needs %d, has %d' % (k, n, h) for k, (n, h) in sorted(short.items())))

    # fixed anchors: database nets at their driver, registers at their place
    def place_of_instance(name):
        return places[name][1:] if name in places else None

    def net_anchor(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == '<port>':
            return None
        return place_of_instance(driver[0])

    def register_anchor(base):
        name = netlist.registers.get(base)
        return place_of_instance(name) if name else None

    # the graph: for each movable item (patch cell or new register), its
    # neighbours, each a fixed point or another movable item
    items = list(cells) + ['reg:' + b for b in new_registers]
    driver_of_patch_net = {}
    for name, g in cells.items():
        for pin, source in g['pins'].items():
            if pin in OUTPUTS and 'patch' in source:
                driver_of_patch_net[source['patch']] = name
    neighbours = defaultdict(list)

    # where the patch lands: the registers that it changes
    register_places = [register_anchor(r['register']) for r in patch['registers'] if not r.get('new')]
    register_places = [p for p in register_places if p]
    target_centre = (sum(p[0] for p in register_places) / len(register_places),
                     sum(p[1] for p in register_places) / len(register_places))

    def nearest_net(source, point):
        candidates = [n for n in source.get('nets', [source['net']]) if net_anchor(n)]
        if not candidates:
            return source['net']
        return min(candidates, key=lambda n: abs(net_anchor(n)[0] - point[0]) + abs(net_anchor(n)[1] - point[1]))

    def link(item, source, point):
        if 'net' in source:
            anchor = net_anchor(nearest_net(source, point(item)))
            if anchor:
                neighbours[item].append(('fixed', anchor))
        elif 'patch' in source:
            other = driver_of_patch_net[source['patch']]
            neighbours[item].append(('item', other))
            neighbours[other].append(('item', item))
        elif 'register' in source:
            if source['register'] in register_master:
                other = 'reg:' + source['register']
                neighbours[item].append(('item', other))
                neighbours[other].append(('item', item))
            else:
                anchor = register_anchor(source['register'])
                if anchor:
                    neighbours[item].append(('fixed', anchor))

    # Of the nets that carry one function, a pin takes the one whose driver
    # is nearest: to the registers that the patch changes at first, to the
    # pin's spare once it has one.
    def build_neighbours(point):
        neighbours.clear()
        for name, g in cells.items():
            for pin, source in g['pins'].items():
                if pin not in OUTPUTS:
                    link(name, source, point)
        for r in patch['registers']:
            if r.get('new'):
                link('reg:' + r['register'], r['source'], point)
            else:
                anchor = register_anchor(r['register'])
                if 'patch' in r['source'] and anchor:
                    neighbours[driver_of_patch_net[r['source']['patch']]].append(('fixed', anchor))

    build_neighbours(lambda item: target_centre)

    fixed = [p for item in items for kind, p in neighbours[item] if kind == 'fixed']
    centre = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    position = {item: centre for item in items}
    for _ in range(60):
        for item in items:
            points = [p if kind == 'fixed' else position[p] for kind, p in neighbours[item]]
            if points:
                position[item] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # spares nearest first, the items with the farthest choice first
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    kind = {name: kind_of(g['master']) for name, g in cells.items()}
    kind.update({'reg:' + b: kind_of(register_master[b]) for b in new_registers})

    # A fix stays in one block of spares where one holds all its kinds (the
    # nearest such block to its anchors), so that its nets stay short.
    def block_of(name):
        return name[len(args.spares):].split('_')[0]

    blocks = defaultdict(lambda: defaultdict(list))
    for k, names in spares.items():
        for name in names:
            blocks[block_of(name)][k].append(name)
    fitting = [b for b, kinds in blocks.items() if all(len(kinds.get(k, [])) >= n for k, n in need.items())]
    if fitting:
        def block_distance(b):
            names = [n for ns in blocks[b].values() for n in ns]
            x = sum(places[n][1] for n in names) / len(names)
            y = sum(places[n][2] for n in names) / len(names)
            return distance((x, y), centre)
        chosen = min(fitting, key=block_distance)
        spares = blocks[chosen]
        print('spare_map: the fix fits in block %s' % chosen)
    else:
        chosen = None
        print('spare_map: no single block holds the fix; spares are taken from all')
    taken = set()
    assignment = {}
    for item in sorted(items, key=lambda i: -distance(position[i], centre)):
        free = [s for s in spares[kind[item]] if s not in taken]
        best = min(free, key=lambda s: distance(position[item], places[s][1:]))
        assignment[item] = best
        taken.add(best)

    build_neighbours(lambda item: places[assignment[item]][1:])

    def cost(item, spare):
        here = places[spare][1:]
        total = 0.0
        for k, p in neighbours[item]:
            total += distance(here, p if k == 'fixed' else places[assignment[p]][1:])
        return total

    for _ in range(4):
        improved = 0
        for a in items:
            for b in items:
                if a < b and kind[a] == kind[b]:
                    before = cost(a, assignment[a]) + cost(b, assignment[b])
                    assignment[a], assignment[b] = assignment[b], assignment[a]
                    if cost(a, assignment[a]) + cost(b, assignment[b]) < before - 1e-6:
                        improved += 1
                    else:
                        assignment[a], assignment[b] = assignment[b], assignment[a]
        if not improved:
            break

    # the edits: new nets, then each pin moved to its net
    def patch_net(name):
        return args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', name)

    lines = ['# Generated by eco/spare_map.py from %s and %s; do not edit.' % (args.patch, args.def_file)]
    created = sorted({patch_net(s['patch']) for g in cells.values() for s in g['pins'].values() if 'patch' in s})
    for net in created:
        lines.append('eco::net_create %s' % net)

    new_loads = defaultdict(int)

    def net_word(source, at=None):
        if 'net' in source:
            chosen_net = nearest_net(source, places[at][1:]) if at else source['net']
            new_loads[chosen_net] += 1
            return tcl_word(chosen_net)
        if 'patch' in source:
            return patch_net(source['patch'])
        if 'register' in source:
            if source['register'] in register_master:
                return '[eco::pin_net %s Q]' % assignment['reg:' + source['register']]
            instance = netlist.registers[source['register']]
            new_loads[netlist.instances[instance][1][source.get('pin', 'Q')]] += 1
            return '[eco::pin_net %s %s]' % (tcl_word(instance), source.get('pin', 'Q'))
        if 'const' in source:
            return 'eco::const%d' % source['const']
        raise SystemExit('spare_map: cannot read the source %s' % source)

    for name in sorted(cells):
        g = cells[name]
        for pin in sorted(g['pins']):
            lines.append('eco::connect %s %s %s' % (assignment[name], pin, net_word(g['pins'][pin], assignment[name])))
    for r in patch['registers']:
        if r.get('new'):
            target = assignment['reg:' + r['register']]
        else:
            target = tcl_word(netlist.registers[r['register']])
        if 'const' in r['source']:
            lines.append('eco::tied %s %s %d' % (target, r['pin'], r['source']['const']))
        else:
            at = assignment['reg:' + r['register']] if r.get('new') else None
            lines.append('eco::connect %s %s %s' % (target, r['pin'], net_word(r['source'], at)))

    # Dead cells' pins leave the nets that are now over the fanout limit, for
    # tie cells' nets that the used spares have left, nearest first.
    used_spares = set(assignment.values())
    tie_room = {}
    for net, loads in netlist.loads.items():
        driver = netlist.driver.get(net)
        if driver and driver[0] != '<port>' and driver[0].startswith(args.spares) \
                and netlist.instances[driver[0]][0] == args.tie_low:
            tie_room[net] = args.fanout - len([1 for i, p in loads if i not in used_spares])
    freed = 0
    for net, count in sorted(new_loads.items()):
        excess = len(netlist.loads.get(net, ())) + count - args.fanout
        if excess <= 0:
            continue
        candidates = dead_loads(net)
        if len(candidates) < excess:
            raise SystemExit('spare_map: %s would have %d loads and only %d dead ones to move'
                             % (net, excess + args.fanout, len(candidates)))
        for instance, pin in candidates[:excess]:
            here = places[instance][1:]
            free_ties = [t for t, room in tie_room.items() if room > 0]
            if not free_ties:
                raise SystemExit('spare_map: no tie net has room for a dead pin')
            tie = min(free_ties, key=lambda t: distance(here, places[netlist.driver[t][0]][1:]))
            tie_room[tie] -= 1
            lines.append('eco::connect %s %s %s' % (tcl_word(instance), pin, tcl_word(tie)))
            freed += 1
    if freed:
        print('spare_map: %d pins of dead cells moved to tie nets for room' % freed)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # report
    report = ['spares used: %d (%d new nets); %d spares were taken before' % (len(assignment), len(created), used)]
    by_kind = defaultdict(int)
    for item, spare in assignment.items():
        by_kind[kind[item]] += 1
    for k in sorted(by_kind):
        report.append('  %-20s %4d of %4d' % (k, by_kind[k], len(spares[k])))
    lengths = []
    for item in items:
        for k, p in neighbours[item]:
            other = p if k == 'fixed' else places[assignment[p]][1:]
            lengths.append((distance(places[assignment[item]][1:], other), item, p if k == 'item' else 'fixed'))
    lengths.sort()
    longest = lengths[-8:]
    lengths = [entry[0] for entry in lengths]
    report.append('connection lengths (um, Manhattan, driver to pin): median %.0f, 90th %.0f, longest %.0f'
                  % (lengths[len(lengths) // 2], lengths[int(len(lengths) * 0.9)], lengths[-1]))
    report.append('block: %s' % (chosen or 'none, spares from all blocks'))
    for length, item, other in reversed(longest):
        report.append('  %6.0f um  %s (%s) to %s' % (length, item, assignment[item], other))
    report.append('')
    for item in sorted(items):
        report.append('%s -> %s' % (item, assignment[item]))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:len(by_kind) + 12]))


if __name__ == '__main__':
    main()
