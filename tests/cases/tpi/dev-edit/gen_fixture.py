#!/usr/bin/env python3
"""Writes a scan-replaced, stock-stitched gate-level netlist for editing tests."""
import argparse
import random

SUFFIX = "_ASAP7_75t_R"


class Netlist:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.wires = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f"n{self.count}"
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        conn = ", ".join(f".{p}({n})" for p, n in pins.items())
        self.lines.append(f"  {master}{SUFFIX} {name} ({conn});")

    def gate(self, master, inputs):
        out = self.net()
        pins = dict(zip("ABCD", inputs))
        pins["Y"] = out
        self.cell(master, f"g{self.count}", pins)
        return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", type=int, default=12, help="flops per domain")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--top", default="edt")
    parser.add_argument("out")
    args = parser.parse_args()

    nl = Netlist(args.seed)
    rng = nl.rng
    domains = [("core_clk", "H"), ("core_clk", "L"), ("mem_clk", "H"),
               ("mem_clk", "L"), ("cfg_clk", "H")]
    width = 8
    inputs = [f"in_a[{i}]" for i in range(width)]

    # flop outputs first so that logic can use any of them
    flops = []
    for clock, edge in domains:
        for index in range(args.flops):
            name = f"r_{clock.split('_')[0]}_{edge.lower()}_{index}"
            flops.append({"name": name, "clock": clock, "edge": edge,
                          "q": nl.net(), "d": None})

    # scan enable distribution and one clock gate
    se_nets = ["scan_en"]
    for index in range(2):
        se_buf = nl.net()
        nl.cell("BUFx2", f"se_buf_{index}", {"A": "scan_en", "Y": se_buf})
        se_nets.append(se_buf)
    gated = nl.net()
    enable = nl.gate("NOR2xp33", [flops[0]["q"], flops[1]["q"]])
    nl.cell("ICGx1", "cg_core", {"CLK": "core_clk", "ENA": enable,
                                 "SE": "scan_en", "GCLK": gated})

    # synchroniser from cfg_clk into core_clk
    cfg_flops = [f for f in flops if f["clock"] == "cfg_clk"]
    sync = [{"name": f"sync_{stage}", "clock": "core_clk", "edge": "H",
             "q": nl.net(), "d": None} for stage in range(2)]
    sync[0]["d"] = cfg_flops[0]["q"]
    sync[1]["d"] = sync[0]["q"]

    # combinational logic per flop
    def pool_for(flop):
        same = [f["q"] for f in flops if f["clock"] == flop["clock"]]
        if flop["clock"] == "core_clk":
            same += [f["q"] for f in flops if f["clock"] == "mem_clk"][:4]
            same.append(sync[1]["q"])
        return same + inputs

    def random_cone(pool, depth):
        if depth == 0:
            return rng.choice(pool)
        pick = rng.random()
        if pick < 0.15:
            # wide equality, the classic random-pattern-resistant shape
            bits = [nl.gate("XNOR2xp5", [rng.choice(pool), rng.choice(pool)])
                    for _ in range(4)]
            return nl.gate("AND4x1", bits)
        if pick < 0.3:
            return nl.gate("INVx1", [random_cone(pool, depth - 1)])
        if pick < 0.4:
            return nl.gate("BUFx2", [random_cone(pool, depth - 1)])
        master = rng.choice(["NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2",
                             "XOR2xp5", "NAND3xp33"])
        count = 3 if master.startswith("NAND3") else 2
        return nl.gate(master, [random_cone(pool, depth - 1) for _ in range(count)])

    for flop in flops:
        flop["d"] = random_cone(pool_for(flop), args.depth)

    # outputs
    outputs = []
    core = [f["q"] for f in flops if f["clock"] == "core_clk"]
    for index in range(width):
        outputs.append(nl.gate("NAND2xp5", [rng.choice(core), rng.choice(core)]))

    # stock chains in netlist order, placement ignored
    scan_flops = flops + sync
    chains = [[] for _ in range(args.chains)]
    for index, flop in enumerate(scan_flops):
        chains[index % args.chains].append(flop)
    scan_out_nets = []
    for chain_index, chain in enumerate(chains):
        previous = f"scan_in[{chain_index}]"
        for flop in chain:
            flop["si"] = previous
            previous = flop["q"]
        if chain_index == 0:
            buffered = nl.net()
            nl.cell("BUFx2", "so_buf_0", {"A": previous, "Y": buffered})
            previous = buffered
        scan_out_nets.append(previous)

    for index, flop in enumerate(scan_flops):
        clock = flop["clock"]
        if flop is flops[2] or flop is flops[3]:
            clock = gated
        master = "SDFHx1" if flop["edge"] == "H" else "SDFLx1"
        nl.cell(master, flop["name"], {"CLK": clock, "D": flop["d"],
                                        "SE": se_nets[index % len(se_nets)],
                                        "SI": flop["si"], "QN": flop["q"]})

    chains_msb = args.chains - 1
    ports = ["core_clk", "mem_clk", "cfg_clk", "scan_en", "test_mode",
             "scan_in", "scan_out", "in_a", "out_y"]
    with open(args.out, "w") as handle:
        handle.write(f"module {args.top} ({', '.join(ports)});\n")
        handle.write("  input core_clk, mem_clk, cfg_clk, scan_en, test_mode;\n")
        handle.write(f"  input [{chains_msb}:0] scan_in;\n")
        handle.write(f"  output [{chains_msb}:0] scan_out;\n")
        handle.write(f"  input [{width - 1}:0] in_a;\n")
        handle.write(f"  output [{width - 1}:0] out_y;\n")
        for wire in nl.wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(nl.lines) + "\n")
        for index, net in enumerate(outputs):
            handle.write(f"  assign out_y[{index}] = {net};\n")
        for index, net in enumerate(scan_out_nets):
            handle.write(f"  assign scan_out[{index}] = {net};\n")
        handle.write("endmodule\n")


if __name__ == "__main__":
    main()
