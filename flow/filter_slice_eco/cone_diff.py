#!/usr/bin/env python3
"""Logic patch for the slice ECO, from the start's netlist, the new netlist and the start database.

Synthesis maps the whole slice again after any change of the RTL, so untouched logic comes back with
other gates. Nets are therefore matched by function, not by structure: both netlists are simulated
with the same values on every register, RAM and port, and a net of the new netlist whose values all
equal those of a net that the start database still holds is taken from the database. A register, RAM
input or output port whose values differ is a changed input, and its fan-in cone is copied from the
new netlist down to the nets found so. Simulation can take two functions for equal, so the patched
database is proved against the changed RTL before layout.
"""

import argparse
import fnmatch
import gzip
import heapq
import hashlib
import re
import sys
from collections import ChainMap, defaultdict

import numpy

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)')
FLOP = re.compile(r'^(DFF|SDF)')
# Pins that the layout owns: clocks, scan and the RAM clocks. They are never part of a data cone.
LAYOUT_PINS = {'CLK', 'SE', 'SI', 'rclk', 'wclk'}
FAMILY = re.compile(r'^(.+?)x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$')
KIT_SUFFIX = re.compile(r'_ASAP7_75t_[A-Z]+$')
REGISTER_SUFFIX = re.compile(r'\$_\w+$')

# Values per net. Sparse and dense draws make wide equality compares true often enough to be seen, and
# in the word blocks every bus holds the same random word, shifted by a few bits that differ from bus to
# bus and from pattern to pattern, so that two fields of one line meet as equal.
DENSITIES = (0.5, 0.5, 0.2, 0.05, 0.01, 0.003, 0.8, 0.95, 0.99)
WORD_BLOCKS = 3
WORD_SHIFTS = (0, 2, 8, 10, 32, 34, 40, 42)
PATTERNS_PER_DENSITY = 4096
PATTERNS = PATTERNS_PER_DENSITY * (len(DENSITIES) + WORD_BLOCKS)
ALL = (1 << PATTERNS) - 1
# A value with fewer ones or zeros than this says too little to match a net by
LEAST_EVIDENCE = 16


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def register_name(name):
    return REGISTER_SUFFIX.sub('', name.replace('\\', ''))


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def liberty_expression(text):
    """A Liberty function as a Python expression over integers of PATTERNS bits."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^\']', text)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.match(r'[A-Za-z_01]', token)
        if previous is not None and operand_start and (previous == ')' or previous == "'"
                                                        or re.match(r'[A-Za-z_01]', previous)):
            output.append('&')
        if token in ('*', '&'):
            output.append('&')
        elif token in ('+', '|'):
            output.append('|')
        elif token == '^':
            raise ValueError(f'exclusive or in "{text}"')
        elif token == '!':
            output.append('~')
        elif token == "'":
            raise ValueError(f'postfix negation in "{text}"')
        elif token in '()':
            output.append(token)
        elif token == '0':
            output.append('0')
        elif token == '1':
            output.append('ALL')
        else:
            output.append(f'v["{token}"]')
        previous = token
    return '(' + ''.join(output) + ') & ALL'


def read_liberty_functions(paths):
    """Output functions of every combinational cell, by cell name without its threshold."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = KIT_SUFFIX.sub('', match.group(1))
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = eval(
                        'lambda v: ' + liberty_expression(match.group(1)), {'ALL': ALL})
    return functions


class Netlist:
    """A flat gate-level netlist as synthesis writes it: one module, bit-blasted, no assigns."""

    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as source:
            text = source.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'wire'):
                self._declare(words[0], words[1])
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
            if not match:
                raise SystemExit(f'{path}: can\'t read "{statement[:80]}"')
            master, name, pins = match.groups()
            name = name.lstrip('\\')
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)', pins):
                net = net.strip()
                if net.startswith('{'):
                    # A concatenation names the highest bit first
                    bits = [bit.strip().lstrip('\\') for bit in net[1:-1].split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
                else:
                    connections[pin] = net.lstrip('\\')
            if master not in directions:
                raise SystemExit(f'{path}: no LEF for {master} ({name})')
            self.instances[name] = (master, connections)

        self.directions = directions
        self.driver = {}
        for port in self.inputs:
            self.driver[port] = ('port', port, None)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if directions[master].get(pin) == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = ('inst', name, pin)

    def _declare(self, kind, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = [f'{name.strip()}[{index}]' for name in names.split(',')
                    for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name.strip().lstrip('\\') for name in text.split(',')]
        if kind == 'input':
            self.inputs.update(bits)
        elif kind == 'output':
            self.outputs.update(bits)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def leaf_key(self, name, pin):
        master = self.instances[name][0]
        if FLOP.match(master):
            return ('flop', register_name(name), pin)
        if master.startswith('ICG'):
            return ('gate_clock', name.replace('\\', ''), pin)
        return ('macro', name.replace('\\', ''), pin)

    def sinks(self, layout_ports=()):
        """Every data input of a register, clock gate or RAM, and every output port but the layout's."""
        sinks = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, net in connections.items():
                if pin in LAYOUT_PINS or self.directions[master].get(pin) != 'INPUT':
                    continue
                sinks[self.leaf_key(name, pin)] = net
        for port in self.outputs:
            if port.split('[')[0] not in layout_ports:
                sinks[('port', port, None)] = port
        return sinks

    def source(self, net):
        """The leaf or gate that drives a net; leaves have keys that both netlists share."""
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f'net {net} has no driver')
        kind, name, pin = driver
        if kind == 'port':
            return ('port', name, None)
        if self.is_sequential(name):
            return self.leaf_key(name, pin)
        return ('gate', name, pin)

    def fanout(self):
        """Gates that read each net, and the sinks that it feeds."""
        if not hasattr(self, '_fanout'):
            self._fanout = defaultdict(list)
            for name, (master, connections) in self.instances.items():
                if self.is_sequential(name):
                    continue
                for pin, net in connections.items():
                    if self.directions[master].get(pin) == 'INPUT':
                        self._fanout[net].append(name)
        return self._fanout

    def evaluate(self, name, values, functions):
        master, connections = self.instances[name]
        cell = KIT_SUFFIX.sub('', master)
        if cell not in functions:
            raise SystemExit(f'no Liberty function for {master}')
        arguments = {pin: values[net] for pin, net in connections.items()
                     if self.directions[master].get(pin) == 'INPUT'}
        return {net: functions[cell][pin](arguments) for pin, net in connections.items()
                if self.directions[master].get(pin) == 'OUTPUT'}

    def simulate(self, leaf_value, functions):
        """Values of every net, gates evaluated in order from the leaves."""
        values = {}
        self.order = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.source(current)
                if source[0] != 'gate':
                    values[current] = leaf_value(source)
                    stack.pop()
                    continue
                master, connections = self.instances[source[1]]
                inputs = {pin: input_net for pin, input_net in connections.items()
                          if self.directions[master].get(pin) == 'INPUT'}
                waiting = [input_net for input_net in inputs.values() if input_net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                values.update(self.evaluate(source[1], values, functions))
                self.order[source[1]] = len(self.order)
                stack.pop()
        return values

    def propagate(self, values, net, value, functions):
        """Values that change downstream when one net takes another value, without changing values."""
        overlay = {net: value}
        waiting = [(self.order[gate], gate) for gate in self.fanout()[net]]
        heapq.heapify(waiting)
        seen = set()
        while waiting:
            _, gate = heapq.heappop(waiting)
            if gate in seen:
                continue
            seen.add(gate)
            outputs = self.evaluate(gate, ChainMap(overlay, values), functions)
            for output, output_value in outputs.items():
                if output_value != values[output]:
                    overlay[output] = output_value
                    for reader in self.fanout()[output]:
                        heapq.heappush(waiting, (self.order[reader], reader))
        return overlay


def leaf_values(seed):
    """Random values of each leaf, the same for a leaf in either netlist."""
    cache = {}
    word_patterns = PATTERNS_PER_DENSITY * WORD_BLOCKS
    generator = numpy.random.default_rng(list(hashlib.sha256(f'{seed}:words'.encode()).digest()))
    shared_words = generator.integers(0, 2, size=(word_patterns, 128), dtype=numpy.uint8)
    shifts = {}

    def value(source):
        if source not in cache:
            name = source[1] if source[0] in ('flop', 'port') else f'{source[1]}.{source[2]}'
            generator = numpy.random.default_rng(list(hashlib.sha256(f'{seed}:{source}'.encode()).digest()))
            draws = generator.random(PATTERNS_PER_DENSITY * len(DENSITIES)) \
                < numpy.repeat(DENSITIES, PATTERNS_PER_DENSITY)
            match = re.match(r'(.*)\[(\d+)\]$', name)
            if match:
                bus, index = match.group(1), int(match.group(2))
                if bus not in shifts:
                    bus_generator = numpy.random.default_rng(
                        list(hashlib.sha256(f'{seed}:bus:{bus}'.encode()).digest()))
                    shifts[bus] = bus_generator.choice(WORD_SHIFTS, size=word_patterns)
                word_bits = shared_words[numpy.arange(word_patterns), (index + shifts[bus]) % 128]
            else:
                word_bits = generator.integers(0, 2, size=word_patterns, dtype=numpy.uint8)
            bits = numpy.concatenate([draws.astype(numpy.uint8), word_bits])
            cache[source] = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
        return cache[source]
    return value


def words(value):
    return numpy.frombuffer(value.to_bytes(PATTERNS // 8, 'little'), dtype=numpy.uint64)


def read_database(path):
    """Instance name and master of every instance of the start database, as the layout tool wrote them."""
    instances = {}
    with open(path) as listing:
        for line in listing:
            name, master = line.split()
            instances[name.replace('\\', '')] = (name, master)
    return instances


def telling(value):
    ones = bin(value).count('1')
    return LEAST_EVIDENCE <= ones <= PATTERNS - LEAST_EVIDENCE


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='netlist of the start database')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL, from the same synthesis')
    parser.add_argument('--database', required=True, help='instances of the start database, name and master')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='Tcl data for the database edit')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', default='1')
    parser.add_argument('--held-out', nargs='*', default=[],
                        help='further held-out seeds, such as those whose patterns found a fault before')
    parser.add_argument('--validate', nargs='*', default=[],
                        help='fresh seeds on which the patched database is simulated; a fault ends with exit 3')
    parser.add_argument('--exact', nargs='*', default=[],
                        help='registers (patterns) whose inputs are rebuilt down to registers, RAMs and ports only')
    parser.add_argument('--layout-ports', nargs='*', default=['scan_out'],
                        help='output ports that the layout drives, such as the scan chains\' ends')
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    start = Netlist(arguments.start, directions)
    new = Netlist(arguments.new, directions)
    database = read_database(arguments.database)

    database_registers = {}
    for name, (database_name_text, master) in database.items():
        if master.startswith('SDF'):
            if register_name(name) in database_registers:
                raise SystemExit(f'register {register_name(name)} is found twice in the start database')
            database_registers[register_name(name)] = database_name_text

    start_others = sorted(name for name in start.instances
                          if start.is_sequential(name) and not FLOP.match(start.instances[name][0]))
    new_others = sorted(name for name in new.instances
                        if new.is_sequential(name) and not FLOP.match(new.instances[name][0]))
    if start_others != new_others:
        raise SystemExit('the RAMs or clock gates differ between the netlists; this script changes only '
                         'logic and registers')

    start_registers = {register_name(name): name for name in start.instances
                       if FLOP.match(start.instances[name][0])}
    new_registers = {register_name(name): name for name in new.instances
                     if FLOP.match(new.instances[name][0])}
    added_registers = sorted(set(new_registers) - set(start_registers))
    removed_registers = sorted(set(start_registers) - set(new_registers))

    # Held-out sets of patterns check every choice made on the first set, which is searched
    value = leaf_values(arguments.seed)
    start_values = start.simulate(value, functions)
    new_values = new.simulate(value, functions)
    held_sets = []
    for seed in [arguments.seed + ':held-out'] + arguments.held_out:
        held_value = leaf_values(seed)
        held_sets.append((held_value, start.simulate(held_value, functions), new.simulate(held_value, functions)))

    start_sinks = start.sinks(arguments.layout_ports)
    new_sinks = new.sinks(arguments.layout_ports)
    for key in new_sinks:
        if key[0] == 'flop' and key[1] in start_registers and key not in start_sinks:
            raise SystemExit(f'register {key[1]} has a new input pin {key[2]}')
    common = [key for key in new_sinks if key in start_sinks]
    unmatched = [key for key in set(new_sinks) ^ set(start_sinks)
                 if not (key[0] == 'flop' and key[1] in set(added_registers) | set(removed_registers))]
    if unmatched:
        raise SystemExit(f'inputs found in one netlist only: {sorted(unmatched)[:5]}')
    changed = sorted(key for key in common if new_values[new_sinks[key]] != start_values[start_sinks[key]]
                     or any(new_held[new_sinks[key]] != start_held[start_sinks[key]]
                            for _, start_held, new_held in held_sets))

    def in_database(name):
        key = name.replace('\\', '')
        return key in database and family(database[key][1]) == family(start.instances[name][0])

    def fan_in(netlist, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            source = netlist.source(net)
            if source[0] == 'gate':
                master, connections = netlist.instances[source[1]]
                stack.extend(input_net for pin, input_net in connections.items()
                             if directions[master].get(pin) == 'INPUT')
        return found

    # Substitutions. For each net of the database in the fan-in of a changed input, nearest the leaves
    # first, both values are tried on every pattern. Where one value at that net makes every input that it
    # reaches right, the values that it must take are looked up among the new netlist's nets, and the net
    # found, or its complement, takes its place. A changed enable or wait decision is then mended once
    # where it is made, instead of in every register that it reaches.
    values = dict(start_values)
    helds = [dict(start_held) for _, start_held, _ in held_sets]
    new_functions = set(new_values.values())
    readers = defaultdict(list)
    for key in common:
        readers[start_sinks[key]].append(key)
    wrong = set(changed)
    candidates = []
    for net in fan_in(start, [start_sinks[key] for key in changed]):
        source = start.source(net)
        if source[0] == 'gate' and in_database(source[1]) and start_values[net] not in new_functions:
            candidates.append((start.order[source[1]], net))
    pool = sorted(fan_in(new, [new_sinks[key] for key in changed]))
    pool_words = numpy.stack([words(new_values[net]) for net in pool]) if pool else None
    substitutions = []
    held_originals = [{} for _ in held_sets]
    for _, net in sorted(candidates):
        if not wrong:
            break
        if values[net] in new_functions:
            continue
        low = start.propagate(values, net, 0, functions)
        high = start.propagate(values, net, ALL, functions)
        affected = {key for overlay in (low, high) for changed_net in overlay
                    for key in readers.get(changed_net, ())}
        if not affected & wrong:
            continue
        # Inputs that this net can put right on every pattern; the others wait for another net
        right_low = right_high = ALL
        mended = set()
        for key in affected:
            expected = new_values[new_sinks[key]]
            low_right = ALL ^ (ChainMap(low, values)[start_sinks[key]] ^ expected)
            high_right = ALL ^ (ChainMap(high, values)[start_sinks[key]] ^ expected)
            if low_right | high_right != ALL:
                continue
            right_low &= low_right
            right_high &= high_right
            mended.add(key)
        if not mended & wrong:
            continue
        if right_low | right_high != ALL:
            continue
        care = right_low ^ right_high
        required = right_high & (ALL ^ right_low)
        if not telling(care):
            continue
        # The new value alone, or the old one joined with a new net by AND, OR or XOR
        original = values[net]
        forms = [(None, required, care),
                 ('AND', required, care & original),
                 ('OR', required, care & (ALL ^ original)),
                 ('XOR', required ^ original, care)]
        if required & care & (ALL ^ original):
            forms[1] = None
        if (ALL ^ required) & care & original:
            forms[2] = None
        found = None
        if not required & care:
            found = ('LOW', None, False)
        elif required & care == care:
            found = ('HIGH', None, False)
        for form in forms if not found else []:
            if form is None or not telling(form[2]):
                continue
            kind, wanted, mask = form
            mismatch = numpy.bitwise_count((pool_words ^ words(wanted)) & words(mask)).sum(axis=1)
            ones = numpy.flatnonzero(mismatch == 0)
            zeros = numpy.flatnonzero(mismatch == bin(mask).count('1'))
            if len(ones):
                found = (kind, pool[int(ones[0])], False)
            elif len(zeros):
                found = (kind, pool[int(zeros[0])], True)
            if found:
                break
        if not found:
            continue
        kind, target, inverted = found

        def substitute(current, sources, original_value):
            if kind in ('LOW', 'HIGH'):
                return 0 if kind == 'LOW' else ALL
            result = sources[target] ^ (ALL if inverted else 0)
            if kind == 'AND':
                result &= original_value
            elif kind == 'OR':
                result |= original_value
            elif kind == 'XOR':
                result ^= original_value
            return result

        # The held-out patterns must agree: no input that was right turns wrong, and every input that
        # this net mends is right there too
        held_overlays = []
        broken = False
        for held, (_, _, new_held) in zip(helds, held_sets):
            held_overlay = start.propagate(held, net, substitute(held, new_held, held[net]), functions)
            held_affected = {key for changed_net in held_overlay for key in readers.get(changed_net, ())}
            for key in held_affected | mended:
                was_right = held[start_sinks[key]] == new_held[new_sinks[key]]
                is_right = ChainMap(held_overlay, held)[start_sinks[key]] == new_held[new_sinks[key]]
                if (was_right or key in mended) and not is_right:
                    broken = True
                    break
            if broken:
                break
            held_overlays.append(held_overlay)
        if broken:
            continue
        overlay = start.propagate(values, net, substitute(values, new_values, original), functions)
        values.update(overlay)
        for held, originals, held_overlay in zip(helds, held_originals, held_overlays):
            originals[net] = held[net]
            held.update(held_overlay)
        wrong = {key for key in wrong if values[start_sinks[key]] != new_values[new_sinks[key]]}
        substitutions.append((net, target, inverted, kind, original))

    for held, (_, _, new_held) in zip(helds, held_sets):
        wrong |= {key for key in common if held[start_sinks[key]] != new_held[new_sinks[key]]}

    # Nets downstream of a substitution may not feed the new logic of a substitution, which would close
    # a loop through the database's gates.
    tainted = set()
    stack = [net for net, *_ in substitutions]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for gate in start.fanout()[net]:
            master, connections = start.instances[gate]
            stack.extend(output for pin, output in connections.items()
                         if directions[master].get(pin) == 'OUTPUT')

    def functions_held(exclude):
        found = {}
        for net, net_value in values.items():
            source = start.source(net)
            if source[0] == 'gate':
                if not in_database(source[1]) or not telling(net_value) or net in exclude:
                    continue
            elif source[0] == 'flop' and source[1] in removed_registers:
                continue
            found.setdefault((net_value,) + tuple(held[net] for held in helds), source)
        return found

    def new_key(net):
        return (new_values[net],) + tuple(new_held[net] for _, _, new_held in held_sets)

    clean = functions_held(tainted)
    everything = functions_held(set())

    # New gates for every function that the database lacks, and an inverter where it holds the complement
    gates = []
    made = {}

    def lookup(net, existing, made, made_key, by_name=False):
        source = new.source(net)
        if source[0] != 'gate':
            return source
        if not by_name and new_key(net) in existing:
            return existing[new_key(net)]
        return made[made_key(net)]

    # A new gate serves every net of its values, unless those values say too little or by_name is given:
    # it then serves only its own net of the new netlist, since two nets whose values no pattern tells
    # apart need not be the same function. With by_name, a gate's net is never taken for a leaf of the
    # same values either: stage C's evicting flag equals stage B's register on all but rare patterns, and
    # was taken for it once that register stood in the start (run eco-r6).
    def reference(net, existing, made=made, by_name=False):
        def made_key(current):
            if by_name or not telling(new_values[current]):
                return ('net', current)
            return new_key(current)

        def held(current):
            return not by_name and new_key(current) in existing

        stack = [net]
        while stack:
            current = stack[-1]
            source = new.source(current)
            if source[0] != 'gate' or held(current) or made_key(current) in made:
                stack.pop()
                continue
            complement = tuple(part ^ ALL for part in new_key(current))
            if not by_name and complement in existing and telling(complement[0]):
                name = f'eco_{len(gates)}'
                gates.append((name, 'INVx1_ASAP7_75t_R', 'Y', [('A', existing[complement])]))
                made[made_key(current)] = ('eco', name, 'Y')
                stack.pop()
                continue
            master, connections = new.instances[source[1]]
            inputs = [(pin, input_net) for pin, input_net in sorted(connections.items())
                      if directions[master].get(pin) == 'INPUT']
            waiting = [input_net for _, input_net in inputs
                       if new.source(input_net)[0] == 'gate' and not held(input_net)
                       and made_key(input_net) not in made]
            if waiting:
                stack.extend(waiting)
                continue
            name = f'eco_{len(gates)}'
            gates.append((name, master, source[2],
                          [(pin, lookup(input_net, existing, made, made_key, by_name)) for pin, input_net in inputs]))
            made[made_key(current)] = ('eco', name, source[2])
            stack.pop()
        return lookup(net, existing, made, made_key, by_name)

    def inverter(source):
        name = f'eco_{len(gates)}'
        gates.append((name, 'INVx1_ASAP7_75t_R', 'Y', [('A', source)]))
        return ('eco', name, 'Y')

    joins = {'AND': 'AND2x2_ASAP7_75t_R', 'OR': 'OR2x2_ASAP7_75t_R', 'XOR': 'XOR2xp5_ASAP7_75t_R'}
    joins['XOR'] = 'XOR2x1_ASAP7_75t_R'
    substituted = []
    ties = {'LOW': ('TIELOx1_ASAP7_75t_R', 'L'), 'HIGH': ('TIEHIx1_ASAP7_75t_R', 'H')}
    for net, target, inverted, kind, original in substitutions:
        if kind in ties:
            name = f'eco_{len(gates)}'
            gates.append((name, ties[kind][0], ties[kind][1], []))
            substituted.append((start.source(net), ('eco', name, ties[kind][1])))
            continue
        source = reference(target, clean)
        if inverted:
            source = inverter(source)
        if kind:
            driver = start.source(net)
            name = f'eco_{len(gates)}'
            gates.append((name, joins[kind], 'Y', [('A', ('original',) + driver[1:]), ('B', source)]))
            source = ('eco', name, 'Y')
        substituted.append((start.source(net), source))

    # Simulation can take a rare function, such as a compare of two wide fields, for a net that only
    # agrees with it on random values. The inputs of the registers named by --exact are therefore copied
    # from the new netlist gate for gate, down to registers, RAMs and ports.
    exact_leaves = {key: source for key, source in everything.items() if source[0] != 'gate'}
    exact_made = {}

    def is_exact(register):
        return any(fnmatch.fnmatchcase(register, pattern) for pattern in arguments.exact)

    def sink_reference(register, net):
        if is_exact(register):
            return reference(net, exact_leaves, exact_made, by_name=True)
        return reference(net, everything)

    reconnections = [(key, sink_reference(key[1], new_sinks[key])) for key in sorted(wrong)]
    added = []
    for register in added_registers:
        name = new_registers[register]
        master, connections = new.instances[name]
        pins = [(pin, sink_reference(register, net)) for pin, net in sorted(connections.items())
                if pin not in LAYOUT_PINS and directions[master].get(pin) == 'INPUT']
        added.append((name, master, new.source(connections['CLK']), pins))

    # Self-check: the patched database, simulated with both sets of patterns, gives the new netlist's
    # values at every input
    gate_table = {name: (master, output, pins) for name, master, output, pins in gates}
    start_nets = {source: net for net in start.driver for source in [start.source(net)]}
    faults = []
    pattern_sets = [(value, values, new_values, {start.source(net): original for net, *_, original in substitutions})]
    for (held_value, _, new_held), held, originals in zip(held_sets, helds, held_originals):
        pattern_sets.append((held_value, held, new_held, {start.source(net): originals[net] for net, *_ in substitutions}))
    for leaf, patched_values, expected, original_values in pattern_sets:
        patched = {}

        def value_of(source):
            kind, name, pin = source
            if kind == 'eco':
                if name not in patched:
                    master, output, pins = gate_table[name]
                    arguments = {input_pin: value_of(input_source) for input_pin, input_source in pins}
                    patched[name] = functions[KIT_SUFFIX.sub('', master)][output](arguments)
                return patched[name]
            if kind == 'flop' and name in added_registers:
                return leaf(source)
            if kind == 'original':
                return original_values[('gate', name, pin)]
            return patched_values[start_nets[source]]

        for source, target in substituted:
            if value_of(target) != patched_values[start_nets[source]]:
                faults.append(f'substitution at {source[1]}')
        for key, source in reconnections:
            if value_of(source) != expected[new_sinks[key]]:
                faults.append(f'reconnection of {key}')
        for key in common:
            if key not in wrong and patched_values[start_sinks[key]] != expected[new_sinks[key]]:
                faults.append(f'input {key}')
        for name, master, clock, pins in added:
            connections = new.instances[name][1]
            for pin, source in pins:
                if value_of(source) != expected[connections[pin]]:
                    faults.append(f'added register {name} pin {pin}')
    if faults:
        raise SystemExit('the patch does not give the new netlist\'s values: ' + ', '.join(faults[:10]))

    # Validation on fresh patterns, which no choice has seen: the substitutions are made in order on the
    # start's values, and every input is then compared with the new netlist's
    validation = []
    for seed in arguments.validate:
        leaf = leaf_values(seed)
        patched_values = start.simulate(leaf, functions)
        expected = new.simulate(leaf, functions)
        original_values = {}

        def value_of(source, cache):
            kind, name, pin = source
            if kind == 'eco':
                if name not in cache:
                    master, output, pins = gate_table[name]
                    arguments_ = {input_pin: value_of(input_source, cache) for input_pin, input_source in pins}
                    cache[name] = functions[KIT_SUFFIX.sub('', master)][output](arguments_)
                return cache[name]
            if kind == 'flop' and name in added_registers:
                return leaf(source)
            if kind == 'original':
                return original_values[('gate', name, pin)]
            return patched_values[start_nets[source]]

        cache = {}
        for (net, *_), (source, target) in zip(substitutions, substituted):
            original_values[source] = patched_values[net]
            patched_values.update(start.propagate(patched_values, net, value_of(target, cache), functions))
        cache = {}
        failing = [key for key, source in reconnections if value_of(source, cache) != expected[new_sinks[key]]]
        failing += [key for key in common
                    if key not in wrong and patched_values[start_sinks[key]] != expected[new_sinks[key]]]
        for name, master, clock, pins in added:
            connections = new.instances[name][1]
            failing += [(name, pin) for pin, source in pins if value_of(source, cache) != expected[connections[pin]]]
        validation.append((seed, failing))

    def database_name(name):
        key = name.replace('\\', '')
        if key not in database:
            raise SystemExit(f'{name} is not in the start database')
        return database[key][0]

    def reference_text(source):
        kind, name, pin = source
        if kind == 'original':
            return f'original {tcl_word(database_name(name))} {pin}'
        if kind in ('flop', 'eco', 'port'):
            return f'{kind} {tcl_word(name)} {{{pin or ""}}}'
        return f'{kind} {tcl_word(database_name(name))} {pin}'

    with open(arguments.patch, 'w') as patch:
        patch.write('# Generated by flow/filter_slice_eco/cone_diff.py\n')
        patch.write('set eco_gates {\n')
        for name, master, output, pins in gates:
            pin_text = ' '.join(f'{{{pin} {{{reference_text(source)}}}}}' for pin, source in pins)
            patch.write(f'  {{{name} {master} {output} {{{pin_text}}}}}\n')
        patch.write('}\nset eco_substitutions {\n')
        for (kind, name, pin), target in substituted:
            patch.write(f'  {{{tcl_word(database_name(name))} {pin} {{{reference_text(target)}}}}}\n')
        patch.write('}\nset eco_reconnections {\n')
        for (kind, name, pin), source in reconnections:
            if kind == 'flop':
                name = database_registers[name]
            elif kind != 'port':
                name = database_name(name)
            patch.write(f'  {{{kind} {tcl_word(name)} {{{pin or ""}}} {{{reference_text(source)}}}}}\n')
        patch.write('}\nset eco_added_registers {\n')
        for name, master, clock, pins in added:
            pin_text = ' '.join(f'{{{pin} {{{reference_text(source)}}}}}' for pin, source in pins)
            patch.write(f'  {{{tcl_word(name)} {master} {{{reference_text(clock)}}} {{{pin_text}}}}}\n')
        patch.write('}\nset eco_removed_registers {\n')
        for register in removed_registers:
            patch.write(f'  {tcl_word(database_registers[register])}\n')
        patch.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write(f'start netlist      {arguments.start}\n')
        report.write(f'new netlist        {arguments.new}\n')
        report.write(f'start instances    {len(start.instances)}\n')
        report.write(f'new instances      {len(new.instances)}\n')
        report.write(f'patterns           {PATTERNS}\n')
        report.write(f'changed inputs     {len(changed)}\n')
        report.write(f'substitutions      {len(substituted)}\n')
        report.write(f'inputs rebuilt     {len(reconnections)}\n')
        report.write(f'added registers    {len(added_registers)}\n')
        report.write(f'removed registers  {len(removed_registers)}\n')
        report.write(f'new gates          {len(gates)}\n\n')
        for (kind, name, pin), target in substituted:
            report.write(f'substituted  {name} {pin} <- {" ".join(str(part) for part in target)}\n')
        for (kind, name, pin), source in reconnections:
            report.write(f'changed  {kind} {name} {pin or ""} <- {" ".join(str(part) for part in source)}\n')
        for register in added_registers:
            report.write(f'added    {new_registers[register]}\n')
        for register in removed_registers:
            report.write(f'removed  {start_registers[register]}\n')
        for seed, failing in validation:
            report.write(f'validation seed {seed}: {len(failing)} inputs differ\n')
            for key in failing:
                report.write(f'  differs  {key}\n')
    with open(arguments.report) as report:
        print(report.read().split('\n\n')[0])
    for seed, failing in validation:
        print(f'validation seed {seed}: {len(failing)} inputs differ {failing[:4]}')
    if any(failing for _, failing in validation):
        return 3
    return 0


if __name__ == '__main__':
    sys.exit(main())
