"""Stream the final DEF to GDS with the cells' own layouts as instances."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # the technology's LEF and DEF layer map, with the LEF given by full path so that no via is lost
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells placed by the DEF hold only their LEF abstract until their layout is read over them
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
            placed.add(cell.name)
    for path in args.gds:
        layout.read(path)

    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
                print(f"{name}: no layout, left empty")
            else:
                missing.append(name)
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing)}", file=sys.stderr)
        return 1

    # only the design and what it places go out
    extra = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in extra:
        layout.prune_cell(index, -1)
    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(placed)} cell types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
