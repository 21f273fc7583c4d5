#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Targets of the specification, by level
TARGETS = {
    "plane_part": {
        "utilization": 0.54,
        "top_layer": "M6",
        "pin_edge": "top",
        "chains": 2,
        "macros": {"fakeram_256x64": 8, "fakeram7_128x64": 2},
        "west_pins": ("win_", "fill_"),
        "east_pins": ("psum_",),
    },
    "map_engine": {
        "utilization": 0.60,
        "top_layer": "M5",
        "pin_edge": "right",
        "chains": 2,
        "macros": {},
        "west_pins": (),
        "east_pins": (),
    },
}
UTILIZATION_TOLERANCE = 0.02
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Side that the master's left edge, where the SRAMs have their pins, faces
# after placement
LEFT_EDGE_GOES = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def statements(lines):
    """Join the DEF lines of a section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    design[section] = body
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
    dbu = design["dbu"]

    components = {}
    for statement in statements(design.get("COMPONENTS", [])):
        match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, float(x) / dbu, float(y) / dbu, orientation)
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(design.get("PINS", [])):
        name = statement.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        xy = (float(place.group(1)) / dbu, float(place.group(2)) / dbu) if place else None
        pins[name] = (layers, xy, special)
    design["pins"] = pins

    nets = {}
    for statement in statements(design.get("NETS", [])):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    design["nets"] = nets

    special_layers = set()
    for statement in statements(design.get("SPECIALNETS", [])):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["special_layers"] = special_layers
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def reached_pins(net, pins_on_net, net_of, masters):
    """Pins that a net reaches, through any buffers and inverters that repair put in."""
    found = []
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in pins_on_net.get(net, []):
            repeater = re.match(r"(BUF|INV|HB)", masters.get(instance, ""))
            if repeater and pin == "A" and (instance, "Y") in net_of:
                waiting.append(net_of[(instance, "Y")])
            else:
                found.append((instance, pin))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL/setup.tcl)")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    settings = read_settings(arguments.settings or f"flow/{arguments.level}/setup.tcl")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes, classes = read_lef_sizes(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))))
    design = read_def(arguments.def_file)
    report = Report()

    # Flow settings
    wanted = target["utilization"]
    setting = float(settings.get("target_utilization", "nan"))
    report.check(abs(setting - wanted) < 1e-6, f"target_utilization setting {setting} is {wanted}")
    top_layer = settings.get("signal_layers", "").split("-")[-1]
    report.check(top_layer == target["top_layer"], f"signal layers {settings.get('signal_layers')} end at {target['top_layer']}")
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    report.check(clock_top == target["top_layer"], f"clock layers {settings.get('clock_layers')} end at {target['top_layer']}")
    report.check(settings.get("top_power_layer") == target["top_layer"], f"power grid ends at {settings.get('top_power_layer')}")
    report.check(settings.get("pin_edge") == target["pin_edge"], f"pin edge setting {settings.get('pin_edge')} is {target['pin_edge']}")
    report.check(int(settings.get("scan_chains", 0)) == target["chains"], f"scan_chains setting {settings.get('scan_chains')} is {target['chains']}")

    # Core, from the rows before and after cutting
    rows = design["rows"]
    dbu = design["dbu"]
    left = min(float(row[3]) for row in rows) / dbu
    bottom = min(float(row[4]) for row in rows) / dbu
    right = max(float(row[3]) + int(row[7]) * float(row[11]) for row in rows) / dbu
    top = max(float(row[4]) for row in rows) / dbu + sizes["TAPCELL_ASAP7_75t_R"][1]
    core_area = (right - left) * (top - bottom)
    die = [value / dbu for value in design["die"]]
    print(f"      die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {right - left:.2f} x {top - bottom:.2f} um")

    # Utilization: cells, taps and macros over the core
    used = 0.0
    spare_area = 0.0
    macros = []
    cells = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in sizes:
            report.check(False, f"{name}: master {master} not in the kit's LEF")
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += width * height
        if name.startswith("spare_"):
            spare_area += width * height
        if x is None:
            report.check(False, f"{name} is not placed")
            continue
        box = (x, y, x + width, y + height)
        if classes.get(master) == "BLOCK":
            macros.append((name, master, box, orientation))
        else:
            cells.append((name, master, box))
    # The core is sized for the routed area, so the placed design stands
    # below the target by the growth that the tree and repair still add.
    # The spare groups come after the core is sized, on top of that plan.
    utilization = used / core_area
    growth = float(settings.get("routed_growth", "nan"))
    spare_share = spare_area / core_area
    planned = wanted / growth + spare_share
    report.check(abs(utilization - planned) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% is within {100 * UTILIZATION_TOLERANCE:.0f} points of the planned "
                 f"{100 * planned:.1f}% before the tree and repair ({100 * wanted:.0f}% routed, "
                 f"spares {100 * spare_share:.2f}%)")

    # Macros: count, legal place, orientation with pins toward the middle
    counts = defaultdict(int)
    for name, master, box, orientation in macros:
        counts[master] += 1
    report.check(dict(counts) == target["macros"], f"macros {dict(counts)} are {target['macros']}")
    middle = (left + right) / 2
    keepout = float(settings.get("macro_keepout", 0))
    for index, (name, master, box, orientation) in enumerate(macros):
        inside = box[0] >= left - 1e-6 and box[1] >= bottom - 1e-6 and box[2] <= right + 1e-6 and box[3] <= top + 1e-6
        report.check(inside, f"{name} lies inside the core")
        touching = [other[0] for other in macros[index + 1:] if overlaps(box, other[2])]
        report.check(not touching, f"{name} overlaps no other macro{' (' + ', '.join(touching) + ')' if touching else ''}")
        facing = "east" if (box[0] + box[2]) / 2 < middle else "west"
        report.check(LEFT_EDGE_GOES.get(orientation) == facing, f"{name} ({orientation}) has its pins facing the middle ({facing})")

    # Keep-outs: no cell within the keep-out of a macro
    crowded = []
    for name, master, box, orientation in macros:
        grown = (box[0] - keepout + 1e-3, box[1] - keepout + 1e-3, box[2] + keepout - 1e-3, box[3] + keepout - 1e-3)
        crowded += [cell for cell, _, cell_box in cells if overlaps(grown, cell_box)]
    report.check(not crowded, f"no cell inside a macro keep-out of {keepout} um ({len(crowded)} found{', such as ' + crowded[0] if crowded else ''})")

    # Channels between a column pair hold no cells
    channel = float(settings.get("macro_channel", 0))
    if channel:
        columns = defaultdict(list)
        for _, _, box, _ in macros:
            columns[(round(box[0], 3), round(box[2], 3))].append(box)
        spans = sorted((x0, x1, max(box[3] for box in boxes)) for (x0, x1), boxes in columns.items())
        for (_, west_edge, west_top), (east_edge, _, east_top) in zip(spans, spans[1:]):
            if not 0 < east_edge - west_edge <= channel + 1.0:
                continue
            report.check(abs(east_edge - west_edge - channel) < 0.5, f"channel at {west_edge:.2f} um is {channel} um wide")
            gap = (west_edge, bottom, east_edge, min(west_top, east_top))
            inside = [cell for cell, _, cell_box in cells if overlaps(gap, cell_box)]
            report.check(not inside, f"channel at {west_edge:.2f} um holds no cells ({len(inside)} found)")

    # Pins: all signal pins on one edge, on layers within the limit
    edge = target["pin_edge"]
    allowed = LAYERS[:LAYERS.index(target["top_layer"]) + 1]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin[2]}
    wrong_edge = []
    wrong_layer = []
    for name, (layers, xy, special) in signal_pins.items():
        if any(layer not in allowed for layer in layers):
            wrong_layer.append(name)
        if xy is None:
            wrong_edge.append(name)
            continue
        x, y = xy
        on_edge = {"top": abs(y - die[3]) < 0.5, "bottom": abs(y - die[1]) < 0.5,
                   "left": abs(x - die[0]) < 0.5, "right": abs(x - die[2]) < 0.5}[edge]
        if not on_edge:
            wrong_edge.append(name)
    report.check(not wrong_edge, f"all {len(signal_pins)} signal pins on the {edge} edge ({len(wrong_edge)} off{', such as ' + wrong_edge[0] if wrong_edge else ''})")
    report.check(not wrong_layer, f"signal pins within M1-{target['top_layer']} ({len(wrong_layer)} above)")
    if edge == "top":
        die_middle = (die[0] + die[2]) / 2
        west_off = [name for name, (_, xy, _) in signal_pins.items() if name.startswith(target["west_pins"]) and xy and xy[0] > die_middle]
        east_off = [name for name, (_, xy, _) in signal_pins.items() if name.startswith(target["east_pins"]) and xy and xy[0] < die_middle]
        report.check(not west_off, f"window and fill pins on the west half ({len(west_off)} off)")
        report.check(not east_off, f"partial sum pins on the east half ({len(east_off)} off)")
        clock = signal_pins.get("clk")
        report.check(clock is not None and abs(clock[1][0] - die_middle) < 2.0, "clk at the middle of the edge")

    # Supply pins and grid on the top supply layer and below
    supply_layers = set()
    for name, (layers, xy, special) in design["pins"].items():
        if special:
            supply_layers.update(layers)
    report.check(supply_layers == {target["top_layer"]}, f"supply pins on {sorted(supply_layers)} are on {target['top_layer']}")
    report.check(all(layer in allowed for layer in design["special_layers"]), f"grid layers {sorted(design['special_layers'])} within M1-{target['top_layer']}")

    # Scan chains: walk from each scan input through SI and QN to a scan output
    pins_on_net = design["nets"]
    net_of = {}
    for net, connections in pins_on_net.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    flops = {name: master for name, (master, *_rest) in design["components"].items() if master.startswith(("DFF", "SDF"))}
    spare_flops = {name for name in flops if name.startswith("spare_")}
    scan_flops = {name for name, master in flops.items() if master.startswith("SDF") and name not in spare_flops}
    chained = set()
    chains = 0
    masters = {name: component[0] for name, component in design["components"].items()}
    for port in sorted(name for name in signal_pins if name.startswith("scan_in")):
        net = net_of.get(("PIN", port))
        length = 0
        reaches = False
        while net is not None:
            reached = reached_pins(net, pins_on_net, net_of, masters)
            if any(instance == "PIN" and pin.startswith("scan_out") for instance, pin in reached):
                reaches = True
                break
            following = [instance for instance, pin in reached if pin == "SI"]
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        report.check(length > 0 and reaches, f"chain from {port}: {length} flops, reaches a scan output: {reaches}")
        chains += 1 if length > 0 and reaches else 0
    report.check(chains == target["chains"], f"{chains} scan chains, {target['chains']} wanted")
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    # Spare flops are plain and stay off the chains. Every other flop must
    # be a scan flop on a chain.
    chained_spares = sorted(chained & spare_flops)
    report.check(not chained_spares, f"{len(spare_flops)} spare flops counted apart, none on a chain "
                 f"({len(chained_spares)} found{', such as ' + chained_spares[0] if chained_spares else ''})")
    plain_flops = sorted(name for name, master in flops.items() if master.startswith("DFF") and name not in spare_flops)
    report.check(not plain_flops, f"no flop left without scan besides the spares ({len(plain_flops)} found"
                 f"{', such as ' + plain_flops[0] if plain_flops else ''})")

    print(f"{arguments.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
