#!/usr/bin/env python3
"""Stage table, the latest and earliest sinks' paths and the third-level subtrees of tree_stages.tcl's tables."""
import collections
import csv
import math
import statistics
import sys

ORDER = ['root', 'feed', 'h0', 'h1', 'h2', 'h3', 'branch', 'pad', 'mid', 'gate', 'leaf', 'other', 'sink', 'macro']


def load(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            for key in ('arrival_min_ps', 'arrival_max_ps', 'slew_ps', 'x_um', 'y_um'):
                row[key] = float(row[key])
            row['fanout'] = int(row['fanout'])
            rows[row['name']] = row
    return rows


def path_to(rows, name):
    path = []
    while name in rows:
        path.append(rows[name])
        name = rows[name]['parent']
    return path[::-1]


def report(path):
    rows = load(path)
    sinks = [row for row in rows.values() if row['stage'] in ('sink', 'macro')]
    unreached = [row['name'] for row in rows.values() if math.isnan(row['arrival_max_ps'])]
    if len(sinks) < 1000 or unreached:
        print(f'{path}: {len(sinks)} sinks, {len(unreached)} pins without a core_clk arrival')
        return False

    # STAGES
    print(f'{path}\n{"stage":8s} {"cells":>6s} {"earliest":>9s} {"median":>7s} {"latest":>7s} {"slew":>6s}   input arrival and worst slew, ps')
    for stage in ORDER:
        group = [row for row in rows.values() if row['stage'] == stage]
        if group:
            late = [row['arrival_max_ps'] for row in group]
            print(f'{stage:8s} {len(group):6d} {min(late):9.1f} {statistics.median(late):7.1f} {max(late):7.1f} '
                  f'{max(row["slew_ps"] for row in group):6.1f}')

    # LATEST AND EARLIEST SINKS
    ends = (('latest', max(sinks, key=lambda row: row['arrival_max_ps'])),
            ('earliest', min(sinks, key=lambda row: row['arrival_min_ps'])))
    for label, sink in ends:
        print(f'{label} sink {sink["name"]}')
        for row in path_to(rows, sink['name']):
            print(f'  {row["stage"]:7s} {row["name"][:44]:44s} {row["x_um"]:6.1f} {row["y_um"]:6.1f} '
                  f'{row["arrival_min_ps"]:6.1f} {row["arrival_max_ps"]:6.1f}  slew {row["slew_ps"]:5.1f}  fanout {row["fanout"]}')

    # THIRD-LEVEL SUBTREES
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows.values():
        level3 = next((step for step in path_to(rows, row['name']) if step['stage'] == 'h3'), None)
        if level3 is not None and row['stage'] != 'h3':
            groups[level3['name']][row['stage']].append(row)
    print(f'{"subtree":14s} {"x":>6s} {"y":>6s} {"input":>6s} {"slew":>5s} {"branch inputs":>15s} {"items":>5s} {"pads":>4s} '
          f'{"sinks":>5s} {"earliest":>8s} {"latest":>7s}')
    for name in sorted(groups):
        group = groups[name]
        level3 = rows[name]
        branches = [row['arrival_max_ps'] for row in group['branch']]
        under = group['sink'] + group['macro']
        print(f'{name:14s} {level3["x_um"]:6.1f} {level3["y_um"]:6.1f} {level3["arrival_max_ps"]:6.1f} {level3["slew_ps"]:5.1f} '
              f'{min(branches):7.1f}-{max(branches):7.1f} {len(group["mid"]) + len(group["gate"]):5d} {len(group["pad"]):4d} '
              f'{len(under):5d} {min(row["arrival_min_ps"] for row in under):8.1f} {max(row["arrival_max_ps"] for row in under):7.1f}')
    return True


if __name__ == '__main__':
    results = [report(path) for path in sys.argv[1:]]
    sys.exit(0 if results and all(results) else 1)
