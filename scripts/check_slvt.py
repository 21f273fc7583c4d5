#!/usr/bin/env python3
"""Share of SLVT cells at each level, from its layout (DEF) or netlist."""

import argparse
import re
import sys

LIMIT = 0.35

# ASAP7 masters end in the threshold flavour: R, L or SL
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Cells without logic, left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return masters
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"{path}: component line not understood: {line.strip()}")
                masters.append(words[2])
    raise ValueError(f"{path}: no complete COMPONENTS section")


def masters_from_verilog(path):
    masters = []
    modules = 0
    ends = 0
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\b", line):
                modules += 1
                continue
            if re.match(r"^\s*endmodule\b", line):
                ends += 1
                continue
            match = instance.match(line)
            if match and CELL.match(match.group(1)):
                masters.append(match.group(1))
    if modules == 0 or ends != modules:
        raise ValueError(f"{path}: {modules} modules and {ends} ends, the file is cut short")
    return masters


def count(path):
    if path.endswith(".def"):
        masters = masters_from_def(path)
    elif path.endswith(".v"):
        masters = masters_from_verilog(path)
    else:
        raise ValueError(f"{path}: neither DEF nor Verilog")
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE",
                        help="a level and its final or latest DEF or netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    failures = 0
    print(f"{'level':16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}  file")
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            if not path:
                raise ValueError(f"{item}: no file given")
            flavours = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {level}: {error}")
            failures += 1
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL  {level}: no standard cells in {path}")
            failures += 1
            continue
        share = flavours["SL"] / cells
        verdict = "pass" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{level:16} {cells:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} "
              f"{100 * share:6.1f}%  {path}  {verdict}")

    print(f"SLVT share {'PASS' if failures == 0 else 'FAIL'} (limit {100 * arguments.limit:.0f}% of cells)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
