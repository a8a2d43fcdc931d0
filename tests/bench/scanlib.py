import glob
import gzip
import json
import os
import re
import subprocess


class InputError(Exception):
    pass


# liberty functions

class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        leftover = re.sub(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\s", "", text)
        if leftover:
            raise InputError(f"cannot parse function '{text}'")
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise InputError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise InputError(f"unbalanced parentheses in function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise InputError(f"cannot parse function '{self.text}'")
        return ("var", token)

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def verilog(self, node=None, rename=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return rename.get(node[1], node[1]) if rename else node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~{self.verilog(node[1], rename)}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1], rename)} {operator} {self.verilog(node[2], rename)})"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# liberty cells

def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            files += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
    files += glob.glob(os.path.join(platform, "lib", "NLDM", "fakeram7_*.lib"))
    return sorted(files)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error}")


GROUP = re.compile(r'\b(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


def attribute(text, name):
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def parse_cell(name, text, types):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False,
            "icg": attribute(text, "clock_gating_integrated_cell")}
    groups = list(GROUP.finditer(text))
    bus = None
    for index, group in enumerate(groups):
        kind, argument = group.group(1), group.group(2)
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        body = text[group.end():end]
        if kind == "bus":
            width = types.get(attribute(body, "bus_type"), (1, 0, 0))
            bus = argument
            cell["pins"][argument] = {"direction": attribute(body, "direction"), "function": None,
                                      "bus": width}
        elif kind == "pin":
            if bus and argument.startswith(bus + "["):
                continue
            bus = None
            cell["pins"][argument] = {
                "direction": attribute(body, "direction"),
                "function": attribute(body, "function"),
                "state_function": attribute(body, "state_function"),
                "clock": attribute(body, "clock") == "true",
                "gate_enable": attribute(body, "clock_gate_enable_pin") == "true",
                "gate_test": attribute(body, "clock_gate_test_pin") == "true",
                "gate_clock": attribute(body, "clock_gate_clock_pin") == "true",
                "gate_out": attribute(body, "clock_gate_out_pin") == "true",
            }
        elif kind == "ff":
            states = [part.strip().strip('"') for part in argument.split(",")]
            cell["ff"] = {"states": states, "clocked_on": attribute(body, "clocked_on"),
                          "next_state": attribute(body, "next_state"),
                          "asynchronous": bool(attribute(body, "clear") or attribute(body, "preset"))}
        elif kind == "latch":
            states = [part.strip().strip('"') for part in argument.split(",")]
            cell["latch"] = {"states": states, "enable": attribute(body, "enable"),
                             "data_in": attribute(body, "data_in")}
        elif kind == "statetable":
            cell["statetable"] = True
    return cell


def library_types(text):
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        try:
            types[match.group(1)] = (int(attribute(body, "bit_width")), int(attribute(body, "bit_from")),
                                     int(attribute(body, "bit_to")))
        except (TypeError, ValueError):
            pass
    return types


def read_liberty(paths, needed, cache_dir=None):
    cells = {}
    remaining = set(needed)
    for path in paths:
        if not remaining:
            break
        cached = None
        if cache_dir:
            stat = os.stat(path)
            key = re.sub(r"\W", "_", os.path.abspath(path)) + f"_{stat.st_size}_{int(stat.st_mtime)}.json"
            cached = os.path.join(cache_dir, key)
            if os.path.exists(cached):
                with open(cached) as handle:
                    library = json.load(handle)
                for name in list(remaining):
                    if name in library:
                        cells[name] = library[name]
                        remaining.discard(name)
                continue
        text = read_text(path)
        types = library_types(text)
        headers = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
        library = {}
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            if cached or header.group(1) in remaining:
                library[header.group(1)] = parse_cell(header.group(1), text[header.end():end], types)
        if cached:
            os.makedirs(cache_dir, exist_ok=True)
            with open(cached, "w") as handle:
                json.dump(library, handle)
        for name in list(remaining):
            if name in library:
                cells[name] = library[name]
                remaining.discard(name)
    return cells, remaining


def classify(cell):
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    cell["inputs"], cell["outputs"] = inputs, outputs
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise InputError(f"clock gate {cell['name']} of type {cell['icg']} is not supported")
        cell["kind"] = "icg"
        cell["clock_pin"] = next(pin for pin in inputs if pins[pin]["gate_clock"])
        cell["enable_pins"] = [pin for pin in inputs if pins[pin]["gate_enable"] or pins[pin]["gate_test"]]
        cell["out_pin"] = next(pin for pin in outputs if pins[pin]["gate_out"])
        return cell
    if cell["ff"]:
        if cell["ff"]["asynchronous"]:
            raise InputError(f"flop {cell['name']} has a clear or preset, which is not supported")
        clocked_on = Function(cell["ff"]["clocked_on"])
        (clock,) = clocked_on.variables()
        cell["clock_pin"] = clock
        cell["edge"] = "rise" if clocked_on.evaluate({clock: 1}) else "fall"
        variables = Function(cell["ff"]["next_state"]).variables()
        cell["kind"] = "scanflop" if {"SE", "SI"} <= variables else "flop"
        output = outputs[0] if len(outputs) == 1 else None
        if output is None:
            raise InputError(f"flop {cell['name']} has {len(outputs)} outputs")
        cell["out_pin"] = output
        state = cell["ff"]["states"][0]
        next_state = Function(cell["ff"]["next_state"])
        function = Function(pins[output]["function"])
        # stage inversion: output relative to the data shifted in through SI
        probe = {}
        for value in (0, 1):
            assignment = {pin: 0 for pin in inputs}
            assignment.update({"SE": 1, "SI": value, "D": 1 - value})
            stored = next_state.evaluate(assignment) if cell["kind"] == "scanflop" else None
            if stored is not None:
                names = {state: stored}
                if len(cell["ff"]["states"]) > 1:
                    names[cell["ff"]["states"][1]] = 1 - stored
                probe[value] = function.evaluate(names)
        cell["inverting"] = int(probe.get(0) == 1) if probe else 0
        return cell
    if cell["latch"]:
        enable = Function(cell["latch"]["enable"])
        (clock,) = enable.variables()
        cell["kind"] = "latch"
        cell["clock_pin"] = clock
        cell["transparent"] = "high" if enable.evaluate({clock: 1}) else "low"
        cell["data_pin"] = cell["latch"]["data_in"]
        cell["out_pin"] = outputs[0]
        function = Function(pins[outputs[0]]["function"])
        names = {cell["latch"]["states"][0]: 1}
        if len(cell["latch"]["states"]) > 1:
            names[cell["latch"]["states"][1]] = 0
        cell["inverting"] = int(function.evaluate(names) == 0)
        return cell
    if cell["statetable"]:
        raise InputError(f"cell {cell['name']} has a state table the bench cannot model")
    functions = {pin: pins[pin]["function"] for pin in outputs}
    if outputs and all(functions.values()):
        cell["kind"] = "comb"
        if len(inputs) == 1 and len(outputs) == 1:
            function = Function(functions[outputs[0]])
            values = [function.evaluate({inputs[0]: value}) for value in (0, 1)]
            if values == [0, 1]:
                cell["kind"] = "buffer"
            elif values == [1, 0]:
                cell["kind"] = "inverter"
        elif not inputs and len(outputs) == 1:
            cell["kind"] = "tie"
            cell["value"] = Function(functions[outputs[0]]).evaluate({})
        return cell
    if outputs and not any(functions.values()):
        cell["kind"] = "macro"
        return cell
    raise InputError(f"cell {cell['name']} has outputs without a function")


# settings

SETTINGS_READER = r"""
set file [lindex $argv 0]
set interp [interp create -safe]
foreach command [interp eval $interp {info commands}] {
    if {$command ni {set}} { interp hide $interp $command }
}
set handle [open $file]
set script [read $handle]
close $handle
if {[catch {interp eval $interp $script} message]} {
    puts stderr "settings $file: $message"
    exit 2
}
foreach key [lsort [interp invokehidden $interp info vars]] {
    if {[catch {interp eval $interp [list set $key]} value]} continue
    set items {}
    if {![catch {llength $value}]} { set items $value }
    puts [string map {\n { }} "$key\x1e$value\x1e[join $items \x1f]"]
}
"""


def read_settings(path):
    if not os.path.exists(path):
        raise InputError(f"settings file {path} not found")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_READER, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(result.stderr.strip() or f"cannot read settings {path}")
    settings, lists = {}, {}
    for line in result.stdout.split("\n"):
        if not line:
            continue
        key, value, items = line.split("\x1e")
        settings[key] = value
        lists[key] = items.split("\x1f") if items else []
    defaults = {"scan_in": "scan_in", "scan_out": "scan_out", "scan_enable": "scan_en",
                "test_mode": "test_mode", "lockup_high": "DHLx1_ASAP7_75t_R",
                "lockup_low": "DLLx1_ASAP7_75t_R"}
    for key, value in defaults.items():
        settings.setdefault(key, value)
    for key in ("chains", "scan_clock", "capture_order"):
        if key not in settings:
            raise InputError(f"settings {path}: {key} is missing")
    try:
        settings["chains"] = int(settings["chains"])
    except ValueError:
        raise InputError(f"settings {path}: chains is not an integer")
    settings["capture_order"] = lists["capture_order"]
    held = lists.get("held", [])
    if len(held) % 2:
        raise InputError(f"settings {path}: held is not a dict")
    settings["held"] = {held[index]: held[index + 1] for index in range(0, len(held), 2)}
    return settings


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"netlist: unexpected text '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append((kind, match.group()))
    if position != len(text):
        raise InputError(f"netlist: unexpected text '{text[position:position + 40]}'")
    return tokens


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])(\w+)", token)
    if not match:
        value, width = int(token), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise InputError(f"netlist: unknown constant {token}")
        value = int(digits, base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        self.tokens = tokenize(text)
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            self.parse_module()
        if not self.modules:
            raise InputError(f"netlist {path} has no module")
        if top is None:
            instantiated = {instance["master"] for module in self.modules.values() for instance in module["instances"]}
            tops = [name for name in self.modules if name not in instantiated]
            if len(tops) != 1:
                raise InputError(f"netlist {path}: cannot tell the top module among {', '.join(tops)}")
            top = tops[0]
        if top not in self.modules:
            raise InputError(f"netlist {path} has no module {top}")
        if len(self.modules) > 1:
            raise InputError(f"netlist {path} is not flat: {len(self.modules)} modules")
        self.top = top
        module = self.modules[top]
        self.ports = module["ports"]
        self.declarations = module["declarations"]
        self.instances = module["instances"]
        self.parent = {}
        for left, right in module["assigns"]:
            self.union(left, right)

    def expect(self, value):
        kind, token = self.tokens[self.position]
        if token != value:
            raise InputError(f"netlist: expected '{value}' but found '{token}'")
        self.position += 1

    def take(self):
        if self.position >= len(self.tokens):
            raise InputError("netlist: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def identifier(self):
        kind, token = self.take()
        if kind == "escaped":
            return token
        if kind != "name":
            raise InputError(f"netlist: expected a name but found '{token}'")
        return token

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def parse_module(self):
        kind, token = self.take()
        if token != "module":
            raise InputError(f"netlist: expected 'module' but found '{token}'")
        name = self.identifier()
        module = {"ports": [], "declarations": {}, "instances": [], "assigns": []}
        self.module = module
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()[1]
                    if self.peek() in ("wire", "logic"):
                        self.take()
                    width = self.parse_range()
                    port = self.identifier()
                    module["declarations"][port] = (direction, width)
                    module["ports"].append(port)
                elif self.peek() == ",":
                    self.take()
                else:
                    kind, token = self.tokens[self.position]
                    if kind in ("name", "escaped"):
                        module["ports"].append(self.identifier())
                    else:
                        self.take()
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "logic"):
                direction = self.take()[1]
                if self.peek() in ("wire", "logic"):
                    self.take()
                width = self.parse_range()
                while True:
                    net = self.identifier()
                    if direction in ("input", "output", "inout"):
                        module["declarations"][net] = (direction, width)
                    elif net not in module["declarations"]:
                        module["declarations"][net] = ("wire", width)
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.expect(";")
                    break
            elif token == "assign":
                self.take()
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise InputError(f"netlist: assign of {len(right)} bits to {len(left)} bits")
                module["assigns"] += list(zip(left, right))
            else:
                self.parse_instance()
        self.modules[name] = module

    def bits_of(self, name, selection=None):
        declaration = self.module["declarations"].get(name)
        width = declaration[1] if declaration else None
        if selection is None:
            if width is None:
                return [name]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        msb, lsb = selection
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse_expression(self):
        kind, token = self.tokens[self.position]
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek() == ":":
                self.take()
                lsb = int(self.take()[1])
                self.expect("]")
                return self.bits_of(name, (msb, lsb))
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.bits_of(name)

    def parse_instance(self):
        master = self.identifier()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()[1]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            pins[pin] = bits
            if self.peek() != ")":
                self.expect(",")
        self.take()
        self.expect(";")
        self.module["instances"].append({"name": name, "master": master, "pins": pins})

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # a constant or a port names the merged net
        if right.startswith("1'b") or (right in self.port_bits() and not left.startswith("1'b")):
            left, right = right, left
        self.parent[right] = left

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = set()
            for port in self.module["ports"]:
                self._port_bits.update(self.bits_of(port))
        return self._port_bits

    def port_direction(self, port):
        declaration = self.declarations.get(port)
        return declaration[0] if declaration else None


def display(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, liberty_paths, cache_dir=None):
        self.netlist = netlist
        masters = {instance["master"] for instance in netlist.instances}
        cells, missing = read_liberty(liberty_paths, masters, cache_dir)
        self.cells = {}
        for name, cell in cells.items():
            self.cells[name] = classify(cell)
        self.physical = set()
        for instance in netlist.instances:
            if instance["master"] in missing:
                if any(instance["pins"].values()):
                    raise InputError(f"no Liberty cell for master {instance['master']} (instance {display(instance['name'])})")
                self.physical.add(instance["master"])
        self.instances = {instance["name"]: instance for instance in netlist.instances
                          if instance["master"] not in self.physical}
        self.loads = {}
        self.driver = {}
        for instance in self.instances.values():
            cell = self.cells[instance["master"]]
            for pin, bits in instance["pins"].items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise InputError(f"instance {display(instance['name'])}: master {instance['master']} has no pin {pin}")
                if len(bits) != 1:
                    if cell["kind"] == "macro":
                        continue
                    raise InputError(f"instance {display(instance['name'])}: pin {pin} connects {len(bits)} bits")
                net = netlist.find(bits[0])
                if info["direction"] == "output":
                    if net in self.driver:
                        raise InputError(f"net {display(net)} has two drivers")
                    self.driver[net] = (instance["name"], pin)
                else:
                    self.loads.setdefault(net, []).append((instance["name"], pin))
        self.port_loads = {}
        for port in netlist.ports:
            if netlist.port_direction(port) == "output":
                for bit in netlist.bits_of(port):
                    self.port_loads.setdefault(netlist.find(bit), []).append(bit)

    def cell_of(self, name):
        return self.cells[self.instances[name]["master"]]

    def net_of(self, name, pin):
        bits = self.instances[name]["pins"].get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[0])

    def clock_of(self, name, pin):
        """Trace a clock pin back to an input port through buffers, inverters and clock gates."""
        inverted = 0
        net = self.net_of(name, pin)
        gates = []
        for _ in range(200):
            if net is None:
                return None, None, gates
            if net in self.netlist.port_bits() and net not in self.driver:
                return display(net), inverted, gates
            if net.startswith("1'b") or net not in self.driver:
                return None, None, gates
            source, source_pin = self.driver[net]
            cell = self.cell_of(source)
            if cell["kind"] == "buffer":
                net = self.net_of(source, cell["inputs"][0])
            elif cell["kind"] == "inverter":
                inverted ^= 1
                net = self.net_of(source, cell["inputs"][0])
            elif cell["kind"] == "icg":
                gates.append(source)
                net = self.net_of(source, cell["clock_pin"])
            else:
                return None, None, gates
        return None, None, gates


def scan_clock_edge(design, name):
    cell = design.cell_of(name)
    clock, inverted, gates = design.clock_of(name, cell["clock_pin"])
    if clock is None:
        return None, None
    if cell["kind"] in ("flop", "scanflop"):
        edge = cell["edge"]
        if inverted:
            edge = "fall" if edge == "rise" else "rise"
        return clock, edge
    transparent = cell["transparent"]
    if inverted:
        transparent = "low" if transparent == "high" else "high"
    return clock, transparent
