#!/usr/bin/env python3
"""Spare groups of each routed level: reach, wiring and the spare flops' clock."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

REACH_LIMIT = 25.0

# Cells of a group, by kind
GROUP_MASTERS = {
    "inv_0": "INVx2", "inv_1": "INVx2",
    "buf_0": "BUFx2", "buf_1": "BUFx2",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "dff_0": "DFFHQNx1", "dff_1": "DFFHQNx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
TIE_KINDS = ("tiehi", "tielo")
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")

# Ungated core clock of each level: a port, or an instance's output pin
CLOCK_ROOTS = {
    "plane_part": ("PIN", "clk"),
    "map_engine": ("PIN", "clk"),
    "scan_converter": ("u_clock_mux.u_cell", "Y"),
}
OTHER_CLOCKS = ("clk_ref", "ref_clk", "s_axis_aclk", "clk_fabric")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^(TIEHI|TIELO)")
# Buffers and delay cells carry a signal and compute nothing, so a fix
# never needs a spare beside them
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def fail(self, text):
        self.check(False, text)


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(handle, section, report, level):
    """Statements of one DEF section, each joined into one line, until its END."""
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if not text and stripped.split()[:2] == ["END", section]:
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    report.fail(f"{level}: the {section} section has no END")


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s*(.*);$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET_HEAD = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, report, level):
    design = {"dbu": None, "components": {}, "ports": {}, "nets": {}, "clock_nets": set()}
    declared = {}
    found = defaultdict(int)
    problems = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
                for statement in def_statements(handle, section, report, level):
                    found[section] += 1
                    if section == "COMPONENTS":
                        match = COMPONENT.match(statement)
                        place = PLACEMENT.search(statement)
                        if not match or not place:
                            problems["components not understood or not placed"].append(statement[:100])
                            continue
                        name, master, _ = match.groups()
                        if name in design["components"]:
                            problems["components named twice"].append(name)
                        design["components"][name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
                    elif section == "PINS":
                        name = statement.split()[1]
                        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                        design["ports"][name] = direction.group(1) if direction else None
                    else:
                        head, plus, tail = statement.rstrip(";").partition(" + ")
                        match = NET_HEAD.fullmatch(head)
                        if not match:
                            problems["nets not understood"].append(statement[:100])
                            continue
                        name = match.group(1)
                        if name in design["nets"]:
                            problems["nets named twice"].append(name)
                        design["nets"][name] = CONNECTION.findall(match.group(2))
                        if re.search(r"\bUSE\s+CLOCK\b", tail.split(" ROUTED ")[0]):
                            design["clock_nets"].add(name)
    for problem, examples in problems.items():
        report.fail(f"{level}: {len(examples)} {problem}, such as {examples[0]}")
    if design["dbu"] is None:
        report.fail(f"{level}: no UNITS line in {path}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            report.fail(f"{level}: no {section} section in {path}")
        elif found[section] != declared[section]:
            report.fail(f"{level}: {found[section]} of {declared[section]} {section.lower()} read")
    return design


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def shown(name):
    return name.replace("\\", "")


def check_level(level, path, masters):
    report = Report()
    if not os.path.isfile(path):
        report.fail(f"{level}: no routed layout at {path}")
        return report
    design = read_def(path, report, level)
    dbu = design["dbu"] or 1000.0
    components = design["components"]
    nets = design["nets"]

    # Connectivity
    net_of = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    dangling = []
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                direction = design["ports"].get(pin)
                if direction is None:
                    dangling.append(f"port {pin}")
                (drivers if direction == "INPUT" else loads)[net].append((instance, pin))
                continue
            if instance not in components:
                dangling.append(shown(instance))
                continue
            master = masters.get(components[instance][0])
            direction = master["pins"].get(pin) if master else None
            if master and pin not in master["pins"]:
                dangling.append(f"{shown(instance)}/{pin}")
            (drivers if direction == "OUTPUT" else loads)[net].append((instance, pin))
    report.check(not dangling, f"{level}: every net joins pins that the layout holds ({len(dangling)} not"
                 f"{', such as ' + dangling[0] if dangling else ''})")

    # Cells by kind
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    report.check(not unknown, f"{level}: every master in a LEF read ({len(unknown)} missing"
                 f"{', such as ' + unknown[0] if unknown else ''})")
    clock_cells = {instance for net in design["clock_nets"] for instance, pin in drivers[net] if instance != "PIN"}
    cells = {}
    for name, (master, x, y, orientation) in components.items():
        lef = masters.get(master)
        if not lef or lef["class"] != "CORE" or PHYSICAL.match(master):
            continue
        width, height = lef["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = x / dbu
        bottom = y / dbu
        cells[name] = (master, (left, bottom, left + width, bottom + height), width * height)

    # Spare cells and their groups
    groups = defaultdict(dict)
    for name in cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_MASTERS:
            report.fail(f"{level}: {name} is no cell of a spare group")
            continue
        number, kind = int(match.group(1)), match.group(2)
        groups[number][kind] = name
        wanted = GROUP_MASTERS[kind] + "_ASAP7_75t_R"
        if cells[name][0] != wanted:
            report.fail(f"{level}: {name} is a {cells[name][0]}, not a {wanted}")
    spares = {name for group in groups.values() for name in group.values()}
    spare_flops = sorted(name for group in groups.values() for kind, name in group.items() if kind.startswith("dff"))
    incomplete = [f"g{number} lacks {', '.join(sorted(set(GROUP_MASTERS) - set(group)))}"
                  for number, group in sorted(groups.items()) if set(group) != set(GROUP_MASTERS)]
    report.check(groups and not incomplete, f"{level}: {len(groups)} spare groups, {len(incomplete)} incomplete"
                 f"{' (' + '; '.join(incomplete[:3]) + ')' if incomplete else ''}")

    # Ties and open outputs
    # Every input other than a flop's clock is tied to its own group's tie
    # cells, and no output drives anything, so a spare in use fails here.
    untied = []
    in_use = []
    for number, group in sorted(groups.items()):
        ties = {(group[kind], pin) for kind, pin in (("tiehi", "H"), ("tielo", "L")) if kind in group}
        members = set(group.values())
        for kind, name in sorted(group.items()):
            lef = masters.get(cells[name][0])
            if not lef:
                continue
            for pin, direction in sorted(lef["pins"].items()):
                net = net_of.get((name, pin))
                if direction == "INPUT" and pin != "CLK":
                    if net is None or not drivers[net] or set(drivers[net]) - ties:
                        untied.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and net is not None:
                    allowed = members if kind in TIE_KINDS else set()
                    users = [f"{shown(instance)}/{load_pin}" for instance, load_pin in loads[net]
                             if instance not in allowed or load_pin == "CLK"]
                    if users:
                        in_use.append(f"{name}/{pin} drives {', '.join(users[:2])}")
    report.check(not untied, f"{level}: every spare input tied to its group's tie cells ({len(untied)} not"
                 f"{', such as ' + untied[0] if untied else ''})")
    report.check(not in_use, f"{level}: no spare output drives a load ({len(in_use)} in use"
                 f"{', such as ' + in_use[0] if in_use else ''})")

    # Spare flop clocks
    # Each clock pin is traced back through buffers and inverters to the
    # level's ungated core clock. A clock gate, another clock or any other
    # driver on the way fails.
    root_instance, root_pin = CLOCK_ROOTS[level]
    root = net_of.get((root_instance, root_pin))
    origin = f"port {root_pin}" if root_instance == "PIN" else f"{shown(root_instance)}/{root_pin}"
    report.check(root is not None, f"{level}: core clock {origin} on net {shown(root) if root else 'none'}")
    for flop in spare_flops:
        net = net_of.get((flop, "CLK"))
        path = []
        buffers = 0
        inverters = 0
        fault = None
        while fault is None and net is not None and net != root:
            path.append(shown(net))
            other = [clock for clock in OTHER_CLOCKS if clock in net]
            sources = drivers[net]
            if other:
                fault = f"on a net of {other[0]}"
            elif len(sources) != 1:
                fault = f"net {shown(net)} has {len(sources)} drivers"
            elif sources[0][0] == "PIN":
                fault = f"reaches port {sources[0][1]}, not the core clock"
            else:
                instance, pin = sources[0]
                master = components[instance][0]
                if CLOCK_GATE.match(master):
                    fault = f"passes clock gate {shown(instance)}"
                elif len(path) > 64:
                    fault = "no root within 64 stages"
                elif REPEATER.match(master) and pin == "Y":
                    inverters += master.startswith("INV")
                    buffers += not master.startswith("INV")
                    net = net_of.get((instance, "A"))
                else:
                    fault = f"reaches {shown(instance)} ({master}), not a clock buffer or inverter"
        if net is None:
            fault = fault or "ends on an unconnected pin"
        trace = " < ".join(path + [shown(root or "?")] if fault is None else path)
        polarity = ", inverted" if inverters % 2 else ""
        report.check(fault is None, f"{level}: {flop} clock {trace or 'unconnected'}"
                     + (f", {buffers} buffers and {inverters} inverters from the core clock{polarity}"
                        if fault is None else f", {fault}"))

    # Reach
    boxes = {}
    for number, group in groups.items():
        members = [cells[name][1] for name in group.values()]
        boxes[number] = (min(box[0] for box in members), min(box[1] for box in members),
                         max(box[2] for box in members), max(box[3] for box in members))
    logic = [(name, master, box) for name, (master, box, area) in cells.items()
             if name not in spares and not TIE.match(master) and not BUFFER.match(master)
             and name not in clock_cells]
    reach = 0.0
    farthest = None
    nearest_group = None
    box_list = list(boxes.items())
    for name, master, box in logic:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance, number = min(((box_distance(x, y, group_box), number) for number, group_box in box_list),
                               default=(math.inf, None))
        if distance > reach or farthest is None:
            reach, farthest, nearest_group = distance, (name, master), number
    if farthest is None:
        report.fail(f"{level}: no logic cells found")
    elif not boxes:
        report.fail(f"{level}: no spare group reaches any of {len(logic)} logic cells")
    else:
        report.check(reach <= REACH_LIMIT, f"{level}: spare reach {reach:.2f} um, limit {REACH_LIMIT:.0f} um, set by "
                     f"{shown(farthest[0])} ({farthest[1]}) to group g{nearest_group} ({len(logic)} logic cells)")

    # Share of the standard cells, physical-only cells left out
    total_area = sum(area for master, box, area in cells.values())
    spare_area = sum(cells[name][2] for name in spares)
    print(f"      {level}: {len(groups)} groups, {len(spares)} spare cells, {len(spare_flops)} spare flops, "
          f"{spare_area:.2f} um2; {100 * len(spares) / max(1, len(cells)):.2f}% of {len(cells)} standard cells "
          f"and {100 * spare_area / max(total_area, 1e-9):.2f}% of their {total_area:.1f} um2")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of macros and blocks beside the kit's")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    missing = [path for path in arguments.lef if not os.path.isfile(path)]
    if not lefs or missing:
        print(f"FAIL  LEF not found: {', '.join(missing) or lef_dir}")
        return 1
    masters = read_lefs(lefs + arguments.lef)

    failed = 0

    for layout in arguments.layouts:
        level, _, path = layout.partition("=")
        if level not in CLOCK_ROOTS or not path:
            print(f"FAIL  {layout}: not LEVEL=DEF with a level of {', '.join(CLOCK_ROOTS)}")
            failed += 1
            continue
        report = check_level(level, path, masters)
        print(f"spare reach {level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
        failed += report.failures
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
