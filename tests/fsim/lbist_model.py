# Cell behaviour is typed in from the cell truth tables rather than read from
# Liberty, to keep this model independent of the fault simulator's parser.
# Values are 0, 1 or None for unknown.

import re

POLY = 0x80200003
MASK = 0xFFFFFFFF


def lfsr_step(value):
    return ((value >> 1) ^ (POLY if value & 1 else 0)) & MASK


def phase_bit(prpg, chain):
    return ((prpg >> (chain % 32)) ^ (prpg >> ((chain + 7) % 32))
            ^ (prpg >> ((chain + 19) % 32))) & 1


def misr_step(misr, outputs):
    word = 0
    for chain, bit in enumerate(outputs):
        word ^= (bit & 1) << (chain % 32)
    return lfsr_step(misr) ^ word


def shift_in_bits(chains, cycles):
    prpg = 1
    bits = []
    for _ in range(cycles):
        bits.append([phase_bit(prpg, chain) for chain in range(chains)])
        prpg = lfsr_step(prpg)
    return bits


def loaded_value(bits, pattern, chain, position, longest):
    # the bit shifted in at cycle t reaches position k after k + 1 inversions
    cycle = pattern * longest + longest - 1 - position
    return bits[cycle][chain] ^ ((position + 1) & 1)


def v_not(a):
    return None if a is None else 1 - a


def v_and(values):
    if any(v == 0 for v in values):
        return 0
    if all(v == 1 for v in values):
        return 1
    return None


def v_or(values):
    if any(v == 1 for v in values):
        return 1
    if all(v == 0 for v in values):
        return 0
    return None


def v_xor(values):
    if any(v is None for v in values):
        return None
    out = 0
    for v in values:
        out ^= v
    return out


def v_mux(select, when_one, when_zero):
    if select == 1:
        return when_one
    if select == 0:
        return when_zero
    return when_one if when_one == when_zero else None


# master stem: (kind, inputs, output, function, collapse)
# collapse is (controlling value, output inversion) for AND/NAND/OR/NOR,
# ('inv',) or ('buf',) for inverters and buffers
COMB = {
    'INVx1': (['A'], 'Y', lambda v: v_not(v[0]), ('inv',)),
    'BUFx2': (['A'], 'Y', lambda v: v[0], ('buf',)),
    'AND2x2': (['A', 'B'], 'Y', v_and, (0, 0)),
    'AND4x1': (['A', 'B', 'C', 'D'], 'Y', v_and, (0, 0)),
    'NAND2xp33': (['A', 'B'], 'Y', lambda v: v_not(v_and(v)), (0, 1)),
    'OR2x2': (['A', 'B'], 'Y', v_or, (1, 0)),
    'NOR2xp33': (['A', 'B'], 'Y', lambda v: v_not(v_or(v)), (1, 1)),
    'XOR2xp5': (['A', 'B'], 'Y', v_xor, None),
    'XNOR2xp5': (['A', 'B'], 'Y', lambda v: v_not(v_xor(v)), None),
    'TIEHIx1': ([], 'H', lambda v: 1, None),
    'TIELOx1': ([], 'L', lambda v: 0, None),
}
FLOPS = {'SDFHx1': 'rise', 'SDFLx1': 'fall'}
LATCHES = {'DHLx1': 'high', 'DLLx1': 'low'}
ICGS = {'ICGx1'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
SUFFIX = '_ASAP7_75t_R'


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    pos = 0
    pattern = re.compile(r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
    while pos < len(text):
        match = pattern.match(text, pos)
        if not match:
            raise NetlistError(f'unexpected character {text[pos]!r}')
        token = match.group(0)
        pos = match.end()
        if token.isspace():
            continue
        if token.startswith('\\'):
            token = token[1:]
        tokens.append(token)
    return tokens


class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.stem = master[:-len(SUFFIX)] if master.endswith(SUFFIX) else master
        self.pins = {}

    @property
    def kind(self):
        if self.stem in COMB:
            return 'comb'
        if self.stem in FLOPS:
            return 'flop'
        if self.stem in LATCHES:
            return 'latch'
        if self.stem in ICGS:
            return 'icg'
        if self.master.startswith('fakeram'):
            return 'macro'
        if PHYSICAL.match(self.master):
            return 'physical'
        raise NetlistError(f'unknown cell {self.master}')

    def outputs(self):
        kind = self.kind
        if kind == 'comb':
            return [COMB[self.stem][1]]
        if kind == 'flop':
            return ['QN']
        if kind == 'latch':
            return ['Q']
        if kind == 'icg':
            return ['GCLK']
        if kind == 'macro':
            return [p for p in self.pins if p.startswith('rd_out')]
        return []

    def fault_pins(self):
        kind = self.kind
        if kind == 'comb':
            return COMB[self.stem][0] + [COMB[self.stem][1]]
        if kind == 'flop':
            return ['D', 'SI', 'SE', 'CLK', 'QN']
        if kind == 'latch':
            return ['D', 'CLK', 'Q']
        if kind == 'icg':
            return ['CLK', 'ENA', 'SE', 'GCLK']
        return []


class Design:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.buses = {}
        tokens = tokenize(open(path).read())
        self._parse(tokens)
        self._connect()

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _parse(self, tokens):
        pos = 0

        def expect(token):
            nonlocal pos
            if tokens[pos] != token:
                raise NetlistError(f'expected {token} near {" ".join(tokens[pos:pos + 5])}')
            pos += 1

        def bits_of(name):
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
            return [name]

        def expression():
            nonlocal pos
            token = tokens[pos]
            if token == '{':
                pos += 1
                bits = []
                while tokens[pos] != '}':
                    bits += expression()
                    if tokens[pos] == ',':
                        pos += 1
                pos += 1
                return bits
            if token == ')':
                return []
            if "'" in token:
                pos += 1
                return ['1\'b' + token.split("'")[1][1:]]
            pos += 1
            if tokens[pos] == '[':
                index = tokens[pos + 1]
                expect_pos = pos + 2
                if tokens[expect_pos] != ']':
                    raise NetlistError('part selects are not supported by the model')
                pos += 3
                return [f'{token}[{index}]']
            return bits_of(token)

        expect('module')
        self.name = tokens[pos]
        pos += 1
        while tokens[pos] != ';':
            pos += 1
        pos += 1
        while tokens[pos] != 'endmodule':
            token = tokens[pos]
            if token in ('input', 'output', 'wire'):
                pos += 1
                span = None
                if tokens[pos] == '[':
                    span = (int(tokens[pos + 1]), int(tokens[pos + 3]))
                    pos += 5
                while True:
                    name = tokens[pos]
                    pos += 1
                    if span:
                        self.buses[name] = span
                    if token != 'wire':
                        (self.inputs if token == 'input' else self.outputs).extend(bits_of(name))
                    if tokens[pos] == ';':
                        pos += 1
                        break
                    expect(',')
            elif token == 'assign':
                pos += 1
                left = expression()
                expect('=')
                right = expression()
                expect(';')
                if len(left) != len(right):
                    raise NetlistError('assign width mismatch')
                for a, b in zip(left, right):
                    self.alias[self._find(a)] = self._find(b)
            else:
                cell = Cell(tokens[pos + 1], token)
                pos += 2
                expect('(')
                while tokens[pos] != ')':
                    expect('.')
                    pin = tokens[pos]
                    pos += 1
                    expect('(')
                    bits = expression()
                    expect(')')
                    if len(bits) == 1 and cell.kind != 'macro':
                        cell.pins[pin] = bits[0]
                    else:
                        for k, bit in enumerate(bits):
                            cell.pins[f'{pin}[{len(bits) - 1 - k}]'] = bit
                    if tokens[pos] == ',':
                        pos += 1
                expect(')')
                expect(';')
                if cell.name in self.cells:
                    raise NetlistError(f'duplicate instance {cell.name}')
                self.cells[cell.name] = cell
        self.ports = set(self.inputs) | set(self.outputs)

    def _connect(self):
        for cell in self.cells.values():
            for pin in cell.pins:
                cell.pins[pin] = self._find(cell.pins[pin])
        self.port_net = {p: self._find(p) for p in self.ports}
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[self.port_net[port]] = ('port', port)
        for cell in self.cells.values():
            outputs = cell.outputs()
            for pin, net in cell.pins.items():
                if pin in outputs:
                    self.driver[net] = ('pin', cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append(('pin', cell.name, pin))
        for port in self.outputs:
            self.loads.setdefault(self.port_net[port], []).append(('port', port))

    def trace_clock(self, net):
        inversions = 0
        gate = None
        while True:
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f'undriven clock net {net}')
            if source[0] == 'port':
                return source[1], inversions, gate
            cell = self.cells[source[1]]
            if cell.kind == 'icg':
                gate = cell.name
                net = cell.pins['CLK']
            elif cell.stem in ('INVx1', 'BUFx2'):
                inversions += cell.stem == 'INVx1'
                net = cell.pins['A']
            else:
                raise NetlistError(f'clock net {net} driven by {cell.name}')

    def trace_chains(self, settings):
        chains = []
        for index in range(settings['chains']):
            net = self.port_net[f"{settings['scan_in']}[{index}]"]
            target = self.port_net[f"{settings['scan_out']}[{index}]"]
            elements = []
            while net != target:
                nexts = [l for l in self.loads.get(net, []) if l[0] == 'pin' and (
                    (self.cells[l[1]].kind == 'flop' and l[2] == 'SI')
                    or (self.cells[l[1]].kind == 'latch' and l[2] == 'D'))]
                if len(nexts) != 1:
                    raise NetlistError(f'chain {index} does not continue from net {net}')
                cell = self.cells[nexts[0][1]]
                elements.append(cell.name)
                net = cell.pins['QN' if cell.kind == 'flop' else 'Q']
            chains.append(elements)
        return chains


def read_settings(path):
    settings = {'scan_in': 'scan_in', 'scan_out': 'scan_out', 'scan_enable': 'scan_en',
                'test_mode': 'test_mode', 'held': {}}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        match = re.match(r'set\s+(\w+)\s+(.*)$', line)
        key, value = match.group(1), match.group(2).strip()
        if value.startswith('{') and value.endswith('}'):
            value = value[1:-1].split()
        if key == 'chains':
            value = int(value)
        if key == 'capture_order' and isinstance(value, str):
            value = [value]
        if key == 'held':
            value = {value[i]: int(value[i + 1]) for i in range(0, len(value), 2)}
        settings[key] = value
    return settings


class Simulator:

    # ungated and late_enable model two wrong readings of the clock gate, so that a
    # test can show it tells them from the right one
    def __init__(self, design, settings, fault=None, capture_order=None, ungated=False, late_enable=False):
        self.design = design
        self.settings = settings
        self.capture_order = capture_order or settings['capture_order']
        self.ungated = ungated
        self.late_enable = late_enable
        self.clocks = list(dict.fromkeys(self.capture_order + [settings['scan_clock']]))
        self.chains = design.trace_chains(settings)
        self.longest = max(sum(design.cells[e].kind == 'flop' for e in chain) for chain in self.chains)
        self.fault_pin = {}
        self.fault_net = {}
        self.fault_port_out = {}
        if fault:
            self._inject(fault)
        cells = design.cells
        self.flops = {}
        self.latches = {}
        self.icgs = {}
        for cell in cells.values():
            if cell.kind in ('flop', 'latch', 'icg'):
                port, inversions, gate = design.trace_clock(cell.pins['CLK'])
                if cell.kind == 'flop':
                    edge = FLOPS[cell.stem]
                    if inversions % 2:
                        edge = 'fall' if edge == 'rise' else 'rise'
                    self.flops[cell.name] = (port, edge, None if ungated else gate)
                elif cell.kind == 'latch':
                    level = LATCHES[cell.stem]
                    if inversions % 2:
                        level = 'low' if level == 'high' else 'high'
                    self.latches[cell.name] = (port, level)
                else:
                    self.icgs[cell.name] = port
        self._order()
        self.level = {c: 0 for c in self.clocks}
        self.state = {name: None for name in self.flops}
        self.held = {name: None for name in self.latches}
        self.enable = {name: None for name in self.icgs}
        self.values = {}

    def _inject(self, fault):
        kind = fault[0]
        if kind == 'pin':
            _, name, pin, value = fault
            cell = self.design.cells[name]
            if pin in cell.outputs():
                self.fault_net[cell.pins[pin]] = value
            else:
                self.fault_pin[(name, pin)] = value
        else:
            _, port, value = fault
            if port in self.design.inputs:
                self.fault_net[self.design.port_net[port]] = value
            else:
                self.fault_port_out[port] = value

    def _order(self):
        design = self.design
        nodes = [c for c in design.cells.values() if c.kind in ('comb', 'latch')]
        produced = {}
        for cell in nodes:
            produced[cell.pins[cell.outputs()[0]]] = cell.name
        order = []
        done = set()
        visiting = set()

        def visit(cell):
            if cell.name in done:
                return
            if cell.name in visiting:
                raise NetlistError(f'combinational loop at {cell.name}')
            visiting.add(cell.name)
            inputs = COMB[cell.stem][0] if cell.kind == 'comb' else ['D']
            for pin in inputs:
                source = produced.get(cell.pins[pin])
                if source:
                    visit(design.cells[source])
            visiting.discard(cell.name)
            done.add(cell.name)
            order.append(cell)

        for cell in nodes:
            visit(cell)
        self.order = order

    def pin(self, cell, pin):
        key = (cell.name, pin)
        if key in self.fault_pin:
            return self.fault_pin[key]
        return self.values.get(cell.pins[pin])

    def _set(self, net, value):
        self.values[net] = self.fault_net.get(net, value)

    def _transparent(self, name):
        port, level = self.latches[name]
        return self.level[port] == (1 if level == 'high' else 0)

    def evaluate(self, inputs):
        design = self.design
        self.values = {'1\'b0': 0, '1\'b1': 1}
        for port in design.inputs:
            self._set(design.port_net[port], inputs.get(port, 0))
        for name, value in self.state.items():
            self._set(design.cells[name].pins['QN'], value)
        for cell in design.cells.values():
            if cell.kind == 'macro':
                for pin in cell.outputs():
                    self._set(cell.pins[pin], None)
        for cell in self.order:
            if cell.kind == 'comb':
                ins, out, function, _ = COMB[cell.stem]
                self._set(cell.pins[out], function([self.pin(cell, p) for p in ins]))
            else:
                value = self.pin(cell, 'D') if self._transparent(cell.name) else self.held[cell.name]
                self._set(cell.pins['Q'], value)

    def sample(self, inputs):
        design = self.design
        out = []
        for index in range(len(self.chains)):
            port = f"{self.settings['scan_out']}[{index}]"
            value = self.values.get(design.port_net[port])
            out.append(self.fault_port_out.get(port, value))
        return out

    def edge(self, inputs, clocks, rising):
        design = self.design
        self.evaluate(inputs)
        if rising:
            for name, port in self.icgs.items():
                if port in clocks:
                    cell = design.cells[name]
                    self.enable[name] = v_or([self.pin(cell, 'ENA'), self.pin(cell, 'SE')])
        updates = {}
        for name, (port, edge, gate) in self.flops.items():
            if port not in clocks or edge != ('rise' if rising else 'fall'):
                continue
            cell = design.cells[name]
            data = v_mux(self.pin(cell, 'SE'), v_not(self.pin(cell, 'SI')), v_not(self.pin(cell, 'D')))
            if gate is not None:
                enable = self.enable[gate]
                if enable == 0:
                    continue
                if enable is None and data != self.state[name]:
                    data = None
            updates[name] = data
        for name, (port, level) in self.latches.items():
            if port in clocks and self._transparent(name):
                closing = (level == 'low') == rising
                if closing:
                    self.held[name] = self.values.get(design.cells[name].pins['Q'])
        for port in clocks:
            self.level[port] = 1 if rising else 0
        self.state.update(updates)
        self.evaluate(inputs)
        if rising and self.late_enable:
            for name, port in self.icgs.items():
                if port in clocks:
                    cell = design.cells[name]
                    self.enable[name] = v_or([self.pin(cell, 'ENA'), self.pin(cell, 'SE')])

    def inputs(self, scan_enable, prpg):
        settings = self.settings
        values = {settings['test_mode']: 1, settings['scan_enable']: scan_enable}
        values.update(settings['held'])
        for index in range(len(self.chains)):
            values[f"{settings['scan_in']}[{index}]"] = phase_bit(prpg, index)
        return values

    def run(self, patterns, good=None):
        prpg = 1
        misr = 0
        unloads = []
        current = None

        def shift_cycle(record, absorb):
            nonlocal prpg, misr
            inputs = self.inputs(1, prpg)
            self.evaluate(inputs)
            out = self.sample(inputs)
            if record is not None:
                for index, bit in enumerate(out):
                    record[index].append(bit)
            self.edge(inputs, self.clocks, True)
            self.edge(inputs, self.clocks, False)
            if absorb:
                if misr is None or any(bit is None for bit in out):
                    misr = None
                else:
                    misr = misr_step(misr, out)
            prpg = lfsr_step(prpg)

        def finish_unload(pattern):
            unloads.append(current)
            if good is not None:
                for index, bits in enumerate(current):
                    for a, b in zip(bits, good[pattern][index]):
                        if a is not None and b is not None and a != b:
                            return True
            return False

        for pattern in range(patterns):
            if pattern > 0:
                current = [[] for _ in self.chains]
            for _ in range(self.longest):
                shift_cycle(current, pattern > 0)
            if pattern > 0 and finish_unload(pattern - 1):
                return {'detected': pattern - 1}
            # the generator drives scan_in through the capture too, from its state
            # after the last shift, which matters only where SE is stuck at 1
            inputs = self.inputs(0, prpg)
            for port in self.capture_order:
                self.edge(inputs, {port}, True)
                self.edge(inputs, {port}, False)
        current = [[] for _ in self.chains]
        for _ in range(self.longest):
            shift_cycle(current, True)
        if finish_unload(patterns - 1):
            return {'detected': patterns - 1}
        return {'detected': None, 'unloads': unloads, 'signature': misr}


def good_run(design, settings, patterns, **options):
    return Simulator(design, settings, **options).run(patterns)


def first_detection(design, settings, patterns, fault, good_unloads):
    return Simulator(design, settings, fault=fault).run(patterns, good=good_unloads)['detected']


def collapse(design):
    parent = {}

    def find(x):
        parent.setdefault(x, x)
        while parent[x] != x:
            x = parent[x]
        return x

    def union(a, b):
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb

    sites = []
    for port in design.inputs + design.outputs:
        sites.append(('port', port))
    for cell in design.cells.values():
        for pin in cell.fault_pins():
            sites.append(('pin', cell.name, pin))
    for site in sites:
        for value in (0, 1):
            find(site + (value,))

    for cell in design.cells.values():
        if cell.kind != 'comb':
            continue
        ins, out, _, rule = COMB[cell.stem]
        if rule is None:
            continue
        output = ('pin', cell.name, out)
        if rule[0] in ('inv', 'buf'):
            flip = rule[0] == 'inv'
            for value in (0, 1):
                union(('pin', cell.name, ins[0], value), output + (value ^ flip,))
        else:
            control, flip = rule
            for pin in ins:
                union(('pin', cell.name, pin, control), output + (control ^ flip,))

    fault_sites = set(sites)
    for net, loads in design.loads.items():
        source = design.driver.get(net)
        if source is None or len(loads) != 1:
            continue
        load = loads[0]
        if load not in fault_sites or source not in fault_sites:
            continue
        for value in (0, 1):
            union(source + (value,), load + (value,))

    classes = {}
    for site in sites:
        for value in (0, 1):
            classes.setdefault(find(site + (value,)), []).append(site + (value,))
    member = {}
    for root, faults in classes.items():
        for fault in faults:
            member[fault] = root
    return classes, member


def clock_sites(design, settings):
    # every site on the clock path of a chain flop, and every other site on the clock network
    def trace(cell, sites):
        sites.add(('pin', cell.name, 'CLK'))
        net = cell.pins['CLK']
        while True:
            source = design.driver.get(net)
            if source is None:
                raise NetlistError(f'undriven clock net {net}')
            if source[0] == 'port':
                sites.add(source)
                return
            driver = design.cells[source[1]]
            sites.add(('pin', driver.name, source[2]))
            if driver.kind == 'icg':
                pin = 'CLK'
            elif driver.stem in ('INVx1', 'BUFx2'):
                pin = 'A'
            else:
                raise NetlistError(f'clock net {net} driven by {driver.name}')
            sites.add(('pin', driver.name, pin))
            net = driver.pins[pin]

    shift = set()
    for chain in design.trace_chains(settings):
        for name in chain:
            if design.cells[name].kind == 'flop':
                trace(design.cells[name], shift)
    network = {('port', c) for c in settings['capture_order'] + [settings['scan_clock']]}
    for cell in design.cells.values():
        if cell.kind in ('flop', 'latch', 'icg'):
            trace(cell, network)
    return shift, network - shift
