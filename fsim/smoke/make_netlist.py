#!/usr/bin/env python3
"""Writes a random scan-stitched ASAP7 netlist and its settings for fsim development runs."""

import argparse
import random

parser = argparse.ArgumentParser()
parser.add_argument("--flops", type=int, default=400)
parser.add_argument("--gates", type=int, default=4500)
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--macros", type=int, default=2)
parser.add_argument("--gated", type=int, default=6)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--ungated-macro", action="store_true")
parser.add_argument("--out", required=True)
args = parser.parse_args()
rng = random.Random(args.seed)

lines = []
wires = set()
count = {"n": 0, "u": 0}


def net():
    count["n"] += 1
    name = f"n{count['n']}"
    wires.add(name)
    return name


def cell(master, pins):
    count["u"] += 1
    name = f"u{count['u']}"
    conns = ", ".join(f".{p}({n})" for p, n in pins)
    lines.append(f"  {master}_ASAP7_75t_R {name} ({conns});")
    return name


clocks = ["core_clk", "mem_clk", "cfg_clk"]
inputs = [f"din[{i}]" for i in range(16)]
pool = list(inputs)
pool_weight_start = 0

# scan enable and clock distribution
se_nets = []
for i in range((args.flops + args.gated) // 16 + 1):
    n = net()
    cell("BUFx2", [("A", "scan_en"), ("Y", n)])
    se_nets.append(n)
clock_nets = {}
for c in clocks:
    n = net()
    cell("BUFx4", [("A", c), ("Y", n)])
    clock_nets[c] = n
tmn = net()
cell("INVx1", [("A", "test_mode"), ("Y", tmn)])
mode_net = net()
cell("BUFx2", [("A", "cfg_mode"), ("Y", mode_net)])
pool.append(mode_net)

# flops
flops = []
for i in range(args.flops):
    clock = rng.choices(clocks, [6, 3, 1])[0]
    falling = rng.random() < 0.2
    flops.append({"name": f"r{i}", "clock": clock, "falling": falling, "qn": net(), "d": None, "gate": None})
    pool.append(flops[-1]["qn"])

# ties
tie_hi, tie_lo = net(), net()
cell("TIEHIx1", [("H", tie_hi)])
cell("TIELOx1", [("L", tie_lo)])

# random logic
simple = [("NAND2xp33", ["A", "B"]), ("NOR2xp33", ["A", "B"]), ("AND2x2", ["A", "B"]), ("OR2x2", ["A", "B"]),
          ("XOR2xp5", ["A", "B"]), ("XNOR2xp5", ["A", "B"]), ("INVx1", ["A"]), ("BUFx2", ["A"]),
          ("AOI21xp33", ["A1", "A2", "B"]), ("OAI21xp33", ["A1", "A2", "B"]), ("AO22x1", ["A1", "A2", "B1", "B2"]),
          ("NAND3xp33", ["A", "B", "C"]), ("NOR3xp33", ["A", "B", "C"]), ("AND4x1", ["A", "B", "C", "D"]),
          ("MAJIxp5", ["A", "B", "C"]), ("AOI222xp33", ["A1", "A2", "B1", "B2", "C1", "C2"])]
macro_outputs = []
for m in range(args.macros):
    rd = [net() for _ in range(32)]
    gated = []
    for b in range(32):
        g = net()
        if args.ungated_macro and m == 0 and b == 0:
            cell("BUFx2", [("A", rd[b]), ("Y", g)])
        else:
            cell("AND2x2", [("A", rd[b]), ("B", tmn), ("Y", g)])
        gated.append(g)
    macro_outputs.append((m, rd))
    pool.extend(gated)


def pick():
    if rng.random() < 0.01:
        return rng.choice([tie_hi, tie_lo])
    if rng.random() < 0.6 and len(pool) > 40:
        return pool[rng.randrange(max(0, len(pool) - 300), len(pool))]
    return rng.choice(pool)


for g in range(args.gates):
    if rng.random() < 0.03:
        a, b, ci = pick(), pick(), pick()
        con, sn = net(), net()
        cell("FAx1", [("A", a), ("B", b), ("CI", ci), ("CON", con), ("SN", sn)])
        pool.extend([con, sn])
        continue
    master, pins = rng.choice(simple)
    y = net()
    cell(master, [(p, pick()) for p in pins] + [("Y", y)])
    pool.append(y)

for m, rd in macro_outputs:
    ins = [pick() for _ in range(8 + 32 + 2)]
    addr = ", ".join(ins[:8])
    wd = ", ".join(ins[8:40])
    rdl = ", ".join(reversed(rd))
    lines.append(f"  fakeram7_256x32 ram{m} (.clk({clock_nets['mem_clk']}), .addr_in({{{addr}}}), .wd_in({{{wd}}}), "
                 f".rd_out({{{rdl}}}), .we_in({ins[40]}), .ce_in({ins[41]}));")

# clock gates
gclk = {}
for i in range(args.gated):
    clock = rng.choice(clocks)
    enable = pick()
    g = net()
    se = se_nets[i % len(se_nets)]
    cell("ICGx1", [("CLK", clock_nets[clock]), ("ENA", enable), ("SE", se), ("GCLK", g)])
    gclk[i] = (clock, g)
for f in flops:
    f["d"] = pick()
    if rng.random() < 0.15 and gclk:
        i = rng.randrange(len(gclk))
        f["clock"] = gclk[i][0]
        f["gate"] = gclk[i][1]

# stitching: falling segments first, then by clock
order = sorted(flops, key=lambda f: (0 if f["falling"] else 1, clocks.index(f["clock"])))
per = [len(order) // args.chains + (1 if c < len(order) % args.chains else 0) for c in range(args.chains)]
latch_count = 0
start = 0
scan_clock = "core_clk"
for c in range(args.chains):
    chain = order[start:start + per[c]]
    start += per[c]
    prev_net = f"scan_in[{c}]"
    prev = None
    for k, f in enumerate(chain):
        if prev is None:
            if not f["falling"] and f["clock"] != scan_clock:
                q = net()
                cell("DLLx1", [("D", prev_net), ("CLK", clock_nets[scan_clock]), ("Q", q)])
                prev_net = q
        elif prev["clock"] != f["clock"]:
            q = net()
            master = "DHLx1" if prev["falling"] and f["falling"] else "DLLx1"
            cell(master, [("D", prev_net), ("CLK", clock_nets[prev["clock"]]), ("Q", q)])
            prev_net = q
        elif not prev["falling"] and f["falling"]:
            raise SystemExit("rising before falling")
        master = "SDFLx1" if f["falling"] else "SDFHx1"
        clk = f["gate"] if f["gate"] else clock_nets[f["clock"]]
        se = se_nets[rng.randrange(len(se_nets))]
        lines.append(f"  {master}_ASAP7_75t_R {f['name']} (.CLK({clk}), .D({f['d']}), .SE({se}), .SI({prev_net}), .QN({f['qn']}));")
        prev_net = f["qn"]
        if rng.random() < 0.05:
            b = net()
            cell("INVx1", [("A", prev_net), ("Y", b)])
            prev_net = b
        prev = f
    if prev is not None and not prev["falling"] and prev["clock"] != scan_clock:
        q = net()
        cell("DLLx1", [("D", prev_net), ("CLK", clock_nets[prev["clock"]]), ("Q", q)])
        prev_net = q
    lines.append(f"  assign scan_out[{c}] = {prev_net};")

outs = [pick() for _ in range(8)]
for i, o in enumerate(outs):
    lines.append(f"  assign dout[{i}] = {o};")

C = args.chains
with open(args.out + ".v", "w") as v:
    v.write("module top (core_clk, mem_clk, cfg_clk, scan_en, test_mode, cfg_mode, scan_in, scan_out, din, dout);\n")
    v.write("  input core_clk, mem_clk, cfg_clk, scan_en, test_mode, cfg_mode;\n")
    v.write(f"  input [{C - 1}:0] scan_in;\n  output [{C - 1}:0] scan_out;\n  input [15:0] din;\n  output [7:0] dout;\n")
    for w in sorted(wires):
        v.write(f"  wire {w};\n")
    v.write("\n".join(lines) + "\nendmodule\n")
with open(args.out + ".tcl", "w") as s:
    s.write(f"set chains {C}\nset scan_clock core_clk\nset capture_order {{core_clk mem_clk cfg_clk}}\nset held {{cfg_mode 1}}\n")
