#!/usr/bin/env python3
"""Hand-made part of the late change's patch, at the closed slice's own gates.

The late change alters the lookup's wait decision in stage A and the re-wait decision in stage B, which
lie on the slice's latest paths. Copying their new logic from the changed RTL's netlist put a dozen gates
behind the line compares (run eco-r2, -362 ps). Here the closed slice's own gates stay, and only inputs of
them that come early from registers are rewired:

- in the entry decision, another core's EVICT slot reads as a free slot, and the update's dirty EVICT
  counts only for the lookup's own core;
- a waiting slot reads as a free slot to the waiter decision while its core has an EVICT entry on the
  lookup's line and the update register holds no EVICT_DONE of that core;
- stage B sends a lookup to wait only on its own core's dirty EVICT, never a system snoop.

The sixteen new registers (each core's evicting flag at stage B and at stage C) are built by rule from
the slots' lookup matches and EVICT states, the update's core decode and the two line compares against
the update register, which the patch search could only match on random values. Each result state bit of
a core takes 11 where the stage C flag is set and no way hits, with one gate at the bit's own gate.

Nets of the start are found by their values over random patterns, where the RTL gives their function
from registers alone; a seldom true function is checked on several sets of patterns. The edited netlist
is simulated against the changed RTL's netlist, every register input that still differs is listed, and
the patch search (cone_diff.py) runs on the result. The whole patch is proved before layout.
"""

import argparse
import heapq
import sys
from collections import ChainMap, defaultdict

import cone_diff
from cone_diff import ALL, Netlist

SLOTS = 40
PENDING_PER_CORE = 5
CORES = 8

# Bit positions in the packed update and lookup registers (sf_pkg)
UPDATE_CORE = (0, 1, 2)
UPDATE_OP = (3, 4)
UPDATE_DIRTY = 9
UPDATE_LINE = range(12, 48)
LOOKUP_SOURCE = (0, 1, 2, 3)
LOOKUP_LINE = range(16, 52)

# Slot states and update operations
FREE, FILL, EVICT, WAIT = 0, 1, 2, 3
UP_FILL, UP_EVICT, UP_EVICT_DONE = 0, 1, 2

TABLE = 'table_unit.'


def AND(*values):
    result = ALL
    for value in values:
        result &= value
    return result


def OR(*values):
    result = 0
    for value in values:
        result |= value
    return result


def NOT(value):
    return ALL ^ value


def EQUAL(first, second):
    return AND(*[NOT(a ^ b) for a, b in zip(first, second)])


def decode(bits, value):
    return AND(*[bit if (value >> index) & 1 else NOT(bit) for index, bit in enumerate(bits)])


class Signals:
    """Signals of the closed and the changed pending table, as functions of register values."""

    def __init__(self, leaf):
        def register(name):
            return NOT(leaf(('flop', name, 'QN')))

        def registers(name, indexes):
            return [register(f'{name}[{index}]') for index in indexes]

        update = {index: register(f'inputs.update[{index}]')
                  for index in list(UPDATE_CORE) + list(UPDATE_OP) + [UPDATE_DIRTY] + list(UPDATE_LINE)}
        update_valid = AND(register('inputs.update_pin_valid'), register('inputs.update_ready_seen'))
        operation = [update[index] for index in UPDATE_OP]
        self.update_fill = AND(update_valid, decode(operation, UP_FILL))
        self.update_done = AND(update_valid, decode(operation, UP_EVICT_DONE))
        self.update_creates = AND(update_valid, decode(operation, UP_EVICT), update[UPDATE_DIRTY])
        self.update_core = [update[index] for index in UPDATE_CORE]
        update_line = [update[index] for index in UPDATE_LINE]
        compare_line = registers(f'{TABLE}stage_a_compare_line', range(2, 38))
        self.same_line = EQUAL(update_line, compare_line)

        stage_a = registers(f'{TABLE}stage_a_lookup', LOOKUP_SOURCE)
        self.stage_a_system = stage_a[3]
        self.own = [AND(NOT(stage_a[3]), decode(stage_a[:3], core)) for core in range(CORES)]
        self.own_update = AND(NOT(stage_a[3]), EQUAL(self.update_core, stage_a[:3]))

        stage_b = registers(f'{TABLE}stage_b_lookup', list(LOOKUP_SOURCE) + list(LOOKUP_LINE))
        self.stage_b_system = stage_b[3]
        self.stage_b_core = stage_b[:3]
        stage_b_slot = OR(*registers(f'{TABLE}stage_b_slot', range(SLOTS)))
        self.stage_b_system_or_slot = OR(self.stage_b_system, stage_b_slot)
        self.update_on_stage_b = EQUAL(update_line, stage_b[4:])
        self.stage_b_wait = AND(register(f'{TABLE}stage_b_valid'), self.update_creates, self.update_on_stage_b,
                                self.stage_b_system_or_slot)

        self.state = []
        self.older = []
        self.lookup_match = []
        self.entry_hit = []
        for slot in range(SLOTS):
            bits = registers(f'{TABLE}slot_status[{slot}]', (0, 1))
            state = [decode(bits, value) for value in (FREE, FILL, EVICT, WAIT)]
            self.state.append(state)
            self.older.append(register(f'{TABLE}stage_a_older[{slot}]'))
            line = registers(f'{TABLE}slot_line[{slot}]', range(2, 38))
            lookup_match = EQUAL(line, compare_line)
            self.lookup_match.append(lookup_match)
            retire_kind = AND(decode(self.update_core, slot // PENDING_PER_CORE),
                              OR(AND(self.update_fill, state[FILL]), AND(self.update_done, state[EVICT])))
            self.entry_hit.append(AND(lookup_match, NOT(AND(self.same_line, retire_kind)),
                                      OR(state[FILL], state[EVICT])))
        self.entry_present = OR(*self.entry_hit, AND(self.update_creates, self.same_line))

        self.entry_present_new = OR(*[AND(hit, OR(state[FILL], self.own[slot // PENDING_PER_CORE]))
                                      for slot, (hit, state) in enumerate(zip(self.entry_hit, self.state))],
                                    AND(self.update_creates, self.same_line, self.own_update))

        # Older-waiter exemption, by core
        self.update_core_decode = [decode(self.update_core, core) for core in range(CORES)]
        self.core_done = [AND(self.update_done, self.update_core_decode[core]) for core in range(CORES)]
        self.evict_on_line = [OR(*[AND(self.lookup_match[slot], self.state[slot][EVICT])
                                   for slot in range(core * PENDING_PER_CORE, (core + 1) * PENDING_PER_CORE)])
                              for core in range(CORES)]
        self.exempt = [AND(self.evict_on_line[core], NOT(self.core_done[core])) for core in range(CORES)]


class Patch:
    """New gates and rewired pins, kept as patch data and applied to a copy of the netlist."""

    def __init__(self, start):
        self.start = start
        self.gates = []
        self.reconnections = []
        self.registers = []
        self.register_nets = {}
        self.instances = {name: (master, dict(connections))
                          for name, (master, connections) in start.instances.items()}

    def gate(self, master, output, pins):
        name = f'eco_decision_{len(self.gates)}'
        net = f'{name}_{output}'
        self.gates.append((name, master, output, pins))
        self.instances[name] = (master, dict(pins, **{output: net}))
        return net

    def register(self, name, master, data):
        """A new register of the changed RTL's netlist, by its name there; returns its QN net."""
        net = f'{cone_diff.register_name(name)}.QN'
        self.registers.append((name, master, data))
        self.instances[name] = (master, {'CLK': 'clk', 'D': data, 'QN': net})
        self.register_nets[net] = cone_diff.register_name(name)
        return net

    def sink(self, key, net):
        """Rewire a register's input, found by the register's name."""
        for name, (master, connections) in self.start.instances.items():
            if cone_diff.FLOP.match(master) and cone_diff.register_name(name) == key[1]:
                self.reconnect(name, key[2], net)
                return
        raise SystemExit(f'no register {key[1]}')

    def reconnect(self, instance, pin, net):
        self.reconnections.append((instance, pin, net))
        self.instances[instance][1][pin] = net

    def netlist(self):
        edited = Netlist.__new__(Netlist)
        edited.instances = self.instances
        edited.inputs = self.start.inputs
        edited.outputs = self.start.outputs
        edited.directions = self.start.directions
        edited.driver = {port: ('port', port, None) for port in edited.inputs}
        for name, (master, connections) in edited.instances.items():
            for pin, net in connections.items():
                if edited.directions[master].get(pin) == 'OUTPUT':
                    edited.driver[net] = ('inst', name, pin)
        return edited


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
    parser.add_argument('--search-seeds', nargs='*', default=['2', '5', '6'])
    parser.add_argument('--check-seeds', nargs='+', default=['1:held-out', '3', '4'])
    arguments = parser.parse_args()

    directions = cone_diff.read_lef_directions(arguments.lef)
    functions = cone_diff.read_liberty_functions(arguments.liberty)
    start = Netlist(arguments.start, directions)
    new = Netlist(arguments.new, directions)
    database = cone_diff.read_database(arguments.database)

    leaf = cone_diff.leaf_values(arguments.seed)
    values = start.simulate(leaf, functions)
    signals = Signals(leaf)
    by_value = defaultdict(list)
    for net in sorted(values):
        if start.source(net)[0] in ('gate', 'flop'):
            by_value[values[net]].append(net)

    # Every reader of every net, registers and RAMs included
    readers = defaultdict(list)
    outputs = {}
    for name, (master, connections) in start.instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == 'INPUT':
                readers[net].append((name, pin))
            elif directions[master].get(pin) == 'OUTPUT':
                outputs[name] = net

    patch = Patch(start)
    log = []
    counted = [0]

    def step_done(step):
        """Gates that the step added, with the per-core terms that it built first."""
        log.append(f'gates of step {step}: {len(patch.gates) - counted[0]}')
        counted[0] = len(patch.gates)
    start_registers = {}
    for name, (master, connections) in start.instances.items():
        if cone_diff.FLOP.match(master):
            start_registers[cone_diff.register_name(name)] = connections['QN']

    def find(value, what):
        """A net of the start with this value, else its complement behind a new inverter."""
        if by_value.get(value):
            return by_value[value][0]
        if by_value.get(NOT(value)):
            return inverter(by_value[NOT(value)][0])
        raise SystemExit(f'no net of the start carries {what}')

    inverters = {}

    def inverter(net):
        if net not in inverters:
            inverters[net] = patch.gate('INVx1_ASAP7_75t_R', 'Y', [('A', net)])
        return inverters[net]

    def equal_bits(first, second, what):
        """Nets of an equality of two words, one XNOR a bit."""
        return [patch.gate('XNOR2x1_ASAP7_75t_R', 'Y', [('A', find(a, f'{what} bit {index}')),
                                                       ('B', find(b, f'{what} bit {index}'))])
                for index, (a, b) in enumerate(zip(first, second))]

    def cone_gates(root):
        found = set()
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, _ = start.driver.get(net, (None, None, None))
            if kind != 'inst' or start.is_sequential(name):
                continue
            found.add(name)
            master, connections = start.instances[name]
            stack += [input_net for pin, input_net in connections.items()
                      if directions[master].get(pin) == 'INPUT']
        return found

    # Register inputs as the changed RTL's netlist gives them, and the start's nets that feed them. The
    # search judges each change on four sets of patterns, since one set alone missed rare waiters.
    start_sinks = start.sinks()
    new_sinks = new.sinks()
    sinks_of = defaultdict(list)
    for key, net in start_sinks.items():
        if key in new_sinks:
            sinks_of[net].append(key)
    fanout = start.fanout()

    class Context:
        def __init__(self, seed, leaf, values, signals):
            self.seed = seed
            self.leaf = leaf
            self.values = values
            self.signals = signals
            new_values = new.simulate(leaf, functions)
            self.new_values = new_values
            self.expected = {key: new_values[new_sinks[key]] for key in start_sinks if key in new_sinks}
            self.overrides = {}
            self.targets = {}

    contexts = [Context(arguments.seed, leaf, values, signals)]
    for seed in arguments.search_seeds:
        search_leaf = cone_diff.leaf_values(seed)
        contexts.append(Context(seed, search_leaf, start.simulate(search_leaf, functions), Signals(search_leaf)))

    def evaluate(gate, current, overrides):
        master, connections = start.instances[gate]
        cell = cone_diff.KIT_SUFFIX.sub('', master)
        pins = {pin: overrides[gate, pin] if (gate, pin) in overrides else current[net]
                for pin, net in connections.items() if directions[master].get(pin) == 'INPUT'}
        return {net: functions[cell][pin](pins) for pin, net in connections.items()
                if directions[master].get(pin) == 'OUTPUT'}

    def propagate(gates, context):
        overlay = {}
        current = ChainMap(overlay, context.values)
        waiting = [(start.order[gate], gate) for gate in gates]
        heapq.heapify(waiting)
        seen = set()
        while waiting:
            _, name = heapq.heappop(waiting)
            if name in seen:
                continue
            seen.add(name)
            for net, value in evaluate(name, current, context.overrides).items():
                if value != current[net]:
                    overlay[net] = value
                    for reader in fanout[net]:
                        heapq.heappush(waiting, (start.order[reader], reader))
        return overlay

    strict = True

    def try_pin(gate, pins, value_of, by_target=False):
        return try_pins([(gate, pins)], value_of, by_target)

    def try_pins(assignments, value_of, by_target=False, neutral=False):
        """Take a new value at pins of one gate if it puts more register input values right than wrong.

        Changes of several slots interact through the decision, so one alone can turn a value wrong that
        was right only because two faults cancelled. The whole patch is checked at the end. A net with a
        known function of the changed RTL must never move away from it, and where a change is judged by
        such nets alone, it must move some values towards it.
        """
        mended = spoiled = target_mended = target_spoiled = 0
        trials = []
        for context in contexts:
            before = {(gate, pin): context.overrides.get((gate, pin)) for gate, pins in assignments for pin in pins}
            value = value_of(context)
            for key in before:
                context.overrides[key] = value
            overlay = propagate([gate for gate, _ in assignments], context)
            trials.append((context, before, overlay))
            for net, net_value in overlay.items():
                for sink in sinks_of.get(net, ()):
                    right_before = NOT(context.values[net] ^ context.expected[sink])
                    right_after = NOT(net_value ^ context.expected[sink])
                    spoiled += bin(right_before & NOT(right_after)).count('1')
                    mended += bin(right_after & NOT(right_before)).count('1')
                if net in context.targets:
                    off = context.values[net] ^ context.targets[net]
                    moved = overlay[net] ^ context.values[net]
                    target_spoiled += bin(NOT(off) & moved).count('1')
                    target_mended += bin(off & moved).count('1')
        if by_target:
            mended, spoiled = target_mended, target_spoiled
        if target_spoiled or (mended <= spoiled and not (neutral and not spoiled)) or (strict and spoiled):
            for context, before, _ in trials:
                for key, old in before.items():
                    if old is None:
                        del context.overrides[key]
                    else:
                        context.overrides[key] = old
            return False
        for context, _, overlay in trials:
            context.values.update(overlay)
        return True

    def gate_inputs(gate):
        master, connections = start.instances[gate]
        return [(pin, net) for pin, net in sorted(connections.items()) if directions[master].get(pin) == 'INPUT']

    def state_table(net, slot):
        """The net's value for each state of one slot, where it depends on that state alone."""
        value = values[net]
        table = []
        for state in signals.state[slot]:
            if value & state == state:
                table.append(1)
            elif value & state == 0:
                table.append(0)
            else:
                return None
        return table

    def state_net(slot, state, inverted=False):
        """A net that is 1 in one state of a slot (or in every other state), built from its bits if need be."""
        value = signals.state[slot][state]
        value = NOT(value) if inverted else value
        if by_value.get(value) or by_value.get(NOT(value)):
            return find(value, f'slot {slot} state {state}')
        bits = [NOT(leaf(('flop', f'{TABLE}slot_status[{slot}][{bit}]', 'QN'))) for bit in (0, 1)]
        literals = [bit if (state >> index) & 1 else NOT(bit) for index, bit in enumerate(bits)]
        if inverted:
            return patch.gate('OR2x2_ASAP7_75t_R', 'Y', [('A', find(NOT(literals[0]), f'slot {slot} state bit 0')),
                                                         ('B', find(NOT(literals[1]), f'slot {slot} state bit 1'))])
        return patch.gate('AND2x2_ASAP7_75t_R', 'Y', [('A', find(literals[0], f'slot {slot} state bit 0')),
                                                      ('B', find(literals[1], f'slot {slot} state bit 1'))])

    def find_checked(getter, what, required=True):
        """A net that carries a signal on every set of patterns, or its complement behind an inverter;
        a seldom true signal can agree with another net on one set alone."""
        for inverted in (False, True):
            for net in by_value.get(NOT(getter(signals)) if inverted else getter(signals), []):
                if all(context.values[net] == (NOT(getter(context.signals)) if inverted else getter(context.signals))
                       for context in contexts):
                    return inverter(net) if inverted else net
        if required:
            raise SystemExit(f'no net of the start carries {what} on every set of patterns')
        return None

    # Stage A's own core, for every core
    stage_a_bits = [NOT(leaf(('flop', f'{TABLE}stage_a_lookup[{index}]', 'QN'))) for index in LOOKUP_SOURCE]
    own = []
    for core in range(CORES):
        literals = [bit if (core >> index) & 1 else NOT(bit) for index, bit in enumerate(stage_a_bits[:3])]
        literals.append(NOT(stage_a_bits[3]))
        own.append(patch.gate('AND4x1_ASAP7_75t_R', 'Y', [
            (pin, find(literal, f'stage A source bit {index}'))
            for pin, (index, literal) in zip('ABCD', enumerate(literals))]))
    step_done("stage A's own core")

    # Per-core terms, built when first read. The slots' line compares are as late as the update's, so a
    # core's EVICT entry on the lookup's line takes each slot's last compare gate again with the EVICT
    # state as one more input (an AND5 takes it through an AND2 on one of its own inputs), and one OR5
    # over the core's slots, which the waiter pins read through one gate each. The update's part of the
    # exemption is its core and operation alone, which come early. Built as an AO222 and an AO221 behind
    # the compares, with two more gates to the pins, the term missed setup by 340 ps before repair.
    per_core = {}
    and_masters = {'AND2': 'AND3x1', 'AND3': 'AND4x1', 'AND4': 'AND5x1'}

    def evict_match(slot):
        """The slot's lookup match and EVICT state, at about the level of the match itself."""
        match = find(signals.lookup_match[slot], f'slot {slot} lookup match')
        evict = state_net(slot, EVICT)
        kind, name, _ = start.driver.get(match, (None, None, None))
        if kind == 'inst' and not start.is_sequential(name):
            master, connections = start.instances[name]
            inputs = [net for pin, net in sorted(connections.items()) if directions[master].get(pin) == 'INPUT']
            if cone_diff.family(master) in and_masters:
                return patch.gate(f'{and_masters[cone_diff.family(master)]}_ASAP7_75t_R', 'Y',
                                  list(zip('ABCDE', inputs + [evict])))
            if cone_diff.family(master) == 'AND5':
                last = patch.gate('AND2x2_ASAP7_75t_R', 'Y', [('A', inputs[-1]), ('B', evict)])
                return patch.gate('AND5x1_ASAP7_75t_R', 'Y', list(zip('ABCDE', inputs[:-1] + [last])))
        return patch.gate('AND2x2_ASAP7_75t_R', 'Y', [('A', match), ('B', evict)])

    def core_net(kind, core):
        key = (kind, core)
        if key in per_core:
            return per_core[key]
        slots = range(core * PENDING_PER_CORE, (core + 1) * PENDING_PER_CORE)
        if kind == 'not own':
            net = inverter(own[core])
        elif kind == 'evict on line':
            net = patch.gate('OR5x1_ASAP7_75t_R', 'Y', list(zip('ABCDE', [evict_match(slot) for slot in slots])))
        elif kind == 'decode':
            net = find_checked(lambda here: here.update_core_decode[core], f'update core {core}')
        elif kind == 'not decode':
            net = find_checked(lambda here: NOT(here.update_core_decode[core]), f'not update core {core}')
        elif kind == 'not done':
            net = patch.gate('NAND2x1_ASAP7_75t_R', 'Y', [
                ('A', find_checked(lambda here: here.update_done, 'update EVICT_DONE')), ('B', core_net('decode', core))])
        else:
            raise ValueError(kind)
        per_core[key] = net
        return net

    # Slot state at the pins of the stage A decision. Another core's EVICT slot reads as a free slot where
    # the entry compare meets it, and an exempt waiting slot reads as a free slot where the waiter compare
    # meets it. Each change is taken only where the simulation shows that it mends register inputs and
    # spoils none.
    decision = set()
    for root in set(by_value[signals.entry_present] + by_value[NOT(signals.entry_present)]):
        decision |= cone_gates(root)
    for slot in range(SLOTS):
        for value in (signals.state[slot][WAIT], signals.older[slot], NOT(signals.older[slot])):
            for net in by_value.get(value, []):
                decision |= {gate for gate, _ in readers[net] if gate in start.order}
    log.append(f'stage A decision: {len(decision)} gates searched')
    # Nets that depend on one slot's state alone, from its two state registers on
    state_nets = {}
    for slot in range(SLOTS):
        for bit in (0, 1):
            state_nets[start_registers[f'{TABLE}slot_status[{slot}][{bit}]']] = slot
    for _ in range(3):
        for net, slot in list(state_nets.items()):
            for gate, _pin in readers[net]:
                if gate not in start.order or outputs[gate] in state_nets:
                    continue
                if all(state_nets.get(input_net) == slot for _p, input_net in gate_inputs(gate)):
                    state_nets[outputs[gate]] = slot
    grouped = defaultdict(list)
    for net in state_nets:
        for gate, pin in readers[net]:
            if gate in decision and outputs[gate] not in state_nets:
                grouped[gate, net].append(pin)
    candidates = sorted(((gate, pins, net) for (gate, net), pins in grouped.items()),
                        key=lambda item: (start.order[item[0]], item[2]))
    log.append(f'stage A decision: {len(candidates)} pins of slot state tried')
    made = {}

    def rewire_state(gate, pins, net, kinds):
        """One slot's state at pins of one gate, as the entry or the waiter compare must see it."""
        slot = state_nets[net]
        table = state_table(net, slot)
        if table is None or len(set(table)) == 1:
            return False
        core = slot // PENDING_PER_CORE
        state = signals.state[slot]
        # Entry: another core's EVICT as FREE
        if 'entry' in kinds and table[EVICT] != table[FREE]:
            def value_of(context):
                evict = context.signals.state[slot][EVICT]
                foreign = AND(evict, NOT(context.signals.own[core]))
                return AND(context.values[net], NOT(foreign)) if table[EVICT] else OR(context.values[net], foreign)
            if try_pin(gate, pins, value_of, by_target=True):
                key = ('entry', net)
                if key not in made:
                    evict = state[EVICT]
                    if table[EVICT] and values[net] == evict:
                        made[key] = patch.gate('AND2x2_ASAP7_75t_R', 'Y', [('A', net), ('B', own[core])])
                    elif table[EVICT]:
                        made[key] = patch.gate('OA21x2_ASAP7_75t_R', 'Y', [
                            ('A1', own[core]), ('A2', state_net(slot, EVICT, inverted=True)), ('B', net)])
                    elif values[net] == NOT(evict):
                        made[key] = patch.gate('OR2x2_ASAP7_75t_R', 'Y', [('A', net), ('B', core_net('not own', core))])
                    else:
                        made[key] = patch.gate('AO21x1_ASAP7_75t_R', 'Y', [
                            ('A1', state_net(slot, EVICT)), ('A2', core_net('not own', core)), ('B', net)])
                for pin in pins:
                    patch.reconnect(gate, pin, made[key])
                log.append(f'  entry slot {slot}: {gate}/{",".join(pins)} from {net}')
                return True
        # Waiter: an exempt WAIT as FREE
        if 'waiter' in kinds and table[WAIT] != table[FREE]:
            def value_of(context):
                idle = AND(context.signals.state[slot][WAIT], context.signals.exempt[core])
                return AND(context.values[net], NOT(idle)) if table[WAIT] else OR(context.values[net], idle)
            if try_pin(gate, pins, value_of):
                key = ('wait', net)
                if key not in made:
                    wait = state[WAIT]
                    evict_on_line = core_net('evict on line', core)
                    not_done = core_net('not done', core)
                    if table[WAIT] and values[net] == wait:
                        made[key] = patch.gate('AOI21x1_ASAP7_75t_R', 'Y', [
                            ('A1', evict_on_line), ('A2', not_done), ('B', state_net(slot, WAIT, inverted=True))])
                    elif table[WAIT]:
                        made[key] = patch.gate('AOI21x1_ASAP7_75t_R', 'Y', [
                            ('A1', evict_on_line), ('A2', patch.gate('AND2x2_ASAP7_75t_R', 'Y', [
                                ('A', state_net(slot, WAIT)), ('B', not_done)])), ('B', inverter(net))])
                    elif values[net] == NOT(wait):
                        made[key] = patch.gate('AO21x1_ASAP7_75t_R', 'Y', [
                            ('A1', evict_on_line), ('A2', not_done), ('B', net)])
                    else:
                        made[key] = patch.gate('AO31x2_ASAP7_75t_R', 'Y', [
                            ('A1', state_net(slot, WAIT)), ('A2', evict_on_line), ('A3', not_done), ('B', net)])
                for pin in pins:
                    patch.reconnect(gate, pin, made[key])
                log.append(f'  waiter slot {slot}: {gate}/{",".join(pins)} from {net}')
                return True
        return False

    # Changes of one slot can wait for those of another, so the search sweeps until nothing is taken:
    # first where no value turns wrong, then where more turn right than wrong. The entry decision's own
    # nets never move away from the changed RTL's function.
    for context in contexts:
        for root in set(by_value[signals.entry_present]):
            context.targets[root] = context.signals.entry_present_new
        for root in set(by_value[NOT(signals.entry_present)]):
            context.targets[root] = NOT(context.signals.entry_present_new)
    for kinds, strict in (('entry', True), ('waiter', True), ('waiter', False)):
        for sweep in range(4):
            left = [candidate for candidate in candidates if not rewire_state(*candidate, kinds)]
            log.append(f'stage A decision, {kinds}, {"strict" if strict else "net gain"} sweep {sweep + 1}: '
                       f'{len(candidates) - len(left)} pins rewired')
            if len(left) == len(candidates):
                break
            candidates = left
    step_done('entry and waiter pins')

    # The update's dirty EVICT enters the entry decision for the lookup's own core only
    own_update = None
    for gate in sorted(decision, key=lambda name: start.order[name]):
        for pin, net in gate_inputs(gate):
            if values[net] not in (signals.update_creates, NOT(signals.update_creates)):
                continue
            creates = values[net] == signals.update_creates

            def value_of(context):
                own_update = context.signals.own_update
                if creates:
                    return AND(context.values[net], own_update)
                return OR(context.values[net], NOT(own_update))
            if not try_pin(gate, [pin], value_of):
                continue
            if own_update is None:
                same = equal_bits(signals.update_core, stage_a_bits[:3], 'update and stage A core')
                own_update = patch.gate('AND4x1_ASAP7_75t_R', 'Y', [
                    ('A', find(NOT(signals.stage_a_system), 'stage A not system')),
                    ('B', same[0]), ('C', same[1]), ('D', same[2])])
            if values[net] == signals.update_creates:
                term = patch.gate('AND2x2_ASAP7_75t_R', 'Y', [('A', net), ('B', own_update)])
            else:
                term = patch.gate('OR2x2_ASAP7_75t_R', 'Y', [('A', net), ('B', inverter(own_update))])
            patch.reconnect(gate, pin, term)
            log.append(f'  update EVICT: {gate}/{pin} from {net}')
    step_done("update's dirty EVICT")

    # Stage B: the system-or-slot term becomes own core and no system snoop, and what reads stage B's
    # wait together with the system flag reads 0. The patterns seldom make that wait true, so the tie is
    # taken wherever it turns no value wrong.
    same_b = None

    def stage_b_term(context):
        here = context.signals
        return AND(here.stage_b_system_or_slot, NOT(here.stage_b_system), EQUAL(here.update_core, here.stage_b_core))
    for net in by_value.get(signals.stage_b_system_or_slot, []):
        for gate, pin in list(readers[net]):
            if gate not in start.order or not try_pin(gate, [pin], stage_b_term):
                continue
            if same_b is None:
                same_b = equal_bits(signals.update_core, signals.stage_b_core, 'update and stage B core')
            term = patch.gate('AND5x1_ASAP7_75t_R', 'Y', [
                ('A', net), ('B', find(NOT(signals.stage_b_system), 'stage B not system')),
                ('C', same_b[0]), ('D', same_b[1]), ('E', same_b[2])])
            patch.reconnect(gate, pin, term)
            log.append(f'  stage B wait: {gate}/{pin} from {net}')
    low = None
    for net in by_value.get(AND(signals.stage_b_wait, signals.stage_b_system), []):
        loads = [(gate, [pin]) for gate, pin in readers[net] if gate in start.order]
        if not loads or not try_pins(loads, lambda context: 0, neutral=True):
            log.append(f'  stage B system wait: {net} kept')
            continue
        if low is None:
            low = patch.gate('TIELOx1_ASAP7_75t_R', 'L', [])
        for gate, pins in loads:
            patch.reconnect(gate, pins[0], low)
            log.append(f'  stage B system wait: {gate}/{pins[0]} from {net} tied low')
    step_done('stage B wait')

    for root in set(by_value.get(signals.entry_present, [])):
        off = values[root] ^ signals.entry_present_new
        log.append(f'entry net {root}: {bin(off).count("1")} values off the changed RTL')

    gate_values = {}

    def net_value(net, context):
        if net in patch.register_nets:
            return context.leaf(('flop', patch.register_nets[net], 'QN'))
        if not net.startswith('eco_decision_'):
            return context.values[net]
        if (net, context.seed) not in gate_values:
            name = net.rsplit('_', 1)[0]
            master, connections = patch.instances[name]
            pins = {pin: net_value(input_net, context) for pin, input_net in connections.items()
                    if directions[master].get(pin) == 'INPUT'}
            output = [pin for pin in connections if directions[master].get(pin) == 'OUTPUT'][0]
            gate_values[net, context.seed] = functions[cone_diff.KIT_SUFFIX.sub('', master)][output](pins)
        return gate_values[net, context.seed]

    new_registers = {cone_diff.register_name(name): (name, master) for name, (master, _) in new.instances.items()
                     if cone_diff.FLOP.match(master)}

    def add_register(register, net):
        """A new register of the changed RTL, once its data net gives that netlist's values on every set."""
        name, master = new_registers[register]
        key = ('flop', register, 'D')
        wrong = [context.seed for context in contexts
                 if net_value(net, context) != context.new_values[new_sinks[key]]]
        if wrong:
            raise SystemExit(f'{register}: the new gates do not give the changed RTL on seeds {wrong}')
        return patch.register(name, master, net)

    # Stage B's evicting flags: the core's EVICT entry on the line unless the update retires it, or the
    # update's own dirty EVICT of the line. The second complement of the update's line compare takes the
    # load, since the entry decision reads the first.
    not_same_line = by_value[NOT(signals.same_line)][-1]
    not_same_done = patch.gate('OR2x2_ASAP7_75t_R', 'Y', [
        ('A', not_same_line), ('B', find_checked(lambda here: NOT(here.update_done), 'no update EVICT_DONE'))])
    same_creates = patch.gate('NOR2x1_ASAP7_75t_R', 'Y', [
        ('A', not_same_line), ('B', find_checked(lambda here: NOT(here.update_creates), 'no dirty EVICT'))])
    stage_b_flags = []
    for core in range(CORES):
        kept = patch.gate('OA21x2_ASAP7_75t_R', 'Y', [
            ('A1', not_same_done), ('A2', core_net('not decode', core)), ('B', core_net('evict on line', core))])
        flag = patch.gate('AO21x1_ASAP7_75t_R', 'Y', [
            ('A1', same_creates), ('A2', core_net('decode', core)), ('B', kept)])
        stage_b_flags.append(add_register(f'{TABLE}stage_b_evicting[{core}]', flag))
    step_done('stage B evicting flags')

    # The update's compare with stage B's line. The start has it only joined with the dirty EVICT, the
    # slot term and a few bits of the stage B wait, so it is put together again from the nets of that
    # wait which hold, or whose complements hold, on every pattern where the lines are equal.
    def and_gate(nets):
        masters = {2: 'AND2x2', 3: 'AND3x1', 4: 'AND4x1', 5: 'AND5x1'}
        while len(nets) > 1:
            group, nets = nets[:5], nets[5:]
            nets.append(patch.gate(f'{masters[len(group)]}_ASAP7_75t_R', 'Y', list(zip('ABCDE', group))))
        return nets[0]

    def line_compare_b():
        found = find_checked(lambda here: here.update_on_stage_b, 'update on stage B', required=False)
        if found:
            return found
        wait_nets = by_value.get(signals.stage_b_wait, []) + by_value.get(NOT(signals.stage_b_wait), [])
        if not wait_nets:
            raise SystemExit('no net of the start carries the stage B wait')
        cone = set()
        for root in wait_nets:
            cone |= cone_gates(root)
        candidates = []
        for net in sorted(outputs[gate] for gate in cone if gate in outputs):
            for inverted in (False, True):
                if all(AND(context.signals.update_on_stage_b,
                           context.values[net] if inverted else NOT(context.values[net])) == 0
                       for context in contexts):
                    candidates.append((net, inverted))
        wanted = signals.update_on_stage_b
        chosen = []
        current = ALL
        while current != wanted:
            def left(candidate):
                net, inverted = candidate
                return bin(current & (NOT(values[net]) if inverted else values[net])).count('1'), inverted
            best = min(candidates, key=left, default=None)
            if best is None or left(best)[0] == bin(current).count('1'):
                raise SystemExit('the nets of the stage B wait do not give the line compare')
            chosen.append(best)
            current &= NOT(values[best[0]]) if best[1] else values[best[0]]

        def combined(context):
            return AND(*[NOT(context.values[net]) if inverted else context.values[net] for net, inverted in chosen])
        if not all(combined(context) == context.signals.update_on_stage_b for context in contexts):
            raise SystemExit('the nets chosen for the stage B line compare differ on other patterns')
        log.append('stage B line compare from ' + ', '.join(('!' if inverted else '') + net for net, inverted in chosen))
        parts = [net for net, inverted in chosen if not inverted]
        negated = [net for net, inverted in chosen if inverted]
        if len(negated) == 1:
            parts.append(inverter(negated[0]))
        elif negated:
            masters = {2: 'OR2x2', 3: 'OR3x1', 4: 'OR4x1', 5: 'OR5x1'}
            if len(negated) > 5:
                raise SystemExit(f'the stage B line compare takes {len(negated)} complements')
            parts.append(inverter(patch.gate(f'{masters[len(negated)]}_ASAP7_75t_R', 'Y',
                                             list(zip('ABCDE', negated)))))
        return and_gate(parts)

    # Stage C's evicting flags: stage B's flag unless the update register holds that core's EVICT_DONE of
    # the line, or the update's dirty EVICT of the line
    same_b = line_compare_b()
    same_b_done = patch.gate('AND2x2_ASAP7_75t_R', 'Y', [
        ('A', same_b), ('B', find_checked(lambda here: here.update_done, 'update EVICT_DONE'))])
    same_b_creates = patch.gate('AND2x2_ASAP7_75t_R', 'Y', [
        ('A', same_b), ('B', find_checked(lambda here: here.update_creates, 'update creates'))])
    stage_c_flags = []
    for core in range(CORES):
        kept = patch.gate('AOI21x1_ASAP7_75t_R', 'Y', [
            ('A1', same_b_done), ('A2', core_net('decode', core)), ('B', stage_b_flags[core])])
        flag = patch.gate('AO21x1_ASAP7_75t_R', 'Y', [
            ('A1', same_b_creates), ('A2', core_net('decode', core)), ('B', kept)])
        stage_c_flags.append(add_register(f'assembly.stage_c_evicting[{core}]', flag))
    step_done('stage C evicting flags')
    log.append('stage B and stage C registers added: 16')

    # Result state bits: a core that no way hits reads 11 while its stage C flag is set. Each root of a
    # bit's value, or of its complement, takes one gate, and the root's loads move to it. The flag and the
    # hits come from registers, whose QN pins give their complements.
    def register_value(name, context=None):
        return NOT((context.leaf if context else leaf)(('flop', name, 'QN')))

    def result_bit(core, bit, context=None):
        hits = [register_value(f'assembly.stage_c_hit[{4 * core + way}]', context) for way in range(4)]
        value = 0
        for way in range(4):
            state = register_value(f'assembly.stage_c_state[{core}][{way}][{bit}]', context)
            value = OR(value, AND(hits[way], *[NOT(hit) for hit in hits[:way]], state))
        return value

    def hit_pairs(core):
        """Nets of hits in ways 0 or 1 and in ways 2 or 3, from the start or from a NAND2 of the registers."""
        pairs = []
        for first in (0, 2):
            names = [f'assembly.stage_c_hit[{4 * core + way}]' for way in (first, first + 1)]
            found = [net for net in by_value.get(OR(*[register_value(name) for name in names]), [])
                     if all(context.values[net] == OR(*[register_value(name, context) for name in names])
                            for context in contexts)]
            if found:
                pairs.append(found[0])
            else:
                pairs.append(patch.gate('NAND2x1_ASAP7_75t_R', 'Y', [
                    (pin, start_registers[name]) for pin, name in zip('AB', names)]))
        return pairs

    result_gates = 0
    for core in range(CORES):
        # The bit reads 11 unless the flag's complement or a hit
        terms = [stage_c_flags[core]] + hit_pairs(core)
        evicting = None
        for bit in (0, 1):
            old = result_bit(core, bit)
            roots = []
            for value in (old, NOT(old)):
                for net in by_value.get(value, []):
                    kind, name, _ = start.driver.get(net, (None, None, None))
                    if kind != 'inst' or start.is_sequential(name):
                        continue
                    master, connections = start.instances[name]
                    if any(values[input_net] in (old, NOT(old)) for pin, input_net in connections.items()
                           if directions[master].get(pin) == 'INPUT'):
                        continue
                    if all(context.values[net] == (result_bit(core, bit, context) if value == old
                                                   else NOT(result_bit(core, bit, context))) for context in contexts):
                        roots.append((net, value == old))
            if not roots:
                raise SystemExit(f'no root of core {core} result state bit {bit} in the start')
            for net, positive in roots:
                if positive:
                    if evicting is None:
                        evicting = patch.gate('NOR3x1_ASAP7_75t_R', 'Y', list(zip('ABC', terms)))
                    term = patch.gate('OR2x2_ASAP7_75t_R', 'Y', [('A', net), ('B', evicting)])
                else:
                    term = patch.gate('OA31x2_ASAP7_75t_R', 'Y', [('A1', terms[0]), ('A2', terms[1]),
                                                                  ('A3', terms[2]), ('B1', net)])
                result_gates += 1
                for gate, pin in readers[net]:
                    if gate in start.instances:
                        patch.reconnect(gate, pin, term)
                log.append(f'  result core {core} state bit {bit}: {len(readers[net])} loads of {net}')
    log.append(f'result state bits rebuilt: {result_gates} gates')
    step_done('result state bits')

    # Drive strength by fanout. Repair sizes these gates where it can, but each buffer that it adds
    # counts as an added instance: in run eco-r7 an INVx1 that drove the woken-now term into 33 waiter
    # gates (278 ps) came before 453 buffers.
    stronger = {'INVx1': ((6, 'INVx1'), (12, 'INVx3'), (24, 'INVx5'), (None, 'INVx8')),
                'NAND2x1': ((6, 'NAND2x1'), (None, 'NAND2x2')),
                'AND2x2': ((8, 'AND2x2'), (16, 'AND2x4'), (None, 'AND2x6')),
                'OR2x2': ((8, 'OR2x2'), (16, 'OR2x4'), (None, 'OR2x6')),
                'AND4x1': ((6, 'AND4x1'), (None, 'AND4x2')),
                'AND3x1': ((6, 'AND3x1'), (None, 'AND3x2')),
                'NAND3x1': ((6, 'NAND3x1'), (None, 'NAND3x2')),
                'AO21x1': ((6, 'AO21x1'), (None, 'AO21x2')),
                'AO22x1': ((6, 'AO22x1'), (None, 'AO22x2')),
                'XNOR2x1': ((6, 'XNOR2x1'), (None, 'XNOR2x2')),
                'OR3x1': ((6, 'OR3x1'), (None, 'OR3x2')),
                'OR4x1': ((6, 'OR4x1'), (None, 'OR4x2')),
                'OR5x1': ((3, 'OR5x1'), (None, 'OR5x2'))}
    loads = defaultdict(int)
    for name, (master, connections) in patch.instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == 'INPUT':
                loads[net] += 1
    resized = 0
    for index, (name, master, output, pins) in enumerate(patch.gates):
        cell, suffix = master.split('_ASAP7', 1)
        for limit, choice in stronger.get(cell, ()):
            if limit is None or loads[f'{name}_{output}'] <= limit:
                break
        else:
            continue
        if choice != cell:
            patch.gates[index] = (name, f'{choice}_ASAP7{suffix}', output, pins)
            resized += 1
    log.append(f'new gates sized up by their fanout: {resized}')

    model_wrong = defaultdict(int)
    for key, net in start_sinks.items():
        if key in contexts[0].expected and values[net] != contexts[0].expected[key]:
            model_wrong[cone_diff.REGISTER_SUFFIX.sub('', key[1]).split('[')[0]] += 1
    log.append('still differing in the search: ' + ', '.join(f'{group} {count}' for group, count in sorted(model_wrong.items())))

    # Register inputs that still differ from the changed RTL's netlist, on patterns that no choice saw
    edited = patch.netlist()
    edited_sinks = edited.sinks()
    new_sinks = new.sinks()
    common = sorted(key for key in new_sinks if key in edited_sinks)
    remaining = defaultdict(set)
    for seed in [arguments.seed] + arguments.check_seeds:
        check_leaf = cone_diff.leaf_values(seed)
        edited_values = edited.simulate(check_leaf, functions)
        new_values = new.simulate(check_leaf, functions)
        for key in common:
            if edited_values[edited_sinks[key]] != new_values[new_sinks[key]]:
                remaining[key].add(seed)
    groups = defaultdict(int)
    for key in remaining:
        groups[cone_diff.REGISTER_SUFFIX.sub('', key[1]).split('[')[0]] += 1

    def reference(net):
        if net in patch.register_nets:
            return f'flop {{{patch.register_nets[net]}}} {{QN}}'
        if net.startswith('eco_decision_'):
            name, output = net.rsplit('_', 1)
            return f'eco {{{name}}} {{{output}}}'
        kind, name, pin = start.source(net)
        if kind == 'gate':
            return f'gate {{{database[name.replace(chr(92), "")][0]}}} {pin}'
        return f'{kind} {{{name}}} {{{pin or ""}}}'

    def instance_name(name):
        return database[name.replace('\\', '')][0]

    with open(arguments.patch, 'w') as output:
        output.write('# Generated by flow/filter_slice_eco/decision_patch.py\n')
        output.write('set eco_gates {\n')
        for name, master, out, pins in patch.gates:
            pin_text = ' '.join(f'{{{pin} {{{reference(net)}}}}}' for pin, net in pins)
            output.write(f'  {{{name} {master} {out} {{{pin_text}}}}}\n')
        output.write('}\nset eco_substitutions {\n}\nset eco_reconnections {\n')
        for gate, pin, net in patch.reconnections:
            output.write(f'  {{gate {{{instance_name(gate)}}} {pin} {{{reference(net)}}}}}\n')
        output.write('}\nset eco_added_registers {\n')
        for name, master, data in patch.registers:
            output.write(f'  {{{{{name}}} {master} {{port {{clk}} {{}}}} {{{{D {{{reference(data)}}}}}}}}}\n')
        output.write('}\nset eco_removed_registers {\n}\n')

    log.append(f'new gates: {len(patch.gates)}, pins rewired: {len(patch.reconnections)}')
    log.append(f'register inputs and outputs still differing: {len(remaining)}')
    log += [f'  {group}: {count}' for group, count in sorted(groups.items())]
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(log) + '\n\n')
        for key in sorted(remaining):
            report.write(f'differs  {key[0]} {key[1]} {key[2] or ""} seeds {" ".join(sorted(remaining[key]))}\n')
    print('\n'.join(line for line in log if not line.startswith('  slot') and not line.startswith('  waiter')))
    return 0


if __name__ == '__main__':
    sys.exit(main())
