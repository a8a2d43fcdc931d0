#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scanlib
from scanlib import display


def follow(design, net, scan_out, parity=0, seen=None):
    """Chain successors of a net through buffers and inverters."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for bit in design.port_loads.get(net, []):
        if bit.startswith(scan_out + "["):
            found.append(("port", bit, parity))
    for name, pin in design.loads.get(net, []):
        cell = design.cell_of(name)
        if cell["kind"] == "scanflop" and pin == "SI":
            found.append(("flop", name, parity))
        elif cell["kind"] == "latch" and pin == cell["data_pin"]:
            found.append(("latch", name, parity))
        elif cell["kind"] in ("buffer", "inverter"):
            output = design.net_of(name, cell["outputs"][0])
            if output is not None:
                found += follow(design, output, scan_out, parity ^ (cell["kind"] == "inverter"), seen)
    return found


def base_name(master):
    return re.sub(r"_(R|L|SL|SRAM)$", "", master)


class Check:
    def __init__(self, design, settings):
        self.design = design
        self.settings = settings
        self.violations = []
        self.chains = []

    def violation(self, rule, text):
        self.violations.append((rule, text))

    def describe(self, element):
        return f"{display(element['instance'])} ({element['clock']} {element['edge']})"

    def element(self, name, kind, parity):
        cell = self.design.cell_of(name)
        clock, edge = scanlib.scan_clock_edge(self.design, name)
        if clock is None:
            self.violation("clock", f"clock pin of {display(name)} does not trace to a clock port")
        elif clock not in self.settings["capture_order"]:
            self.violation("clock", f"{display(name)} is clocked by {clock}, which is not in capture_order")
        return {"instance": name, "kind": kind, "master": self.design.instances[name]["master"],
                "clock": clock, "edge": edge, "inverting": parity ^ cell.get("inverting", 0)}

    def trace(self, index):
        netlist = self.design.netlist
        scan_in = f"{self.settings['scan_in']}[{index}]"
        scan_out = f"{self.settings['scan_out']}[{index}]"
        elements = []
        net = netlist.find(scan_in)
        where = scan_in
        visited = set()
        while True:
            successors = follow(self.design, net, self.settings["scan_out"])
            if not successors:
                self.violation("broken", f"chain {index}: {where} reaches no SI pin, lockup latch or {scan_out}")
                return elements, None
            if len(successors) > 1:
                listed = ", ".join(display(target) for _, target, _ in successors)
                self.violation("fanout", f"chain {index}: {where} drives more than one scan input ({listed})")
                return elements, None
            kind, target, parity = successors[0]
            if kind == "port":
                if target != scan_out:
                    self.violation("broken", f"chain {index}: {where} reaches {display(target)} instead of {scan_out}")
                    return elements, None
                return elements, parity
            if target in visited or target in self.owner:
                self.violation("unique", f"chain {index}: {display(target)} is reached twice")
                return elements, None
            visited.add(target)
            self.owner[target] = index
            elements.append(self.element(target, kind, parity))
            cell = self.design.cell_of(target)
            net = self.design.net_of(target, cell["out_pin"])
            where = display(target)
            if net is None:
                self.violation("broken", f"chain {index}: output of {where} is unconnected")
                return elements, None

    def check_enable(self, index, element):
        if element["kind"] != "flop":
            return
        net = self.design.net_of(element["instance"], "SE")
        port = self.settings["scan_enable"]
        for _ in range(100):
            if net is None or net.startswith("1'b"):
                break
            if display(net) == port and net not in self.design.driver:
                return
            driver = self.design.driver.get(net)
            if driver is None or self.design.cell_of(driver[0])["kind"] != "buffer":
                break
            net = self.design.net_of(driver[0], self.design.cell_of(driver[0])["inputs"][0])
        self.violation("enable", f"chain {index}: SE of {display(element['instance'])} is not driven by {port}")

    def expected_latch(self, launch, receive):
        # the generator launches on the falling edge and the compactor samples on the rising edge
        scan_clock = self.settings["scan_clock"]
        launch = launch or {"clock": scan_clock, "edge": "fall"}
        receive = receive or {"clock": scan_clock, "edge": "rise"}
        if launch["clock"] == receive["clock"]:
            return None
        if launch["edge"] == "fall" and receive["edge"] == "fall":
            return ("high", launch["clock"])
        return ("low", launch["clock"])

    def check_pair(self, index, launch, receive, latches):
        where_from = self.describe(launch) if launch else f"{self.settings['scan_in']}[{index}]"
        where_to = self.describe(receive) if receive else f"{self.settings['scan_out']}[{index}]"
        if launch and receive and launch["edge"] == "rise" and receive["edge"] == "fall":
            self.violation("order", f"chain {index}: rising-edge {where_from} is followed by falling-edge {where_to}, "
                                    "so a shift bit is lost; falling-edge flops must come first")
        expected = self.expected_latch(launch, receive)
        if expected is None:
            if latches:
                names = ", ".join(display(latch["instance"]) for latch in latches)
                self.violation("latch", f"chain {index}: lockup latch {names} between {where_from} and {where_to} "
                                        "where none is required")
            return
        transparent, clock = expected
        master = self.settings["lockup_high"] if transparent == "high" else self.settings["lockup_low"]
        wanted = f"{master} clocked by {clock}"
        if not latches:
            self.violation("latch", f"chain {index}: no lockup latch between {where_from} and {where_to}; "
                                    f"{wanted} is required")
            return
        if len(latches) > 1:
            names = ", ".join(display(latch["instance"]) for latch in latches)
            self.violation("latch", f"chain {index}: {len(latches)} lockup latches ({names}) between {where_from} "
                                    f"and {where_to}")
            return
        latch = latches[0]
        found = f"{latch['master']} transparent {latch['edge']} clocked by {latch['clock']}"
        if base_name(latch["master"]) != base_name(master) or latch["edge"] != transparent or latch["clock"] != clock:
            self.violation("latch", f"chain {index}: lockup latch {display(latch['instance'])} between {where_from} "
                                    f"and {where_to} is {found}; {wanted} is required")

    def run(self):
        netlist = self.design.netlist
        count = self.settings["chains"]
        for port in (self.settings["scan_in"], self.settings["scan_out"]):
            bits = set(netlist.bits_of(port)) if port in netlist.declarations else set()
            missing = [index for index in range(count) if f"{port}[{index}]" not in bits]
            if missing:
                raise scanlib.InputError(f"port {port} has no bit {missing[0]} for {count} chains")
        self.owner = {}
        for index in range(count):
            elements, parity = self.trace(index)
            self.chains.append({"index": index, "elements": elements, "tail_parity": parity,
                                "complete": parity is not None})
            for element in elements:
                self.check_enable(index, element)
            if parity is None:
                continue
            launch, latches = None, []
            for element in elements:
                if element["clock"] is None:
                    launch, latches = None, []
                    break
                if element["kind"] == "latch":
                    latches.append(element)
                    continue
                self.check_pair(index, launch, element, latches)
                launch, latches = element, []
            else:
                self.check_pair(index, launch, None, latches)

        lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in self.chains]
        if lengths and max(lengths) - min(lengths) > 1:
            listed = ", ".join(f"{index}:{length}" for index, length in enumerate(lengths))
            self.violation("balance", f"chain lengths differ by {max(lengths) - min(lengths)} (chain:length {listed})")

        for name, instance in sorted(self.design.instances.items()):
            kind = self.design.cells[instance["master"]]["kind"]
            if kind == "scanflop" and name not in self.owner:
                self.violation("unique", f"scan flop {display(name)} is in no chain")
            elif kind == "flop":
                self.violation("nonscan", f"flop {display(name)} ({instance['master']}) is not a scan flop")
            elif kind == "latch" and name not in self.owner:
                self.violation("latch", f"latch {display(name)} is in no chain")
        return lengths


def write_chains(path, chains):
    with open(path, "w") as handle:
        handle.write("chain\tposition\tinstance\tkind\tclock\tedge\tinverting\n")
        for chain in chains:
            for position, element in enumerate(chain["elements"]):
                handle.write(f"{chain['index']}\t{position}\t{display(element['instance'])}\t{element['kind']}\t"
                             f"{element['clock']}\t{element['edge']}\t{element['inverting']}\n")


def write_summary(path, chains, settings):
    with open(path, "w") as handle:
        handle.write("chain\tcomplete\tlength\tlatches\tparity\n")
        for chain in chains:
            flops = sum(element["kind"] == "flop" for element in chain["elements"])
            latches = len(chain["elements"]) - flops
            parity = sum(element["inverting"] for element in chain["elements"]) + (chain["tail_parity"] or 0)
            handle.write(f"{chain['index']}\t{int(chain['complete'])}\t{flops}\t{latches}\t{parity % 2}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains of a flat netlist and check the stitching rules.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeatable); the ASAP7 TT set by default")
    parser.add_argument("--chains-out", help="write the traced chains in the fault simulator's chains.tsv format")
    parser.add_argument("--summary-out", help="write chain lengths and inversion parity")
    parser.add_argument("--cache", help="folder for parsed Liberty cells")
    arguments = parser.parse_args()

    try:
        settings = scanlib.read_settings(arguments.settings)
        netlist = scanlib.Netlist(arguments.netlist, arguments.top or settings.get("design"))
        design = scanlib.Design(netlist, arguments.liberty or scanlib.default_liberty(), arguments.cache)
        check = Check(design, settings)
        lengths = check.run()
    except scanlib.InputError as error:
        print(f"structural_check: error: {error}")
        return 2

    if arguments.chains_out:
        write_chains(arguments.chains_out, check.chains)
    if arguments.summary_out:
        write_summary(arguments.summary_out, check.chains, settings)

    for rule, text in check.violations:
        print(f"VIOLATION {rule}: {text}")
    flops = sum(lengths)
    latches = sum(len(chain["elements"]) for chain in check.chains) - flops
    shortest, longest = (min(lengths), max(lengths)) if lengths else (0, 0)
    print(f"chains {len(lengths)}, flops {flops}, lockup latches {latches}, lengths {shortest} to {longest}, "
          f"violations {len(check.violations)}")
    return 1 if check.violations else 0


if __name__ == "__main__":
    sys.exit(main())
