#!/usr/bin/env python3
"""Compares two chain tables in the fault simulator's chains.tsv format."""
import sys


def read(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:7] != ["chain", "position", "instance", "kind", "clock", "edge", "inverting"]:
            raise ValueError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            chains.setdefault(int(fields[0]), []).append(fields)
    for rows in chains.values():
        rows.sort(key=lambda fields: int(fields[1]))
    return chains


def main():
    if len(sys.argv) != 3:
        print("usage: compare_chains.py TRACE.tsv REFERENCE.tsv")
        return 2
    try:
        traced, reference = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_chains: error: {error}")
        return 2
    differences = []
    for chain in sorted(set(traced) | set(reference)):
        left, right = traced.get(chain, []), reference.get(chain, [])
        if len(left) != len(right):
            differences.append(f"chain {chain}: {len(left)} elements against {len(right)}")
        for mine, theirs in zip(left, right):
            if [mine[2], mine[3], mine[4], mine[5]] != [theirs[2], theirs[3], theirs[4], theirs[5]]:
                differences.append(f"chain {chain} position {mine[1]}: {' '.join(mine[2:6])} against "
                                   f"{' '.join(theirs[2:6])}")
                break
        parity = [sum(int(fields[6]) for fields in rows) % 2 for rows in (left, right)]
        if parity[0] != parity[1]:
            differences.append(f"chain {chain}: inversion parity {parity[0]} against {parity[1]}")
    for line in differences[:20]:
        print(line)
    print(f"chains {len(reference)}, differences {len(differences)}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
