#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# the specification's limit on SLVT cells
LIMIT = 0.25

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_cells(modules, module, weight, counts, others):
    for cell, _, _ in module.instances:
        if cell in modules:
            count_cells(modules, modules[cell], weight, counts, others)
            continue
        match = STANDARD_CELL.search(cell)
        if not match:
            others[cell] += weight
        elif PHYSICAL_ONLY.match(cell):
            others["physical-only"] += weight
        else:
            counts[VT_NAMES[match.group(1)]] += weight


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="Verilog netlist files")
    parser.add_argument("--top", help="top module, if the files hold more than one tree")
    args = parser.parse_args()

    try:
        modules = netlist.read_verilog(args.netlist)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL vt-share: {error}")
        return 2

    counts = collections.Counter()
    others = collections.Counter()
    count_cells(modules, top, 1, counts, others)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt-share {top.name}: no standard cells in {' '.join(args.netlist)}")
        return 2

    excluded = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
    print(f"{top.name}: {total} standard cells, " + ", ".join(f"{counts[name]} {name}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name]))
    if excluded:
        print(f"not counted: {excluded}")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} vt-share {top.name}: SLVT {share:.1%} of {total} cells, limit {LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
