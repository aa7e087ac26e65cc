#!/usr/bin/env python3
"""Instances that the ECO added and removed, against the start database.

Fill and tap cells are left out: the router's fill is placed again around every change, and taps never
change. Every other instance counts, the tag RAMs, clock tree, port and repair buffers among them. An
instance counts as added or removed by name, and one that kept its name and changed its cell counts as
resized, which is reported apart and is not part of the share.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def read(path):
    instances = {}
    with open(path) as listing:
        for line in listing:
            name, master = line.split()
            instances[name] = master
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='instances of the start database, name and cell')
    parser.add_argument('--final', required=True, help='instances of the ECO database, name and cell')
    parser.add_argument('--report', required=True)
    parser.add_argument('--limit-pct', type=float, default=2.0)
    arguments = parser.parse_args()

    start_all = read(arguments.start)
    final_all = read(arguments.final)
    start = {name: master for name, master in start_all.items() if not PHYSICAL.match(master)}
    final = {name: master for name, master in final_all.items() if not PHYSICAL.match(master)}
    if not start or not final:
        sys.exit('an instance list is empty')

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    share = 100.0 * (len(added) + len(removed)) / len(start)

    lines = [
        f'start instances, without fill and taps   {len(start)}',
        f'final instances, without fill and taps   {len(final)}',
        f'added                                    {len(added)}',
        f'removed                                  {len(removed)}',
        f'resized (not counted)                    {len(resized)}',
        f'added and removed                        {len(added) + len(removed)}',
        f'share of the start                       {share:.2f}%',
        f'limit                                    below {arguments.limit_pct:.2f}%',
        f'fill and taps, start and final           {len(start_all) - len(start)} {len(final_all) - len(final)}',
    ]
    verdict = 'PASS' if share < arguments.limit_pct else 'FAIL'
    lines.append(f'instance share {verdict}')
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(lines) + '\n\n')
        for name in added:
            report.write(f'added    {name} {final[name]}\n')
        for name in removed:
            report.write(f'removed  {name} {start[name]}\n')
        for name in resized:
            report.write(f'resized  {name} {start[name]} {final[name]}\n')
    print('\n'.join(lines))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
