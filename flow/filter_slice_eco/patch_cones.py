#!/usr/bin/env python3
"""Instances and cell area of a logic patch, by the register cones that its new cells feed.

Reads the patch data files (decision.tcl, patch.tcl) in the order in which patch.tcl applies them and
the start's netlist. Every new gate and register is followed forward, through other new cells and
through the start's gates behind a substituted net or a rewired pin, to the registers, RAM pins and ports
that it reaches. A cell is listed under the register groups (names without their indices) that it
reaches, so a cell that serves two groups is listed under both names together. Areas are the cells' LEF
outlines. Gates that the edit sweeps as dead are not seen here, so the instance share is that of
count_instances.py on the edited database.
"""

import argparse
import re
import sys
from collections import defaultdict

import cone_diff


def tcl_words(text):
    """Split one level of a Tcl list, braces kept as grouping only."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == '{':
            depth = 0
            start = index + 1
            while True:
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_patch(path):
    """The five lists of one patch data file."""
    with open(path) as source:
        text = source.read()
    lists = {}
    for name in ('eco_gates', 'eco_substitutions', 'eco_reconnections', 'eco_added_registers',
                 'eco_removed_registers'):
        match = re.search(r'^set ' + name + r' \{\n(.*?)^\}', text, re.S | re.M)
        if not match:
            raise SystemExit(f'{path}: no list {name}')
        lists[name] = [line.strip() for line in match.group(1).splitlines() if line.strip()]
    return lists


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def group_of(name):
    return re.sub(r'\[\d+\]', '', cone_diff.register_name(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='netlist of the start database')
    parser.add_argument('--patch', nargs='+', required=True, help='patch data files, in the order of the edit')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    directions = cone_diff.read_lef_directions(arguments.lef)
    areas = lef_areas(arguments.lef)
    start = cone_diff.Netlist(arguments.start, directions)

    # Readers of every start net, and the net that each start instance pin drives
    readers = defaultdict(list)
    driven = {}
    for name, (master, connections) in start.instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == 'INPUT':
                readers[net].append(name)
            elif directions[master].get(pin) == 'OUTPUT':
                driven[name, pin] = net
    database_name = {name: name for name in start.instances}
    for name in start.instances:
        database_name[name.replace('\\', '')] = name

    # Sink groups reached from a start net, through start gates only
    reach_cache = {}

    def reach(net):
        if net in reach_cache:
            return reach_cache[net]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in start.outputs:
                found.add(f'port {current.split("[")[0]}')
            for reader in readers.get(current, ()):
                master, connections = start.instances[reader]
                if cone_diff.SEQUENTIAL.match(master):
                    found.add(group_of(reader))
                    continue
                stack += [output for pin, output in connections.items()
                          if directions[master].get(pin) == 'OUTPUT']
        reach_cache[net] = found
        return found

    # New cells and their readers among the new cells or the start
    cells = {}
    feeds = defaultdict(set)
    ends = defaultdict(set)
    removed = []
    for index, path in enumerate(arguments.patch):
        lists = read_patch(path)
        prefix = f'{index}:'
        for line in lists['eco_gates']:
            name, master, _output, pins = tcl_words(tcl_words(line)[0])
            key = prefix + name
            cells[key] = master
            for pin_text in tcl_words(pins):
                _pin, reference = tcl_words(pin_text)
                kind, *rest = tcl_words(reference)
                if kind == 'eco':
                    feeds[prefix + rest[0]].add(key)
        for line in lists['eco_added_registers']:
            name, master, _clock, pins = tcl_words(tcl_words(line)[0])
            key = prefix + name
            cells[key] = master
            ends[key].add(group_of(name))
            for pin_text in tcl_words(pins):
                _pin, reference = tcl_words(pin_text)
                kind, *rest = tcl_words(reference)
                if kind == 'eco':
                    feeds[prefix + rest[0]].add(key)
        for line in lists['eco_substitutions']:
            instance, pin, reference = tcl_words(tcl_words(line)[0])
            kind, *rest = tcl_words(reference)
            net = driven.get((database_name.get(instance, instance), pin))
            if net is None:
                raise SystemExit(f'{path}: substitution at unknown {instance}/{pin}')
            if kind == 'eco':
                ends[prefix + rest[0]] |= reach(net)
        for line in lists['eco_reconnections']:
            words = tcl_words(tcl_words(line)[0])
            kind, name, pin, reference = words
            source_kind, *rest = tcl_words(reference)
            if source_kind != 'eco':
                continue
            if kind == 'flop':
                target = {group_of(name)}
            elif kind == 'port':
                target = {f'port {name.split("[")[0]}'}
            else:
                instance = database_name.get(name, name)
                master, connections = start.instances[instance]
                target = set()
                for output_pin, net in connections.items():
                    if directions[master].get(output_pin) == 'OUTPUT':
                        target |= reach(net)
            ends[prefix + rest[0]] |= target
        removed += lists['eco_removed_registers']

    # Groups reached by each new cell, through the new cells that read it
    memo = {}

    def groups(key):
        if key in memo:
            return memo[key]
        memo[key] = set()
        found = set(ends.get(key, ()))
        for reader in feeds.get(key, ()):
            found |= groups(reader)
        memo[key] = found
        return found

    by_cone = defaultdict(lambda: [0, 0.0])
    total_area = 0.0
    registers = 0
    for key, master in cells.items():
        if master not in areas:
            raise SystemExit(f'no LEF outline for {master}')
        cone = ' + '.join(sorted(groups(key))) or 'nothing (dangling)'
        by_cone[cone][0] += 1
        by_cone[cone][1] += areas[master]
        total_area += areas[master]
        if cone_diff.FLOP.match(master):
            registers += 1

    lines = [f'new cells                   {len(cells)}',
             f'  of them registers         {registers}',
             f'registers that it removes   {len(removed)}',
             f'cell area added             {total_area:.2f} um2',
             '',
             'cells  area um2  cone (register groups reached)']
    for cone, (count, area) in sorted(by_cone.items(), key=lambda item: -item[1][0]):
        lines.append(f'{count:5d}  {area:8.2f}  {cone}')
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
