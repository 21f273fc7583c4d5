"""Hand-off folder: the views of every level and the PLL, and their manifest."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("plane_part", "map_engine", "scan_converter")
CORNERS = (("slow", "SS", "ss"), ("typical", "TT", "tt"), ("fast", "FF", "ff"))
BUILD = "build"


def level_dir(level):
    """A level's layout and views; the release 1.2 top points at the ECO's."""
    return os.environ.get(f"LEVEL_DIR_{level}", f"{BUILD}/{level}")


def modes(level, path=None):
    """Modes of a level's sign-off configuration and the files it includes."""
    with open(path or f"signoff/{level}.toml", "rb") as channel:
        config = tomllib.load(channel)
    found = [mode["name"] for mode in config.get("mode", [])]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes(level, name)
    return found


def views():
    """Rows of (file in the folder, level, view, corner, mode, source)."""
    rows = []
    for level in LEVELS:
        built = level_dir(level)
        rows.append((f"gds/{level}.gds", level, "GDS", "", "", f"{built}/final.gds"))
        rows.append((f"lef/{level}.lef", level, "LEF", "", "", f"{built}/{level}.lef"))
        for corner, tag, _ in CORNERS:
            rows.append((f"lib/{level}_{corner}.lib", level, "Liberty", tag, "", f"{built}/{level}_{corner}.lib"))
        rows.append((f"netlist/{level}.v", level, "netlist", "", "", f"{built}/{level}.v"))
        # The kit has one set of extraction rules, so every corner gets the
        # same extraction under its own name.
        for corner, tag, _ in CORNERS:
            rows.append((f"spef/{level}_{corner}.spef", level, "SPEF", tag, "", f"{built}/6_eco.spef"))
        for mode in modes(level):
            rows.append((f"sdc/{level}_{mode}.sdc", level, "SDC", "", mode, f"{built}/6_eco.odb"))
    rows.append(("power/scan_converter_bumps.csv", "scan_converter", "bumps", "", "", f"{BUILD}/scan_converter/bumps.csv"))
    rows.append(("pll/imaging_pll.lef", "imaging_pll", "LEF", "", "", "macros/imaging_pll.lef"))
    for _, tag, suffix in CORNERS:
        rows.append((f"pll/imaging_pll_{suffix}.lib", "imaging_pll", "Liberty", tag, "", f"macros/imaging_pll_{suffix}.lib"))
    rows.append(("pll/imaging_pll.v", "imaging_pll", "simulation model", "", "", "macros/imaging_pll.v"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def collect(folder):
    """Copy every view that the flow wrote; the SDC files are written later."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    missing = []
    for name, _, view, _, _, source in views():
        if view == "SDC":
            continue
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            missing.append(source)
            continue
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    if missing:
        sys.exit(f"FAIL  hand-off: no view at {', '.join(missing)}")
    print(f"copied {len(views()) - sum(1 for row in views() if row[2] == 'SDC')} views into {folder}")


def present(folder):
    missing = [name for name, *_ in views() if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        sys.exit(f"FAIL  hand-off: missing or empty in {folder}: {', '.join(missing)}")
    print(f"pass  hand-off: all {len(views())} files present in {folder}")


def bumps(folder):
    """Every bump of the list lands on its feed points in the top's abstract."""
    with open(os.path.join(folder, "lef", "scan_converter.lef")) as channel:
        text = channel.read()
    points = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
        if not body:
            sys.exit(f"FAIL  bumps: the top's LEF has no pin {net}")
        points[net] = [((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
                       for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body[1])]
    landed = {net: 0 for net in points}
    count = 0
    with open(os.path.join(folder, "power", "scan_converter_bumps.csv"), newline="") as channel:
        for number, row in enumerate(csv.DictReader(channel), start=2):
            try:
                net, x, y, half = row["net"], float(row["x_um"]), float(row["y_um"]), float(row["size_um"]) / 2
                points[net]
                int(row["straps"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"FAIL  bumps: line {number} of the bump list cannot be read")
            under = [point for point in points[net] if abs(point[0] - x) <= half and abs(point[1] - y) <= half]
            if len(under) != int(row["straps"]):
                sys.exit(f"FAIL  bumps: {net} bump at ({x}, {y}) covers {len(under)} feed points, the list says {row['straps']}")
            landed[net] += len(under)
            count += 1
    for net, total in landed.items():
        if total != len(points[net]):
            sys.exit(f"FAIL  bumps: {len(points[net]) - total} {net} feed points lie under no bump")
    print(f"pass  bumps: {count} bumps on {sum(landed.values())} feed points, "
          + ", ".join(f"{net} {total}" for net, total in landed.items()))


def build_state(level):
    """Whether the level's outputs follow from the files now in the checkout.

    Each stamp lists the inputs of a stage with their hashes. Every one must
    still match, and every view must be younger than the stamp of the views
    stage, or a stage was left out of date.
    """
    stamps = f"{level_dir(level)}/stamps"
    changed = []
    for stage in sorted(os.listdir(stamps)):
        with open(os.path.join(stamps, stage)) as channel:
            for line in channel:
                digest, path = line.split(maxsplit=1)
                path = path.strip()
                if not os.path.isfile(path) or sha256(path) != digest:
                    changed.append(f"{path} since {stage}")
    views_stamp = os.path.getmtime(os.path.join(stamps, "views"))
    older = [source for _, row_level, view, _, _, source in views()
             if row_level == level and view in ("GDS", "LEF", "Liberty", "netlist") and os.path.getmtime(source) < views_stamp]
    return changed, sorted(set(older))


def manifest(folder):
    commit = git("rev-parse", "--short=12", "HEAD")
    tree = "dirty" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    states = {}
    for level in LEVELS:
        changed, older = build_state(level)
        states[level] = "current" if not changed and not older else "stale"
        for entry in changed:
            print(f"stale {level}: {entry} changed")
        for entry in older:
            print(f"stale {level}: {entry} is older than its views stamp")
    path = os.path.join(folder, "manifest.csv")
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["file", "level", "view", "corner", "mode", "source", "sha256", "commit", "tree", "build"])
        for name, level, view, corner, mode, source in views():
            copied = source.startswith("macros/")
            state = ("copied" if not git("status", "--porcelain", "--", source) else "modified") if copied else states[level]
            writer.writerow([name, level, view, corner, mode, source, sha256(os.path.join(folder, name)), commit, tree, state])
    print(f"manifest {path}: {len(views())} files, commit {commit} ({tree}), "
          + ", ".join(f"{level} {state}" for level, state in states.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["modes", "collect", "present", "bumps", "manifest"])
    parser.add_argument("argument", help="a level for modes, else the hand-off folder")
    arguments = parser.parse_args()
    if arguments.action == "modes":
        print(" ".join(modes(arguments.argument)))
    elif arguments.action == "collect":
        collect(arguments.argument)
    elif arguments.action == "present":
        present(arguments.argument)
    elif arguments.action == "bumps":
        bumps(arguments.argument)
    else:
        manifest(arguments.argument)


if __name__ == "__main__":
    main()
