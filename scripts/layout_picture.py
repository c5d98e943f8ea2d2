"""Draw a small PNG of a routed GDS: the macros' outlines and the signal wires
on the named layers. Run with a Python that has the klayout module."""
import argparse
from pathlib import Path

import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--layers", type=Path, required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--show", nargs="+", required=True, help="layer/datatype pairs to draw")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    view = klay.LayoutView()
    view.load_layout(str(args.gds))
    view.load_layer_props(str(args.layers))
    shown = set(args.show)
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current()
        properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
        view.set_layer_properties(entry, properties)
        entry.next()

    # Cells are drawn as outlines, so only the top cell's own wires show.
    view.max_hier_levels = 1
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.save_image(str(args.out), args.width, int(args.width * box.height() / box.width()))
    print(f"{args.out}: {args.out.stat().st_size} bytes")


if __name__ == "__main__":
    main()
