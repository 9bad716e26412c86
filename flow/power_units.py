#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_units.py    Power of a level by unit, from its netlist
# ----------------------------------------------------------------------------
#
# Reads a per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w, as the
# flow's power report and sign-off write it) and the level's final netlist, and prints an rst table of
# the power of each unit of the level. Cells are counted by their shares.
#
# Registers, memories and clock-tree cells belong to a unit by name. Every other cell is charged to the
# registers that its fan-out reaches, because its logic exists to compute their next state. A cell whose
# load pins lead to several units splits its power equally over those pins, and each pin passes on the
# split of the cell that it enters, so a shared cone is shared in proportion to its branches. Cells that
# reach no register (drivers of output ports and memory inputs) are charged backwards to the registers
# that drive them, with the same split over their input pins. A clock gate counts to the clock tree, and
# its enable logic to the unit that the gate's name carries. Hold buffers of a partition form a row of
# their own. At the top they stay in their units and are shown again, with the port buffers, as rows
# below each unit, and the partitions are left out.

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Units of each level
# ============================================================================

# Register name prefix and unit, the longest prefix winning
UNITS = {
    'meq_lane': [
        ('u_input.', 'input'),
        ('u_product.', 'product'),
        ('u_sum.', 'sum'),
        ('u_pilot.', 'pilot'),
        ('u_update.', 'update'),
        ('u_shadow.', 'shadow'),
    ],
    'meq_corr': [
        ('u_input.', 'input and capture'),
        ('u_capture.', 'input and capture'),
        ('u_window.', 'window'),
        ('u_array.', 'array'),
        ('u_sequencer.', 'sequencer'),
        ('u_output.', 'output'),
    ],
    'meq_slice': [
        ('u_input.', 'sample distribution (S0)'),
        ('u_transmit.stage', 'transmit stage'),
        ('u_transmit.txb_out', 'transmit output'),
        ('u_port_core.', 'register port'),
        ('u_port_rp.', 'register port'),
        ('u_tap_load.', 'tap load'),
        ('u_csr.', 'csr'),
        ('u_frame.', 'frame'),
        ('u_reset.', 'reset'),
        ('u_output.', 'output'),
    ],
}
MEMORY_UNIT    = 'memories'
CLOCK_UNIT     = 'clock tree'
HOLD_UNIT      = 'hold buffers'
SPARE_UNIT     = 'spare cells'
FILL_UNIT      = 'fill and taps'
PARTITION_UNIT = 'partitions'
LOOSE_UNIT     = 'pin-to-pin paths'

# Kit cells and the flow's cell names
CELL_OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
REGISTER     = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC_DFF)')
CLOCK_GATE   = re.compile(r'^ICG')
PHYSICAL     = re.compile(r'^(FILLER|TAPCELL|DECAP)')
KIT_CELL     = re.compile(r'_ASAP7_75t_(L|R|SL)$')
HOLD_BUFFER  = re.compile(r'^hold\d+$')
PORT_BUFFER  = re.compile(r'^(input|output)\d+$')


def fail(text):
    sys.exit(f'power_units: {text}')


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},;\[\]:]|\d+")


def bus_bits(name, bounds):
    if not bounds:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def read_netlist(path):
    """Top module name, port directions by bit, and each instance's cell and pin nets"""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.S)
    statements = text.split(';')
    header = re.match(r'\s*module\s+(\S+)', statements[0])
    if not header:
        fail(f'no module in {path}')
    module = header.group(1)

    ports = {}
    buses = {}
    instances = {}
    for statement in statements[1:]:
        words = statement.split()
        if not words or words[0] == 'endmodule':
            continue
        if words[0] in ('input', 'output', 'inout', 'wire'):
            match = re.match(r'\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            kind, msb, lsb, names = match.groups()
            bounds = (int(msb), int(lsb)) if msb is not None else None
            for name in names.replace(',', ' ').split():
                name = name.lstrip('\\')
                if bounds:
                    buses[name] = bounds
                if kind != 'wire':
                    for bit in bus_bits(name, bounds):
                        ports[bit] = kind
            continue
        if words[0] == 'assign':
            fail(f'{path} holds assign statements, which this reader does not follow')
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != '(':
            continue
        cell, name = tokens[0], tokens[1].lstrip('\\')
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != '.':
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            nets = []
            index += 2
            while index < len(tokens):
                token = tokens[index]
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in '{},' and "'" not in token:
                    nets.append(token.lstrip('\\'))
                index += 1
            pins[pin] = nets
            index += 1
        instances[name] = (cell, pins)
    return module, ports, buses, instances


def expand(net, buses):
    # A whole bus in a connection stands for all of its bits.
    return bus_bits(net, buses[net]) if net in buses else [net]


# ============================================================================
# Graph
# ============================================================================

class Graph:
    def __init__(self, ports, buses, instances):
        self.instances = instances
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        macro_pins = defaultdict(list)

        for name, (cell, pins) in instances.items():
            kit = KIT_CELL.search(cell) is not None
            for pin, nets in pins.items():
                for net in [bit for net in nets for bit in expand(net, buses)]:
                    if kit and pin in CELL_OUTPUTS:
                        self.set_driver(net, name)
                        self.outputs[name].append(net)
                    elif kit:
                        self.loads[net].append(name)
                        self.inputs[name].append(net)
                    else:
                        macro_pins[net].append(name)
        for bit, kind in ports.items():
            if kind == 'input':
                self.set_driver(bit, None)

        # Memories and partitions: a pin drives its net where nothing else does.
        for net, names in macro_pins.items():
            if net in self.drivers:
                for name in names:
                    self.loads[net].append(name)
                    self.inputs[name].append(net)
            elif len(names) == 1:
                self.set_driver(net, names[0])
                self.outputs[names[0]].append(net)
            else:
                fail(f'net {net} joins only macro pins ({", ".join(names)}), so its driver is unknown')

    def set_driver(self, net, name):
        if net in self.drivers and self.drivers[net] != name:
            fail(f'net {net} has two drivers, {self.drivers[net]} and {name}')
        self.drivers[net] = name


# ============================================================================
# Attribution
# ============================================================================

def unit_by_name(name, prefixes):
    best = None
    for prefix, unit in prefixes:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, unit)
    return best[1] if best else None


def split(weights):
    total = sum(sum(weight.values()) for weight in weights)
    shares = defaultdict(float)
    for weight in weights:
        for unit, value in weight.items():
            shares[unit] += value / total
    return dict(shares)


def attribute(design, graph):
    prefixes = UNITS[design]
    fixed = {}
    endpoints = {}
    logic = []
    for name, (cell, _) in graph.instances.items():
        if PHYSICAL.match(cell):
            fixed[name] = FILL_UNIT
        elif name.startswith('spare_'):
            fixed[name] = SPARE_UNIT
        elif CLOCK_GATE.match(cell):
            fixed[name] = CLOCK_UNIT
            # A gate's enable logic belongs to the unit that the gate clocks.
            unit = unit_by_name(name, prefixes)
            if unit:
                endpoints[name] = {unit: 1.0}
        elif name.startswith('clkbuf') or name.startswith('clkload'):
            fixed[name] = CLOCK_UNIT
        elif not KIT_CELL.search(cell):
            fixed[name] = MEMORY_UNIT if cell.startswith('fakeram') else PARTITION_UNIT
        elif REGISTER.match(cell):
            unit = unit_by_name(name, prefixes) or 'other registers'
            fixed[name] = unit
            endpoints[name] = {unit: 1.0}
        else:
            logic.append(name)
    logic_set = set(logic)

    forward = {}
    for start in logic:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in forward:
                continue
            successors = [load for net in graph.outputs[name] for load in graph.loads[net]]
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for load in successors if load in logic_set and load not in forward]
                continue
            weights = []
            for load in successors:
                weight = endpoints.get(load) if load not in logic_set else forward.get(load)
                if weight:
                    weights.append(weight)
            forward[name] = split(weights) if weights else {}

    backward = {}
    sources = {name: {fixed[name]: 1.0} for name in endpoints}
    sources.update({name: {fixed[name]: 1.0} for name in fixed if fixed[name] == MEMORY_UNIT})
    for start in logic:
        if forward[start]:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in backward:
                continue
            predecessors = [graph.drivers.get(net) for net in graph.inputs[name]]
            predecessors = [driver for driver in predecessors if driver is not None]
            if not expanded:
                stack.append((name, True))
                stack += [(driver, False) for driver in predecessors if driver in logic_set and driver not in backward]
                continue
            weights = []
            for driver in predecessors:
                weight = sources.get(driver) if driver not in logic_set else backward.get(driver)
                if weight:
                    weights.append(weight)
            backward[name] = split(weights) if weights else {}

    shares = {name: {unit: 1.0} for name, unit in fixed.items()}
    for name in logic:
        shares[name] = forward[name] or backward[name] or {LOOSE_UNIT: 1.0}
        # A partition's hold buffers pass their cones on but are counted apart.
        if design != 'meq_slice' and HOLD_BUFFER.match(name):
            shares[name] = {HOLD_UNIT: 1.0}
    return shares


# ============================================================================
# Table
# ============================================================================

def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path} is no instance power table')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:6]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--power', required=True, help='instance power table')
    parser.add_argument('--netlist', required=True, help="the level's final netlist")
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    design, ports, buses, instances = read_netlist(args.netlist)
    if design not in UNITS:
        fail(f'no units of {design}')
    power = read_power(args.power)

    # Fill and taps are left out of the netlist.
    for name, (cell, _) in power.items():
        if name not in instances:
            if not PHYSICAL.match(cell):
                fail(f'{name} ({cell}) of the power table is not in the netlist')
            instances[name] = (cell, {})
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f'{len(missing)} netlist instances without power, first {missing[0]}')

    graph = Graph(ports, buses, instances)
    shares = attribute(design, graph)

    figures = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        kinds = ['']
        if design == 'meq_slice' and HOLD_BUFFER.match(name):
            kinds.append('hold buffers')
        if design == 'meq_slice' and PORT_BUFFER.match(name):
            kinds.append('port buffers')
        for unit, share in shares[name].items():
            for kind in kinds:
                row = figures[(unit, kind)]
                row[0] += share
                for index, value in enumerate(values):
                    row[index + 1] += share * value

    partitions = figures.pop((PARTITION_UNIT, ''), None)
    total = sum(row[4] for (unit, kind), row in figures.items() if not kind)
    check = sum(values[3] for name, (cell, values) in power.items() if shares[name] != {PARTITION_UNIT: 1.0})
    if abs(total - check) > 1e-6 * max(1.0, check):
        fail(f'units add up to {total} mW against {check} mW')

    order = [unit for _, unit in UNITS[design]]
    order = list(dict.fromkeys(order + ['other registers', MEMORY_UNIT, CLOCK_UNIT, HOLD_UNIT, SPARE_UNIT,
                                        LOOSE_UNIT, FILL_UNIT]))
    lines = []
    for unit in order:
        for kind in ['', 'hold buffers', 'port buffers']:
            row = figures.get((unit, kind))
            if row is None or (kind and row[0] == 0):
                continue
            label = unit if not kind else f'of which {kind}'
            lines.append([label, f'{row[0]:.0f}'] + [f'{value:.4f}' for value in row[1:]]
                         + [f'{100 * row[4] / total:.1f} %'])
    sums = [sum(row[index] for (unit, kind), row in figures.items() if not kind) for index in range(5)]
    lines.append(['total', f'{sums[0]:.0f}'] + [f'{value:.4f}' for value in sums[1:]] + ['100.0 %'])

    head = ['Unit', 'Cells', 'Internal mW', 'Switching mW', 'Leakage mW', 'Total mW', 'Share']
    widths = [max(len(line[index]) for line in lines + [head]) for index in range(len(head))]
    rule = ' '.join('=' * width for width in widths)

    def format_line(line):
        return ' '.join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))).rstrip()

    print(args.title)
    print('')
    print(rule)
    print(format_line(head))
    print(rule)
    for line in lines:
        print(format_line(line))
    print(rule)
    if partitions:
        print('')
        print(f'The {partitions[0]:.0f} partitions ({partitions[4]:.4f} mW in the power table) are left out.')


if __name__ == '__main__':
    main()
