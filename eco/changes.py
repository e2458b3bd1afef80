#!/usr/bin/env python3
"""Compares an ECO layout with its frozen start: macros kept, and the
instances changed beyond the banned replacements against a share of the
frozen instances."""

import argparse
import collections
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(;|$)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# the cells that take a banned cell's place, by the names that the ECO gives
# them after the cell they replace
REPLACEMENTS = {
    "FAx1": {"carry": "MAJIxp5", "half_sum": "XOR2", "sum": "XNOR2"},
    "XOR2xp5": {},
    "XNOR2xp5": {},
}


def read_components(path):
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            pending += line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = ""
            if not match:
                continue
            name, master, rest = match.group(1), match.group(2), match.group(3)
            place = PLACEMENT.search(rest)
            where = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            components[name.replace("\\", "")] = (master, where)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def kind_of(master):
    return master.split("_ASAP7_75t_")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="the frozen DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--dont-use", required=True, help="the updated kit's dont_use.txt")
    parser.add_argument("--level", required=True)
    parser.add_argument("--share", type=float, default=4.0, help="percent of the frozen instances")
    parser.add_argument("--table", help="file for the figures")
    args = parser.parse_args()

    try:
        with open(args.dont_use) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        frozen = read_components(args.frozen)
        eco = read_components(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL eco-changes {args.level}: {error}")
        return 2
    if not banned:
        print(f"FAIL eco-changes {args.level}: {args.dont_use} lists no cell")
        return 2

    def counted(components):
        return {name: value for name, value in components.items() if not PHYSICAL_ONLY.match(value[0])}

    frozen_cells = counted(frozen)
    eco_cells = counted(eco)
    if not frozen_cells:
        print(f"FAIL eco-changes {args.level}: no instances in {args.frozen}")
        return 2

    # macros at their frozen places
    macro_faults = []
    for name, (master, where) in sorted(frozen_cells.items()):
        if STANDARD_CELL.search(master):
            continue
        if name not in eco_cells:
            macro_faults.append(f"{name} ({master}) removed")
        elif eco_cells[name] != (master, where):
            macro_faults.append(f"{name} ({master}) at {where} in the frozen layout, {eco_cells[name][1]} now")
    for name, (master, where) in sorted(eco_cells.items()):
        if not STANDARD_CELL.search(master) and name not in frozen_cells:
            macro_faults.append(f"{name} ({master}) added")
    macro_count = sum(1 for master, _ in frozen_cells.values() if not STANDARD_CELL.search(master))

    # banned cells and the cells that replace them
    removed_banned = {name for name in frozen_cells if frozen_cells[name][0] in banned and name not in eco_cells}
    replacement = set()
    for name in removed_banned:
        for suffix in REPLACEMENTS[kind_of(frozen_cells[name][0])]:
            if f"{name}_{suffix}" in eco_cells:
                replacement.add(f"{name}_{suffix}")
    resized_banned = {name for name in frozen_cells if frozen_cells[name][0] in banned and name in eco_cells
                      and kind_of(eco_cells[name][0]).startswith(kind_of(frozen_cells[name][0])[:-3])}

    figures = collections.OrderedDict()
    added = [name for name in eco_cells if name not in frozen_cells and name not in replacement]
    removed = [name for name in frozen_cells if name not in eco_cells and name not in removed_banned]
    resized = []
    moved = []
    for name, (master, where) in frozen_cells.items():
        if name not in eco_cells or name in resized_banned:
            continue
        now_master, now_where = eco_cells[name]
        if now_master != master:
            resized.append(name)
        elif now_where != where:
            moved.append(name)
    resized_moved = sum(1 for name in resized if eco_cells[name][1] != frozen_cells[name][1])

    limit = int(len(frozen_cells) * args.share / 100.0)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    figures["frozen_instances"] = len(frozen_cells)
    figures["eco_instances"] = len(eco_cells)
    figures["banned_removed"] = len(removed_banned)
    figures["banned_resized"] = len(resized_banned)
    figures["replacement_cells"] = len(replacement)
    figures["added"] = len(added)
    figures["removed"] = len(removed)
    figures["resized"] = len(resized)
    figures["resized_and_moved"] = resized_moved
    figures["moved"] = len(moved)
    figures["changed"] = changed
    figures["limit"] = limit
    figures["macros"] = macro_count
    figures["macros_changed"] = len(macro_faults)
    if args.table:
        with open(args.table, "w") as handle:
            for key, value in figures.items():
                handle.write(f"{key}\t{value}\n")

    label = args.level
    print(f"eco-changes {label}: {len(frozen_cells)} frozen instances, {len(removed_banned)} banned removed "
          f"with {len(replacement)} cells in their place, {len(resized_banned)} banned resized")
    print(f"eco-changes {label}: beyond them {len(added)} added, {len(removed)} removed, {len(resized)} resized "
          f"({resized_moved} of them moved), {len(moved)} moved")
    for name in (removed + moved)[:10]:
        print(f"eco-changes {label}: changed frozen instance {name}")
    status = 0
    if len(frozen_cells) and banned & {master for master, _ in eco_cells.values()}:
        left = sum(1 for master, _ in eco_cells.values() if master in banned)
        print(f"FAIL eco-changes {label}: {left} banned instances left in the ECO layout")
        status = 1
    if changed > limit:
        print(f"FAIL eco-changes {label}: {changed} instances changed beyond the banned replacements, "
              f"limit {limit} ({args.share:g}% of {len(frozen_cells)})")
        status = 1
    else:
        print(f"PASS eco-changes {label}: {changed} instances changed beyond the banned replacements, "
              f"limit {limit} ({args.share:g}% of {len(frozen_cells)})")
    for fault in macro_faults[:10]:
        print(f"eco-macros {label}: {fault}")
    if macro_faults:
        print(f"FAIL eco-macros {label}: {len(macro_faults)} of {macro_count} macros not at their frozen place")
        status = 1
    elif macro_count:
        print(f"PASS eco-macros {label}: {macro_count} macros at their frozen places and orientations")
    else:
        print(f"FAIL eco-macros {label}: no macro in {args.frozen}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
