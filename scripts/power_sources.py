#!/usr/bin/env python3
"""Write the top's feed points into the sign-off settings.

The top floorplan writes its feed points to build/scan_converter/power_sources.toml.
This copies them into the [power] table of the top's shared sign-off settings, one point a
line, and leaves the rest of the file as it is. With --check it only compares and
exits 1 when the settings differ from the floorplan's points.
"""
import re
import sys

SOURCES = "build/scan_converter/power_sources.toml"
SETTINGS = "signoff/scan_converter_common.toml"


def points_block(path):
    lines = ["[power]"]
    with open(path) as handle:
        text = handle.read()
    found = 0
    for match in re.finditer(r"^sources\.(\w+) = \[(.*)\]$", text, flags=re.M):
        net, body = match.groups()
        points = re.findall(r'\["M9", [-\d.]+, [-\d.]+\]', body)
        if not points:
            sys.exit(f"no points for {net} in {path}")
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        found += 1
    if found != 4:
        sys.exit(f"expected four nets in {path}, found {found}")
    return lines


def main():
    block = points_block(SOURCES)
    with open(SETTINGS) as handle:
        lines = handle.read().split("\n")
    start = lines.index("[power]")
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    while lines[end - 1] == "":
        end -= 1
    new = lines[:start] + block + lines[end:]
    if "--check" in sys.argv:
        if new != lines:
            print(f"FAIL  {SETTINGS} [power] differs from {SOURCES}")
            sys.exit(1)
        print(f"pass  {SETTINGS} [power] matches {SOURCES}")
        return
    with open(SETTINGS, "w") as handle:
        handle.write("\n".join(new))


if __name__ == "__main__":
    main()
