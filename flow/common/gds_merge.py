#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================
"""Stream a routed DEF to GDS with KLayout.

Layers follow the platform's technology file. Standard cells stay instances
of the kit's own layouts, taken from its GDS files by the names that the
LEF's FOREIGN statements give. A cell left without a layout is an error.
"""

import argparse
import sys

import klayout.db as db

# macro_resolution_mode: take each macro's layout from the given files
FROM_LAYOUT_FILES = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = FROM_LAYOUT_FILES
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed cell must have come with its drawing
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    if empty:
        print(f"gds_merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # No time stamps, so that the same layout streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {top.name} with {top.child_instances()} instances of "
          f"{len(list(top.each_child_cell()))} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
