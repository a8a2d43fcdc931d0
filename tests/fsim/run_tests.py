import argparse
import copy
import multiprocessing
import os
import re
import shutil
import subprocess
import sys

import lbist_model as model
import bench

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, '..', 'cases', 'fsim'))
CLASSES = ['clock', 'held', 'macro', 'tied', 'unobserved', 'macro_input', 'blocked', 'resistant']
SUMMARY_KEYS = (['faults_total', 'faults_simulated', 'detected', 'detected_shift_clock', 'undetected']
                + [f'undetected_{c}' for c in CLASSES]
                + ['coverage', 'signature', 'patterns', 'chains', 'longest_chain', 'seconds'])
FAULT_COLUMNS = ['id', 'instance', 'pin', 'stuck', 'class', 'status', 'pattern']
CHAIN_COLUMNS = ['chain', 'position', 'instance', 'kind', 'clock', 'edge', 'inverting']
OUTPUT_FILES = ['summary.txt', 'faults.tsv', 'chains.tsv', 'unload.txt', 'signature.txt']


class Output:

    def __init__(self):
        self.rc = None
        self.lines = []
        self.files = set()
        self.summary = {}
        self.faults = []
        self.chains = []
        self.unload = {}
        self.signature = None
        self.problems = []

    def error_lines(self):
        return [line for line in self.lines if line.startswith('fsim: error:')]


def read_table(path, columns, output):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if number == 1 and fields[0] == columns[0]:
            if fields != columns:
                output.problems.append(f'{os.path.basename(path)} header {fields} is not {columns}')
            continue
        if len(fields) != len(columns):
            output.problems.append(f'{os.path.basename(path)} line {number} has {len(fields)} fields')
            continue
        rows.append(dict(zip(columns, fields)))
    return rows


def parse_output(directory, rc, text):
    output = Output()
    output.rc = rc
    output.lines = text.splitlines()
    if not os.path.isdir(directory):
        return output
    output.files = set(os.listdir(directory))
    path = os.path.join(directory, 'summary.txt')
    if os.path.exists(path):
        for line in open(path):
            parts = line.split()
            if len(parts) == 2:
                output.summary[parts[0]] = parts[1]
            elif parts:
                output.problems.append(f'summary.txt line not "key value": {line.strip()}')
    path = os.path.join(directory, 'faults.tsv')
    if os.path.exists(path):
        output.faults = read_table(path, FAULT_COLUMNS, output)
    path = os.path.join(directory, 'chains.tsv')
    if os.path.exists(path):
        output.chains = read_table(path, CHAIN_COLUMNS, output)
    path = os.path.join(directory, 'unload.txt')
    if os.path.exists(path):
        for line in open(path):
            parts = line.split()
            if not parts or line.startswith('#') or not parts[0].isdigit():
                continue
            if len(parts) != 3 or not re.fullmatch(r'[01]+', parts[2]):
                output.problems.append(f'unload.txt line not "p chain bits": {line.strip()}')
                continue
            output.unload[(int(parts[0]), int(parts[1]))] = parts[2]
    path = os.path.join(directory, 'signature.txt')
    if os.path.exists(path):
        output.signature = open(path).read().strip()
    return output


class Runner:
    def __init__(self, fsim, liberty, scratch, threads):
        self.fsim = fsim
        self.liberty = liberty
        self.scratch = scratch
        self.threads = threads
        self.cache = {}

    def run(self, key, design, settings=None, options=()):
        if key in self.cache:
            return self.cache[key]
        directory = os.path.join(self.scratch, key)
        shutil.rmtree(directory, ignore_errors=True)
        command = [self.fsim, '-netlist', os.path.join(CASES, design + '.v'),
                   '-liberty'] + self.liberty + [
                   '-top', design, '-settings', os.path.join(CASES, (settings or design) + '.tcl'),
                   '-threads', str(self.threads)] + list(options) + ['-out', directory]
        if not os.access(self.fsim, os.X_OK):
            output = Output()
            output.problems.append(f'no fsim binary at {self.fsim}')
        else:
            try:
                done = subprocess.run(command, capture_output=True, text=True, timeout=120)
                output = parse_output(directory, done.returncode, done.stdout + done.stderr)
            except subprocess.TimeoutExpired:
                output = Output()
                output.problems.append('fsim timed out after 120 s')
        with open(os.path.join(self.scratch, key + '.cmd'), 'w') as log:
            log.write(' '.join(command) + '\n')
        self.cache[key] = output
        return output


def load(design, settings=None):
    net = model.Design(os.path.join(CASES, design + '.v'))
    return net, model.read_settings(os.path.join(CASES, (settings or design) + '.tcl'))


def ran_clean(output):
    problems = list(output.problems)
    if output.rc is not None and output.rc != 0:
        problems.append(f'exit status {output.rc}: ' + ' | '.join(output.lines[-3:]))
    return problems


def fault_site(row, net):
    name, pin = row['instance'], row['pin']
    if name in net.cells and pin in net.cells[name].fault_pins():
        return ('pin', name, pin)
    for candidate in (name, pin):
        if candidate in net.ports:
            return ('port', candidate)
    return None


def rows_for(output, net, member, fault):
    root = member[fault]
    found = []
    for row in output.faults:
        site = fault_site(row, net)
        if site is None or row['stuck'] not in ('0', '1'):
            continue
        if member.get(site + (int(row['stuck']),)) == root:
            found.append(row)
    return found


def describe(fault):
    return '/'.join(str(part) for part in fault[1:-1]) + f' sa{fault[-1]}'


def injection(fault):
    return ('pin',) + fault[1:] if fault[0] == 'pin' else fault


# for the self-test, synth builds the output of a correct simulator and corrupt
# spoils one field of it

class SignatureCheck:
    def __init__(self, design, patterns, options=(), settings=None):
        self.design, self.patterns, self.options, self.settings = design, patterns, options, settings

    def expect(self):
        net, settings = load(self.design, self.settings)
        return {'signature': '%08x' % model.good_run(net, settings, self.patterns)['signature'],
                'patterns': str(self.patterns)}

    def check(self, output, expected):
        problems = ran_clean(output)
        if output.signature is None or output.signature.lower() != expected['signature']:
            problems.append(f'signature.txt {output.signature} expected {expected["signature"]}')
        if output.summary.get('signature', '').lower() != expected['signature']:
            problems.append(f'summary signature {output.summary.get("signature")} expected {expected["signature"]}')
        if output.summary.get('patterns') != expected['patterns']:
            problems.append(f'summary patterns {output.summary.get("patterns")} expected {expected["patterns"]}')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.signature = expected['signature']
        output.summary = {'signature': expected['signature'], 'patterns': expected['patterns']}
        return output

    def corrupt(self, output):
        output.signature = '%08x' % (int(output.signature, 16) ^ 0x10)
        return output


class UnloadCheck:

    def __init__(self, design, patterns, scratch, hand=None, settings=None, alternative=None):
        self.design, self.patterns, self.scratch, self.hand = design, patterns, scratch, hand
        self.settings, self.alternative = settings, alternative

    def expect(self):
        net, settings = load(self.design, self.settings)
        run = model.good_run(net, settings, self.patterns)
        expected = {}
        for pattern, chains in enumerate(run['unloads']):
            for chain, bits in enumerate(chains):
                expected[(pattern, chain)] = ''.join(str(b) for b in bits)
        _, simulated = bench.simulate(net, settings, self.patterns, os.path.join(self.scratch, 'bench'),
                                      os.path.join(CASES, self.design + '.v'))
        for pattern, chains in enumerate(simulated):
            for chain, bits in enumerate(chains):
                if expected[(pattern, chain)] != bits:
                    raise RuntimeError(f'model and bench disagree at pattern {pattern} chain {chain}')
        if self.hand:
            for key, bits in self.hand(self.patterns).items():
                if any(h not in ('.', m) for h, m in zip(bits, expected[key])):
                    raise RuntimeError(f'model and hand derivation disagree at {key}: {expected[key]} {bits}')
        if self.alternative:
            other = model.good_run(net, settings, self.patterns, **self.alternative)
            if all(''.join(str(b) for b in bits) == expected[(p, c)]
                   for p, chains in enumerate(other['unloads']) for c, bits in enumerate(chains)):
                raise RuntimeError('the wrong behaviour gives the same unload, so the test cannot tell')
        return expected

    def check(self, output, expected):
        problems = ran_clean(output)
        for key, bits in sorted(expected.items()):
            got = output.unload.get(key)
            if got != bits:
                problems.append(f'unload pattern {key[0]} chain {key[1]} is {got}, expected {bits}')
                break
        extra = sorted(set(output.unload) - set(expected))
        if extra:
            problems.append(f'unload.txt has {len(extra)} lines beyond the requested patterns, e.g. {extra[0]}')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.unload = dict(expected)
        return output

    def corrupt(self, output):
        key = min(output.unload)
        bits = output.unload[key]
        output.unload[key] = ('1' if bits[0] == '0' else '0') + bits[1:]
        return output


class FaultCheck:
    # a target is (fault, status, class or None, first pattern or 'model' or None)

    def __init__(self, design, patterns, targets, settings=None, scratch=None):
        self.design, self.patterns, self.targets, self.settings = design, patterns, targets, settings
        self.scratch = scratch

    def expect(self):
        net, settings = load(self.design, self.settings)
        classes, member = model.collapse(net)
        shift_clock, clock_only = model.clock_sites(net, settings)
        good = None
        expected = []
        for fault, status, klass, pattern in self.targets:
            if fault not in member:
                raise RuntimeError(f'{describe(fault)} is not a fault site of {self.design}')
            sites = {f[:-1] for f in classes[member[fault]]}
            if sites & shift_clock:
                if (status, klass, pattern) != ('DT', '-', 0):
                    raise RuntimeError(f'model puts {describe(fault)} on the clock path of a chain flop')
            elif sites & clock_only:
                if (status, klass) != ('UD', 'clock'):
                    raise RuntimeError(f'model puts {describe(fault)} on the clock network off every flop clock path')
            elif klass == 'clock':
                raise RuntimeError(f'model puts {describe(fault)} off the clock network')
            else:
                if good is None:
                    good = model.good_run(net, settings, self.patterns)['unloads']
                found = model.first_detection(net, settings, self.patterns, injection(fault), good)
                if pattern == 'model':
                    pattern = found
                if (found is None) != (status == 'UD') or (found is not None and found != pattern):
                    raise RuntimeError(f'model gives pattern {found} for {describe(fault)}')
                if self.scratch and fault[0] == 'pin':
                    # input pins are forced on the cell model's internal copy, since
                    # forcing the port itself would force the whole net
                    cell_pin = fault[2] if fault[2] in net.cells[fault[1]].outputs() else fault[2].lower()
                    force = {f'dut.{fault[1]}.{cell_pin}': fault[3]}
                    simulated = bench.first_detection(net, settings, self.patterns,
                                                      os.path.join(self.scratch, 'bench'),
                                                      os.path.join(CASES, self.design + '.v'), force)
                    if simulated != found:
                        raise RuntimeError(f'bench gives pattern {simulated} for {describe(fault)}, model {found}')
            expected.append((fault, status, klass, pattern))
        return {'targets': expected, 'net': net, 'member': member}

    def check(self, output, expected):
        problems = ran_clean(output)
        for fault, status, klass, pattern in expected['targets']:
            rows = rows_for(output, expected['net'], expected['member'], fault)
            if not rows:
                problems.append(f'{describe(fault)} is not in faults.tsv')
                continue
            for row in rows:
                got = f"{row['status']} {row['class']} {row['pattern']}"
                if row['status'] != status:
                    problems.append(f'{describe(fault)} is {got}, expected status {status}')
                elif klass and row['class'] != klass:
                    problems.append(f'{describe(fault)} is {got}, expected class {klass}')
                elif status == 'DT' and pattern is not None and row['pattern'] != str(pattern):
                    problems.append(f'{describe(fault)} is {got}, expected pattern {pattern}')
                elif status == 'UD' and row['pattern'] != '-1':
                    problems.append(f'{describe(fault)} is {got}, expected pattern -1')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        for number, (fault, status, klass, pattern) in enumerate(expected['targets']):
            site = fault[:-1]
            instance, pin = (site[1], site[2]) if site[0] == 'pin' else (site[1], '-')
            output.faults.append({'id': str(number), 'instance': instance, 'pin': pin,
                                  'stuck': str(fault[-1]), 'class': klass or '-', 'status': status,
                                  'pattern': str(pattern if status == 'DT' and pattern is not None else -1)})
        return output

    def corrupt(self, output):
        row = output.faults[0]
        if row['class'] not in ('-', 'scan'):
            row['class'] = 'resistant' if row['class'] != 'resistant' else 'blocked'
        else:
            row['status'] = 'UD' if row['status'] == 'DT' else 'DT'
        return output


class AllFaultsCheck:

    def __init__(self, design, patterns, workers):
        self.design, self.patterns, self.workers = design, patterns, workers

    def expect(self):
        net, settings = load(self.design)
        classes, member = model.collapse(net)
        shift_clock, clock_only = model.clock_sites(net, settings)
        scan_sites = set()
        for chain in net.trace_chains(settings):
            for name in chain:
                pins = ('SI', 'SE', 'QN') if net.cells[name].kind == 'flop' else ('D', 'Q')
                scan_sites.update(('pin', name, pin) for pin in pins)
        good = model.good_run(net, settings, self.patterns)['unloads']
        result = {}
        simulated = []
        for root, faults in classes.items():
            if any(f[:-1] in shift_clock for f in faults):
                result[root] = ('DT', '-', 0)
            elif any(f[:-1] in clock_only for f in faults):
                result[root] = ('UD', 'clock', -1)
            else:
                simulated.append(root)
        jobs = [(net, settings, self.patterns, injection(classes[root][0]), good) for root in simulated]
        with multiprocessing.Pool(self.workers) as pool:
            found = dict(zip(simulated, pool.starmap(model.first_detection, jobs)))
        for root in simulated:
            result[root] = ('UD', None, -1) if found[root] is None else ('DT', None, found[root])
        return {'result': result, 'net': net, 'member': member, 'scan': scan_sites}

    def check(self, output, expected):
        problems = ran_clean(output)
        seen = set()
        for row in output.faults:
            site = fault_site(row, expected['net'])
            if site is None or row['stuck'] not in ('0', '1'):
                problems.append(f"faults.tsv row {row['id']} names no fault site: {row['instance']} {row['pin']}")
                continue
            root = expected['member'][site + (int(row['stuck']),)]
            seen.add(root)
            status, klass, pattern = expected['result'][root]
            if site in expected['scan'] and klass is None:
                klass = 'scan'
            name = f"{row['instance']}/{row['pin']} sa{row['stuck']}"
            if row['status'] != status or (klass and row['class'] != klass) or row['pattern'] != str(pattern):
                problems.append(f"{name} is {row['status']} {row['class']} {row['pattern']}, "
                                f"expected {status} {klass or ''} {pattern}")
        missing = [r for r in expected['result'] if r not in seen]
        if missing:
            problems.append(f'{len(missing)} collapsed faults missing from faults.tsv, e.g. {describe(missing[0])}')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        for number, (root, (status, klass, pattern)) in enumerate(sorted(expected['result'].items(), key=str)):
            site = root[:-1]
            instance, pin = (site[1], site[2]) if site[0] == 'pin' else (site[1], '-')
            if klass is None:
                klass = 'scan' if site in expected['scan'] else '-' if status == 'DT' else 'resistant'
            output.faults.append({'id': str(number), 'instance': instance, 'pin': pin, 'stuck': str(root[-1]),
                                  'class': klass, 'status': status, 'pattern': str(pattern)})
        return output

    def corrupt(self, output):
        row = next(r for r in output.faults if r['status'] == 'DT')
        row['pattern'] = str(int(row['pattern']) + 1)
        return output


class ChainCheck:

    def __init__(self, chains, longest):
        self.chains, self.longest = chains, longest

    def expect(self):
        return {'chains': self.chains, 'longest': str(self.longest), 'count': str(len(self.chains))}

    def check(self, output, expected):
        problems = ran_clean(output)
        for index, elements in enumerate(expected['chains']):
            rows = [r for r in output.chains if r['chain'] == str(index)]
            rows.sort(key=lambda r: int(r['position']) if r['position'].isdigit() else -1)
            positions = [r['position'] for r in rows]
            if positions != [str(i) for i in range(len(rows))]:
                problems.append(f'chain {index} positions {positions} are not 0..n-1')
            got = [(r['instance'], r['kind'], r['clock'], r['edge'] if r['kind'] == 'flop' else '-',
                    r['inverting']) for r in rows]
            if got != elements:
                problems.append(f'chain {index} is {got}, expected {elements}')
        if output.summary.get('longest_chain') != expected['longest']:
            problems.append(f"longest_chain {output.summary.get('longest_chain')} expected {expected['longest']}")
        if output.summary.get('chains') != expected['count']:
            problems.append(f"chains {output.summary.get('chains')} expected {expected['count']}")
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        for index, elements in enumerate(expected['chains']):
            for position, (instance, kind, clock, edge, inverting) in enumerate(elements):
                output.chains.append({'chain': str(index), 'position': str(position), 'instance': instance,
                                      'kind': kind, 'clock': clock, 'edge': edge, 'inverting': inverting})
        output.summary = {'longest_chain': expected['longest'], 'chains': expected['count']}
        return output

    def corrupt(self, output):
        output.chains[0]['position'], output.chains[1]['position'] = (output.chains[1]['position'],
                                                                      output.chains[0]['position'])
        return output


class ErrorCheck:

    def __init__(self, *names):
        self.names = names

    def expect(self):
        return {'names': self.names}

    def check(self, output, expected):
        problems = list(output.problems)
        if output.rc is not None and output.rc != 2:
            problems.append(f'exit status {output.rc}, expected 2')
        errors = output.error_lines()
        if len(errors) != 1:
            problems.append(f'{len(errors)} lines start with "fsim: error:", expected 1')
        elif not any(name in errors[0] for name in expected['names']):
            problems.append(f'error line names none of {" ".join(expected["names"])}: {errors[0]}')
        written = sorted(set(OUTPUT_FILES) & output.files)
        if written:
            problems.append(f'outputs written: {" ".join(written)}')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 2
        output.lines = [f'fsim: error: {expected["names"][0]}: bad input']
        return output

    def corrupt(self, output):
        output.files.add('summary.txt')
        return output


class SummaryCheck:

    def __init__(self, patterns, chains, longest):
        self.patterns, self.chains, self.longest = patterns, chains, longest

    def expect(self):
        return {'patterns': str(self.patterns), 'chains': str(self.chains), 'longest': str(self.longest)}

    def check(self, output, expected):
        problems = ran_clean(output)
        summary = output.summary
        missing = [k for k in SUMMARY_KEYS if k not in summary]
        if missing:
            problems.append('summary.txt lacks ' + ' '.join(missing))
            return problems
        counts = {}
        for key in SUMMARY_KEYS:
            if key not in ('coverage', 'signature', 'seconds'):
                if not summary[key].isdigit():
                    problems.append(f'{key} {summary[key]} is not a count')
                    return problems
                counts[key] = int(summary[key])
        if not re.fullmatch(r'[0-9a-fA-F]{8}', summary['signature']):
            problems.append(f"signature {summary['signature']} is not 8 hex digits")
        if (output.signature or '').lower() != summary['signature'].lower():
            problems.append(f"signature.txt {output.signature} differs from summary {summary['signature']}")
        try:
            float(summary['coverage'].rstrip('%'))
            float(summary['seconds'])
        except ValueError:
            problems.append(f"coverage {summary['coverage']} or seconds {summary['seconds']} is not a number")
        rows = output.faults
        detected = sum(r['status'] == 'DT' for r in rows)
        checks = [('faults_simulated', len(rows)), ('detected', detected), ('undetected', len(rows) - detected),
                  ('patterns', int(expected['patterns'])), ('chains', int(expected['chains'])),
                  ('longest_chain', int(expected['longest']))]
        for klass in CLASSES:
            checks.append((f'undetected_{klass}',
                           sum(r['status'] == 'UD' and r['class'] == klass for r in rows)))
        for key, value in checks:
            if counts[key] != value:
                problems.append(f'{key} is {counts[key]}, expected {value}')
        if counts['detected'] + counts['undetected'] != counts['faults_simulated']:
            problems.append('detected + undetected differs from faults_simulated')
        if counts['detected_shift_clock'] > counts['detected']:
            problems.append('detected_shift_clock exceeds detected')
        if counts['faults_total'] < counts['faults_simulated']:
            problems.append('faults_total is below faults_simulated')
        extra = sum(int(v) for k, v in summary.items() if k.startswith('undetected_') and v.isdigit())
        if extra != counts['undetected']:
            problems.append(f'undetected_<class> sum to {extra}, undetected is {counts["undetected"]}')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.faults = [{'id': '0', 'instance': 'u', 'pin': 'A', 'stuck': '0', 'class': 'held',
                          'status': 'UD', 'pattern': '-1'},
                         {'id': '1', 'instance': 'u', 'pin': 'A', 'stuck': '1', 'class': '-',
                          'status': 'DT', 'pattern': '0'}]
        output.signature = '0000abcd'
        output.summary = {k: '0' for k in SUMMARY_KEYS}
        output.summary.update({'faults_total': '2', 'faults_simulated': '2', 'detected': '1',
                               'undetected': '1', 'undetected_held': '1', 'coverage': '50.0',
                               'signature': '0000abcd', 'patterns': expected['patterns'],
                               'chains': expected['chains'], 'longest_chain': expected['longest']})
        return output

    def corrupt(self, output):
        del output.summary['undetected_macro_input']
        return output


class FaultTableCheck:

    def __init__(self, patterns):
        self.patterns = patterns

    def expect(self):
        return {'patterns': self.patterns}

    def check(self, output, expected):
        problems = ran_clean(output)
        if not output.faults:
            problems.append('faults.tsv is missing or empty')
        ids = set()
        for row in output.faults:
            name = f"row {row['id']}"
            if row['id'] in ids:
                problems.append(f'{name}: duplicate id')
            ids.add(row['id'])
            if row['stuck'] not in ('0', '1'):
                problems.append(f"{name}: stuck {row['stuck']}")
            if row['status'] not in ('DT', 'UD'):
                problems.append(f"{name}: status {row['status']}")
            if not re.fullmatch(r'-1|\d+', row['pattern']):
                problems.append(f"{name}: pattern {row['pattern']}")
            elif (row['status'] == 'UD') != (row['pattern'] == '-1'):
                problems.append(f"{name}: status {row['status']} with pattern {row['pattern']}")
            elif int(row['pattern']) >= expected['patterns']:
                problems.append(f"{name}: pattern {row['pattern']} beyond the run")
            if row['status'] == 'UD' and row['class'] not in CLASSES + ['scan']:
                problems.append(f"{name}: undetected with class {row['class']}")
            if len(problems) > 5:
                break
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.faults = [{'id': '0', 'instance': 'u', 'pin': 'A', 'stuck': '0', 'class': 'held',
                          'status': 'UD', 'pattern': '-1'}]
        return output

    def corrupt(self, output):
        output.faults[0]['class'] = 'untestable'
        return output


class SummaryCountCheck:
    """One summary.txt key against a count from the model; a subclass gives
    the key, the count and the step of the planted error."""
    key = ''
    step = 1

    def __init__(self, design):
        self.design = design

    def check(self, output, expected):
        problems = ran_clean(output)
        got = output.summary.get(self.key)
        if got != expected['count']:
            problems.append(f"{self.key} {got} expected {expected['count']}")
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.summary = {self.key: expected['count']}
        return output

    def corrupt(self, output):
        output.summary[self.key] = str(int(output.summary[self.key]) + self.step)
        return output


class CountCheck(SummaryCountCheck):
    key = 'faults_total'
    step = -1

    def expect(self):
        net, _ = load(self.design)
        classes, _ = model.collapse(net)
        return {'count': str(len(classes))}


class ShiftClockCountCheck(SummaryCountCheck):
    key = 'detected_shift_clock'

    def expect(self):
        net, settings = load(self.design)
        classes, _ = model.collapse(net)
        shift_clock, _ = model.clock_sites(net, settings)
        count = sum(any(f[:-1] in shift_clock for f in faults) for faults in classes.values())
        if not count:
            raise RuntimeError(f'{self.design} has no fault on a flop clock path')
        return {'count': str(count)}


class SampleCheck:

    def __init__(self, count):
        self.count = count

    def expect(self):
        return {'count': self.count}

    def check(self, outputs, expected):
        first, second, other = outputs
        problems = ran_clean(first) + ran_clean(second) + ran_clean(other)
        if len(first.faults) != expected['count']:
            problems.append(f"{len(first.faults)} rows, expected {expected['count']}")
        if first.summary.get('faults_simulated') != str(expected['count']):
            problems.append(f"faults_simulated {first.summary.get('faults_simulated')}")
        if first.faults != second.faults:
            problems.append('faults.tsv differs between two runs with one seed')
        strip = lambda s: {k: v for k, v in s.items() if k != 'seconds'}
        if strip(first.summary) != strip(second.summary):
            problems.append('summary.txt differs between two runs with one seed')
        key = lambda rows: sorted((r['instance'], r['pin'], r['stuck']) for r in rows)
        if key(first.faults) == key(other.faults):
            problems.append('another seed draws the same sample')
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.faults = [{'id': str(i), 'instance': f'u{i}', 'pin': 'A', 'stuck': '0', 'class': 'held',
                          'status': 'UD', 'pattern': '-1'} for i in range(expected['count'])]
        output.summary = {'faults_simulated': str(expected['count'])}
        other = copy.deepcopy(output)
        other.faults[0]['instance'] = 'v0'
        return [output, copy.deepcopy(output), other]

    def corrupt(self, outputs):
        outputs[1].faults[-1]['status'] = 'DT'
        return outputs


class BenchCheck:

    def __init__(self, design, patterns, scratch):
        self.design, self.patterns, self.scratch = design, patterns, scratch

    def expect(self):
        net, settings = load(self.design)
        modelled = '%08x' % model.good_run(net, settings, self.patterns)['signature']
        simulated = bench.signature(net, settings, self.patterns, os.path.join(self.scratch, 'bench'),
                                    os.path.join(CASES, self.design + '.v'))
        if simulated != modelled:
            raise RuntimeError(f'bench signature {simulated} differs from the model {modelled}')
        return {'signature': modelled}

    def check(self, output, expected):
        problems = ran_clean(output)
        if (output.signature or '').lower() != expected['signature']:
            problems.append(f"signature.txt {output.signature}, bench and model {expected['signature']}")
        return problems

    def synth(self, expected):
        output = Output()
        output.rc = 0
        output.signature = expected['signature']
        return output

    def corrupt(self, output):
        output.signature = '%08x' % (int(output.signature, 16) ^ 1)
        return output


# hand derivations from the phase-shifter bits alone

def loads(chains, longest, patterns):
    bits = model.shift_in_bits(chains, (patterns + 1) * longest)
    return lambda pattern, chain, position: model.loaded_value(bits, pattern, chain, position, longest)


def half_cycle_unloads(patterns):
    # r1 takes f1's loaded value at the rising edge and f1 then takes r1's new value
    # through the inverter, so both hold the complement of f1's loaded value
    loaded = loads(1, 2, patterns)
    result = {}
    for p in range(patterns):
        f1 = loaded(p, 0, 0)
        result[(p, 0)] = f'{1 - f1}{f1}'
    return result


def two_clock_unloads(patterns):
    # clkA first: a1 and a2 capture from loaded values, then b1 sees a1's new value
    # and the falling b2 sees both a2's and b1's new values
    loaded = loads(2, 2, patterns)
    result = {}
    for p in range(patterns):
        b1 = loaded(p, 0, 1)
        b2, a2 = loaded(p, 1, 0), loaded(p, 1, 1)
        a2_new = 1 - (b2 ^ b1)
        b1_new = 1 - b1
        b2_new = a2_new & b1_new
        result[(p, 0)] = f'{1 - b1}{b1}'
        result[(p, 1)] = f'{a2_new}{1 - b2_new}'
    return result


def gated_unloads(patterns):
    # g1 keeps its loaded value unless n1 and n2 are both 1 at the capture edge
    loaded = loads(1, 5, patterns)
    result = {}
    for p in range(patterns):
        n1, n2, n3, n4, g1 = (loaded(p, 0, k) for k in range(5))
        first = (n3 & n4) if n1 & n2 else g1
        result[(p, 0)] = f'{first}....'
    return result


def falling_unloads(patterns):
    # clkB first: fb takes fa's loaded value, then fa takes fb's new value through the inverter
    loaded = loads(1, 2, patterns)
    result = {}
    for p in range(patterns):
        fa = loaded(p, 0, 0)
        result[(p, 0)] = f'{1 - fa}{fa}'
    return result


def gated_fall_unloads(patterns):
    # the enable n1 & n2 is latched before q1 and q2 capture, and whenever it is 1
    # g1 captures q3 & q1 = n1 & !n2 = 0, so the last bit out is 1, else g1's loaded value inverted
    loaded = loads(1, 4, patterns)
    result = {}
    for p in range(patterns):
        g1, n1, n2 = (loaded(p, 0, k) for k in range(3))
        result[(p, 0)] = '...' + str(1 if n1 & n2 else 1 - g1)
    return result


def first_pattern(patterns, chains, longest, condition):
    loaded = loads(chains, longest, patterns)
    for p in range(patterns):
        if condition(lambda chain, position: loaded(p, chain, position)):
            return p
    return None


CLASS_POSITION = {'c0': 0, 'c1': 1, 'cx': 2, 'h0': 3, 'h1': 4, 't0': 5, 'm0': 6, 'm1': 7, 'r': 8}


def classes_first(condition):
    def named(q):
        return lambda name: q(1, CLASS_POSITION[name]) if name in CLASS_POSITION else q(0, int(name[1:]))
    return first_pattern(64, 2, 16, lambda q: condition(named(q)))


def pin(name, pin_name, stuck):
    return ('pin', name, pin_name, stuck)


def port(name, stuck):
    return ('port', name, stuck)


def tests(scratch, workers):
    # u_nd/A sa1 needs n3 n4 = 0 1 and u_nd/B sa1 needs 1 0, each seen only when n1 n2 = 1 1
    gated_a = first_pattern(64, 1, 5, lambda q: (q(0, 0), q(0, 1), q(0, 2), q(0, 3)) == (1, 1, 0, 1))
    gated_b = first_pattern(64, 1, 5, lambda q: (q(0, 0), q(0, 1), q(0, 2), q(0, 3)) == (1, 1, 1, 0))
    ungated_b = first_pattern(64, 1, 5, lambda q: (q(0, 2), q(0, 3)) == (1, 0))
    all_ones = classes_first(lambda v: all(v(f'a{i}') for i in range(16)))
    not_all_ones = classes_first(lambda v: not all(v(f'a{i}') for i in range(16)))
    chain2clk = [[('a1', 'flop', 'clkA', 'rise', '1'), ('lk0', 'latch', 'clkA', '-', '0'),
                  ('b1', 'flop', 'clkB', 'rise', '1'), ('lk1', 'latch', 'clkB', '-', '0')],
                 [('b2', 'flop', 'clkB', 'fall', '1'), ('lk2', 'latch', 'clkB', '-', '0'),
                  ('a2', 'flop', 'clkA', 'rise', '1')]]
    gated_chain = [[(q, 'flop', 'clk', 'rise', '1') for q in ('q1', 'q2', 'q3', 'q4', 'g1')]]
    sample = ['-patterns', '64', '-faults', '10']
    return [
        # pattern generator, phase shifter and compactor
        ('signature_shift2_1_pattern', ('shift2_p1', 'shift2', None, ['-patterns', '1', '-unload_patterns', '1']),
         SignatureCheck('shift2', 1)),
        ('signature_shift2_20_patterns', ('shift2_p20', 'shift2', None, ['-patterns', '20', '-unload_patterns', '20']),
         SignatureCheck('shift2', 20)),
        ('unload_shift2_20_patterns', ('shift2_p20', 'shift2', None, ['-patterns', '20', '-unload_patterns', '20']),
         UnloadCheck('shift2', 20, scratch)),
        ('signature_shift2_default_patterns', ('shift2_default', 'shift2', None, []),
         SignatureCheck('shift2', 32768)),
        ('signature_two_chains_unequal', ('shift3_p16', 'shift3', None, ['-patterns', '16', '-unload_patterns', '16']),
         SignatureCheck('shift3', 16)),
        ('unload_two_chains_unequal', ('shift3_p16', 'shift3', None, ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('shift3', 16, scratch)),
        ('bench_signature_shift2', ('shift2_p20', 'shift2', None, ['-patterns', '20', '-unload_patterns', '20']),
         BenchCheck('shift2', 20, scratch)),
        ('bench_signature_two_clocks', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         BenchCheck('chain2clk', 16, scratch)),
        ('bench_signature_gated', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         BenchCheck('gated', 64, scratch)),
        ('physical_cells_ignored', ('physical_p20', 'physical', None, ['-patterns', '20']),
         SignatureCheck('physical', 20)),

        # chain tracing and SCANDEF
        ('chains_lockup_latches', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         ChainCheck(chain2clk, 2)),
        ('chains_gated_clock', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         ChainCheck(gated_chain, 5)),
        ('chains_falling_lockup', ('fallchain_p16', 'fallchain', None, ['-patterns', '16', '-unload_patterns', '16']),
         ChainCheck([[('fa', 'flop', 'clkA', 'fall', '1'), ('lk0', 'latch', 'clkA', '-', '0'),
                      ('fb', 'flop', 'clkB', 'fall', '1')]], 2)),
        ('unload_falling_lockup', ('fallchain_p16', 'fallchain', None, ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('fallchain', 16, scratch, hand=falling_unloads, alternative={'capture_order': ['clkA', 'clkB']})),
        ('all_faults_falling_lockup', ('fallchain_p16', 'fallchain', None, ['-patterns', '16', '-unload_patterns', '16']),
         AllFaultsCheck('fallchain', 16, workers)),
        ('chains_clock_tree', ('clocktree_p16', 'clocktree', None, ['-patterns', '16', '-unload_patterns', '16']),
         ChainCheck([[('f1', 'flop', 'clk', 'fall', '1'), ('lk', 'latch', 'clk', '-', '0'),
                      ('f2', 'flop', 'clk', 'rise', '1')]], 2)),
        ('unload_clock_tree', ('clocktree_p16', 'clocktree', None, ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('clocktree', 16, scratch)),
        ('scandef_matching', ('chain2clk_scandef', 'chain2clk', None,
                              ['-patterns', '4', '-scandef', os.path.join(CASES, 'chain2clk.scandef')]),
         SignatureCheck('chain2clk', 4)),
        ('scandef_mismatch', ('chain2clk_swapped', 'chain2clk', None,
                              ['-patterns', '4', '-scandef', os.path.join(CASES, 'chain2clk_swapped.scandef')]),
         ErrorCheck('a1', 'a2')),

        ('scandef_unknown_instance', ('chain2clk_unknown', 'chain2clk', None,
                                      ['-patterns', '4', '-scandef', os.path.join(CASES, 'chain2clk_unknown.scandef')]),
         ErrorCheck('a9')),

        # capture sequence
        ('capture_order_two_clocks', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('chain2clk', 16, scratch, hand=two_clock_unloads, alternative={'capture_order': ['clkB', 'clkA']})),
        ('capture_order_reversed', ('chain2clk_rev_p16', 'chain2clk', 'chain2clk_reversed',
                                    ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('chain2clk', 16, scratch, settings='chain2clk_reversed')),
        ('half_cycle_path', ('halfcycle_p16', 'halfcycle', None, ['-patterns', '16', '-unload_patterns', '16']),
         UnloadCheck('halfcycle', 16, scratch, hand=half_cycle_unloads)),
        ('gated_flop_holds', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         UnloadCheck('gated', 64, scratch, hand=gated_unloads, alternative={'ungated': True})),
        ('gated_falling_flop', ('gatedfall_p32', 'gatedfall', None, ['-patterns', '32', '-unload_patterns', '32']),
         UnloadCheck('gatedfall', 32, scratch, hand=gated_fall_unloads, alternative={'late_enable': True})),
        ('gated_flop_detection', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         FaultCheck('gated', 64, scratch=scratch, targets=[(pin('u_nd', 'A', 1), 'DT', None, gated_a),
                                  (pin('u_nd', 'B', 1), 'DT', None, gated_b),
                                  (pin('icg', 'ENA', 1), 'DT', None, 'model'),
                                  (pin('icg', 'ENA', 0), 'DT', None, 'model'),
                                  (pin('icg', 'GCLK', 0), 'DT', '-', 0),
                                  (pin('icg', 'CLK', 1), 'DT', '-', 0),
                                  (pin('g1', 'CLK', 0), 'DT', '-', 0)])
         if gated_b != ungated_b else None),

        # fault classes
        ('class_held', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(port('mode', 1), 'UD', 'held', None),
                                    (pin('u_held', 'Y', 0), 'UD', 'held', None),
                                    (port('mode', 0), 'DT', None, classes_first(lambda v: v('c0') == 1))])),
        ('class_held_default_zero', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(port('cfg', 0), 'UD', 'held', None),
                                    (port('cfg', 1), 'DT', None, classes_first(lambda v: v('c1') == 1))])),
        ('class_macro', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_gate0', 'Y', 0), 'UD', 'macro', None),
                                    (pin('u_gate1', 'Y', 0), 'UD', 'macro', None),
                                    (pin('u_gate0', 'Y', 1), 'DT', None, 0)])),
        ('class_tied', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_hi', 'H', 1), 'UD', 'tied', None),
                                    (pin('u_lo', 'L', 0), 'UD', 'tied', None),
                                    (pin('u_hi', 'H', 0), 'DT', None, classes_first(lambda v: v('c1') == 1))])),
        ('class_unobserved', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_obs', 'Y', 0), 'UD', 'unobserved', None),
                                    (pin('u_obs', 'Y', 1), 'UD', 'unobserved', None),
                                    (pin('u_obs', 'A', 1), 'UD', 'unobserved', None)])),
        ('class_macro_input', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_addr', 'Y', 0), 'UD', 'macro_input', None),
                                    (pin('u_addr', 'Y', 1), 'UD', 'macro_input', None),
                                    (pin('u_addr', 'A', 0), 'UD', 'macro_input', None),
                                    (pin('u_lo', 'L', 1), 'UD', 'macro_input', None)])),
        ('class_blocked', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_held', 'B', 1), 'UD', 'blocked', None)])),
        # The copies of u_inv Y 1 meet at u_meet one level apart and cancel. Those of u_inv2 Y 1 do
        # not, since the good value of mb follows the flop.
        ('class_blocked_reconverging', ('reconverge_p64', 'reconverge', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('reconverge', 64, scratch=scratch, targets=[(pin('u_inv', 'Y', 1), 'UD', 'blocked', None),
                                                               (pin('u_inv2', 'Y', 1), 'DT', None, 'model')])),
        ('class_clock', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('c0', 'CLK', 0), 'DT', '-', 0),
                                    (pin('c0', 'CLK', 1), 'DT', '-', 0),
                                    (port('clk', 0), 'DT', '-', 0)])),
        ('class_clock_lockup_latch', ('fallchain_p16', 'fallchain', None, ['-patterns', '16', '-unload_patterns', '16']),
         FaultCheck('fallchain', 16, scratch=scratch, targets=[(pin('lk0', 'CLK', 0), 'UD', 'clock', None),
                                                              (pin('lk0', 'CLK', 1), 'UD', 'clock', None),
                                                              (pin('fa', 'CLK', 1), 'DT', '-', 0)])),
        ('class_clock_tree', ('clocktree_p16', 'clocktree', None, ['-patterns', '16', '-unload_patterns', '16']),
         FaultCheck('clocktree', 16, scratch=scratch, targets=[(pin('lk', 'CLK', 0), 'UD', 'clock', None),
                                                              (pin('lk', 'CLK', 1), 'UD', 'clock', None),
                                                              (pin('u_lb', 'A', 1), 'UD', 'clock', None),
                                                              (pin('u_cb', 'Y', 0), 'DT', '-', 0),
                                                              (pin('u_ci', 'A', 0), 'DT', '-', 0),
                                                              (pin('f1', 'CLK', 1), 'DT', '-', 0),
                                                              (port('clk', 1), 'DT', '-', 0)])),
        ('two_input_combination', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[
             (pin('u_cmb', 'A', 1), 'DT', None, classes_first(lambda v: (v('c0'), v('c1')) == (0, 1))),
             (pin('u_cmb', 'B', 1), 'DT', None, classes_first(lambda v: (v('c0'), v('c1')) == (1, 0)))])),
        ('class_resistant_and16', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('u_top', 'Y', 0), 'UD', 'resistant', None),
                                    (pin('u_top', 'Y', 1), 'DT', None, not_all_ones)])
         if all_ones is None else None),
        ('scan_path_faults', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultCheck('classes', 64, scratch=scratch, targets=[(pin('c1', 'SI', 0), 'DT', 'scan', 'model'),
                                    (pin('c1', 'SI', 1), 'DT', 'scan', 'model'),
                                    (pin('h0', 'SE', 0), 'DT', 'scan', 'model'),
                                    (pin('h0', 'SE', 1), 'DT', 'scan', classes_first(lambda v: v('cx') == 1)),
                                    (port('scan_in[1]', 1), 'DT', 'scan', 'model')])),
        ('scan_path_falling_flop_se', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         FaultCheck('chain2clk', 16, scratch=scratch, targets=[(pin('b2', 'SE', 0), 'DT', 'scan', 'model')])),
        ('scan_path_lockup_in_capture', ('fallchain_p16', 'fallchain', None, ['-patterns', '16', '-unload_patterns', '16']),
         FaultCheck('fallchain', 16, scratch=scratch, targets=[(pin('fb', 'SE', 1), 'DT', 'scan', 'model'),
                                                              (pin('lk0', 'D', 1), 'DT', 'scan', 'model')])),
        ('scan_path_lockup_latch', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         FaultCheck('chain2clk', 16, scratch=scratch, targets=[(pin('lk0', 'D', 0), 'DT', 'scan', 'model'),
                                      (pin('lk2', 'Q', 1), 'DT', 'scan', 'model'),
                                      (pin('lk1', 'CLK', 0), 'UD', 'clock', None)])),

        # every fault of the small designs
        ('all_faults_shift2', ('shift2_p20', 'shift2', None, ['-patterns', '20', '-unload_patterns', '20']),
         AllFaultsCheck('shift2', 20, workers)),
        ('all_faults_half_cycle', ('halfcycle_p16', 'halfcycle', None, ['-patterns', '16', '-unload_patterns', '16']),
         AllFaultsCheck('halfcycle', 16, workers)),
        ('all_faults_two_clocks', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         AllFaultsCheck('chain2clk', 16, workers)),
        ('all_faults_gated', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         AllFaultsCheck('gated', 64, workers)),
        ('all_faults_gated_falling', ('gatedfall_p32', 'gatedfall', None, ['-patterns', '32', '-unload_patterns', '32']),
         AllFaultsCheck('gatedfall', 32, workers)),
        ('all_faults_classes', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         AllFaultsCheck('classes', 64, workers)),
        ('all_faults_clock_tree', ('clocktree_p16', 'clocktree', None, ['-patterns', '16', '-unload_patterns', '16']),
         AllFaultsCheck('clocktree', 16, workers)),
        ('fault_count_classes', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         CountCheck('classes')),
        ('fault_count_two_clocks', ('chain2clk_p16', 'chain2clk', None, ['-patterns', '16', '-unload_patterns', '16']),
         CountCheck('chain2clk')),
        ('fault_count_gated', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         CountCheck('gated')),
        ('fault_count_physical_cells', ('physical_p20', 'physical', None, ['-patterns', '20']),
         CountCheck('physical')),

        ('shift_clock_count_classes', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         ShiftClockCountCheck('classes')),
        ('shift_clock_count_gated', ('gated_p64', 'gated', None, ['-patterns', '64', '-unload_patterns', '64']),
         ShiftClockCountCheck('gated')),
        ('shift_clock_count_clock_tree', ('clocktree_p16', 'clocktree', None, ['-patterns', '16', '-unload_patterns', '16']),
         ShiftClockCountCheck('clocktree')),

        # outputs and modes
        ('summary_keys', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         SummaryCheck(64, 2, 16)),
        ('faults_tsv_columns', ('classes_p64', 'classes', None, ['-patterns', '64', '-faults', 'all']),
         FaultTableCheck(64)),
        ('sampled_mode', [('classes_s7a', 'classes', None, sample + ['-fault_seed', '7']),
                          ('classes_s7b', 'classes', None, sample + ['-fault_seed', '7']),
                          ('classes_s8', 'classes', None, sample + ['-fault_seed', '8'])],
         SampleCheck(10)),

        # bad inputs
        ('bad_netlist_syntax', ('bad_syntax', 'bad_syntax', None, ['-patterns', '4']), ErrorCheck('bad_syntax.v')),
        ('bad_unknown_cell', ('bad_cell', 'bad_cell', None, ['-patterns', '4']), ErrorCheck('NOTACELLx1_ASAP7_75t_R')),
        ('bad_chain_not_at_scan_out', ('bad_chain', 'bad_chain', None, ['-patterns', '4']), ErrorCheck('scan_out', 'chain', 'r1')),
        ('bad_unknown_reaches_flop', ('bad_xflop', 'bad_xflop', None, ['-patterns', '4']), ErrorCheck('r_x')),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fsim', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--threads', type=int, default=3)
    parser.add_argument('--only', nargs='*')
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    runner = Runner(args.fsim, args.liberty, args.scratch, args.threads)
    failed = 0

    def report(name, problems):
        nonlocal failed
        if problems:
            failed += 1
            print(f'FAIL {name}: ' + '; '.join(problems)[:600], flush=True)
        else:
            print(f'PASS {name}', flush=True)

    for name, runs, check in tests(args.scratch, args.threads):
        if args.only and name not in args.only:
            continue
        if check is None:
            report(name, ['the hand derivation cannot tell right from wrong at this pattern count'])
            continue
        try:
            expected = check.expect()
        except Exception as error:
            report(name, [f'expectation could not be computed: {error}'])
            report(f'selftest_{name}', [f'expectation could not be computed: {error}'])
            continue

        if isinstance(runs, list):
            output = [runner.run(*r) for r in runs]
        else:
            output = runner.run(*runs)
        report(name, check.check(output, expected))

        problems = []
        good = check.synth(expected)
        if check.check(good, expected):
            problems.append('checker rejects a correct result: ' + '; '.join(check.check(good, expected)))
        if not check.check(check.corrupt(copy.deepcopy(good)), expected):
            problems.append('checker accepts a wrong result')
        report(f'selftest_{name}', problems)

    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
