#!/usr/bin/env python3
"""Power table of a signed-off layout, by unit, group and threshold voltage.

Reads the power check's per-instance table (power/instances.tsv of a signoff run), the activity that it was
computed with (activity/activity.tcl) and the final netlist that signoff exported (layout/final.v), and writes:

  groups.tsv     power by group: clock tree above the gates, clock gates, registers on a gated clock,
                 registers on a free-running clock, logic, macros; each split into internal, switching and
                 leakage
  units.tsv      the same by unit (the register's or instance's name up to its second level)
  vt.tsv         standard-cell power and leakage by threshold voltage
  gates.tsv      each clock gate as synthesised (clones summed): its registers, unit, enable duty, power of
                 the gate and its clones, power of its registers
  ungated.tsv    registers on a free-running clock, by unit and register name without the bit index: count,
                 mean toggle rate of D against the clock, and their power

Usage: power_table.py SIGNOFF_RUN_DIR OUT_DIR
"""
import collections
import os
import re
import sys

run, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)

# activity: name.pin -> (toggles per second, duty)
act = {}
pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(os.path.join(run, 'activity/activity.tcl')) as f:
    for line in f:
        m = pat.match(line.rstrip('\n'))
        if not m:
            if line.startswith('set "::so::activity'):
                sys.exit('unparsed activity line: ' + line[:120])
            continue
        act[m.group(1).replace('\\', '')] = (float(m.group(2)), float(m.group(3)))

# netlist: instance -> (cell, {pin: net})
cells = {}
inst_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$', re.S)
pin_re = re.compile(r'\.(\w+)\(([^()]*)\)')
with open(os.path.join(run, 'layout/final.v')) as f:
    text = f.read()
body = text[text.index(');') + 2:]
for stmt in body.split(';'):
    s = stmt.strip()
    if not s or s.startswith(('input', 'output', 'wire', 'inout', 'endmodule', 'assign', '//')):
        continue
    m = inst_re.match(s + ';')
    if not m:
        continue
    name = m.group(2).lstrip('\\').strip()
    cells[name] = (m.group(1), {p: n.strip().lstrip('\\').strip() for p, n in pin_re.findall(m.group(3))})

drivers = {}
for name, (cell, pins) in cells.items():
    for p, n in pins.items():
        if p in ('Y', 'GCLK', 'QN', 'Q'):
            drivers[n] = name

def is_gate(cell):
    return cell.startswith('ICG')

def is_reg(cell):
    return cell.startswith(('SDF', 'DFF', 'DHL', 'DLL'))

def is_macro(cell):
    return cell.startswith('fake')

def origin(inst):
    return inst.split('__clone_')[0]

def unit(inst):
    # the four ports' copies of a unit are summed
    parts = re.sub(r'\$.*$', '', inst).split('.')
    if len(parts) < 2:
        return '(no unit)'
    if parts[0].startswith('gen_port[') and len(parts) > 2:
        return 'port ' + parts[1]
    return parts[0]

# registers: gate or clock-tree buffer that drives the clock pin
reg_gate = {}
for name, (cell, pins) in cells.items():
    if is_reg(cell):
        drv = drivers.get(pins.get('CLK', ''), '')
        reg_gate[name] = origin(drv) if drv and is_gate(cells[drv][0]) else None
gate_regs = collections.defaultdict(list)
for r, g in reg_gate.items():
    if g:
        gate_regs[g].append(r)

power = {}
with open(os.path.join(run, 'power/instances.tsv')) as f:
    header = f.readline().rstrip('\n').split('\t')
    if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        sys.exit('unexpected header in instances.tsv')
    for line in f:
        inst, cell, i, s, l, t = line.rstrip('\n').split('\t')
        power[inst] = (cell, float(i), float(s), float(l))
missing = [r for r in reg_gate if r not in power]
if missing:
    sys.exit(f'{len(missing)} registers of the netlist have no power row, first {missing[0]}')

def group(inst, cell):
    if is_macro(cell):
        return 'macros'
    if is_gate(cell):
        return 'clock gates'
    if is_reg(cell):
        return 'registers, gated clock' if reg_gate.get(inst) else 'registers, free-running clock'
    if inst.startswith(('clock_', 'lane_', 'cts', 'clkbuf', 'balance', 'byteclk')) or re.search(r'clk|clock', inst):
        return 'clock tree'
    return 'logic'

# clock tree: instances on a clock net by activity: an output toggling at a clock's rate
clock_rates = sorted({act[c][0] for c in ('clk_core', 'hclk', 'rx_byteclk0', 'rx_byteclk1', 'rx_byteclk2',
                                         'rx_byteclk3') if c in act})
def on_clock(inst, cell):
    for p in ('Y',):
        a = act.get(f'{inst}.{p}')
        if a and any(abs(a[0] - r) < 1e-3 * r for r in clock_rates):
            return True
    return False

totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
for inst, (cell, i, s, l) in power.items():
    g = group(inst, cell)
    if g == 'logic' and on_clock(inst, cell):
        g = 'clock tree'
    if g == 'clock tree' and not on_clock(inst, cell) and not cell.startswith(('BUF', 'INV', 'CKINV')):
        g = 'logic'
    totals[g][0] += i; totals[g][1] += s; totals[g][2] += l
    u = unit(inst) if g not in ('clock tree', 'clock gates') else '(clock network)'
    if g == 'clock gates':
        u = unit(gate_regs[origin(inst)][0]) if gate_regs.get(origin(inst)) else '(clock network)'
    units[u][g] += i + s
    units[u]['leakage'] += l
    if not is_macro(cell):
        flavour = cell.rsplit('_', 1)[-1]
        vt[flavour][0] += 1; vt[flavour][1] += i + s + l; vt[flavour][2] += l

mw = lambda w: f'{w * 1e3:.3f}'
with open(os.path.join(out, 'groups.tsv'), 'w') as f:
    f.write('group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n')
    for g in sorted(totals, key=lambda k: -sum(totals[k])):
        i, s, l = totals[g]
        f.write(f'{g}\t{mw(i)}\t{mw(s)}\t{mw(l)}\t{mw(i + s + l)}\n')
    i, s, l = (sum(v[k] for v in totals.values()) for k in range(3))
    f.write(f'all instances\t{mw(i)}\t{mw(s)}\t{mw(i)}\t{mw(i + s + l)}\n'.replace(f'\t{mw(i)}\t{mw(i+s+l)}', f'\t{mw(l)}\t{mw(i+s+l)}'))
gnames = ['clock gates', 'registers, gated clock', 'registers, free-running clock', 'logic', 'macros', 'leakage']
with open(os.path.join(out, 'units.tsv'), 'w') as f:
    f.write('unit\t' + '\t'.join(g.replace(' ', '_').replace(',', '') + '_mw' for g in gnames) + '\ttotal_mw\n')
    for u in sorted(units, key=lambda k: -sum(units[k].values())):
        f.write(u + '\t' + '\t'.join(mw(units[u][g]) for g in gnames) + f'\t{mw(sum(units[u].values()))}\n')
with open(os.path.join(out, 'vt.tsv'), 'w') as f:
    f.write('flavour\tinstances\ttotal_mw\tleakage_mw\n')
    for k in sorted(vt):
        f.write(f'{k}\t{vt[k][0]}\t{mw(vt[k][1])}\t{mw(vt[k][2])}\n')

clk_of = lambda inst: cells[inst][1].get('CLK', '')
def root_rate(gate):
    return act.get(f'{gate}.CLK', (0, 0))[0]
with open(os.path.join(out, 'gates.tsv'), 'w') as f:
    f.write('gate\tunit\tregisters\tclones\tenable\tenable_duty\tgclk_rate_of_clock\tgate_mw\tregisters_mw\n')
    clones = collections.Counter(origin(n) for n, (c, p) in cells.items() if is_gate(c))
    for g in sorted(gate_regs, key=lambda k: -len(gate_regs[k])):
        regs = gate_regs[g]
        gp = sum(sum(power[n][1:]) for n in cells if is_gate(cells[n][0]) and origin(n) == g)
        rp = sum(sum(power[r][1:]) for r in regs)
        ena = cells[g][1].get('ENA', '') if g in cells else ''
        first = g if g in cells else next(n for n in cells if origin(n) == g)
        duty = act.get(f'{first}.ENA', (0, float('nan')))[1]
        rate = act.get(f'{first}.GCLK', (0, 0))[0] / max(root_rate(first), 1)
        f.write(f'{g}\t{unit(regs[0])}\t{len(regs)}\t{clones[g]}\t{cells[first][1].get("ENA", "")}\t{duty:.4f}\t{rate:.4f}\t{mw(gp)}\t{mw(rp)}\n')

groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ''])
for r, g in reg_gate.items():
    if g:
        continue
    key = re.sub(r'\[\d+\]', '[]', r)
    key = re.sub(r'\$_(\w+)_$', r' \1', key)
    key = re.sub(r'\$.*$', '', key)
    d = act.get(f'{r}.D', (0, 0))[0]
    c = act.get(f'{r}.CLK', (1, 0))[0]
    e = groups[key]
    e[0] += 1; e[1] += d / c if c else 0; e[2] += sum(power[r][1:]); e[4] = unit(r)
with open(os.path.join(out, 'ungated.tsv'), 'w') as f:
    f.write('register\tunit\tbits\tmean_d_toggles_per_clock_edge\tpower_mw\n')
    for k in sorted(groups, key=lambda k: -groups[k][2]):
        n, d, p, _, u = groups[k]
        f.write(f'{k}\t{u}\t{n}\t{d / n:.4f}\t{mw(p)}\n')
print('registers', len(reg_gate), 'gated', sum(1 for g in reg_gate.values() if g), 'gates', len(gate_regs))

# SRAM accesses: clock pulses a core cycle at each macro clock pin
core_rate = act['clk_core'][0] / 2
with open(os.path.join(out, 'sram.tsv'), 'w') as f:
    f.write('macro\tclock_pin\taccesses_per_core_cycle\tpower_mw\n')
    for name, (cell, pins) in sorted(cells.items()):
        if not is_macro(cell):
            continue
        for pin in ('clk', 'rclk', 'wclk'):
            if pin in pins:
                pulses = act.get(f'{name}.{pin}', (0, 0))[0] / 2
                f.write(f'{name}\t{pin}\t{pulses / core_rate:.4f}\t{mw(sum(power[name][1:]))}\n')
