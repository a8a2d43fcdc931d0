#!/usr/bin/env python3
# checks of the class lists and of the report rows that count them
import re
import sys

STRUCTURAL = ['clock', 'held', 'macro', 'tied', 'unobserved', 'macro_input', 'blocked']
CLASSES = set(STRUCTURAL) | {'-', 'scan'}
HEADER = ['instance', 'pin', 'stuck', 'class']


class Unreadable(Exception):
    pass


def read_list(path):
    try:
        with open(path, 'rb') as handle:
            lines = handle.read().split(b'\n')
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')
    if lines and lines[-1] == b'':
        lines.pop()
    if not lines or lines[0].decode().split('\t') != HEADER:
        raise Unreadable(f'{path}: no header row {"/".join(HEADER)}')
    rows = {}
    previous = None
    for number, raw in enumerate(lines[1:], 2):
        fields = raw.split(b'\t')
        if len(fields) != 4 or fields[2] not in (b'0', b'1') or fields[3].decode() not in CLASSES:
            raise Unreadable(f'{path}:{number}: cannot parse {raw!r}')
        name = b'\t'.join(fields[:3])
        # names sort in byte order, one row each
        if previous is not None and name <= previous:
            raise Unreadable(f'{path}:{number}: {raw!r} is out of order or repeated')
        previous = name
        rows[tuple(f.decode() for f in fields[:3])] = fields[3].decode()
    if not rows:
        raise Unreadable(f'{path}: no rows')
    return rows


def read_section(path, section):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')
    start = f'== {section} =='
    if start not in lines:
        raise Unreadable(f'{path}: no {section} section')
    body = []
    for line in lines[lines.index(start) + 1:]:
        if line == '' or line.startswith('== '):
            break
        body.append(line.split('\t'))
    if not body:
        raise Unreadable(f'{path}: {section} section has no header row')
    return body[0], body[1:]


def name(fault):
    return ' '.join(fault)


def targets(test, list_path, expected_path, inserted=False):
    groups = {}
    with open(expected_path) as handle:
        lines = handle.read().splitlines()
    if lines[0].split('\t')[:6] != HEADER + ['netlist', 'group']:
        raise Unreadable(f'{expected_path}: no header row')
    covered = set()
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) < 6 or fields[3] not in CLASSES or fields[4] not in ('both', 'input'):
            raise Unreadable(f'{expected_path}: cannot parse {line!r}')
        covered.add(fields[3])
        if inserted and fields[4] == 'input':
            continue
        groups.setdefault(fields[5], []).append((tuple(fields[:3]), fields[3]))
    if covered != CLASSES:
        raise Unreadable(f'{expected_path}: no fault of {", ".join(sorted(CLASSES - covered))}')
    # an unreadable list fails every group
    try:
        rows = read_list(list_path)
    except Unreadable as error:
        for group in groups:
            print(f'FAIL {test}.{group}: {error}')
        return False
    ok = True
    for group, faults in groups.items():
        wrong = [f'{name(fault)} is {rows.get(fault, "missing")}, not {want}'
                 for fault, want in faults if rows.get(fault) != want]
        if wrong:
            print(f'FAIL {test}.{group}: {"; ".join(wrong)}')
            ok = False
        else:
            print(f'PASS {test}.{group}')
    return ok


def agree(test, tool_path, fsim_path):
    tool, fsim = read_list(tool_path), read_list(fsim_path)
    only = sorted(set(tool) ^ set(fsim))
    differ = sorted(f for f in set(tool) & set(fsim)
                    if tool[f] != fsim[f] and (tool[f] in STRUCTURAL or fsim[f] in STRUCTURAL))
    for klass in STRUCTURAL:
        t = sum(1 for c in tool.values() if c == klass)
        f = sum(1 for c in fsim.values() if c == klass)
        print(f'# {test}: {klass} tool {t} fsim {f}')
    if only or differ:
        shown = [f'{name(f)} only in {"tool" if f in tool else "fsim"}' for f in only[:5]]
        shown += [f'{name(f)} tool {tool[f]} fsim {fsim[f]}' for f in differ[:5]]
        print(f'FAIL {test}: {len(only)} faults in one list only, {len(differ)} structural classes differ '
              f'({"; ".join(shown)})')
        return False
    print(f'PASS {test}')
    return True


def identical(test, tool_path, fsim_path):
    read_list(tool_path)
    read_list(fsim_path)
    with open(tool_path, 'rb') as a, open(fsim_path, 'rb') as b:
        tool, fsim = a.read().split(b'\n'), b.read().split(b'\n')
    for number, (x, y) in enumerate(zip(tool, fsim), 1):
        if x != y:
            print(f'FAIL {test}: line {number} differs, tool {x!r}, fsim {y!r}')
            return False
    if len(tool) != len(fsim):
        print(f'FAIL {test}: {len(tool)} lines against {len(fsim)}')
        return False
    print(f'PASS {test}')
    return True


def counts(test, report_path, list_path):
    rows = read_list(list_path)
    header, body = read_section(report_path, 'untestable')
    if header != ['class', 'faults']:
        print(f'FAIL {test}: untestable header is {header}')
        return False
    classes = [row[0] for row in body]
    if classes != STRUCTURAL:
        print(f'FAIL {test}: untestable rows are {classes}, not {STRUCTURAL}')
        return False
    wrong = []
    for klass, value in ((row[0], row[1] if len(row) == 2 else '') for row in body):
        if not value.isdigit():
            print(f'FAIL {test}: {klass} count {value!r} is not a count')
            return False
        listed = sum(1 for c in rows.values() if c == klass)
        if int(value) != listed:
            wrong.append(f'{klass} report {value} list {listed}')
    if wrong:
        print(f'FAIL {test}: {"; ".join(wrong)}')
        return False
    print(f'PASS {test}')
    return True


def resistant(test, report_path, value=None):
    header, body = read_section(report_path, 'estimate')
    found = [row for row in body if 'resistant' in row[0]]
    if len(found) != 1:
        print(f'FAIL {test}: {len(found)} rows of resistant faults in the estimate section')
        return False
    row = found[0]
    if 'estimate' not in row[0] or 'tool' not in row[0]:
        print(f'FAIL {test}: {row[0]!r} is not labelled as the tool estimate')
        return False
    if len(row) != 2 or not row[1].isdigit():
        print(f'FAIL {test}: {row!r} has no count')
        return False
    if value is not None and row[1] != value:
        print(f'FAIL {test}: {row[1]} resistant faults, derived {value}')
        return False
    _, untestable = read_section(report_path, 'untestable')
    if any(r[0] == 'resistant' for r in untestable):
        print(f'FAIL {test}: the untestable section counts resistant faults')
        return False
    print(f'PASS {test}')
    return True


def fsim_class(test, path, instance, pin, stuck, klass, status):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split('\t')
    for line in lines[1:]:
        row = dict(zip(header, line.split('\t')))
        if (row.get('instance'), row.get('pin'), row.get('stuck')) == (instance, pin, stuck):
            if (row.get('class'), row.get('status')) == (klass, status):
                print(f'PASS {test}')
                return True
            print(f'FAIL {test}: {instance} {pin} {stuck} is {row.get("class")} {row.get("status")}')
            return False
    print(f'FAIL {test}: no row {instance} {pin} {stuck} in {path}')
    return False


def latch_clock(test, list_path, netlist_path):
    rows = read_list(list_path)
    with open(netlist_path) as handle:
        latches = re.findall(r'^\s*D[HL]Lx1_ASAP7_75t_\w+\s+\\?(\S+)\s*\(', handle.read(), re.M)
    if not latches:
        print(f'FAIL {test}: no lockup latch in {netlist_path}')
        return False
    wrong = [f'{latch} CLK {stuck} is {rows.get((latch, "CLK", stuck), "missing")}'
             for latch in latches for stuck in '01' if rows.get((latch, 'CLK', stuck)) != 'clock']
    if wrong:
        print(f'FAIL {test}: {len(wrong)} latch clock faults not clock ({"; ".join(wrong[:5])})')
        return False
    print(f'PASS {test}: {len(latches)} lockup latches')
    return True


def main(argv):
    command, test = argv[1], argv[2]
    args = argv[3:]
    try:
        if command == 'targets':
            ok = targets(test, args[0], args[1], '--inserted' in args)
        elif command == 'agree':
            ok = agree(test, *args)
        elif command == 'identical':
            ok = identical(test, *args)
        elif command == 'counts':
            ok = counts(test, *args)
        elif command == 'resistant':
            ok = resistant(test, *args)
        elif command == 'latch_clock':
            ok = latch_clock(test, *args)
        elif command == 'fsim_class':
            ok = fsim_class(test, *args)
        else:
            raise Unreadable(f'unknown command {command}')
    except (Unreadable, OSError, IndexError, ValueError) as error:
        print(f'FAIL {test}: {error}')
        ok = False
    return 0 if ok else 1


sys.exit(main(sys.argv))
