#!/usr/bin/env python3
"""Channel widths between the plane partitions of the top, from its DEF."""

import argparse
import itertools
import re
import sys

LIMIT_UM = 12.0
PARTITIONS = 4
ROTATED = {"E", "W", "FE", "FW"}


def lef_size(path, macro):
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif current == macro and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise ValueError(f"{path}: no SIZE for {macro}")


def placed_instances(path, master):
    dbu = None
    found = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[0] == "END":
                in_components = False
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    if len(parts) > 2 and parts[2] == master:
                        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                        if not place:
                            raise ValueError(f"{path}: {parts[1]} is not placed")
                        found.append((parts[1], float(place.group(1)), float(place.group(2)), place.group(3)))
                    statement = ""
    if dbu is None:
        raise ValueError(f"{path}: no UNITS line")
    return [(name, x / dbu, y / dbu, orientation) for name, x, y, orientation in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_file", help="the partition's LEF")
    parser.add_argument("--master", default="plane_part")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    arguments = parser.parse_args()

    try:
        width, height = lef_size(arguments.lef_file, arguments.master)
        instances = placed_instances(arguments.def_file, arguments.master)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if len(instances) != PARTITIONS:
        print(f"FAIL  {len(instances)} instances of {arguments.master}, expected {PARTITIONS}")
        return 1

    boxes = {}
    for name, x, y, orientation in instances:
        size_x, size_y = (height, width) if orientation in ROTATED else (width, height)
        boxes[name] = (x, y, x + size_x, y + size_y)
        print(f"      {name:10} {orientation:3} ({x:8.3f}, {y:8.3f}) to ({x + size_x:8.3f}, {y + size_y:8.3f})")

    # Facing pairs: boxes whose spans overlap on one axis face each other
    # across a channel on the other.
    failures = 0
    channels = 0
    for (name_a, a), (name_b, b) in itertools.combinations(sorted(boxes.items()), 2):
        overlap_x = min(a[2], b[2]) - max(a[0], b[0])
        overlap_y = min(a[3], b[3]) - max(a[1], b[1])
        if overlap_x > 0 and overlap_y > 0:
            print(f"FAIL  {name_a} and {name_b} overlap")
            failures += 1
            continue
        if overlap_y > 0:
            gap, axis = max(a[0], b[0]) - min(a[2], b[2]), "vertical"
        elif overlap_x > 0:
            gap, axis = max(a[1], b[1]) - min(a[3], b[3]), "horizontal"
        else:
            continue
        channels += 1
        verdict = "pass" if gap <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  {axis} channel between {name_a} and {name_b}: {gap:.3f} um")
    if channels == 0:
        print("FAIL  no two partitions face each other")
        failures += 1

    print(f"channel widths {'PASS' if failures == 0 else 'FAIL'}: {channels} channels, "
          f"limit {arguments.limit:g} um, {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
