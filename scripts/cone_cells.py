#!/usr/bin/env python3
"""Compare two synthesized netlists by the cells that lie before registers.

For every scan register (D pin), clock gate (enable) and SRAM macro (inputs) of each netlist, the
combinational cells back to the nearest registers, gates, ties or macros form its cone. Registers are
grouped by their unit, the first one or two parts of the instance name (gen_port[1].u_decoder,
u_output), and a unit's cone is the union of its registers' cones. Cones overlap, so the units do not
add up to the netlist's cell count. --match NAME also gives the cell types of the registers whose name
holds NAME. Used for the reading of the unpacker words' gating in runs/port-hold.rst.

  python3 scripts/cone_cells.py A/1_2_yosys.v B/1_2_yosys.v [--match u_unpacker.word[] [--top 25]
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = ('Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN')
STOP = ('SDFH', 'DFF', 'ICG', 'TIE', 'fake')
INSTANCE = re.compile(r'^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)


def parse(path):
    instances, driver = {}, {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip('\\')] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name.lstrip('\\')
    if not instances:
        sys.exit(f'FAIL cone_cells: no cell instance read from {path}')
    return instances, driver


def starts(cell, pins):
    if cell.startswith('SDFH'):
        return [pins.get('D')]
    if cell.startswith('ICG'):
        return [pins.get('ENA')]
    if cell.startswith('fake'):
        return [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return None


def cone(instances, driver, nets):
    cells, seen_nets, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net is None or net in seen_nets:
            continue
        seen_nets.add(net)
        name = driver.get(net)
        if name is None or name in cells:
            continue
        cell, pins = instances[name]
        if cell.startswith(STOP):
            continue
        cells.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return cells


def unit(name):
    match = re.match(r'((?:gen_\w+\[\d+\]\.)?\w+)', name)
    return '(unnamed)' if not match or match.group(1).startswith('_') else match.group(1)


def read(path, pattern):
    instances, driver = parse(path)
    units, matched = collections.defaultdict(set), set()
    for name, (cell, pins) in instances.items():
        nets = starts(cell, pins)
        if nets is None:
            continue
        cells = cone(instances, driver, nets)
        units[unit(name)] |= cells
        if pattern and pattern in name and cell.startswith('SDFH'):
            matched |= cells
    kind = lambda names: collections.Counter(re.sub(r'_ASAP7_75t_\w+', '', instances[n][0]) for n in names)
    return len(instances), units, kind(matched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--match', default='')
    parser.add_argument('--top', type=int, default=25)
    args = parser.parse_args()
    total_a, units_a, match_a = read(args.first, args.match)
    total_b, units_b, match_b = read(args.second, args.match)
    print(f'cells: {total_a} and {total_b}, difference {total_a - total_b:+d}')
    rows = [(name, len(units_a.get(name, ())), len(units_b.get(name, ()))) for name in set(units_a) | set(units_b)]
    for name, a, b in sorted(rows, key=lambda row: (-abs(row[1] - row[2]), row[0]))[:args.top]:
        print(f'{name:50s} {a:7d} {b:7d} {a - b:+6d}')
    if args.match:
        print(f'registers matching {args.match}: cone {sum(match_a.values())} and {sum(match_b.values())}')
        for kind in sorted(set(match_a) | set(match_b), key=lambda k: (-abs(match_a[k] - match_b[k]), k)):
            if match_a[kind] != match_b[kind]:
                print(f'  {kind:20s} {match_a[kind]:6d} {match_b[kind]:6d} {match_a[kind] - match_b[kind]:+6d}')


if __name__ == '__main__':
    main()
