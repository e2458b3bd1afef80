#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

TARGETS = {
    "trn_partition": {
        "aspect": 2.5,
        "chains": 16,
        "signal_layers": ("M2", "M6"),
        "supply_layer": "M6",
        "utilization": 0.63,
    },
    "trn_top": {
        "aspect": 7.0,
        "chains": 72,
        "signal_layers": ("M2", "M7"),
        "supply_layer": "M9",
        "blocked_layer": "M7",
        "blocked_share": 1 / 3,
        "blockage_pitch": 6.0,
    },
}

ASPECT_TOLERANCE = 0.10
UTILIZATION_TOLERANCE = 0.03
BLOCKED_TOLERANCE = 0.03
SRAM_CHANNEL_MIN = 14.0
PARTITION_CHANNEL_MAX = 10.0
ABUTTED = 0.5
EDGE = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAMS = ("fakeram_256x64", "fakeram7_256x32")
PARTITION = "trn_partition"

# cells that the flow adds after the floorplan, which the starting
# utilization leaves out
LATER_CELLS = re.compile(r"^(TAP_|PHY_EDGE_|FILLER|rebuffer|load_slew|remap|split|wire\d|max_length|hold\d|clkbuf|cts|delay)")


def platform_lefs():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
    return [os.path.join(lef, name) for name in names]


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(section):
    return [" ".join(part.split()) for part in re.split(r";\s*(?=-\s|$)", section) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"path": path}
    layout["design"] = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = die
    layout["units"] = units

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, float(count) * float(step) / units))
    layout["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), (float(start) / units, int(count), float(step) / units))
    layout["tracks"] = tracks

    parts = sections(text)
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in parts:
            sys.exit(f"{path}: no {required} section")

    components = {}
    for statement in statements(parts["COMPONENTS"]):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    layout["components"] = components

    pins = {}
    for statement in statements(parts["PINS"]):
        words = statement.split()
        if "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }
    layout["pins"] = pins

    nets = {}
    for statement in statements(parts["NETS"]):
        words = statement.split()
        head = statement.split(" + ")[0]
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    layout["nets"] = nets

    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\s", parts.get("SPECIALNETS", "")))

    blockages = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if not layer:
            continue
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((layer.group(1), [float(value) / units for value in rect.groups()]))
    layout["blockages"] = blockages
    return layout


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_of(layout, masters):
    rows = layout["rows"]
    if not rows:
        return None
    heights = [master["height"] for master in masters.values() if master["class"] == "CORE" and master["height"] > 0]
    row_height = min(heights) if heights else 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def rule(self, name, ok, detail):
        self.count += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def utilization(layout, masters, report, target):
    core = core_of(layout, masters)
    if core is None:
        report.rule("utilization", False, "the floorplan DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.rule("utilization", False, f"no LEF for {component['master']}")
            return
        if LATER_CELLS.match(name):
            continue
        area += master["width"] * master["height"]
    share = area / core_area
    report.rule("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                f"{share:.1%} of the {core_area:.0f} um2 core at the floorplan, target {target:.0%}")


def aspect(layout, report, target):
    left, bottom, right, top = layout["die"]
    ratio = (right - left) / (top - bottom)
    report.rule("aspect", abs(ratio / target - 1) <= ASPECT_TOLERANCE,
                f"die {right - left:.1f} x {top - bottom:.1f} um, {ratio:.2f}:1 against {target:g}:1")


def pin_sides(layout, report, targets):
    left, bottom, right, top = layout["die"]
    wrong = []
    low, high = (LAYERS.index(layer) for layer in targets["signal_layers"])
    off_layer = []
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if abs(pin["y"] - bottom) <= EDGE:
            side = "south"
        elif abs(pin["y"] - top) <= EDGE:
            side = "north"
        elif abs(pin["x"] - left) <= EDGE:
            side = "west"
        elif abs(pin["x"] - right) <= EDGE:
            side = "east"
        else:
            side = "inside"
        wanted = "south" if name.startswith("phy_") else "north"
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
        if pin["layer"] not in LAYERS or not low <= LAYERS.index(pin["layer"]) <= high:
            off_layer.append(f"{name} on {pin['layer']}")
    report.rule("pin_sides", not wrong and layout["pins"],
                f"{len(layout['pins'])} pins, phy_ south and the rest north" if not wrong
                else f"{len(wrong)} misplaced: {', '.join(wrong[:5])}")
    report.rule("pin_layers", not off_layer,
                f"every pin within {'-'.join(targets['signal_layers'])}" if not off_layer
                else f"{len(off_layer)} pins off the routing layers: {', '.join(off_layer[:5])}")


def macros_of(layout, masters, names):
    found = []
    for name, component in layout["components"].items():
        if component["master"] in names:
            if component["x"] is None:
                found.append((name, component, None))
            else:
                found.append((name, component, box(component, masters)))
    return sorted(found, key=lambda item: (item[2] or (0, 0))[0])


def sram_channels(layout, masters, report):
    core = core_of(layout, masters)
    srams = macros_of(layout, masters, SRAMS)
    blocks = macros_of(layout, masters, [PARTITION])
    if not srams:
        report.rule("sram_channels", False, "no SRAM in the layout")
        return
    unplaced = [name for name, _, bounds in srams if bounds is None]
    if unplaced:
        report.rule("sram_channels", False, f"unplaced: {', '.join(unplaced)}")
        return
    obstacles = [bounds for _, _, bounds in srams + blocks if bounds]
    narrow = []
    widths = []
    for name, _, bounds in srams:
        for side in ("west", "east"):
            if side == "west":
                gaps = [bounds[0] - other[2] for other in obstacles
                        if other is not bounds and other[2] <= bounds[0] + ABUTTED and other[1] < bounds[3] and other[3] > bounds[1]]
                gaps.append(bounds[0] - core[0])
            else:
                gaps = [other[0] - bounds[2] for other in obstacles
                        if other is not bounds and other[0] >= bounds[2] - ABUTTED and other[1] < bounds[3] and other[3] > bounds[1]]
                gaps.append(core[2] - bounds[2])
            gap = min(gaps)
            if gap <= ABUTTED:
                continue
            widths.append(gap)
            if gap < SRAM_CHANNEL_MIN:
                narrow.append(f"{name} {side} {gap:.2f} um")
    report.rule("sram_channels", not narrow,
                f"narrowest channel beside an SRAM {min(widths):.2f} um, at least {SRAM_CHANNEL_MIN:g}" if not narrow
                else f"under {SRAM_CHANNEL_MIN:g} um: {', '.join(narrow[:6])}")


def partition_macros(layout, masters, report):
    core = core_of(layout, masters)
    srams = [item for item in macros_of(layout, masters, SRAMS) if item[2]]
    pairs = []
    index = 0
    while index + 1 < len(srams):
        west, east = srams[index], srams[index + 1]
        if abs(east[2][0] - west[2][2]) <= ABUTTED and abs(east[2][1] - west[2][1]) <= ABUTTED:
            pairs.append((west, east))
            index += 2
        else:
            index += 1
    paired = {item[0] for pair in pairs for item in pair}
    alone = [item[0] for item in srams if item[0] not in paired]
    turned = [f"{west[0]} {west[1]['orient']}/{east[1]['orient']}" for west, east in pairs
              if (west[1]["orient"], east[1]["orient"]) != ("N", "FN")]
    report.rule("macro_orientation", pairs and not alone and not turned,
                f"{len(pairs)} back-to-back pairs, each R0 west and MY east" if pairs and not alone and not turned
                else "; ".join(filter(None, [f"not in a pair: {', '.join(alone)}" if alone else "",
                                             f"pairs not R0/MY: {', '.join(turned)}" if turned else "",
                                             "no pairs" if not pairs else ""])))
    low = [f"{name} top at {bounds[3]:.2f}" for name, _, bounds in srams if core[3] - bounds[3] > EDGE]
    report.rule("sram_north_edge", not low,
                f"every SRAM within {EDGE:g} um of the core's north edge at {core[3]:.2f}" if not low
                else f"{len(low)} below the north edge: {', '.join(low[:4])}")


def top_macros(layout, masters, report):
    left, _, right, _ = layout["die"]
    middle = (left + right) / 2
    blocks = [item for item in macros_of(layout, masters, [PARTITION]) if item[2]]
    srams = [item for item in macros_of(layout, masters, SRAMS) if item[2]]
    turned = [f"{name} {component['orient']}" for name, component, _ in blocks if component["orient"] != "N"]
    for name, component, bounds in srams:
        wanted = "FN" if (bounds[0] + bounds[2]) / 2 < middle else "N"
        if component["orient"] != wanted:
            turned.append(f"{name} {component['orient']}, pins away from the centre")
    report.rule("macro_orientation", blocks and srams and not turned,
                f"{len(blocks)} partitions R0, {len(srams)} SRAMs with pins toward the centre" if blocks and srams and not turned
                else f"{', '.join(turned[:6]) or 'no partitions or SRAMs placed'}")
    row = sorted(blocks, key=lambda item: item[2][0])
    channels = [east[2][0] - west[2][2] for west, east in zip(row, row[1:])]
    bottoms = {round(item[2][1], 3) for item in row}
    ok = len(row) == 4 and len(bottoms) == 1 and channels and max(channels) <= PARTITION_CHANNEL_MAX and min(channels) >= 0
    report.rule("partition_channels", ok,
                f"{len(row)} partitions in one row, channels {', '.join(f'{gap:.2f}' for gap in channels)} um, at most {PARTITION_CHANNEL_MAX:g}")


def routing_layers(layout, flow_dir, report, targets):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
                if match:
                    settings.append((os.path.basename(path), match.groups()))
    wanted = targets["signal_layers"]
    wrong = [f"{name} {low}-{high}" for name, (low, high) in settings if (low, high) != wanted]
    report.rule("signal_layers", settings and not wrong,
                f"{len(settings)} settings in {flow_dir}, all {wanted[0]}-{wanted[1]}" if settings and not wrong
                else f"{', '.join(wrong) or 'no set_routing_layers -signal in ' + flow_dir}")
    highest = max((LAYERS.index(layer) for layer in layout["special_layers"]), default=-1)
    limit = LAYERS.index(targets["supply_layer"])
    report.rule("supply_layers", 0 <= highest <= limit,
                f"supply wiring up to {LAYERS[highest] if highest >= 0 else 'nothing'}, at most {targets['supply_layer']}")


def blockage_stripes(layout, report, targets):
    layer = targets["blocked_layer"]
    left, bottom, right, top = layout["die"]
    stripes = sorted((rect[0], rect[2]) for name, rect in layout["blockages"]
                     if name == layer and rect[3] - rect[1] >= 0.95 * (top - bottom))
    track = layout["tracks"].get((layer, "X"))
    if not stripes or not track:
        report.rule("blockage_stripes", False, f"no full-height {layer} routing blockage" if not stripes else f"no {layer} tracks")
        return
    start, count, step = track
    blocked = sum(1 for index in range(count) if any(low <= start + index * step <= high for low, high in stripes))
    share = blocked / count
    gaps = [following[0] - current[1] for current, following in zip(stripes, stripes[1:])]
    widest = max(gaps + [stripes[0][0] - left, right - stripes[-1][1]])
    pitch = targets["blockage_pitch"]
    ok = abs(share - targets["blocked_share"]) <= BLOCKED_TOLERANCE and widest <= pitch
    report.rule("blockage_stripes", ok,
                f"{blocked} of {count} {layer} tracks blocked ({share:.1%}), widest open span {widest:.2f} um")


def drivers(layout, masters):
    driver = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(layout["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                driver[net] = (inst, pin)
    return driver


def scan_chains(layout, masters, report, targets):
    pin_net = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            pin_net[terminal] = net
    driver = drivers(layout, masters)
    ports = layout["pins"]

    def input_net(inst, pin):
        return pin_net.get((inst, pin))

    def single_input(inst):
        master = masters[layout["components"][inst]["master"]]
        inputs = [name for name, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = layout["components"][inst]["master"]
            following = "CLK" if master.startswith("ICG") else single_input(inst)
            if following is None:
                return None
            net = input_net(inst, following)
        return None

    chains = {}
    problems = []
    on_chain = set()
    for port in sorted(name for name in ports if name.startswith("scan_out[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = pin_net.get(("PIN", port))
        flops = 0
        clocks = set()
        start = None
        for _ in range(1000000):
            source = driver.get(net)
            if source is None:
                problems.append(f"{port} traced to an undriven net")
                break
            inst, pin = source
            if inst == "PIN":
                start = pin
                break
            master = layout["components"][inst]["master"]
            if master == PARTITION and pin.startswith("scan_out["):
                clocks.add(clock_root(input_net(inst, "core_clk")))
                flops += 1
                net = input_net(inst, pin.replace("scan_out", "scan_in"))
            elif "SI" in masters[master]["pins"]:
                if inst in on_chain:
                    problems.append(f"{inst} on two chains")
                    break
                on_chain.add(inst)
                clocks.add(clock_root(input_net(inst, "CLK")))
                flops += 1
                net = input_net(inst, "SI")
            elif single_input(inst):
                net = input_net(inst, single_input(inst))
            else:
                problems.append(f"{port} passes through {inst} ({master})")
                break
        if start is None:
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"{port} starts at {start}")
        if flops == 0:
            problems.append(f"{port} has no scan flop")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{port} is clocked by {sorted(map(str, clocks))}")
        chains[index] = (flops, sorted(map(str, clocks)))

    scan_flops = {name for name, component in layout["components"].items()
                  if "SI" in masters.get(component["master"], {"pins": {}})["pins"]}
    left_out = scan_flops - on_chain
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    wanted = targets["chains"]
    lengths = [chains[index][0] for index in sorted(chains)]
    ok = len(chains) == wanted and not problems
    detail = (f"{len(chains)} chains of {wanted}, {len(on_chain)} scan flops, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
              + (f"; {'; '.join(problems[:5])}" if problems else ""))
    report.rule("scan_chains", ok, detail)


def matching(pattern, names):
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    return [name for name in names if expression.match(name)]


def apply_edits(layout, edits):
    for edit in edits:
        if "macro" in edit:
            matched = matching(edit["macro"], layout["components"])
            if not matched:
                sys.exit(f"edit matches no instance: {edit['macro']}")
            for name in matched:
                component = layout["components"][name]
                component["orient"] = edit.get("orient", component["orient"])
                component["x"] += edit.get("dx", 0.0)
        elif "pin" in edit:
            pin = layout["pins"][edit["pin"]]
            pin["y"] = layout["die"][3] if edit["side"] == "north" else layout["die"][1]
        elif "disconnect" in edit:
            net = next(net for net, terminals in layout["nets"].items() if ("PIN", edit["disconnect"]) in terminals)
            layout["nets"][net] = [terminal for terminal in layout["nets"][net] if terminal[0] == "PIN"]
        elif edit.get("drop") == "blockages":
            layout["blockages"] = []
        else:
            sys.exit(f"unknown edit {edit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after detailed placement and scan stitching")
    parser.add_argument("--floorplan", help="DEF at the floorplan, for the starting utilization")
    parser.add_argument("--flow", required=True, help="folder of the level's layout scripts")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--case", help="a bad input: edits applied to the placed layout, and the rules it must fail")
    arguments = parser.parse_args()

    masters = read_lef(platform_lefs() + arguments.lef)
    layout = read_def(arguments.placed)
    level = layout["design"]
    if level not in TARGETS:
        sys.exit(f"{arguments.placed}: unknown level {level}")
    targets = TARGETS[level]
    missing = sorted({component["master"] for component in layout["components"].values()} - set(masters))
    if missing:
        sys.exit(f"no LEF for {', '.join(missing[:5])}")

    case = None
    if arguments.case:
        with open(arguments.case) as handle:
            case = json.load(handle)
        apply_edits(layout, case["edits"])

    report = Report()
    print(f"{level}: {arguments.placed}")
    if "utilization" in targets:
        if not arguments.floorplan:
            report.rule("utilization", False, "no floorplan DEF given")
        else:
            utilization(read_def(arguments.floorplan), masters, report, targets["utilization"])
    aspect(layout, report, targets["aspect"])
    pin_sides(layout, report, targets)
    sram_channels(layout, masters, report)
    if level == PARTITION:
        partition_macros(layout, masters, report)
    else:
        top_macros(layout, masters, report)
        blockage_stripes(layout, report, targets)
    routing_layers(layout, arguments.flow, report, targets)
    scan_chains(layout, masters, report, targets)

    if case is not None:
        expected = set(case["fails"])
        unexpected = set(report.failed) ^ expected
        print(f"bad input {arguments.case}: failed {', '.join(sorted(report.failed)) or 'nothing'}")
        if unexpected:
            print(f"FAIL the bad input should fail exactly {', '.join(sorted(expected))}")
            return 1
        print("PASS the bad input fails where it should")
        return 0
    print(f"{report.count - len(report.failed)} of {report.count} rules hold")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
