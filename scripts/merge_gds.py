#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : level GDS from its final DEF and cell layouts
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The SRAM macros have no layout in the platform and stay empty cells.
EMPTY_ALLOWED = re.compile(r"^fakeram")
PIN_DATATYPE = 251
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def platform_files(platform):
    lef = os.path.join(platform, "lef")
    tech_lef = os.path.join(lef, "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
    macro_lefs = sorted(glob.glob(os.path.join(lef, "fakeram*.lef")))
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not os.path.isfile(tech_lef) or not cell_lefs or not cell_gds:
        sys.exit(f"merge_gds: the ASAP7 platform under {platform} is incomplete")
    return tech_lef, cell_lefs + macro_lefs, cell_gds


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        for line in open(path):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def die_area(def_path):
    units = 1000.0
    with open(def_path) as text:
        for line in text:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                left, bottom, right, top = (float(value) / units for value in match.groups())
                return db.DBox(left, bottom, right, top)
    sys.exit(f"merge_gds: no DIEAREA in {def_path}")


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
def merge(args):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tech_lef, lefs, cell_gds = platform_files(platform)
    lefs += [os.path.abspath(path) for path in args.lef]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, as relative ones count from the DEF's folder.
    # A LEF that is not found costs only a warning, with vias lost or blocks
    # drawn at the wrong place.
    config.lef_files = [tech_lef] + lefs
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.level)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.level}")

    # Cells of the libraries lose their LEF outlines and take their GDS.
    library_cells = macro_names(lefs)
    for cell in layout.each_cell():
        if cell.name in library_cells:
            cell.clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds + args.gds:
        layout.read(path, gds_options)

    # Pin shapes become drawn metal, so wires of the level above that end on
    # a pin meet the level's own metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE and info.layer in METAL_LAYERS:
            metal = layout.layer(info.layer, 0)
            shapes = top.shapes(index)
            top.shapes(metal).insert(shapes)
            copied += shapes.size()

    # Layers without a GDS number cannot be written.
    for index in layout.layer_indexes():
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    # A block whose LEF was not read is drawn with no size, and its mirrored
    # copies land outside the die.
    die = die_area(args.def_path)
    outside = [inst.cell.name for inst in top.each_inst()
               if not inst.cell.is_empty()
               and not inst.dbbox().inside(die.enlarged(db.DVector(0.1, 0.1)))]
    if outside:
        sys.exit(f"merge_gds: {len(outside)} instances lie outside the die {die}: {' '.join(sorted(set(outside))[:10])}")

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not EMPTY_ALLOWED.match(name))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
    blank = sorted(name for name in used if layout.cell(name).is_empty())

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {len(used)} cells, {copied} pin shapes drawn as metal, "
          f"empty: {' '.join(blank) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Merge a level's final DEF with its cell layouts")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block in the DEF")
    parser.add_argument("gds", nargs="*", help="GDS of blocks in the DEF")
    merge(parser.parse_args())


if __name__ == "__main__":
    main()
