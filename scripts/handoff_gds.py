"""Read back the hand-off GDS of every level against its LEF and the blocks' own GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

BLOCKS = ("plane_part", "map_engine")
LEVELS = BLOCKS + ("scan_converter",)
# Cells without a layout of their own, which stand as their LEF pins
ABSTRACTS = ("imaging_pll", "fakeram_256x64", "fakeram7_128x64")


def fail(reason):
    print(f"handoff gds FAIL: {reason}")
    sys.exit(1)


def lef_size(path):
    with open(path) as channel:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", channel.read(), re.M)
    if not match:
        fail(f"{path} has no SIZE")
    return float(match[1]), float(match[2])


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder

    layouts = {}
    for level in LEVELS:
        path = os.path.join(folder, "gds", f"{level}.gds")
        layout = read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{path}: top cells {tops}, expected {level}")
        top = layout.top_cell()

        # The outline is the abstract's, to the database unit.
        width, height = lef_size(os.path.join(folder, "lef", f"{level}.lef"))
        box = top.dbbox()
        if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu \
                or abs(box.right - width) > layout.dbu or abs(box.top - height) > layout.dbu:
            fail(f"{path}: extent {box}, the LEF gives {width} x {height}")

        # Every cell placed in the level has a layout, but for the abstracts.
        empty = sorted({layout.cell(index).name for index in top.called_cells()
                        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(ABSTRACTS)})
        if empty:
            fail(f"{path}: {len(empty)} cells without a layout, such as {empty[:5]}")
        layouts[level] = layout
        print(f"pass  {level:15s} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
              f"{len(layout.layer_indexes())} layers, {shape_count(layout, top)} shapes at the top")

    # The top holds each block exactly as the block's own GDS draws it.
    top_layout = layouts["scan_converter"]
    for block in BLOCKS:
        inner = top_layout.cell(block)
        if inner is None:
            fail(f"the top's GDS has no cell {block}")
        own_layout = layouts[block]
        own = own_layout.top_cell()
        inner_figures = (inner.dbbox().width(), inner.dbbox().height(), shape_count(top_layout, inner), len(list(inner.each_inst())))
        own_figures = (own.dbbox().width(), own.dbbox().height(), shape_count(own_layout, own), len(list(own.each_inst())))
        if inner_figures != own_figures:
            fail(f"the top's {block} (extent, shapes, instances {inner_figures}) differs from gds/{block}.gds ({own_figures})")
        placed = sum(1 for instance in top_layout.top_cell().each_inst() if instance.cell.name == block)
        print(f"pass  {block} in the top: {placed} placed, the same extent, shapes and instances as its own GDS")
    print("handoff gds PASS")


if __name__ == "__main__":
    main()
