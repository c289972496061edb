#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="cells that may stay as their LEF abstract, since the kit gives them no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEFs given here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file} with {len(args.lef)} LEF files", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds: FAIL the DEF gave no top cell")
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"gds: top {top.name} calls {len(used)} cells", flush=True)

    # Replace each cell's abstract by its drawn layout
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: FAIL {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        count = 0
        for cell in library.each_cell():
            if cell.name not in used or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
            count += 1
        print(f"gds: {count} cells from {path}", flush=True)

    # Every cell must have its layout, but for the listed black boxes and the DEF's own vias
    missing = []
    for name in sorted(used - replaced):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            print(f"gds: {name} stays a black box")
            continue
        if layout.cell(name).child_cells() == 0 and name.startswith("VIA"):
            continue
        if name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
            continue
        missing.append(name)
    if missing:
        for name in missing[:20]:
            print(f"gds: no layout for {name}")
        sys.exit(f"gds: FAIL {len(missing)} cells have no layout")

    top.name = args.top
    layout.write(args.out)
    print(f"gds: PASS wrote {args.out} with {len(replaced)} cells replaced")


if __name__ == "__main__":
    main()
