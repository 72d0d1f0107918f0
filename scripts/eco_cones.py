#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict


# LIBERTY
# Pin directions, clock pins and which cells hold state. Cells of a library passed as a
# macro library are macros.

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path, macro, cells):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    stack = []
    cell = None
    pin = None
    for match in GROUP.finditer(text):
        kind, argument, close, key, value = match.groups()
        if close:
            group = stack.pop() if stack else None
            if group == 'cell':
                cell = None
            elif group in ('pin', 'bus'):
                pin = None
            continue
        if kind:
            stack.append(kind)
            name = argument.strip().strip('"')
            if kind == 'cell' and len(stack) == 2:
                cell = {'pins': {}, 'clocks': set(), 'functions': {}, 'state': False, 'macro': macro}
                cells[name] = cell
            elif cell is not None and kind in ('pin', 'bus') and pin is None:
                pin = name
                cell['pins'].setdefault(pin, 'input')
            elif cell is not None and kind in ('ff', 'latch', 'statetable'):
                cell['state'] = True
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        if key == 'clock_gating_integrated_cell':
            cell['state'] = True
        elif pin is not None and key == 'direction':
            cell['pins'][pin] = value
        elif pin is not None and key == 'clock' and value == 'true':
            cell['clocks'].add(pin)
        elif pin is not None and key == 'function' and stack[-1] == 'pin':
            cell['functions'][pin] = compile_function(value)


# NETLIST
# A flat gate-level netlist as synthesis writes it: one module, instances with named pins,
# and bus pins of macros connected by concatenation, most significant bit first.

INSTANCE = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
SIGNAL = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bh][0-9a-fA-FxXzZ]+)")
PORT = re.compile(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*;', re.M)


def signals(expression):
    bits = []
    for escaped, escaped_index, plain, plain_index, constant in SIGNAL.findall(expression.strip().strip('{}')):
        if constant:
            bits.append('const:' + constant)
        elif escaped:
            bits.append(escaped + escaped_index)
        else:
            bits.append(plain + plain_index)
    return bits


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.ports = {}
        for direction, _, high, low, name in PORT.findall(text):
            name = name.lstrip('\\')
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        if re.search(r'^\s*assign\s', text, re.M):
            sys.exit(f'eco_cones: {path} has assign statements, which this script does not read')

        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_type, name, body in INSTANCE.findall(text):
            if cell_type in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                continue
            if cell_type not in cells:
                sys.exit(f'eco_cones: cell {cell_type} of {name} is in no Liberty file')
            name = name.lstrip('\\')
            cell = cells[cell_type]
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                bits = signals(expression)
                if pin not in cell['pins']:
                    sys.exit(f'eco_cones: {cell_type} has no pin {pin} ({name})')
                if len(bits) == 1 and not expression.strip().startswith('{'):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            self.instances[name] = (cell_type, pins)
            for pin, net in pins.items():
                direction = cell['pins'][pin.split('[')[0]]
                if direction == 'output':
                    if net in self.driver:
                        sys.exit(f'eco_cones: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells = cells

    def rename(self, old, new):
        self.instances[new] = self.instances.pop(old)
        for pin, net in self.instances[new][1].items():
            if net in self.driver and self.driver[net][0] == old:
                self.driver[net] = (new, pin)
            self.loads[net] = [(new if name == old else name, load_pin) for name, load_pin in self.loads[net]]

    def unnamed_registers(self):
        return [name for name in self.instances if self.kind(name) != 'gate' and INTERNAL.search(name)]

    def kind(self, name):
        cell = self.cells[self.instances[name][0]]
        if cell['macro']:
            return 'macro'
        if cell['state']:
            return 'register'
        return 'gate'

    def inputs(self, name):
        cell_type, pins = self.instances[name]
        cell = self.cells[cell_type]
        return {pin: net for pin, net in pins.items() if cell['pins'][pin.split('[')[0]] != 'output'}

    def leaf(self, net):
        # A cone leaf by a name that survives the flow, or None for a gate output
        if net.startswith('const:'):
            return net
        if self.ports.get(net) == 'input':
            return 'port ' + net
        if net not in self.driver:
            return 'undriven ' + net
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == 'gate':
            return None
        return f'{kind} {name}/{pin}'


# FUNCTIONAL SIGNATURES
# Every gate output is simulated on 8,192 random patterns from the cell functions in the
# Liberty. Leaves and the nets named in both netlists take the same patterns on both sides,
# keyed by name, so equal patterns mean the same function of the same named signals. Named
# nets cut the comparison: a gate that reads a net whose driver changed still matches its
# base twin, and only the driver differs.
# Each leaf is biased to one in eight, one in two or seven in eight, chosen again for every
# block of 256 patterns. 256 unbiased patterns missed a difference behind a wide AND (a
# straddling cell with both valids and the pause, about one pattern in 256).

INTERNAL = re.compile(r'(^|\.)_\d+_(\[\d+\])?$')
PATTERN_BITS = 8192
BLOCK_BITS = 256
ALL_ONES = (1 << PATTERN_BITS) - 1


def pattern(key):
    blocks = PATTERN_BITS // BLOCK_BITS
    size = BLOCK_BITS // 8
    stream = hashlib.shake_256(key.encode()).digest(blocks * (3 * size + 1))
    value = 0
    for block in range(blocks):
        chunk = stream[block * (3 * size + 1):(block + 1) * (3 * size + 1)]
        first, second, third = (int.from_bytes(chunk[k * size:(k + 1) * size], 'big') for k in range(3))
        bias = chunk[-1] % 3
        if bias == 0:
            bits = first & second & third
        elif bias == 1:
            bits = first | second | third
        else:
            bits = first
        value = (value << BLOCK_BITS) | bits
    return value


def compile_function(text):
    expression = re.sub(r'\b1\b', 'ALL_ONES', text.replace('!', '~').replace('*', '&').replace('+', '|'))
    return compile(expression, text, 'eval')


def named_nets(netlist):
    nets = set(netlist.driver) | set(netlist.loads)
    return {net for net in nets if not INTERNAL.search(net)}


def simulate(netlist, cuts, fixed={}):
    # Returns the patterns of the gate outputs, and a function giving what a gate input reads
    values = {}

    def read(net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf.startswith('const:'):
                return ALL_ONES if leaf.endswith('1') else 0
            return fixed.get(leaf, pattern(leaf))
        if net in cuts:
            return pattern('net ' + net)
        return values[net]

    def ready(net):
        return net in cuts or net in values or netlist.leaf(net) is not None

    for name in netlist.instances:
        if netlist.kind(name) != 'gate':
            continue
        stack = [name]
        while stack:
            gate = stack[-1]
            cell_type, pins = netlist.instances[gate]
            inputs = netlist.inputs(gate)
            outputs = [(pin, net) for pin, net in pins.items() if pin not in inputs]
            if all(net in values for _, net in outputs):
                stack.pop()
                continue
            waiting = [netlist.driver[net][0] for net in inputs.values() if not ready(net)]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            cell = netlist.cells[cell_type]
            scope = {pin: read(net) for pin, net in inputs.items()}
            scope['ALL_ONES'] = ALL_ONES
            for pin, net in outputs:
                if pin not in cell['functions']:
                    sys.exit(f'eco_cones: {cell_type} pin {pin} has no function')
                values[net] = eval(cell['functions'][pin], scope) & ALL_ONES
    return values, read


# CONES

def fanout_registers(netlist, source):
    # Registers, macros and ports reached from the source register through gates alone
    start = [net for pin, net in netlist.instances[source][1].items() if pin not in netlist.inputs(source)]
    seen = set(start)
    stack = list(start)
    endpoints = defaultdict(set)
    while stack:
        net = stack.pop()
        if netlist.ports.get(net) == 'output':
            endpoints['port ' + net].add(net)
        for name, pin in netlist.loads.get(net, []):
            if netlist.kind(name) == 'gate':
                for out_pin, out_net in netlist.instances[name][1].items():
                    if out_pin not in netlist.inputs(name) and out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
            else:
                endpoints[name].add(pin)
    return endpoints


def changed_cone(netlist, net, differs, boundary_name):
    # Gates behind a pin that differ from the other netlist, and the nets where they meet
    # unchanged logic or a leaf
    gates = []
    boundary = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            boundary.add(leaf)
            continue
        if not differs(current):
            boundary.add(boundary_name(current))
            continue
        gate, _ = netlist.driver[current]
        if gate not in gates:
            gates.append(gate)
        stack.extend(netlist.inputs(gate).values())
    return gates, boundary


def connections(netlist, name):
    return ' '.join(f'{pin}={net}' for pin, net in sorted(netlist.instances[name][1].items()))


# EDIT LIST
# The netlist edits of the ECO, applied to the base netlist's text. A spare cell of the
# routed database is a new instance here, since synthesis has none.

def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        kind = fields[0]
        arity = {'rename': 3, 'move': 4, 'readers': 3}
        if kind == 'spare' and len(fields) >= 4:
            pins = dict(field.split('=', 1) for field in fields[3:])
            edits.append(('spare', fields[1], fields[2], pins))
        elif kind == 'keep' and len(fields) >= 3:
            edits.append(('keep', fields[1], fields[2:]))
        elif kind in arity and len(fields) == arity[kind]:
            edits.append(tuple(fields))
        else:
            sys.exit(f'eco_cones: {path}:{number}: cannot read "{line.strip()}"')
    return edits


def verilog_name(net):
    return net if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', net) else f'\\{net} '


def instance_spans(text):
    spans = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            spans[match.group(2).lstrip('\\')] = match
    return spans


def pin_expression(match, pin):
    for name, expression in CONNECTION.findall(match.group(3)):
        if name == pin:
            return expression
    sys.exit(f'eco_cones: {match.group(2).strip()} has no connection on pin {pin}')


BUFFER = re.compile(r'__(clk)?buf_\d+$')


def readers_of(netlist, driver):
    # Input pins that read an output pin, through any buffers
    instance, _, pin = driver.rpartition('/')
    net = netlist.instances.get(instance, (None, {}))[1].get(pin)
    if net is None or netlist.driver.get(net) != (instance, pin):
        sys.exit(f'eco_cones: {driver} drives no net')
    found = set()
    stack = [net]
    while stack:
        for reader, reader_pin in netlist.loads[stack.pop()]:
            cell_type, pins = netlist.instances[reader]
            if BUFFER.search(cell_type):
                stack.append(pins['X'])
            else:
                found.add(f'{reader}/{reader_pin}')
    return found


def check_readers(base, edits):
    # Every reader of a driver named in a move is moved or kept
    listed = defaultdict(set)
    for edit in edits:
        if edit[0] == 'move':
            listed[edit[3]].add(edit[1])
        elif edit[0] == 'keep':
            listed[edit[1]].update(edit[2])
    for driver, pins in listed.items():
        found = readers_of(base, driver)
        if found != pins:
            sys.exit(f'eco_cones: readers of {driver} not in the edit list: {" ".join(sorted(found - pins)) or "none"}; '
                     f'listed but not readers: {" ".join(sorted(pins - found)) or "none"}')
    return sum(len(pins) for pins in listed.values())


def apply_edits(text, base, edits, cells):
    spans = instance_spans(text)
    new_nets = {}
    new_cells = {}
    moves = {}
    renames = {}

    def source(reference):
        kind, _, name = reference.partition(':')
        if kind == 'net' and name in new_nets:
            return verilog_name(name)
        if kind == 'port' and base.ports.get(name) == 'input':
            return verilog_name(name)
        if kind == 'pin':
            instance, _, pin = name.rpartition('/')
            if instance in spans:
                return pin_expression(spans[instance], pin)
        sys.exit(f'eco_cones: source {reference} is in neither the base netlist nor the edit list')

    for edit in edits:
        if edit[0] == 'spare':
            _, name, master, pins = edit
            if master not in cells or name in spans or name in new_cells:
                sys.exit(f'eco_cones: spare {name} ({master}) is no new cell of a known master')
            for pin, net in pins.items():
                if pin not in cells[master]['pins']:
                    sys.exit(f'eco_cones: {master} has no pin {pin}')
                if cells[master]['pins'][pin] == 'output':
                    new_nets[net] = name
    for edit in edits:
        kind = edit[0]
        if kind == 'spare':
            _, name, master, pins = edit
            connections = {pin: (verilog_name(net) if cells[master]['pins'][pin] == 'output' else source(net))
                           for pin, net in pins.items()}
            new_cells[name] = (master, connections)
        elif kind == 'rename':
            renames[edit[1]] = edit[2]
        elif kind == 'move':
            instance, _, pin = edit[1].rpartition('/')
            if instance not in spans:
                sys.exit(f'eco_cones: move of {edit[1]}: no such instance in the base netlist')
            pin_expression(spans[instance], pin)
            moves[(instance, pin)] = source(edit[2])
        elif kind == 'readers':
            instance, _, pin = edit[1].rpartition('/')
            net = base.instances.get(instance, (None, {}))[1].get(pin)
            if net is None or base.driver.get(net) != (instance, pin):
                sys.exit(f'eco_cones: readers of {edit[1]}: no output net there')
            for reader, reader_pin in base.loads[net]:
                moves[(reader, reader_pin)] = source(edit[2])

    # Pin moves, from the end of the text so that earlier offsets hold
    by_instance = defaultdict(dict)
    for (instance, pin), expression in moves.items():
        by_instance[instance][pin] = expression
    for instance in sorted(by_instance, key=lambda name: spans[name].start(3), reverse=True):
        match = spans[instance]
        body = match.group(3)
        for pin, expression in by_instance[instance].items():
            body = re.sub(r'\.' + pin + r'\(([^()]*)\)', lambda _: f'.{pin}({expression})', body, count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]

    lines = [f'  wire {verilog_name(net)};\n' for net in new_nets]
    for name, (master, connections) in new_cells.items():
        pins = ',\n'.join(f'    .{pin}({expression})' for pin, expression in connections.items())
        lines.append(f'  {master} {verilog_name(renames.get(name, name))}(\n{pins}\n  );\n')
    end = text.rindex('endmodule')
    return text[:end] + ''.join(lines) + text[end:], len(moves), len(new_cells)


def compare_patched(patched, pause):
    # Every register, macro and output port input of the pause netlist against the patched
    # base, with every leaf (the pause register's output included) on its own random pattern
    _, patched_read = simulate(patched, set())
    _, pause_read = simulate(pause, set())
    compared = 0
    mismatches = []
    for name in pause.instances:
        if pause.kind(name) == 'gate':
            continue
        if name not in patched.instances:
            mismatches.append(f'{name} (missing)')
            continue
        patched_inputs = patched.inputs(name)
        for pin, net in pause.inputs(name).items():
            compared += 1
            if pin not in patched_inputs or patched_read(patched_inputs[pin]) != pause_read(net):
                mismatches.append(f'{name}/{pin}')
    extra = [name for name in patched.instances if patched.kind(name) != 'gate' and name not in pause.instances]
    mismatches += [f'{name} (not in the pause netlist)' for name in extra]
    for port, direction in pause.ports.items():
        if direction == 'output':
            compared += 1
            if patched_read(port) != pause_read(port):
                mismatches.append('port ' + port)
    return compared, mismatches


def check_edits(args, cells, pause):
    text = open(args.base).read()
    base = Netlist(args.base, cells)
    edits = read_edits(args.edits)
    checked = check_readers(base, edits)
    patched_text, moved, added = apply_edits(text, base, edits, cells)
    with open(args.out, 'w') as out:
        out.write(patched_text)
    patched = Netlist(args.out, cells)
    pause_unnamed = pause.unnamed_registers()
    patched_unnamed = patched.unnamed_registers()
    if [pause.instances[name][0] for name in pause_unnamed] != [patched.instances[name][0] for name in patched_unnamed]:
        sys.exit('eco_cones: the unnamed registers of the two netlists do not pair up')
    for name, base_name in zip(pause_unnamed, patched_unnamed):
        pause.rename(name, base_name + '@base')
        patched.rename(base_name, base_name + '@base')
    compared, mismatches = compare_patched(patched, pause)
    print(f'eco_cones: {args.edits} on {args.base}: {added} cells, {moved} pins moved, '
          f'{checked} readers of moved drivers listed; {args.out}')
    print(f'eco_cones: {compared} register, macro and port inputs compared with {args.pause}, '
          f'{len(mismatches)} differ')
    if mismatches:
        sys.exit(f'eco_cones: FAIL, {" ".join(mismatches[:20])} differ from the pause netlist')


def main():
    parser = argparse.ArgumentParser(description='Cones of the registers that a new register reaches, '
                                     'as the gates that differ from a base netlist.')
    parser.add_argument('--pause', required=True, help='netlist with the new register')
    parser.add_argument('--base', required=True, help='base netlist')
    parser.add_argument('--source', required=True, help='instance name of the new register')
    parser.add_argument('--liberty', nargs='+', required=True, help='standard-cell Liberty files')
    parser.add_argument('--macro-liberty', nargs='*', default=[], help='Liberty files of macros')
    parser.add_argument('--edits', help='edit list: apply it to the base netlist, write the result to --out '
                        'and compare it with the pause netlist instead')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, False, cells)
    for path in args.macro_liberty:
        read_liberty(path, True, cells)

    pause = Netlist(args.pause, cells)
    if args.edits:
        check_edits(args, cells, pause)
        return
    base = Netlist(args.base, cells)
    if args.source not in pause.instances:
        sys.exit(f'eco_cones: no instance {args.source} in {args.pause}')
    # Registers that synthesis left unnamed, such as recoded state machines, are paired in the
    # order in which the netlists list them, and go by their base name with @base on both sides.
    pause_unnamed = pause.unnamed_registers()
    base_unnamed = base.unnamed_registers()
    if [pause.instances[name][0] for name in pause_unnamed] != [base.instances[name][0] for name in base_unnamed]:
        sys.exit('eco_cones: the unnamed registers of the two netlists do not pair up')
    for name, base_name in zip(pause_unnamed, base_unnamed):
        pause.rename(name, base_name + '@base')
        base.rename(base_name, base_name + '@base')

    new_registers = sorted(name for name in pause.instances if pause.kind(name) in ('register', 'macro')
                           and name not in base.instances)
    if new_registers != [args.source]:
        sys.exit(f'eco_cones: the new registers are {new_registers}, expected only {args.source}')
    lost_registers = sorted(name for name in base.instances if base.kind(name) in ('register', 'macro')
                            and name not in pause.instances)
    if lost_registers:
        sys.exit(f'eco_cones: base registers missing from {args.pause}: {" ".join(lost_registers[:10])}')

    # Source held low
    # With the new register at 0 every register, macro and output port must see the base's
    # function of the leaves.
    held = {f'register {args.source}/{pin}': 0 for pin in pause.instances[args.source][1]}
    _, pause_held = simulate(pause, set(), held)
    _, base_plain = simulate(base, set())
    compared = 0
    mismatches = []
    for name in base.instances:
        if base.kind(name) == 'gate':
            continue
        for pin, net in base.inputs(name).items():
            compared += 1
            if pause_held(pause.inputs(name)[pin]) != base_plain(net):
                mismatches.append(f'{name}/{pin}')
    for port, direction in base.ports.items():
        if direction == 'output':
            compared += 1
            if pause_held(port) != base_plain(port):
                mismatches.append('port ' + port)

    # Patterns on both sides
    cuts = named_nets(pause) & named_nets(base)
    pause_values, pause_read = simulate(pause, cuts)
    base_values, base_read = simulate(base, cuts)
    base_by_value = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        if net in base_values:
            base_by_value.setdefault(base_values[net], net)
        base_by_value.setdefault(base_read(net), base.leaf(net) or net)
    pause_known = set(pause_values.values())
    for net in set(pause.driver) | set(pause.loads):
        pause_known.add(pause_read(net))

    def pause_differs(net):
        return pause_values[net] not in base_by_value

    def base_net(net):
        name = base_by_value[pause_values[net]]
        return name if ' ' in name else 'base ' + name

    def base_differs(net):
        return base_values[net] not in pause_known

    # Registers whose next state now depends on the pause, and the cones of the pins it reaches
    endpoints = fanout_registers(pause, args.source)
    ports_reached = sorted(name for name in endpoints if name.startswith('port '))
    reached = sorted(name for name in endpoints if not name.startswith('port '))
    cones = {}
    for name in [args.source] + reached:
        clock_pins = pause.cells[pause.instances[name][0]]['clocks']
        for pin, net in sorted(pause.inputs(name).items()):
            if pin in clock_pins or (name != args.source and pin not in endpoints[name]):
                continue
            gates, boundary = changed_cone(pause, net, pause_differs, base_net)
            if gates or name == args.source:
                removed = []
                if name in base.instances:
                    removed, _ = changed_cone(base, base.inputs(name)[pin], base_differs, lambda n: n)
                cones[(name, pin)] = (net, gates, boundary, removed)

    new_gates = sorted({gate for cone in cones.values() for gate in cone[1]})
    removed_gates = sorted({gate for cone in cones.values() for gate in cone[3]})
    changed_registers = sorted({name for name, _ in cones})
    changed_nets = sorted(net for gate in new_gates for pin, net in pause.instances[gate][1].items()
                          if pin not in pause.inputs(gate) and net in cuts)

    with open(args.out, 'w') as out:
        out.write(f'# eco_cones: {args.pause} against {args.base}, from {args.source}\n')
        out.write(f'cells {len(pause.instances)} pause, {len(base.instances)} base\n')
        out.write(f'registers reached through gates {len(reached)}\n')
        out.write(f'registers with a changed cone {len(changed_registers)}, pins {len(cones)}\n')
        out.write(f'gates new {len(new_gates)}, base gates left out {len(removed_gates)}\n')
        out.write(f'named nets with a new driver {len(changed_nets)}: {" ".join(changed_nets)}\n')
        out.write(f'ports reached {len(ports_reached)}\n')
        out.write(f'with {args.source} held low: {compared} register, macro and port inputs compared with the base, '
                  f'{len(mismatches)} differ {" ".join(mismatches[:20])}\n')

        out.write('\n# NEW GATES (pause netlist)\n')
        for gate in new_gates:
            out.write(f'gate {gate} {pause.instances[gate][0]} {connections(pause, gate)}\n')

        out.write('\n# BASE GATES LEFT OUT (base netlist)\n')
        for gate in removed_gates:
            out.write(f'gate {gate} {base.instances[gate][0]} {connections(base, gate)}\n')

        out.write('\n# CHANGED CONES\n')
        out.write('# Leaves are register, macro and port pins by name, and base nets that the cone reads.\n')
        for (name, pin), (net, gates, boundary, removed) in sorted(cones.items()):
            status = 'new register' if name == args.source else f'{len(gates)} new gates, {len(removed)} left out'
            out.write(f'register {name} {pause.instances[name][0]} pin {pin} net {net}: {status}\n')
            out.write(f'  gates {" ".join(gates) or "none"}\n')
            out.write(f'  left out {" ".join(removed) or "none"}\n')
            out.write(f'  leaves {" ; ".join(sorted(boundary))}\n')

        out.write('\n# REGISTERS REACHED THROUGH UNCHANGED GATES\n')
        for name in reached:
            if name not in changed_registers:
                out.write(f'register {name} {pause.instances[name][0]} pins {" ".join(sorted(endpoints[name]))}\n')

    print(f'eco_cones: {len(reached)} registers reached, {len(changed_registers)} with a changed cone '
          f'({len(cones)} pins), {len(new_gates)} new gates, {len(removed_gates)} base gates left out; {args.out}')
    print(f'eco_cones: with {args.source} held low, {len(mismatches)} of {compared} inputs differ from the base')
    if mismatches:
        sys.exit(f'eco_cones: FAIL, {" ".join(mismatches[:20])} differ from the base with {args.source} held low')
    if not reached or not new_gates:
        sys.exit('eco_cones: FAIL, the source register reaches no changed cone')


if __name__ == '__main__':
    main()
