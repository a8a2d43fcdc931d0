#!/usr/bin/env python3
"""Compares two class lists (instance, pin, stuck, class) fault for fault."""
import collections
import sys


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'pin', 'stuck', 'class']:
        sys.exit(f'FAIL {path}: no header row')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 4 or fields[2] not in ('0', '1'):
            sys.exit(f'FAIL {path}:{number}: cannot parse {line!r}')
        rows[tuple(fields[:3])] = fields[3]
    return rows


def main():
    name, tool_path, fsim_path = sys.argv[1:4]
    tool, fsim = read(tool_path), read(fsim_path)
    counts = {'tool': collections.Counter(tool.values()), 'fsim': collections.Counter(fsim.values())}
    for klass in sorted(set(counts['tool']) | set(counts['fsim'])):
        print(f"# {name}: {klass}\ttool {counts['tool'][klass]}\tfsim {counts['fsim'][klass]}")
    differ = []
    for fault in sorted(set(tool) | set(fsim)):
        a, b = tool.get(fault, 'missing'), fsim.get(fault, 'missing')
        if a != b:
            differ.append(f"{'/'.join(fault)} tool {a} fsim {b}")
    for line in differ[:10]:
        print(f'# {name}: {line}')
    if differ:
        print(f'FAIL {name}: {len(differ)} of {len(set(tool) | set(fsim))} faults differ')
        return 1
    if not tool:
        print(f'FAIL {name}: empty lists')
        return 1
    print(f'PASS {name}')
    return 0


sys.exit(main())
