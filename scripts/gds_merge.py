"""Stream a routed DEF to GDS and merge the layouts of the cells and SRAMs into it.

Run with a Python that has the klayout module. Every cell that the DEF places
must find its layout in one of the GDS files, or the merge fails.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # The technology's LEF paths would count from the DEF's folder, so the
    # LEF files are given with full paths here.
    technology = kdb.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path.resolve()) for path in args.lef]
    map_file = Path(lefdef.map_file)
    if not map_file.is_absolute():
        lefdef.map_file = str((args.tech.parent / map_file).resolve())
    lefdef.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL the DEF holds no cell {args.top}")

    used = {layout.cell(index).name for index in top.called_cells()}
    for path in args.gds:
        layout.read(str(path))

    # Library cells that the design does not place go, and so do the extra
    # top cells that the libraries bring.
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    empty = sorted(name for name in used
                   if layout.cell(name) is None or layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
    if empty:
        sys.exit(f"FAIL {len(empty)} placed cells have no layout: {', '.join(empty[:10])}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"{args.out}: {len(used)} cells merged under {args.top}, "
          f"{layout.top_cell().dbbox().width():.2f} x {layout.top_cell().dbbox().height():.2f} um")


if __name__ == "__main__":
    main()
