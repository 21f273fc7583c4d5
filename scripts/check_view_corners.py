#!/usr/bin/env python3
"""Clock-to-output arcs of each level's timing views, slow against fast.

A view written with several corners loaded carries the slow corner's
clock-to-output at every corner and hides hold at the level above. Every
clock-to-output arc must therefore be faster at TT than at SS, and faster at
FF than at TT.
"""

import argparse
import gzip
import re
import sys

CORNERS = ("slow", "typical", "fast")
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^;"]*)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_arcs(path):
    """Each clock-to-output arc as (pin, related pin, edge, number) with the
    smallest delay of its cell_rise and cell_fall tables."""
    text = read(path)
    arcs = {}
    stack = []
    position = 0
    while True:
        opening = GROUP.search(text, position)
        closing = text.find("}", position)
        if closing < 0:
            break
        if opening and opening.start() < closing:
            stack.append({"kind": opening.group(1), "name": opening.group(2).strip().strip('"'),
                          "start": opening.end(), "tables": []})
            position = opening.end()
            continue
        group = stack.pop() if stack else None
        if group is None:
            raise ValueError(f"{path}: unbalanced braces near offset {closing}")
        body = text[group["start"]:closing]
        if group["kind"] in ("cell_rise", "cell_fall"):
            found = VALUES.search(body)
            if not found:
                raise ValueError(f"{path}: {group['kind']} without values")
            numbers = [float(word) for word in found.group(1).replace('"', "").split(",") if word.strip()]
            if stack:
                stack[-1]["tables"].append(min(numbers))
        elif group["kind"] == "timing" and stack:
            own = {}
            depth_free = re.sub(r'\w+\s*\([^()]*\)\s*\{[^{}]*\}', "", body)
            for key, value in ATTRIBUTE.findall(depth_free):
                own[key] = value.strip()
            timing_type = own.get("timing_type", "combinational")
            if timing_type in ("rising_edge", "falling_edge"):
                if not group["tables"]:
                    raise ValueError(f"{path}: clock arc without delay tables")
                pin = stack[-1]["name"]
                key = (pin, own.get("related_pin", ""), timing_type)
                number = sum(1 for existing in arcs if existing[:3] == key)
                arcs[key + (number,)] = min(group["tables"])
        position = closing + 1
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups not closed")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", metavar="LEVEL=SLOW,TYPICAL,FAST",
                        help="a level and its three Liberty files")
    arguments = parser.parse_args()

    failed = False
    for entry in arguments.views:
        level, _, files = entry.partition("=")
        paths = files.split(",")
        if len(paths) != len(CORNERS):
            print(f"FAIL  view corners {level}: three Liberty files needed, got {len(paths)}")
            failed = True
            continue
        try:
            arcs = {corner: clock_arcs(path) for corner, path in zip(CORNERS, paths)}
        except (OSError, ValueError) as error:
            print(f"FAIL  view corners {level}: {error}")
            failed = True
            continue

        keys = set(arcs["slow"])
        if not keys:
            print(f"FAIL  view corners {level}: no clock-to-output arc in {paths[0]}")
            failed = True
            continue
        if any(set(arcs[corner]) != keys for corner in CORNERS):
            print(f"FAIL  view corners {level}: the three views have different clock arcs")
            failed = True
            continue

        wrong = [key for key in sorted(keys)
                 if not arcs["fast"][key] < arcs["typical"][key] < arcs["slow"][key]]
        ratio = max(arcs["fast"][key] / arcs["slow"][key] for key in keys)
        for key in wrong[:10]:
            print(f"      {level} {key[0]} from {key[1]}: "
                  + ", ".join(f"{corner} {arcs[corner][key]:.2f}" for corner in CORNERS))
        verdict = "FAIL" if wrong else "PASS"
        print(f"view corners {level}: {len(keys)} clock arcs, {len(wrong)} not faster at TT than SS "
              f"and at FF than TT, FF at most {ratio:.2f} of SS: {verdict}")
        failed |= bool(wrong)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
