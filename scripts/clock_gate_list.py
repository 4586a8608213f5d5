#!/usr/bin/env python3
"""List every clock gate of a synthesized netlist with its clock, enable and registers.

Usage: clock_gate_list.py NETLIST.v GATE_CELL > gates.txt
"""
import collections
import re
import sys

netlist, gate_cell = sys.argv[1], sys.argv[2]
with open(netlist) as f:
    text = f.read()

instance = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)')
gates = {}
sinks = collections.defaultdict(list)
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip().lstrip('\\')
    pins = {p: n.strip().lstrip('\\') for p, n in pin.findall(match.group(3))}
    if cell == gate_cell:
        gates[name] = pins
    else:
        for clock_pin in ('CLK', 'clk', 'rclk', 'wclk'):
            if clock_pin in pins:
                sinks[pins[clock_pin]].append(name)

if not gates:
    sys.exit(f'no {gate_cell} in {netlist}')
print(f'{len(gates)} clock gates, {sum(len(sinks[g["GCLK"]]) for g in gates.values())} registers and macros behind them')
print('gate\tclock\tenable\tsinks\tfirst sink')
for name, pins in sorted(gates.items(), key=lambda item: -len(sinks[item[1]['GCLK']])):
    registers = sorted(sinks[pins['GCLK']])
    if not registers:
        sys.exit(f'gate {name} drives no clock pin')
    print(f'{name}\t{pins["CLK"]}\t{pins["ENA"]}\t{len(registers)}\t{registers[0]}')
