#!/usr/bin/env python3
"""Derive a functional ECO from the routed netlist and the resynthesized netlist.

The routed netlist and the new one are simulated on the same random values of every register, macro output and
input. Registers keep their names through synthesis and layout, so each is a common source. New registers are
given the values under which the new logic behaves as the old (--old-value), and every net of the new netlist
that then reads like a routed net marks the place where the new function enters. Only logic that depends on the
new registers is copied. Everything else is taken from the routed netlist, and the result is simulated against
the new netlist at every register input and output port before the patch is written.
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 2048
ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO
# a net that is 1 or 0 in fewer patterns than this is too rare to be matched by its values
RARE = 24


# liberty

def block_end(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        index += 1
    return index


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            cell = {'pins': {}, 'func': {}, 'seq': False}
            if re.search(r'\n\s*(ff|latch|ff_bank|memory)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                cell['seq'] = True
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                cell['pins'][pin.group(2)] = direction.group(1) if direction else 'input'
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if function and pin.group(1) == 'pin':
                    cell['func'][pin.group(2)] = function.group(1)
                if pin.group(1) == 'bus':
                    cell['seq'] = True
            cells[match.group(1)] = cell
    return cells


def pin_direction(cell, pin):
    direction = cell['pins'].get(pin)
    if direction is None:
        direction = cell['pins'].get(re.sub(r'\[?\d+\]?$', '', pin), 'input')
    return direction


def output_pin(cell):
    return next(pin for pin, direction in cell['pins'].items() if direction == 'output')


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|').strip()
    if expression in ('0', '1'):
        return int(expression)
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', expression)
    return compile(expression, text, 'eval')


# netlists and placement

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;', body, re.M):
        direction, name = match.group(1), unescape(match.group(5))
        if match.group(2):
            for bit in range(int(match.group(4)), int(match.group(3)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name = match.group(1), unescape(match.group(2))
        if cell in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith('{'):
                bits = [unescape(n) for n in net.strip('{}').split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[name] = (cell, pins)
    return ports, instances


def parse_def_locations(path):
    locations = {}
    in_components = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if in_components:
                if line.startswith('END COMPONENTS'):
                    break
                match = pattern.match(line)
                if match:
                    locations[unescape(match.group(1)).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    return locations


class Design:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell not in library:
                sys.exit(f'eco: no library cell {cell}')
            for pin, net in pins.items():
                if pin_direction(library[cell], pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def sequential(self, name):
        return name is None or self.library[self.instances[name][0]]['seq']

    def sinks(self):
        result = {}
        for name, (cell, pins) in self.instances.items():
            if self.library[cell]['seq']:
                for pin, net in pins.items():
                    if pin_direction(self.library[cell], pin) != 'output':
                        result[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result[f'port:{port}'] = port
        return result

    def fanin(self, net):
        name, pin = self.driver.get(net, (None, None))
        if name is None or self.sequential(name):
            return []
        cell, pins = self.instances[name]
        return [pins[p] for p in self.library[cell]['pins'] if pin_direction(self.library[cell], p) == 'input' and p in pins]


# simulation

MODES = np.random.default_rng(7).choice(3, size=WORDS, p=[0.5, 0.25, 0.25])


def source_value(key):
    """random words, a quarter of them sparse and a quarter dense in every source alike, so that wide decodes occur"""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    sparse = words[0] & words[1] & words[2]
    dense = words[0] | words[1] | words[2]
    return np.where(MODES == 0, words[0], np.where(MODES == 1, sparse, dense))


class Simulation:
    def __init__(self, design, constants):
        self.design = design
        self.constants = constants
        self.values = {"1'b0": ZERO, "1'b1": ONES}
        self.compiled = {}

    def source(self, name, pin):
        if name is None:
            key = f'port:{pin}'
            if pin in self.constants:
                return ONES if self.constants[pin] else ZERO
            return source_value(key)
        key = f'{name}/{pin}'
        if key in self.constants:
            return ONES if self.constants[key] else ZERO
        if pin in ('Q_N', 'QN'):
            return ~source_value(f'{name}/Q')
        return source_value(key)

    def evaluate(self, name):
        cell, pins = self.design.instances[name]
        info = self.design.library[cell]
        outputs = {}
        inputs = {p: self.values.get(pins.get(p, "1'b0"), ZERO)
                  for p in info['pins'] if info['pins'][p] == 'input'}
        for pin, function in info['func'].items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            code = self.compiled[key]
            if isinstance(code, int):
                outputs[pins[pin]] = ONES if code else ZERO
            else:
                outputs[pins[pin]] = eval(code, {}, {'v': inputs})
        return outputs

    def value(self, net):
        values = self.values
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name, pin = self.design.driver.get(current, (None, None))
            if pin is None:
                values[current] = ZERO
                stack.pop()
                continue
            if self.design.sequential(name):
                values[current] = self.source(name, pin)
                stack.pop()
                continue
            pending = [n for n in self.design.fanin(current) if n not in values]
            if pending:
                if current in expanded:
                    sys.exit(f'eco: combinational loop through {current}')
                expanded.add(current)
                stack.extend(pending)
                continue
            values.update(self.evaluate(name))
            values.setdefault(current, ZERO)
            stack.pop()
        return values[net]


def signature(value):
    return hashlib.sha1(value.tobytes()).hexdigest()


def rare(value):
    ones = int(np.unpackbits(value.view(np.uint8)).sum())
    return ones < RARE or ones > WORDS * 64 - RARE


# the patch

class Patch:
    def __init__(self, old, new, old_sim, new_sim, forced_sim, locations, new_registers):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.forced_sim = forced_sim
        self.locations = locations
        self.new_registers = new_registers
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.memo = {}
        self.count = 0
        self.default_anchor = None
        self.old_index = defaultdict(list)
        for net in list(old.driver) + [n for n in old.loads if n not in old.driver]:
            if net in old.driver and old.driver[net][0] is not None:
                cell = old.instances[old.driver[net][0]][0]
                if cell.startswith('sg13g2_tie') or cell.startswith('sg13g2_slgcp'):
                    continue
            value = old_sim.value(net)
            if not rare(value):
                self.old_index[signature(value)].append(net)

    def location_of_net(self, net):
        name = self.old.driver.get(net, (None, None))[0]
        if name in self.locations:
            return self.locations[name]
        points = [self.locations[n] for n, _ in self.old.loads.get(net, []) if n in self.locations]
        return points[0] if points else None

    def nearest(self, nets, anchor):
        anchor = anchor or self.default_anchor
        if anchor is None or len(nets) == 1:
            return nets[0]
        def distance(net):
            point = self.location_of_net(net)
            if point is None:
                return float('inf')
            return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])
        return min(nets, key=distance)

    def old_match(self, value, anchor):
        if rare(value):
            return None
        candidates = self.old_index.get(signature(value))
        if not candidates:
            return None
        return self.nearest(candidates, anchor)

    def new_net(self, base):
        self.count += 1
        name = f'eco_net_{self.count}'
        self.nets[name] = base
        return name

    def map_net(self, net, anchor, affected):
        """a net of the patched design that carries the new netlist's net"""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.memo:
            return self.memo[net]
        if net not in affected:
            match = self.old_match(self.new_sim.value(net), anchor)
            if match is not None:
                self.memo[net] = match
                return match
        name, pin = self.new.driver.get(net, (None, None))
        if name is None:
            if pin in self.old.ports:
                self.memo[net] = pin
                return pin
            sys.exit(f'eco: net {net} has no driver and no match in the routed netlist')
        if name in self.new_registers:
            result = net
            self.nets[net] = 'register'
            self.memo[net] = result
            self.copy_cell(name, anchor, affected, output_names={pin: net})
            return result
        if self.new.sequential(name):
            sys.exit(f'eco: register output {net} has no match in the routed netlist')
        cell, pins = self.new.instances[name]
        outputs = {p: self.new_net(n) for p, n in pins.items() if pin_direction(self.new.library[cell], p) == 'output'}
        self.memo[net] = outputs[pin]
        self.copy_cell(name, anchor, affected, output_names=outputs)
        return self.memo[net]

    def copy_cell(self, name, anchor, affected, output_names):
        cell, pins = self.new.instances[name]
        info = self.new.library[cell]
        new_name = name if name in self.new_registers else f'eco_cell_{len(self.cells) + 1}'
        record = {'master': cell, 'pins': {}, 'source': name}
        self.cells[new_name] = record
        for pin, net in output_names.items():
            record['pins'][pin] = net
        for pin, net in pins.items():
            if pin_direction(info, pin) == 'output':
                continue
            if info['seq'] and pin == 'CLK':
                record['pins'][pin] = ('clock', net)
                continue
            record['pins'][pin] = self.map_net(net, anchor, affected)
        return new_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed release')
    parser.add_argument('--def', dest='def_file', required=True, help='placement of the routed release')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--old-value', action='append', default=[],
                        help='REGISTER=0|1, the value of a new register under which the old logic results')
    parser.add_argument('--constant', action='append', default=[], help='PORT=0|1 held in both netlists')
    parser.add_argument('--patch', required=True, help='patch for the layout stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--debug')
    args = parser.parse_args()

    library = parse_liberty(args.lib)
    old = Design(*parse_netlist(args.routed), library)
    new = Design(*parse_netlist(args.new), library)
    locations = parse_def_locations(args.def_file)
    constants = {c.split('=')[0]: int(c.split('=')[1]) for c in args.constant}
    old_values = {v.split('=')[0]: int(v.split('=')[1]) for v in args.old_value}

    new_registers = {n for n in new.instances if new.sequential(n) and n not in old.instances}
    for name in new_registers:
        q_net = new.instances[name][1].get('Q')
        if q_net not in old_values and name.split('$')[0] not in old_values:
            sys.exit(f'eco: new register {name} has no --old-value')
    forced = dict(constants)
    for name in new_registers:
        value = old_values.get(new.instances[name][1]['Q'], old_values.get(name.split('$')[0]))
        forced[f'{name}/Q'] = value

    old_sim = Simulation(old, constants)
    new_sim = Simulation(new, constants)
    forced_sim = Simulation(new, forced)

    # sinks of both netlists, compared by register and pin name
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    common = [k for k in new_sinks if k in old_sinks and not k.startswith('port:scan_out')]
    for key in common:
        if not (forced_sim.value(new_sinks[key]) == old_sim.value(old_sinks[key])).all():
            sys.exit(f'eco: {key} differs from the routed netlist even with the old values of the new registers')
    changed = [k for k in common if not (new_sim.value(new_sinks[k]) == old_sim.value(old_sinks[k])).all()]
    added = [k for k in new_sinks if k.split('/')[0] in new_registers]

    # nets that depend on the new registers
    affected = set()
    frontier = [new.instances[n][1]['Q'] for n in new_registers]
    while frontier:
        net = frontier.pop()
        if net in affected:
            continue
        affected.add(net)
        for name, pin in new.loads.get(net, []):
            if name is None or new.sequential(name):
                continue
            cell, pins = new.instances[name]
            for p, n in pins.items():
                if pin_direction(library[cell], p) == 'output':
                    frontier.append(n)

    patch = Patch(old, new, old_sim, new_sim, forced_sim, locations, new_registers)
    register_outputs = {name: new.instances[name][1]['Q'] for name in new_registers}

    # where the new registers enter the old logic: one routed net, gated by a new register through one cell
    gates = find_gates(old, new, old_sim, new_sim, old_sinks, new_sinks, changed, register_outputs)
    rewires = []
    report = {'changed_sinks': len(changed), 'new_registers': sorted(new_registers), 'gated': []}
    for net, register, cell, pins in gates:
        anchor = patch.location_of_net(net)
        patch.default_anchor = patch.default_anchor or anchor
        register_net = patch.map_net(register_outputs[register], anchor, affected)
        output = patch.new_net('gate')
        name = f'eco_cell_{len(patch.cells) + 1}'
        patch.cells[name] = {'master': cell, 'source': None,
                             'pins': {pins[0]: net, pins[1]: register_net, output_pin(library[cell]): output}}
        for load, pin in old.loads.get(net, []):
            rewires.append((load, pin, net, output))
        report['gated'].append({'net': net, 'register': register, 'cell': cell})
    if patch.default_anchor is None:
        sys.exit('eco: no routed net takes the new registers')

    # the other changed register inputs get the new logic copied up to them
    gated_design, _ = patched_design(old, library, patch, rewires, {n: None for n in patch.cells})
    remaining = compare(gated_design, new, constants, changed)
    for key in remaining:
        name, pin = key.rsplit('/', 1)
        driver = patch.map_net(new_sinks[key], patch.locations.get(name), affected)
        rewires.append((name, pin, old_sinks[key], driver))
    added = [k for k in new_sinks if k.split('/')[0] in new_registers]
    for key in added:
        if not key.endswith('/CLK'):
            patch.map_net(new_sinks[key], None, affected)

    write_outputs(args, old, new, library, patch, rewires, report, old_sinks, new_sinks, common, added, constants)


GATES = [
    ('sg13g2_and2_1', ('A', 'B'), lambda m, g: m & g),
    ('sg13g2_or2_1', ('A', 'B'), lambda m, g: m | g),
    ('sg13g2_nand2b_1', ('A_N', 'B'), lambda m, g: m | ~g),
    ('sg13g2_nor2b_1', ('B_N', 'A'), lambda m, g: m & ~g),
]


def levels(design):
    """combinational cells of the design in an order in which each follows its inputs"""
    level = {}
    order = []
    for name, (cell, pins) in design.instances.items():
        if design.sequential(name) or name in level:
            continue
        stack = [name]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            cell, pins = design.instances[current]
            inputs = [n for p, n in pins.items() if pin_direction(design.library[cell], p) != 'output']
            drivers = [design.driver.get(n, (None, None))[0] for n in inputs]
            pending = [d for d in drivers if d is not None and not design.sequential(d) and d not in level]
            if pending:
                stack.extend(pending)
                continue
            level[current] = 1 + max([level.get(d, 0) for d in drivers if d is not None] + [0])
            order.append(current)
            stack.pop()
    return level


def find_gates(old, new, old_sim, new_sim, old_sinks, new_sinks, changed, register_outputs):
    """greedy choice of routed nets that, gated by a new register, make changed register inputs right and
    leave every other register input in their fan-out unchanged"""
    level = levels(old)
    sink_of = {}
    for key, net in old_sinks.items():
        if key in new_sinks:
            sink_of.setdefault(net, []).append(key)
    wanted = {key: new_sim.value(new_sinks[key]) for key in changed}

    def cone(net):
        cells = set()
        sinks = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            sinks.extend(sink_of.get(current, []))
            for name, pin in old.loads.get(current, []):
                if name is None or old.sequential(name):
                    continue
                cells.add(name)
                cell, pins = old.instances[name]
                for p, n in pins.items():
                    if pin_direction(old.library[cell], p) == 'output':
                        stack.append(n)
            if len(cells) > 4000:
                return None, None
        return sorted(cells, key=lambda c: level[c]), sinks

    def trial(net, value, cells):
        values = dict(old_sim.values)
        values[net] = value
        simulation = Simulation(old, {})
        simulation.values = values
        for name in cells:
            values.update(simulation.evaluate(name))
        return values

    candidates = set()
    frontier = [old_sinks[key] for key in changed]
    for _ in range(8):
        following = []
        for net in frontier:
            if net in candidates:
                continue
            candidates.add(net)
            following.extend(old.fanin(net))
        frontier = following

    open_sinks = set(changed)
    chosen = []
    while open_sinks:
        best = None
        for net in sorted(candidates):
            cells, sinks = cone(net)
            if cells is None or not open_sinks & set(sinks):
                continue
            for register, q_net in register_outputs.items():
                gate_value = new_sim.value(q_net)
                for cell, pins, function in GATES:
                    values = trial(net, function(old_sim.value(net), gate_value), cells)
                    good = True
                    for key in sinks:
                        target = wanted.get(key)
                        if target is None:
                            target = wanted[key] = new_sim.value(new_sinks[key])
                        if not (values.get(old_sinks[key], old_sim.value(old_sinks[key])) == target).all():
                            good = False
                            break
                    if not good:
                        continue
                    fixed = len(open_sinks & set(sinks))
                    score = (fixed, -len(cells))
                    if best is None or score > best[0]:
                        best = (score, net, register, cell, pins, set(sinks))
        if best is None:
            break
        _, net, register, cell, pins, sinks = best
        chosen.append((net, register, cell, pins))
        open_sinks -= sinks
        print(f'eco: {net} gated by {register} through {cell}, {best[0][0]} changed register inputs', file=sys.stderr)
    return chosen


def ancestors(design, net, affected):
    seen = set()
    stack = list(design.fanin(net))
    while stack:
        current = stack.pop()
        if current in seen or current not in affected:
            continue
        seen.add(current)
        stack.extend(design.fanin(current))
    return seen


def reaches_only_through(design, net, affected, replaced):
    """every path from a new register to the net passes a replaced net"""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in replaced:
            continue
        if current not in affected:
            continue
        name = design.driver.get(current, (None, None))[0]
        if name is None or design.sequential(name):
            return False
        stack.extend(design.fanin(current))
    return True


def patched_design(old, library, patch, rewires, clock_of):
    """the routed netlist with the patch applied, and the cells that lost every load"""
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items()}
    ports = dict(old.ports)
    for name, pin, _, net in rewires:
        if name is None:
            continue
        instances[name][1][pin] = net
    for name, record in patch.cells.items():
        pins = {}
        for pin, net in record['pins'].items():
            pins[pin] = clock_of[name] if isinstance(net, tuple) else net
        instances[name] = (record['master'], pins)
    removed = []
    while True:
        loads = defaultdict(int)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin_direction(library[cell], pin) != 'output':
                    loads[net] += 1
        for port, direction in ports.items():
            if direction == 'output':
                loads[port] += 1
        dead = []
        for name, (cell, pins) in instances.items():
            info = library[cell]
            if info['seq'] or not info['func'] or cell.startswith('sg13g2_tie'):
                continue
            outputs = [net for pin, net in pins.items() if pin_direction(info, pin) == 'output']
            if outputs and all(loads[net] == 0 for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del instances[name]
        removed.extend(dead)
    return Design(ports, instances, library), [n for n in removed if n in old.instances]


def compare(patched, new, constants, keys):
    patched_sim = Simulation(patched, constants)
    new_sim = Simulation(new, constants)
    patched_sinks = patched.sinks()
    new_sinks = new.sinks()
    return [k for k in keys if not (patched_sim.value(patched_sinks[k]) == new_sim.value(new_sinks[k])).all()]


def write_outputs(args, old, new, library, patch, rewires, report, old_sinks, new_sinks, common, added, constants):
    # clock, scan enable and chain place of each new register from the nearest routed registers on the same
    # clock, on nets that have room for one more load
    limit = 8
    clock_of = {}
    scan_of = {}
    enable_of = {}
    extra = defaultdict(int)
    for name, record in patch.cells.items():
        if not library[record['master']]['seq']:
            continue
        new_clock = new.instances[record['source']][1]['CLK']
        anchor = patch.default_anchor
        nearby = []
        for other, (cell, pins) in old.instances.items():
            if other not in new.instances or 'SCE' not in pins or other not in patch.locations:
                continue
            if new.instances[other][1].get('CLK') != new_clock:
                continue
            point = patch.locations[other]
            nearby.append((abs(point[0] - anchor[0]) + abs(point[1] - anchor[1]), other))
        nearby.sort()
        def roomy(net):
            return len(old.loads.get(net, [])) + extra[net] < limit
        clock = next((o for _, o in nearby if roomy(old.instances[o][1]['CLK'])), None)
        enable = next((o for _, o in nearby if roomy(old.instances[o][1]['SCE'])), None)
        reference = next((o for _, o in nearby if o not in scan_of.values()), None)
        if clock is None or enable is None or reference is None:
            sys.exit(f'eco: no routed register near {name} has room on its clock or scan enable net')
        clock_of[name] = old.instances[clock][1]['CLK']
        enable_of[name] = old.instances[enable][1]['SCE']
        extra[clock_of[name]] += 1
        extra[enable_of[name]] += 1
        scan_of[name] = reference

    relieve_fanout(patch, old, library, rewires)
    patched, removed = patched_design(old, library, patch, rewires, clock_of)
    if args.debug:
        json.dump({'gated': report['gated'], 'cells': patch.cells, 'rewires': rewires},
                  open(args.debug, 'w'), indent=1, default=str)
    keys = common + [k for k in added if not k.endswith('/CLK')]
    misses = compare(patched, new, constants, keys)
    if misses:
        sys.exit(f'eco: the patched netlist differs from the new one at {len(misses)} sinks, such as {misses[:5]}')

    # scan flops in place of plain ones, each put into the chain ahead of its reference register
    lines = []
    new_nets = sorted({net for record in patch.cells.values() for net in record['pins'].values()
                       if not isinstance(net, tuple) and net in patch.nets})
    for net in new_nets:
        lines.append(f'net {net}')
    placed = place_cells(patch, old, rewires)
    for name, record in patch.cells.items():
        master = record['master']
        pins = dict(record['pins'])
        if name in scan_of:
            master = master.replace('sg13g2_dfrbpq', 'sg13g2_sdfrbpq')
            reference = scan_of[name]
            pins['SCE'] = enable_of[name]
            pins['SCD'] = old.instances[reference][1]['SCD']
            rewires.append((reference, 'SCD', pins['SCD'], pins['Q']))
        x, y = placed[name]
        lines.append(f'cell {name} {master} {x} {y}')
        for pin, net in sorted(pins.items()):
            if isinstance(net, tuple):
                net = clock_of[name]
            lines.append(f'connect {name} {pin} {net}')
    for name, pin, before, after in rewires:
        if name is None:
            sys.exit(f'eco: output port {pin} would need a new driver')
        lines.append(f'reconnect {name} {pin} {before} {after}')
    for name in sorted(removed):
        lines.append(f'remove {name}')
    with open(args.patch, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    report.update({
        'cells_added': len(patch.cells),
        'cells_removed': len(removed),
        'removed': sorted(removed),
        'added': {name: record['master'] for name, record in patch.cells.items()},
        'reconnected_pins': len(rewires),
        'sinks_compared': len(keys),
        'patterns': WORDS * 64,
        'scan_reference': scan_of,
    })
    with open(args.report, 'w') as handle:
        json.dump(report, handle, indent=2)
        handle.write('\n')
    print(f"eco: {len(patch.cells)} cells added, {len(removed)} removed, {len(rewires)} pins reconnected, "
          f"{len(keys)} register inputs and outputs equal to the new netlist on {WORDS * 64} patterns")


def relieve_fanout(patch, old, library, rewires, limit=8):
    """a routed net that the new cells load past the fanout limit gives them a buffer of their own, which also
    takes one old load where the net was full"""
    new_loads = defaultdict(list)
    for name, record in patch.cells.items():
        info = library[record['master']]
        for pin, net in record['pins'].items():
            if isinstance(net, tuple) or net in patch.nets or net in ("1'b0", "1'b1"):
                continue
            if pin_direction(info, pin) != 'output':
                new_loads[net].append((name, pin))
    moved_away = defaultdict(int)
    for name, pin, before, after in rewires:
        moved_away[before] += 1
    for net, loads in sorted(new_loads.items()):
        remaining = len(old.loads.get(net, [])) - moved_away[net]
        if remaining + len(loads) <= limit:
            continue
        buffer_net = patch.new_net('buffer')
        buffer_name = f'eco_cell_{len(patch.cells) + 1}'
        patch.cells[buffer_name] = {'master': 'sg13g2_buf_2', 'source': None, 'pins': {'A': net, 'X': buffer_net}}
        for name, pin in loads:
            patch.cells[name]['pins'][pin] = buffer_net
        if remaining + 1 > limit:
            moving = [(n, p) for n, p in old.loads[net] if n is not None and not old.sequential(n)][:remaining + 1 - limit]
            for name, pin in moving:
                rewires.append((name, pin, net, buffer_net))


def place_cells(patch, old, rewires):
    """each new cell starts at the mean place of the routed cells that it connects to"""
    points = defaultdict(list)
    for name, record in patch.cells.items():
        for net in record['pins'].values():
            if isinstance(net, tuple) or net in patch.nets:
                continue
            point = patch.location_of_net(net)
            if point:
                points[name].append(point)
    for name, _, _, after in rewires:
        for cell, record in patch.cells.items():
            if after in record['pins'].values() and name in patch.locations:
                points[cell].append(patch.locations[name])
    placed = {}
    for _ in range(4):
        for name, record in patch.cells.items():
            own = list(points[name])
            for other, other_record in patch.cells.items():
                if other != name and other in placed and set(record['pins'].values()) & set(
                        n for n in other_record['pins'].values() if not isinstance(n, tuple) and n in patch.nets):
                    own.append(placed[other])
            if own:
                placed[name] = (sum(p[0] for p in own) // len(own), sum(p[1] for p in own) // len(own))
    for name in patch.cells:
        placed.setdefault(name, patch.default_anchor)
    return placed


if __name__ == '__main__':
    main()
