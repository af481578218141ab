#!/usr/bin/env python3
"""Register groups of a partition and a bench monitor of their activity.

monitor: reads the partition's synthesized netlist, puts each register in a
group (the registers behind one clock gate, or an ungated bus) and writes a
monitor to bind into the bench. The monitor counts, for each group, the
cycles in which its clock is enabled, the cycles in which any of its bits
changes and the bit changes, from the release of the partition's reset to
the end of the run.

report: joins the monitor's counts with the instance power of a sign-off
run and prints power by unit, by register class and by group.
"""

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r'(sg13g2_\w*dfrbpq_\d)\s+\\?(\S+)\s*\((.*?)\);', re.S)
GATE = re.compile(r'(sg13g2_s?lgcp_1)\s+\\?(\S+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def pins(body):
    return {name: net.strip() for name, net in PIN.findall(body)}


def register_name(instance):
    return re.sub(r'\$_.*$', '', instance)


def bus_name(register):
    return re.sub(r'(\[\d+\])+$', '', register)


def unit_name(register):
    unit = register.split('.')[0]
    return re.sub(r'\[\d+\]$', '', unit)


# registers whose synthesized next state holds the value under a condition
holds = {}


def read_netlist(path):
    text = open(path).read()
    gates = {}
    for cell, name, body in GATE.findall(text):
        gates[pins(body)['GCLK']] = name
    registers = []
    for cell, name, body in FLOP.findall(text):
        clock = pins(body)['CLK']
        registers.append((register_name(name), gates.get(clock)))
        holds[register_name(name)] = '$_DFFE' in name or '$_SDFFE' in name or '$_SDFFCE' in name
    return registers


def groups_of(registers):
    groups = collections.OrderedDict()
    for register, gate in registers:
        key = ('gate', gate) if gate else ('bus', bus_name(register))
        groups.setdefault(key, []).append(register)
    return groups


def reference(scope, name):
    # escaped identifiers are not expected in the partition's names
    if not re.fullmatch(r'[A-Za-z_][\w.\[\]]*', name):
        sys.exit(f'register_activity: name not understood: {name}')
    return f'{scope}.{name}'


DECLARATION = re.compile(r'^\s*(?:logic|wire|reg|\w+_t)\b\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(.*)$', re.S)


PORT = re.compile(r'\b(?:input|output|inout)\s+(?:logic|wire|reg|\w+_t)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*'
                  r'(\w+)\s*((?:\[[^\]]*\]\s*)*)')


INSTANCE = re.compile(r'^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(', re.M | re.S)
KEYWORDS = {'module', 'if', 'for', 'case', 'always', 'always_ff', 'always_comb', 'assign', 'function',
            'task', 'return', 'else', 'begin', 'end', 'generate', 'initial', 'final'}


def record(dimensions, key, count):
    if dimensions.setdefault(key, count) != count:
        dimensions[key] = None


def read_modules(files):
    """Unpacked dimensions of each module's variables, and each module's instances."""
    dimensions = {}
    instances = collections.defaultdict(dict)
    for path in files:
        text = re.sub(r'//[^\n]*', '', open(path).read())
        for module, body in re.findall(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            for statement in re.split(r';|\bbegin\b(?:\s*:\s*\w+)?|\bend\b(?:\s*:\s*\w+)?', body):
                match = DECLARATION.match(statement)
                if not match or '(' in match.group(2):
                    continue
                for declarator in match.group(2).split(','):
                    found = re.match(r'\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)\s*(?:=.*)?$', declarator, re.S)
                    if found:
                        record(dimensions, (module, found.group(1)), found.group(2).count('['))
            for name, ranges in PORT.findall(body):
                record(dimensions, (module, name), ranges.count('['))
            for kind, name in INSTANCE.findall(body):
                if kind not in KEYWORDS:
                    instances[module][name] = kind
    return dimensions, instances


def declared_in(top, path, instances):
    """The module that declares the last name of a hierarchical path."""
    module = top
    for part in path.split('.')[:-1]:
        name = re.sub(r'\[\d+\]$', '', part)
        module = instances[module].get(name, module)
    return module


def bit_expressions(scope, members, design):
    """An expression for each register bit, and the wires that flatten packed elements.

    Synthesis names a bit by the variable's unpacked indices and one index
    into its packed bits, however many packed dimensions it has."""
    wires = collections.OrderedDict()
    expressions = []
    for member in members:
        base = re.sub(r'(\[\d+\])+$', '', member)
        indices = re.findall(r'\[(\d+)\]', member[len(base):])
        dimensions, instances, top = design
        unpacked = dimensions.get((declared_in(top, base, instances), base.split('.')[-1]))
        if unpacked is None:
            sys.exit(f'register_activity: no single declaration of {base}')
        if len(indices) not in (unpacked, unpacked + 1):
            sys.exit(f'register_activity: {member} does not fit {unpacked} unpacked dimensions')
        element = base + ''.join(f'[{index}]' for index in indices[:unpacked])
        if len(indices) == unpacked:
            expressions.append(reference(scope, element))
            continue
        bit = int(indices[unpacked])
        wires[element] = max(wires.get(element, 0), bit + 1)
        expressions.append((element, bit))
    names = {element: f'flat_{index}' for index, element in enumerate(wires)}
    return wires, names, expressions


def write_monitor(args):
    groups = groups_of(read_netlist(args.netlist))
    dimensions, instances = read_modules(args.rtl)
    design = (dimensions, instances, args.top)
    lines = [
        f'module {args.module};',
        '',
        '  integer cycles = 0;',
        f'  integer clocked [{len(groups)}];',
        f'  integer changed [{len(groups)}];',
        f'  integer toggles [{len(groups)}];',
        '  integer report;',
        '',
    ]
    flattened = 0
    for index, (key, members) in enumerate(groups.items()):
        wires, names, expressions = bit_expressions(args.scope, members, design)
        for element, width in wires.items():
            lines.append(f'  wire [{width - 1}:0] group_{index}_{names[element]} = {reference(args.scope, element)};')
        flattened += len(wires)
        bits = ', '.join(expression if isinstance(expression, str) else
                         f'group_{index}_{names[expression[0]]}[{expression[1]}]' for expression in expressions)
        lines.append(f'  wire [{len(members) - 1}:0] group_{index} = {{{bits}}};')
        lines.append(f'  logic [{len(members) - 1}:0] group_{index}_q;')
    lines += [
        '',
        '  initial begin',
        f'    for (int index = 0; index < {len(groups)}; index++) begin',
        '      clocked[index] = 0;',
        '      changed[index] = 0;',
        '      toggles[index] = 0;',
        '    end',
        '  end',
        '',
        f'  always @(posedge {args.scope}.{args.clock}) begin',
        f'    if ({args.scope}.{args.reset} === 1\'b1) begin',
        '      cycles <= cycles + 1;',
    ]
    for index, (key, members) in enumerate(groups.items()):
        enable = '1\'b1' if key[0] == 'bus' else \
            reference(args.scope, re.sub(r'\.u_gate$', '', key[1]) + '.enable')
        lines += [
            f'      if ({enable} === 1\'b1) clocked[{index}] <= clocked[{index}] + 1;',
            f'      if (group_{index} !== group_{index}_q) changed[{index}] <= changed[{index}] + 1;',
            f'      toggles[{index}] <= toggles[{index}] + $countones(group_{index} ^ group_{index}_q);',
        ]
    lines += ['    end']
    for index in range(len(groups)):
        lines.append(f'    group_{index}_q <= group_{index};')
    lines += [
        '  end',
        '',
        '  final begin',
        f'    report = $fopen("{args.counts}", "w");',
        '    $fwrite(report, "cycles\\t%0d\\n", cycles);',
    ]
    for index, (key, members) in enumerate(groups.items()):
        lines.append(f'    $fwrite(report, "{key[0]}\\t{key[1]}\\t{len(members)}\\t%0d\\t%0d\\t%0d\\n", '
                     f'clocked[{index}], changed[{index}], toggles[{index}]);')
    lines += [
        '    $fclose(report);',
        '  end',
        '',
        'endmodule',
        '',
        f'bind {args.bind} {args.module} u_{args.module} ();',
    ]
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print(f'monitor: {sum(len(m) for m in groups.values())} registers in {len(groups)} groups '
          f'({sum(1 for k in groups if k[0] == "gate")} clock gates)')


def read_counts(path):
    counts = {}
    cycles = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'cycles':
            cycles = int(fields[1])
        elif fields[0] in ('gate', 'bus') and len(fields) == 6:
            counts[(fields[0], fields[1])] = tuple(int(value) for value in fields[2:])
        else:
            sys.exit(f'register_activity: line not understood in {path}: {line!r}')
    if not cycles:
        sys.exit(f'register_activity: no cycles in {path}')
    return cycles, counts


def release_rows(netlist, counts_path, instances, allow_missing):
    """Groups of one release with their power and shares, and its power by class and unit."""
    holds.clear()
    registers = read_netlist(netlist)
    groups = groups_of(registers)
    cycles, counts = read_counts(counts_path)
    missing = [key for key in groups if key not in counts]
    if missing:
        sys.exit(f'register_activity: {len(missing)} groups without counts, first {missing[0]}')
    power, cells = read_power(instances)
    register_power = {register_name(instance): milliwatts for instance, milliwatts in power.items()
                      if re.match(r'sg13g2_\w*dfrbpq', cells[instance])}
    unplaced = [register for register, gate in registers if register not in register_power]
    if len(unplaced) > allow_missing:
        sys.exit(f'register_activity: {len(unplaced)} registers without power, first {unplaced[0]}')
    rows = []
    for key, members in groups.items():
        size, clocked, changed, toggles = counts[key]
        milliwatts = sum(register_power.get(member, 0.0) for member in members)
        kind = key[0] if key[0] == 'gate' else \
            'hold' if all(holds[member] for member in members) else \
            'load' if not any(holds[member] for member in members) else 'mixed'
        rows.append(dict(power=milliwatts, kind=kind, name=key[1], unit=unit_name(members[0]), size=size,
                         clocked=clocked / cycles, changed=changed / cycles, toggle=toggles / (cycles * size)))
    rows.sort(key=lambda row: -row['power'])
    return rows, power, cells, cycles


def read_power(instances):
    power = {}
    cells = {}
    for row in csv.DictReader(open(instances), delimiter='\t'):
        power[row['instance']] = float(row['total_w']) * 1e3
        cells[row['instance']] = row['cell']
    if not power:
        sys.exit(f'register_activity: no instances in {instances}')
    return power, cells


def power_classes(power, cells):
    by_class = collections.defaultdict(float)
    for instance, milliwatts in power.items():
        cell = cells[instance]
        if re.match(r'sg13g2_\w*dfrbpq', cell):
            by_class['registers'] += milliwatts
        elif 'lgcp' in cell:
            by_class['clock gates'] += milliwatts
        elif cell.startswith('RM_'):
            by_class['memories'] += milliwatts
        elif instance.startswith(('clkbuf', 'clkload', 'clkinv')):
            by_class['clock tree'] += milliwatts
        else:
            by_class['other logic'] += milliwatts
    return by_class


def unit_table(rows):
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row['unit']):
        unit = units.setdefault(row['unit'], dict(registers=0, gated=0, hold=0, load=0, power=0.0,
                                                  clocked=0.0, changed=0.0, idle=0.0))
        unit['registers'] += row['size']
        unit['gated' if row['kind'] == 'gate' else 'hold' if row['kind'] == 'hold' else 'load'] += row['size']
        unit['power'] += row['power']
        unit['clocked'] += row['clocked'] * row['size']
        unit['changed'] += row['changed'] * row['size']
        if row['clocked'] > 0:
            unit['idle'] += row['power'] * (row['clocked'] - row['changed']) / row['clocked']
    return units


def write_table(args):
    releases = []
    for label, netlist, counts_path, instances in zip(args.label, args.netlist, args.counts, args.instances):
        rows, power, cells, cycles = release_rows(netlist, counts_path, instances, args.allow_missing)
        releases.append((label, rows, power_classes(power, cells), unit_table(rows), cycles, instances))
    out = []
    title = 'Register power by unit and group'
    out += [title, '=' * len(title), '',
            'Generated by scripts/register_activity.py from the register activity of the sustained',
            'workload on partition 0 and the instance power of the sign-off runs named below; edit',
            'the generator, not this file.', '']
    for label, rows, classes, units, cycles, instances in releases:
        out += [f'{label}', '-' * len(label), '',
                f'Instance power from ``{instances}``, {cycles} cycles of activity.', '',
                '.. list-table:: Power by class (mW)', '   :header-rows: 1', '',
                '   * - class', '     - power']
        for name in ('registers', 'clock tree', 'clock gates', 'other logic', 'memories'):
            out += [f'   * - {name}', f'     - {classes.get(name, 0.0):.3f}']
        out += [f'   * - total', f'     - {sum(classes.values()):.3f}', '']
        out += ['.. list-table:: Registers by unit', '   :header-rows: 1', '',
                '   * - unit', '     - registers', '     - gated', '     - hold', '     - load',
                '     - power (mW)', '     - clocked', '     - changed', '     - clocked, unchanged (mW)']
        for name, unit in units.items():
            if not unit['registers'] or name.startswith('spare_'):
                continue
            out += [f'   * - ``{name}``', f'     - {unit["registers"]}', f'     - {unit["gated"]}',
                    f'     - {unit["hold"]}', f'     - {unit["load"]}', f'     - {unit["power"]:.3f}',
                    f'     - {unit["clocked"] / unit["registers"]:.3f}',
                    f'     - {unit["changed"] / unit["registers"]:.3f}', f'     - {unit["idle"]:.3f}']
        out += ['']
        out += [f'.. list-table:: The {args.top} groups of most power', '   :header-rows: 1', '',
                '   * - group', '     - kind', '     - registers', '     - power (mW)', '     - clocked',
                '     - changed', '     - bit toggles']
        for row in rows[:args.top]:
            out += [f'   * - ``{row["name"]}``', f'     - {row["kind"]}', f'     - {row["size"]}',
                    f'     - {row["power"]:.3f}', f'     - {row["clocked"]:.3f}', f'     - {row["changed"]:.3f}',
                    f'     - {row["toggle"]:.3f}']
        out += ['']
    open(args.out, 'w').write('\n'.join(out))
    print(f'table: {args.out}')


def write_report(args):
    registers = read_netlist(args.netlist)
    groups = groups_of(registers)
    cycles, counts = read_counts(args.counts)
    missing = [key for key in groups if key not in counts]
    if missing:
        sys.exit(f'register_activity: {len(missing)} groups without counts, first {missing[0]}')

    power = {}
    cells = {}
    for row in csv.DictReader(open(args.instances), delimiter='\t'):
        power[row['instance']] = float(row['total_w']) * 1e3
        cells[row['instance']] = row['cell']
    register_power = {}
    for instance, milliwatts in power.items():
        if re.match(r'sg13g2_\w*dfrbpq', cells[instance]):
            register_power[register_name(instance)] = milliwatts
    unplaced = [register for register, gate in registers if register not in register_power]
    if len(unplaced) > args.allow_missing:
        sys.exit(f'register_activity: {len(unplaced)} registers without power, first {unplaced[0]}')

    # power by unit: registers by their names, other cells by class
    by_unit = collections.defaultdict(float)
    by_class = collections.defaultdict(float)
    for instance, milliwatts in power.items():
        cell = cells[instance]
        if re.match(r'sg13g2_\w*dfrbpq', cell):
            by_unit[unit_name(register_name(instance))] += milliwatts
            by_class['registers'] += milliwatts
        elif 'lgcp' in cell:
            by_unit[unit_name(instance)] += milliwatts
            by_class['clock gates'] += milliwatts
        elif cell.startswith('RM_'):
            by_unit[unit_name(instance)] += milliwatts
            by_class['memories'] += milliwatts
        elif instance.startswith(('clkbuf', 'clkload', 'clkinv')) or 'clk' in instance.split('.')[-1][:8]:
            by_class['clock tree'] += milliwatts
        else:
            by_class['other logic'] += milliwatts
    total = sum(power.values())
    print(f'run\t{args.instances}\ncycles\t{cycles}\ntotal_mw\t{total:.3f}')
    for name, milliwatts in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f'class\t{name}\t{milliwatts:.3f}')
    for name, milliwatts in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f'unit_registers\t{name}\t{milliwatts:.3f}')

    # groups, largest power first
    rows = []
    for key, members in groups.items():
        size, clocked, changed, toggles = counts[key]
        milliwatts = sum(register_power.get(member, 0.0) for member in members)
        kind = key[0] if key[0] == 'gate' else \
            'hold' if all(holds[member] for member in members) else \
            'load' if not any(holds[member] for member in members) else 'mixed'
        rows.append((milliwatts, (kind, key[1]), size, clocked / cycles, changed / cycles,
                     toggles / (cycles * size)))
    rows.sort(key=lambda row: -row[0])
    print('group\tkind\tname\tregisters\tpower_mw\tclocked\tchanged\tbit_toggle')
    for milliwatts, key, size, clocked, changed, toggle in rows:
        print(f'group\t{key[0]}\t{key[1]}\t{size}\t{milliwatts:.4f}\t{clocked:.4f}\t{changed:.4f}\t{toggle:.4f}')

    # registers clocked with no new value, weighted by count
    idle = sum(row[2] * (row[3] - row[4]) for row in rows)
    print(f'summary\tregisters {len(registers)}\tgroups {len(rows)}\t'
          f'clocked with no new value {idle / len(registers):.3f} of register cycles')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    monitor = commands.add_parser('monitor')
    monitor.add_argument('--netlist', required=True)
    monitor.add_argument('--scope', required=True, help='the partition instance in the bench')
    monitor.add_argument('--bind', required=True, help='the bench module to bind into')
    monitor.add_argument('--clock', default='clk')
    monitor.add_argument('--reset', default='rst_n')
    monitor.add_argument('--module', default='register_activity')
    monitor.add_argument('--counts', required=True, help='file the simulation writes')
    monitor.add_argument('--out', required=True)
    monitor.add_argument('--rtl', nargs='+', required=True, help='the partition\'s RTL, for its declarations')
    monitor.add_argument('--top', default='baq_part')
    report = commands.add_parser('report')
    report.add_argument('--netlist', required=True)
    report.add_argument('--counts', required=True)
    report.add_argument('--instances', required=True, help='power/instances.tsv of a sign-off run')
    report.add_argument('--allow-missing', type=int, default=0)
    table = commands.add_parser('table')
    table.add_argument('--label', action='append', required=True)
    table.add_argument('--netlist', action='append', required=True)
    table.add_argument('--counts', action='append', required=True)
    table.add_argument('--instances', action='append', required=True)
    table.add_argument('--allow-missing', type=int, default=0)
    table.add_argument('--top', type=int, default=25)
    table.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.command == 'monitor':
        write_monitor(args)
    elif args.command == 'table':
        write_table(args)
    else:
        write_report(args)


if __name__ == '__main__':
    main()
