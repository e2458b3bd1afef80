#!/usr/bin/env python3
"""Counts the instances of the kit update's banned cells in a netlist."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dont-use", required=True, help="the updated kit's dont_use.txt")
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", help="file for the counts, one kind and flavour a line")
    parser.add_argument("--none", action="store_true", help="fail if any banned instance is left")
    parser.add_argument("netlist")
    args = parser.parse_args()

    label = f"banned-cells {args.level}"
    try:
        with open(args.dont_use) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        modules = netlist.read_verilog([args.netlist])
        top = netlist.top_module(modules, args.level)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL {label}: {error}")
        return 2
    if not banned:
        print(f"FAIL {label}: {args.dont_use} lists no cell")
        return 2

    counts = collections.Counter()
    for cell, _, _ in top.instances:
        if cell in banned:
            counts[cell] += 1
    instances = len(top.instances)

    kinds = collections.Counter()
    for cell, count in counts.items():
        kinds[cell.split("_ASAP7_75t_")[0]] += count
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"# {args.netlist}: {instances} instances\n")
            for cell in sorted(banned):
                handle.write(f"{cell}\t{counts[cell]}\n")

    total = sum(counts.values())
    detail = ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) or "none"
    print(f"{label}: {total} banned instances of {instances} ({detail})")
    for cell in sorted(counts):
        print(f"{label}: {counts[cell]} {cell}")
    if args.none:
        if total:
            print(f"FAIL {label}: {total} banned instances left")
            return 1
        print(f"PASS {label}: no banned instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
