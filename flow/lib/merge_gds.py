"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import glob
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or macro")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--abstract", action="append", default=[], help="macro kept as its abstract")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64")]
    lefs += [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the LEF abstracts. The SRAMs and the PLL have no
    # layout and stay as empty cells of their LEF names, which sign-off
    # takes as black boxes with their LEF pins.
    # A hardened block's GDS holds the kit's cells too. Those are skipped, so
    # that each cell is drawn once.
    cells = db.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
        cells.read(path)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in arguments.block_gds:
        cells.read(path, block_options)
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = cells.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    kept = ("fakeram", "VIA", "via") + tuple(arguments.abstract)
    unexpected = [name for name in missing if not name.startswith(kept) and "_VIA" not in name]
    print(f"{replaced} cells from the kit's GDS, kept as abstracts: {sorted(set(missing) - set(unexpected))[:8]}")
    if unexpected:
        raise SystemExit(f"cells without a layout: {unexpected[:10]}")
    # Without a date in the header, the same layout gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.gds_file, save_options)


if __name__ == "__main__":
    main()
