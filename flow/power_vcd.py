#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_vcd.py    Port dump of a level and its macros' activity
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

DIRECTION = re.compile(r'^\s*(input|output|inout)\b(.*)$')
KEYWORDS = {'logic', 'wire', 'reg', 'signed', 'unsigned', 'var', 'bit'}


def fail(text):
    sys.exit(f'power_vcd: {text}')


# ============================================================================
# Ports of a module
# ============================================================================

def declared_names(text):
    text = re.sub(r'\[[^\]]*\]', ' ', text)
    return [word for word in text.replace(',', ' ').replace(';', ' ').split()
            if word not in KEYWORDS and re.fullmatch(r'[A-Za-z_]\w*', word)]


def module_ports(path):
    """Direction and name of each port, from an ANSI or a plain port list"""
    module = re.sub(r'\.s?v$', '', path.split('/')[-1])
    with open(path) as handle:
        text = re.sub(r'//[^\n]*', '', handle.read())
    start = re.search(r'\bmodule\s+' + re.escape(module) + r'\b', text)
    if not start:
        fail(f'no module {module} in {path}')
    end = text.find(');', start.end())
    body_end = text.find('endmodule', end)
    header = text[start.end():end]

    ports = []
    for line in header.splitlines():
        match = DIRECTION.match(line)
        if match:
            ports += [(match.group(1), name) for name in declared_names(match.group(2))]
    if ports:
        return module, ports

    # Plain list: the directions are declared in the body.
    listed = declared_names(header[header.find('(') + 1:])
    for line in text[end:body_end].splitlines():
        match = DIRECTION.match(line)
        if match:
            ports += [(match.group(1), name) for name in declared_names(match.group(2)) if name in listed]
    return module, ports


# ============================================================================
# Dump module
# ============================================================================

def write_dump(args):
    module, ports = module_ports(args.level)
    if 'clk' not in [name for _, name in ports]:
        fail(f'{module} has no clk among {len(ports)} ports')
    signals = [f'{args.scope}.{name}' for _, name in ports]
    notes = [f'{module} at {args.scope}: {len(ports)} ports']

    for macro in args.macro:
        instance, _, path = macro.partition('=')
        macro_module, macro_ports = module_ports(path)
        outputs = [name for direction, name in macro_ports if direction == 'output']
        if not outputs:
            fail(f'{macro_module} of {instance} has no outputs')
        signals += [f'{args.scope}.{instance}.{name}' for name in outputs]
        notes.append(f'{macro_module} at {instance}: {len(outputs)} outputs')

    listing = ',\n'.join(f'      {signal}' for signal in signals)
    with open(args.out, 'w') as handle:
        handle.write('// ' + '\n// '.join(notes) + '\n')
        handle.write('module power_port_dump;\n  initial begin\n')
        handle.write(f'    $dumpfile("{args.vcd}");\n')
        handle.write(f'    $dumpvars(0,\n{listing});\n')
        handle.write('  end\nendmodule\n')
    for note in notes:
        print(f'power_vcd: {note}')


# ============================================================================
# Activity of the macros' outputs
# ============================================================================

class Bit:
    __slots__ = ('value', 'since', 'toggles', 'high', 'known')

    def __init__(self):
        self.value = None
        self.since = 0
        self.toggles = 0
        self.high = 0
        self.known = 0

    def move(self, value, time):
        if self.value is not None:
            self.known += time - self.since
            if self.value == '1':
                self.high += time - self.since
        # An unknown value (a memory read while disabled) holds the last known one.
        if value in '01':
            if self.value is not None and value != self.value:
                self.toggles += 1
            self.value = value
        self.since = time


def bit_names(name, bounds):
    if not bounds:
        return [name]
    match = re.fullmatch(r'\[(\d+):(\d+)\]', bounds)
    if not match:
        return [f'{name}{bounds}']
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def read_activity(path, scope):
    level = scope.split('.')
    stack = []
    signals = {}
    bits = {}
    time = 0
    scale = 1.0
    in_timescale = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == '$timescale' or in_timescale:
                text = ' '.join(words).replace('$timescale', '').replace('$end', '').strip()
                in_timescale = '$end' not in words
                match = re.fullmatch(r'(\d+)\s*(s|ms|us|ns|ps|fs)', text)
                if match:
                    scale = int(match.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0,
                                                   'ps': 1e-3, 'fs': 1e-6}[match.group(2)]
                continue
            if head == '$scope':
                stack.append(words[2])
            elif head == '$upscope':
                stack.pop()
            elif head == '$var':
                if stack[:len(level)] != level or len(stack) == len(level):
                    continue
                instance = '.'.join(stack[len(level):])
                bounds = words[5] if words[5] != '$end' else ''
                names = bit_names(words[4], bounds)
                entry = [(f'{instance}/{name}', Bit()) for name in names]
                for pin, bit in entry:
                    bits[pin] = bit
                signals.setdefault(words[3], []).append([bit for _, bit in entry])
            elif head[0] == '#':
                time = int(head[1:])
            elif head[0] in 'bB':
                for vector in signals.get(words[1], ()):
                    value = head[1:].lower()
                    pad = value[0] if value[0] in 'xz' else '0'
                    value = value.rjust(len(vector), pad)[-len(vector):]
                    for bit, level_value in zip(vector, value):
                        bit.move(level_value, time)
            elif head[0] in '01xXzZ':
                for vector in signals.get(head[1:], ()):
                    vector[0].move(head[0].lower(), time)
    for bit in bits.values():
        bit.move('x', time)
    return bits, time * scale


def dump_window(path):
    """The window that a span of a dump names in its header, or None for a whole run"""
    with open(path) as handle:
        for line in handle:
            if line.startswith('$comment window '):
                return dict(word.split('=', 1) for word in line.split()[2:-1])
            if line.startswith('$enddefinitions'):
                return None
    return None


def write_activity(args):
    bits, span_ns = read_activity(args.vcd, args.scope)
    if args.macro and not bits:
        fail(f'no macro outputs under {args.scope} in {args.vcd}')
    cycles = span_ns / args.period
    window = dump_window(args.vcd)
    with open(args.out, 'w') as handle:
        handle.write(f'set workload_ns {span_ns:.3f}\n\n')
        if window:
            handle.write('# The section of the run that the dump holds, from the figures of its log\n')
            handle.write('set workload_window {' + ' '.join(f'{key} {value}' for key, value in window.items()) + '}\n\n')
        handle.write(f'# {len(bits)} macro output pins, transitions per {args.period} ns cycle and duty\n')
        handle.write('set macro_activity {\n')
        for pin, bit in bits.items():
            duty = bit.high / bit.known if bit.known else 0.0
            handle.write(f'  {{{pin}}} {{{bit.toggles / cycles:.6f} {duty:.6f}}}\n')
        handle.write('}\n')
    print(f'power_vcd: {len(bits)} macro output pins over {span_ns:.3f} ns')


# ============================================================================
# Window of a dump
# ============================================================================

def write_window(args):
    """The dump from the first rise of a port on, for a number of clock cycles, starting at time 0"""
    with open(args.vcd) as handle:
        lines = handle.read().splitlines()
    header_end = next((index for index, line in enumerate(lines) if line.startswith('$enddefinitions')), None)
    if header_end is None:
        fail(f'no end of definitions in {args.vcd}')
    scale = None
    codes = {}
    stack = []
    for line in lines[:header_end]:
        words = line.split()
        if not words:
            continue
        if words[0] == '$timescale':
            match = re.search(r'(\d+)\s*(ns|ps|fs)', ' '.join(words))
            if match:
                scale = int(match.group(1)) * {'ns': 1000, 'ps': 1, 'fs': 0.001}[match.group(2)]
        elif words[0] == '$scope':
            stack.append(words[2])
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var' and '.'.join(stack) == args.scope and words[4] == args.start:
            codes[words[3]] = True
    if scale is None:
        fail(f'no timescale in {args.vcd}')
    if not codes:
        fail(f'no port {args.start} under {args.scope} in {args.vcd}')

    length = args.cycles * args.period * 1000 / scale
    values = {}
    start = None
    body = []
    time = 0
    for line in lines[header_end + 1:]:
        words = line.split()
        if not words or words[0] in ('$dumpvars', '$end'):
            continue
        if words[0][0] == '#':
            time = int(words[0][1:])
            if start is not None and time - start > length:
                break
            if start is not None:
                body.append(f'#{time - start}')
            continue
        if words[0][0] in 'bBrR':
            code, value = words[1], words[0]
        else:
            code, value = words[0][1:], words[0][0]
        if start is None:
            if code in codes and value == '1':
                start = time
                body.append('#0')
            else:
                values[code] = value
                continue
        body.append(line)
    if start is None:
        fail(f'{args.start} never rises in {args.vcd}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines[:header_end + 1]) + '\n')
        handle.write('#0\n$dumpvars\n')
        for code, value in values.items():
            handle.write(f'{value} {code}\n' if len(value) > 1 else f'{value}{code}\n')
        handle.write('$end\n')
        handle.write('\n'.join(body[1:]) + '\n')
    print(f'power_vcd: {args.cycles} cycles from {start * scale / 1000:.3f} ns, the first rise of {args.start}')


# ============================================================================
# Span of a dump between two figures of its run
# ============================================================================

FIGURE = re.compile(r'^FIGURE\s+(\S+)\s+(.*?)\s*$')


def read_figures(path, names):
    """The values of the named FIGURE lines of a bench log, in ns or cycles; each must be there once"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f'cannot read the run log {path}: {error.strerror}')
    found = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match and match.group(1) in names:
            found.setdefault(match.group(1), []).append(match.group(2))
    values = {}
    for name in names:
        if name not in found:
            fail(f'no FIGURE {name} in {path}')
        if len(set(found[name])) > 1:
            fail(f'FIGURE {name} has {len(found[name])} values in {path}: {", ".join(found[name])}')
        try:
            value = float(found[name][0])
        except ValueError:
            value = float('nan')
        if not math.isfinite(value) or value < 0:
            fail(f'FIGURE {name} of {path} is not a time or count: {found[name][0]!r}')
        values[name] = value
    return values


def write_span(args):
    """The dump between the times of two figures of its run's log, from time 0, with the values at the
    start, and the clock's rises in it"""
    names = [args.start, args.end] + ([args.count] if args.count else [])
    figures = read_figures(args.log, names)
    from_ns, to_ns = figures[args.start], figures[args.end]
    if to_ns <= from_ns:
        fail(f'{args.end} {to_ns:.3f} ns is not after {args.start} {from_ns:.3f} ns in {args.log}')

    with open(args.vcd) as handle:
        lines = handle.read().splitlines()
    header_end = next((index for index, line in enumerate(lines) if line.startswith('$enddefinitions')), None)
    if header_end is None:
        fail(f'no end of definitions in {args.vcd}')
    tick_ns = None
    clocks = set()
    stack = []
    for line in lines[:header_end]:
        words = line.split()
        if not words:
            continue
        if words[0] == '$timescale':
            match = re.search(r'(\d+)\s*(s|ms|us|ns|ps|fs)\b', ' '.join(words))
            if match:
                tick_ns = int(match.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0,
                                                 'ps': 1e-3, 'fs': 1e-6}[match.group(2)]
        elif words[0] == '$scope':
            stack.append(words[2])
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var' and '.'.join(stack) == args.scope and words[4] == args.clock:
            clocks.add(words[3])
    if tick_ns is None:
        fail(f'no timescale in {args.vcd}')
    if not clocks:
        fail(f'no port {args.clock} under {args.scope} in {args.vcd}')

    # The window holds the changes at its start and none at its end: [start, end).
    start = round(from_ns / tick_ns)
    end = round(to_ns / tick_ns)
    values = {}
    body = []
    time = 0
    last = 0
    clock = None
    rises = 0
    for line in lines[header_end + 1:]:
        words = line.split()
        if not words or words[0] in ('$dumpvars', '$dumpall', '$dumpon', '$dumpoff', '$end'):
            continue
        if words[0][0] == '#':
            time = last = int(words[0][1:])
            if time >= end:
                break
            if time >= start:
                body.append(f'#{time - start}')
            continue
        if words[0][0] in 'bBrR':
            code, value = words[1], words[0]
        else:
            code, value = words[0][1:], words[0][0]
        if code in clocks:
            if time >= start and value == '1' and clock != '1':
                rises += 1
            clock = value
        if time < start:
            values[code] = value
        else:
            body.append(line)
    if last < end:
        fail(f'{args.vcd} ends at {last * tick_ns:.3f} ns, before {args.end} {to_ns:.3f} ns')
    if args.count and rises != round(figures[args.count]):
        fail(f'{rises} rises of {args.clock} from {args.start} to {args.end}, '
             f'against FIGURE {args.count} {figures[args.count]:g} in {args.log}')
    if body and body[0] == '#0':
        body = body[1:]

    window = (f'from={args.start} to={args.end} from_ns={from_ns:.3f} to_ns={to_ns:.3f} '
              f'cycles={rises} clock={args.clock}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines[:header_end]) + '\n')
        handle.write(f'$comment window {window} $end\n')
        handle.write(lines[header_end] + '\n')
        handle.write('#0\n$dumpvars\n')
        for code, value in values.items():
            handle.write(f'{value} {code}\n' if len(value) > 1 else f'{value}{code}\n')
        handle.write('$end\n')
        handle.write('\n'.join(body) + '\n' if body else '')
        handle.write(f'#{end - start}\n')
    print(f'power_vcd: {from_ns:.3f} to {to_ns:.3f} ns ({args.start} to {args.end} of {args.log}), '
          f'{rises} rises of {args.clock}')


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    dump = commands.add_parser('dump')
    dump.add_argument('--level', required=True, help='source of the level module')
    dump.add_argument('--scope', required=True)
    dump.add_argument('--macro', action='append', default=[], help='INSTANCE=SOURCE of a macro model')
    dump.add_argument('--vcd', required=True)
    dump.add_argument('--out', required=True)

    activity = commands.add_parser('activity')
    activity.add_argument('--vcd', required=True)
    activity.add_argument('--scope', required=True)
    activity.add_argument('--period', type=float, required=True, help='clk period in ns')
    activity.add_argument('--macro', action='store_true', help='the level holds macros')
    activity.add_argument('--out', required=True)

    window = commands.add_parser('window')
    window.add_argument('--vcd', required=True)
    window.add_argument('--scope', required=True)
    window.add_argument('--start', required=True, help='port whose first rise starts the window')
    window.add_argument('--cycles', type=int, required=True)
    window.add_argument('--period', type=float, required=True, help='clk period in ns')
    window.add_argument('--out', required=True)

    span = commands.add_parser('span', help='the dump between the times of two figures of its run')
    span.add_argument('--vcd', required=True)
    span.add_argument('--log', required=True, help='log of the run whose FIGURE lines give the times in ns')
    span.add_argument('--start', required=True, help='figure of the window\'s start in ns')
    span.add_argument('--end', required=True, help='figure of the window\'s end in ns, left out')
    span.add_argument('--count', help='figure of the clock rises in the window, checked')
    span.add_argument('--scope', required=True)
    span.add_argument('--clock', default='clk', help='port whose rises are counted')
    span.add_argument('--out', required=True)

    args = parser.parse_args()
    if args.command == 'dump':
        write_dump(args)
    elif args.command == 'window':
        write_window(args)
    elif args.command == 'span':
        write_span(args)
    else:
        write_activity(args)


if __name__ == '__main__':
    main()
