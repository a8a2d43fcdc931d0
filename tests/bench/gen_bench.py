#!/usr/bin/env python3
"""Writes Verilator models of the netlist's cells from their Liberty functions, and the bench wrapper."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scanlib
from scanlib import InputError, Function

MAX_CHAINS = 64
MAX_CLOCKS = 8


def port_list(cell):
    ports = []
    for pin, info in cell["pins"].items():
        if info["direction"] not in ("input", "output", "inout"):
            continue
        width = info.get("bus")
        declared = f"[{width[1]}:{width[2]}] " if width else ""
        ports.append((info["direction"], declared, pin))
    return ports


def edge_of(expression, kind):
    function = Function(expression)
    variables = function.variables()
    if len(variables) != 1:
        raise InputError(f"{kind} '{expression}' is not a single clock pin")
    (pin,) = variables
    high = function.evaluate({pin: 1})
    return pin, high


def model(cell):
    name = cell["name"]
    ports = port_list(cell)
    lines = [f"module {name} ({', '.join(pin for _, _, pin in ports)});"]
    for direction, declared, pin in ports:
        lines.append(f"  {direction} {declared}{pin};")
    kind = cell["kind"]
    if kind in ("comb", "buffer", "inverter", "tie"):
        for pin in cell["outputs"]:
            lines.append(f"  assign {pin} = {Function(cell['pins'][pin]['function']).verilog()};")
    elif kind in ("flop", "scanflop"):
        states = cell["ff"]["states"]
        clock, high = edge_of(cell["ff"]["clocked_on"], "clocked_on")
        lines.append(f"  reg {states[0]};")
        lines.append(f"  always @({'posedge' if high else 'negedge'} {clock})")
        lines.append(f"    {states[0]} <= {Function(cell['ff']['next_state']).verilog()};")
        if len(states) > 1:
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        for pin in cell["outputs"]:
            lines.append(f"  assign {pin} = {Function(cell['pins'][pin]['function']).verilog()};")
    elif kind == "latch":
        states = cell["latch"]["states"]
        lines.append(f"  reg {states[0]};")
        lines.append("  always_latch")
        lines.append(f"    if ({Function(cell['latch']['enable']).verilog()})")
        lines.append(f"      {states[0]} = {Function(cell['latch']['data_in']).verilog()};")
        if len(states) > 1:
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        for pin in cell["outputs"]:
            lines.append(f"  assign {pin} = {Function(cell['pins'][pin]['function']).verilog()};")
    elif kind == "icg":
        enable = " | ".join(cell["enable_pins"])
        clock = cell["clock_pin"]
        lines.append("  reg enabled;")
        lines.append("  always_latch")
        lines.append(f"    if (!{clock})")
        lines.append(f"      enabled = {enable};")
        lines.append(f"  assign {cell['out_pin']} = {clock} & enabled;")
    elif kind == "macro":
        # read data of a macro is gated off in test mode, so a stub that reads 0 is enough
        for direction, declared, pin in ports:
            if direction == "output":
                lines.append(f"  assign {pin} = '0;")
    else:
        raise InputError(f"no model for cell {name} of kind {kind}")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def literal(text, width):
    text = text.strip()
    match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-F_]+)$", text)
    try:
        if match:
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
        else:
            value = int(text, 0)
    except ValueError:
        raise InputError(f"held value '{text}' is not a number")
    if value >> width:
        raise InputError(f"held value '{text}' does not fit in {width} bits")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--cache")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model that replaces a macro stub")
    parser.add_argument("--length", type=int, required=True, help="longest chain")
    parser.add_argument("--patterns", type=int, required=True, help="patterns of the RTL logic BIST run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = scanlib.read_settings(arguments.settings)
        netlist = scanlib.Netlist(arguments.netlist, arguments.top or settings.get("design"))
        design = scanlib.Design(netlist, arguments.liberty or scanlib.default_liberty(), arguments.cache)
        generate(arguments, settings, netlist, design)
    except InputError as error:
        print(f"gen_bench: error: {error}")
        return 2
    return 0


def generate(arguments, settings, netlist, design):
    os.makedirs(arguments.out, exist_ok=True)
    replaced = {}
    for path in arguments.macro_model:
        with open(path) as handle:
            for module in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                replaced[module] = path

    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write("// generated by tests/bench/gen_bench.py from the Liberty functions\n")
        for name in sorted(design.cells):
            if name not in replaced:
                handle.write(model(design.cells[name]))
        for name in sorted(design.physical):
            handle.write(f"module {name} ();\nendmodule\n")
    with open(os.path.join(arguments.out, "sources.txt"), "w") as handle:
        for path in sorted(set(path for name, path in replaced.items() if name in design.cells)):
            handle.write(os.path.abspath(path) + "\n")

    # clocks in port order, capture order as indices
    inputs = [port for port in netlist.ports if netlist.port_direction(port) == "input"]
    clocks = [port for port in inputs if port in settings["capture_order"]]
    for clock in settings["capture_order"] + [settings["scan_clock"]]:
        if clock not in clocks:
            raise InputError(f"clock {clock} is not an input port of {netlist.top}")
    if len(clocks) > MAX_CLOCKS:
        raise InputError(f"{len(clocks)} clocks; the bench supports {MAX_CLOCKS}")
    chains = settings["chains"]
    if chains > MAX_CHAINS:
        raise InputError(f"{chains} chains; the bench supports {MAX_CHAINS}")
    order = 0
    for position, clock in enumerate(settings["capture_order"]):
        order |= clocks.index(clock) << (4 * position)

    scan_in, scan_out = settings["scan_in"], settings["scan_out"]
    scan_enable, test_mode = settings["scan_enable"], settings["test_mode"]
    for port in (scan_in, scan_out, scan_enable, test_mode):
        if port not in netlist.declarations:
            raise InputError(f"port {port} is missing from {netlist.top}")

    # held inputs, every other input at 0
    held_bits = []
    values = {}
    for key, text in settings["held"].items():
        match = re.match(r"^(.*)\[(\d+)\]$", key)
        port, bit = (match.group(1), int(match.group(2))) if match else (key, None)
        if port not in inputs:
            raise InputError(f"held input {key} is not an input port")
        bits = netlist.bits_of(port)
        if bit is not None:
            if f"{port}[{bit}]" not in bits:
                raise InputError(f"held input {key} is not a bit of {port}")
            values[f"{port}[{bit}]"] = literal(text, 1)
        else:
            value = literal(text, len(bits))
            for index, name in enumerate(reversed(bits)):
                values[name] = value >> index & 1
    connections = []
    for port in netlist.ports:
        direction = netlist.port_direction(port)
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif port == scan_enable:
            connections.append(f".{port}(use_bist ? bist_scan_en : scan_en_in)")
        elif port == test_mode:
            connections.append(f".{port}(use_bist ? bist_test_mode : 1'b1)")
        elif port == scan_in:
            connections.append(f".{port}(use_bist ? bist_scan_in : scan_in_in[{chains - 1}:0])")
        elif port == scan_out:
            connections.append(f".{port}(scan_out[{chains - 1}:0])")
        elif direction == "input":
            bits = []
            for name in netlist.bits_of(port):
                if name in values:
                    bits.append(f"held[{len(held_bits)}]")
                    held_bits.append(values[name])
                else:
                    bits.append("1'b0")
            connections.append(f".{port}({{{', '.join(bits)}}})")
        else:
            connections.append(f".{port}()")
    width = max(1, len(held_bits))
    held_value = "".join(str(bit) for bit in reversed(held_bits)) or "0"

    wrapper = f"""// generated by tests/bench/gen_bench.py
module bench_top (
  input  logic [{MAX_CLOCKS - 1}:0]  clock_in,
  input  logic        scan_en_in,
  input  logic [{MAX_CHAINS - 1}:0] scan_in_in,
  output logic [{MAX_CHAINS - 1}:0] scan_out,
  input  logic        use_bist,
  input  logic        bist_clk,
  input  logic        bist_rst,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [31:0] bist_signature
);
  localparam logic [{width - 1}:0] HELD = {width}'b{held_value};
  logic [{len(clocks) - 1}:0] bist_clock;
  logic [{len(clocks) - 1}:0] clock;
  logic bist_scan_en, bist_test_mode, bist_busy;
  logic [{width - 1}:0] bist_held, held;
  logic [{chains - 1}:0] bist_scan_in;

  lbist #(
    .CHAINS({chains}), .LENGTH({arguments.length}), .PATTERNS({arguments.patterns}), .CLOCKS({len(clocks)}),
    .CAPTURE_ORDER(32'h{order:08x}), .HELD_WIDTH({width}), .HELD_VALUE(HELD)
  ) u_lbist (
    .clk(bist_clk), .rst(bist_rst), .start(bist_start), .block_clk(bist_clock), .scan_en(bist_scan_en),
    .test_mode(bist_test_mode), .held(bist_held), .scan_in(bist_scan_in), .scan_out(scan_out[{chains - 1}:0]),
    .busy(bist_busy), .done(bist_done), .signature(bist_signature)
  );

  assign clock = use_bist ? bist_clock : clock_in[{len(clocks) - 1}:0];
  assign held = use_bist ? bist_held : HELD;
"""
    if chains < MAX_CHAINS:
        wrapper += f"  assign scan_out[{MAX_CHAINS - 1}:{chains}] = '0;\n"
    wrapper += f"\n  {netlist.top} u_block (\n    " + ",\n    ".join(connections) + "\n  );\nendmodule\n"
    with open(os.path.join(arguments.out, "bench_top.sv"), "w") as handle:
        handle.write(wrapper)

    with open(os.path.join(arguments.out, "bench.cfg"), "w") as handle:
        handle.write(f"chains {chains}\n")
        handle.write(f"clocks {' '.join(clocks)}\n")
        handle.write(f"scan_clock {clocks.index(settings['scan_clock'])}\n")
        handle.write(f"capture_order {' '.join(str(clocks.index(clock)) for clock in settings['capture_order'])}\n")
        handle.write(f"bist_length {arguments.length}\n")
        handle.write(f"bist_patterns {arguments.patterns}\n")


if __name__ == "__main__":
    sys.exit(main())
