#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_derates.py    Memory timing scaled as the kit's sequential cells
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path


def fail(text):
    print(f'memory derates: {text}', file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty reading
# ============================================================================

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f'unreadable Liberty text at offset {position}')
            return
        position = match.end()
        comment, string, punct, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ('str', string[1:-1])
        elif punct:
            yield ('punct', punct)
        else:
            yield ('word', word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        token = stream[index]
        index += 1
        return token

    def body(group):
        nonlocal index
        while index < len(stream):
            kind, value = take()
            if kind == 'punct' and value == '}':
                return
            if kind == 'punct' and value == ';':
                continue
            name = value
            kind, value = take()
            if value == ':':
                parts = []
                while True:
                    kind, value = take()
                    if kind == 'punct' and value in ';}':
                        if value == '}':
                            index -= 1
                        break
                    parts.append(value)
                group.attrs[name] = ' '.join(parts)
            elif value == '(':
                args = []
                while True:
                    kind, value = take()
                    if kind == 'punct' and value == ')':
                        break
                    if kind == 'punct' and value == ',':
                        continue
                    args.append(value)
                kind, value = take()
                if value == '{':
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attrs.setdefault(name, args)
                    if value != ';':
                        index -= 1
            else:
                fail(f'unexpected Liberty token {value!r} after {name!r}')

    top = Group('root', [])
    body(top)
    return top


def numbers(items):
    values = []
    for item in items:
        values.extend(float(part) for part in item.replace(',', ' ').split())
    return values


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else '', {})
        self.variables = [template.get('variable_1'), template.get('variable_2')]
        index_1 = group.attrs.get('index_1', template.get('index_1'))
        index_2 = group.attrs.get('index_2', template.get('index_2'))
        if index_1 is None:
            fail(f'table {group.kind} without index_1')
        self.index_1 = numbers(index_1)
        self.index_2 = numbers(index_2) if index_2 is not None else None
        rows = [numbers([row]) for row in group.attrs['values']]
        if self.index_2 is None:
            rows = [[value] for value in rows[0]]
        if len(rows) != len(self.index_1) or any(len(row) != len(self.index_2 or [0]) for row in rows):
            fail(f'table {group.kind} does not match its indices')
        self.values = rows

    def at(self, first, second):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            value = min(max(value, axis[0]), axis[-1])
            for low in range(len(axis) - 1):
                if value <= axis[low + 1]:
                    break
            fraction = (value - axis[low]) / (axis[low + 1] - axis[low])
            return low, low + 1, fraction

        i0, i1, fi = bracket(self.index_1, first)
        if self.index_2 is None:
            return self.values[i0][0] * (1 - fi) + self.values[i1][0] * fi
        j0, j1, fj = bracket(self.index_2, second)
        low = self.values[i0][j0] * (1 - fj) + self.values[i0][j1] * fj
        high = self.values[i1][j0] * (1 - fj) + self.values[i1][j1] * fj
        return low * (1 - fi) + high * fi


def read_library(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as handle:
        root = parse(handle.read())
    libraries = root.children('library')
    if len(libraries) != 1:
        fail(f'{path}: expected one library group')
    library = libraries[0]
    templates = {}
    for template in library.children('lu_table_template'):
        templates[template.args[0]] = {
            'variable_1': template.attrs.get('variable_1'),
            'variable_2': template.attrs.get('variable_2'),
            'index_1': template.attrs.get('index_1'),
            'index_2': template.attrs.get('index_2'),
        }
    return library, templates


CLOCK_TO_OUTPUT = {'rising_edge', 'falling_edge'}
CHECKS = {'setup': ('setup_rising', 'setup_falling'), 'hold': ('hold_rising', 'hold_falling')}


def arcs(path):
    """Clock-to-output and check tables of every cell, keyed alike in each corner's library."""
    library, templates = read_library(path)
    found = {}
    for cell in library.children('cell'):
        name = re.sub(r'_ASAP7_75t_\w+$', '', cell.args[0])
        for pin in cell.children('pin'):
            for order, timing in enumerate(pin.children('timing')):
                kind = timing.attrs.get('timing_type', '')
                if kind in CLOCK_TO_OUTPUT:
                    quantity, names = 'clock_to_output', ('cell_rise', 'cell_fall')
                elif kind in CHECKS['setup']:
                    quantity, names = 'setup', ('rise_constraint', 'fall_constraint')
                elif kind in CHECKS['hold']:
                    quantity, names = 'hold', ('rise_constraint', 'fall_constraint')
                else:
                    continue
                related = timing.attrs.get('related_pin', '')
                when = timing.attrs.get('when', '')
                for table in timing.groups:
                    if table.kind in names:
                        key = (name, pin.args[0], related, kind, when, order, table.kind)
                        found[key] = (quantity, Table(table, templates))
    return found


# ============================================================================
# Pin ranges
# ============================================================================

def pin_ranges(paths):
    ranges = {}
    rows = 0
    for path in paths:
        with open(path, newline='') as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith('#')):
                rows += 1
                key = 'clock' if row['group'] == 'clk' else 'load' if row['group'] == 'rd_out' else 'data'
                low, high = float(row['min']), float(row['max'])
                old = ranges.get(key, (low, high))
                ranges[key] = (min(old[0], low), max(old[1], high))
    if rows == 0 or set(ranges) != {'clock', 'data', 'load'}:
        fail('the pin tables lack a clock, data or load range')
    return ranges


def mesh(low, high, points=9):
    if high <= low:
        return [low]
    return [low + (high - low) * step / (points - 1) for step in range(points)]


# ============================================================================
# Ratios
# ============================================================================

def ratios(typical, corner, ranges, least_check):
    """Worst ratios of one corner to typical: clock-to-output at each mesh point of the clock slew and
    the load, and each check table's largest value over the data and clock slews."""
    clocks = mesh(*ranges['clock'])
    loads = mesh(*ranges['load'])
    datas = mesh(*ranges['data'])
    found = {'clock_to_output': [], 'setup': [], 'hold': []}
    skipped = {'setup': 0, 'hold': 0}
    for key, (quantity, table) in typical.items():
        if key not in corner:
            fail(f'{key} is missing from a corner library')
        other = corner[key][1]
        if quantity == 'clock_to_output':
            for clock in clocks:
                for load in loads:
                    base = table.at(clock, load)
                    if base <= 0:
                        fail(f'{key}: non-positive typical delay')
                    found[quantity].append((other.at(clock, load) / base, key, clock, load))
        else:
            # Check tables: index_1 is the data pin's slew, index_2 the clock's.
            base = max(table.at(data, clock) for data in datas for clock in clocks)
            value = max(other.at(data, clock) for data in datas for clock in clocks)
            if base < least_check:
                skipped[quantity] += 1
                continue
            found[quantity].append((value / base, key, None, None))
    return found, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--kit', required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument('--flavours', nargs='+', required=True)
    parser.add_argument('--pins', nargs='+', required=True, help='tables written by flow/memory_pins.tcl')
    parser.add_argument('--ocv', type=float, default=0.05)
    parser.add_argument('--floor', type=float, default=0.10, help="sign-off's derate for a typical-only view")
    # A check of a few ps is the difference of two internal delays, and its ratio between corners can run
    # past 2 without saying anything about a check of the memory's size.
    parser.add_argument('--least-check', type=float, default=20.0, help='ps; smaller typical checks give no ratio')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ranges = pin_ranges(args.pins)
    worst = {}
    notes = []
    for flavour in args.flavours:
        paths = {corner: Path(args.kit) / f'asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib'
                 for corner in ('TT', 'SS', 'FF')}
        for path in paths.values():
            if not path.exists():
                fail(f'{path} is missing')
        tables = {corner: arcs(path) for corner, path in paths.items()}
        if not tables['TT']:
            fail(f'no sequential arcs in {paths["TT"]}')
        for corner in ('SS', 'FF'):
            found, skipped = ratios(tables['TT'], tables[corner], ranges, args.least_check)
            for quantity, entries in found.items():
                if entries:
                    entries.sort()
                    worst[(flavour, corner, quantity)] = (entries[0], entries[-1], len(entries))
            notes.append(f'{flavour} {corner}: {skipped["setup"]} setup and {skipped["hold"]} hold tables '
                         f'under {args.least_check:g} ps at TT left out')

    def extreme(corner, quantity, pick):
        entries = [worst[(flavour, corner, quantity)] for flavour in args.flavours
                   if (flavour, corner, quantity) in worst]
        if not entries:
            fail(f'no {quantity} ratio at {corner} in any flavour')
        if pick == 'max':
            return max((entry[1] for entry in entries), key=lambda item: item[0])
        return min((entry[0] for entry in entries), key=lambda item: item[0])

    slow_delay = extreme('SS', 'clock_to_output', 'max')
    fast_delay = extreme('FF', 'clock_to_output', 'min')
    slow_setup = extreme('SS', 'setup', 'max')
    hold_slow = extreme('SS', 'hold', 'max')
    hold_fast = extreme('FF', 'hold', 'max')

    late = max(slow_delay[0] * (1 + args.ocv), 1 + args.floor)
    early = min(fast_delay[0] * (1 - args.ocv), 1 - args.floor)
    setup = max(slow_setup[0], 1.0)
    hold = max(hold_slow[0], hold_fast[0], 1.0)

    def where(entry):
        ratio, key, first, second = entry
        name, pin, related, kind, when, order, table = key
        place = f' at {first:.1f} ps and {second:.2f} fF' if first is not None else ''
        return f'{ratio:.3f} ({name} {related}->{pin} {kind} {table}{place})'

    lines = [
        '# ' + '-' * 76,
        '# memory_derates.tcl    Memory timing scaled as the kit\'s sequential cells',
        '# ' + '-' * 76,
        '# Generated by flow/memory_derates.py; do not edit. Figures from:',
        f'#   flavours {" ".join(args.flavours)}, tables of the kit\'s SEQ libraries at SS and FF against TT',
        f'#   clock slew {ranges["clock"][0]:.1f} to {ranges["clock"][1]:.1f} ps, '
        f'data slew {ranges["data"][0]:.1f} to {ranges["data"][1]:.1f} ps, '
        f'read load {ranges["load"][0]:.2f} to {ranges["load"][1]:.2f} fF',
    ]
    for flavour in args.flavours:
        for corner in ('SS', 'FF'):
            for quantity in ('clock_to_output', 'setup', 'hold'):
                if (flavour, corner, quantity) not in worst:
                    lines.append(f'#   {flavour:4s} {corner} {quantity:15s} no table')
                    continue
                low, high, count = worst[(flavour, corner, quantity)]
                unit = 'points' if quantity == 'clock_to_output' else 'tables'
                lines.append(f'#   {flavour:4s} {corner} {quantity:15s} {low[0]:.3f} to {high[0]:.3f} over {count} {unit}')
    lines += [f'#   {note}' for note in notes]
    lines += [
        f'#   clock-to-output, largest at SS {where(slow_delay)}',
        f'#   clock-to-output, least at FF   {where(fast_delay)}',
        f'#   setup, largest at SS           {where(slow_setup)}',
        f'#   hold, largest at SS            {where(hold_slow)}',
        f'#   hold, largest at FF            {where(hold_fast)}',
        '',
        '# One early and one late factor serve every corner, each at least as hard as that corner\'s own.',
        f'set memory_derate(late)  {late:.3f}',
        f'set memory_derate(early) {early:.3f}',
        f'set memory_derate(setup) {setup:.3f}',
        f'set memory_derate(hold)  {hold:.3f}',
        '',
        '# Both memories, from every corner\'s library that is loaded. An empty match would derate every cell, so',
        '# it stops the session.',
        'proc derate_memories {} {',
        '    set memories {}',
        '    foreach name {fakeram_256x64 fakeram7_256x32} {',
        '        set cells [get_lib_cells -quiet */$name]',
        '        if {![llength $cells]} { error "memory derates: no Liberty cell $name is loaded" }',
        '        lappend memories {*}$cells',
        '    }',
        '    set_timing_derate -early $::memory_derate(early) -cell_delay $memories',
        '    set_timing_derate -late  $::memory_derate(late)  -cell_delay $memories',
        '    set_timing_derate -late  $::memory_derate(setup) -cell_check $memories',
        '    set_timing_derate -early $::memory_derate(hold)  -cell_check $memories',
        '}',
    ]
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'memory derates: late {late:.3f}, early {early:.3f}, setup {setup:.3f}, hold {hold:.3f} to {args.out}')


if __name__ == '__main__':
    main()
