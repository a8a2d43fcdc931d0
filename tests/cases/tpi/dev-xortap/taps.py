#!/usr/bin/env python3
"""Observation taps of each TP-FF in an inserted netlist, and the sharing check.

taps.py apart ORIGINAL.v INSERTED.v NAME
    PASS or FAIL NAME: every pair of nets observed through one TP-FF has
    fan-in cones that do not meet in the original netlist.
taps.py merge INSERTED.v FIRST SECOND OUT.v
    writes OUT.v with the taps of TP-FF SECOND joined to those of FIRST
    through an extra XOR2, and SECOND's D on its own QN.
"""
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        cells[name] = (master, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    return text, cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driven[net] = name
    return driven


def is_flop(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL"))


def fanin(cells, driven, net):
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        cell = driven.get(current)
        if cell is None or is_flop(cells[cell][0]):
            continue
        for pin, source in cells[cell][1].items():
            if pin not in OUTPUTS and source not in seen:
                seen.add(source)
                queue.append(source)
    return seen


def taps(cells):
    """original nets observed by each TP-FF, through compactor gates and tap buffers"""
    driven = drivers(cells)
    result = {}
    for name, (master, pins) in cells.items():
        if not name.startswith("tpi_ff_"):
            continue
        observed = []
        queue = [pins.get("D", "")]
        while queue:
            net = queue.pop()
            if net == pins.get("QN"):
                continue
            cell = driven.get(net, "")
            if cell.startswith(("tpi_cmp_", "tpi_buf_")):
                queue += [n for p, n in cells[cell][1].items() if p not in OUTPUTS]
            else:
                observed.append(net)
        result[name] = sorted(observed)
    return result


def apart(original, inserted, test):
    _, gold = read(original)
    _, gate = read(inserted)
    driven = drivers(gold)
    problems = []
    observed = taps(gate)
    for tpff, nets in sorted(observed.items()):
        for i, first in enumerate(nets):
            for second in nets[i + 1:]:
                shared = fanin(gold, driven, first) & fanin(gold, driven, second)
                if shared:
                    problems.append(f"{tpff} observes {first} and {second}, whose fan-in cones meet at {sorted(shared)[0]}")
    print("# " + test + ": " + ", ".join(f"{t} observes {{{' '.join(n)}}}" for t, n in sorted(observed.items())))
    if problems:
        print(f"FAIL {test}: " + "; ".join(problems[:4]))
        return 1
    print(f"PASS {test}")
    return 0


def merge(inserted, first, second, out):
    text, cells = read(inserted)
    if first not in cells or second not in cells:
        sys.exit(f"no TP-FF {first} or {second} in {inserted}")
    first_d = cells[first][1]["D"]
    second_d = cells[second][1]["D"]
    second_qn = cells[second][1]["QN"]

    def rewire(source, name, new_d):
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\.D\()\s*[^()]*?\s*(\))", re.M | re.S)
        result, count = pattern.subn(lambda m: m.group(1) + new_d + m.group(2), source, count=1)
        if count != 1:
            sys.exit(f"cannot rewire the D pin of {name}")
        return result

    text = rewire(text, first, "tpi_shared_d")
    text = rewire(text, second, second_qn)
    header = text.index(";") + 1
    text = text[:header] + "\n wire tpi_shared_d;" + text[header:]
    extra = f" XOR2xp5_ASAP7_75t_R tpi_cmp_shared (.A({first_d}),\n    .B({second_d}),\n    .Y(tpi_shared_d));\nendmodule"
    text = re.sub(r"endmodule\s*$", extra, text)
    open(out, "w").write(text + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "apart":
        sys.exit(apart(*sys.argv[2:]))
    if len(sys.argv) == 6 and sys.argv[1] == "merge":
        merge(*sys.argv[2:])
        sys.exit(0)
    sys.exit(__doc__)
