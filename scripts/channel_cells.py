"""Cells in each SRAM pin channel of a placed or routed DEF, by kind."""
import argparse
import sys

from def_cells import InputError, cell_kind, kit_lefs, read_placements, read_sizes

CHANNEL_GAP = (20.0, 120.0)


def kind_of(name, master):
    if name.startswith("clkbuf") or name.startswith("clkinv") or name.startswith("clkload"):
        return "clock"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold"
    if name.startswith("load_slew"):
        return "slew"
    if name.startswith("channel_fanout"):
        return "fanout"
    if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
        return "buffer"
    return "logic"


def pin_channels(macros):
    """Boxes between two macros of one column whose facing edges are a channel apart."""
    channels = []
    for lower in macros:
        for upper in macros:
            same_column = abs(lower[1] - upper[1]) < 1.0 and abs(lower[3] - upper[3]) < 1.0
            gap = upper[2] - lower[4]
            if same_column and CHANNEL_GAP[0] <= gap <= CHANNEL_GAP[1]:
                channels.append((f"{lower[0]} / {upper[0]}", lower[1], lower[4], lower[3], upper[2]))
    if not channels:
        raise InputError("no pin channel between the macros")
    return sorted(channels, key=lambda channel: (channel[2], channel[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        sizes, classes = read_sizes(kit_lefs())
        placements = read_placements(args.def_file)
        macros = []
        cells = []
        for name, master, x, y, _ in placements:
            kind = cell_kind(name, master, classes)
            width, height = sizes[master]
            if kind == "block":
                macros.append((name, x, y, x + width, y + height))
            elif kind == "cell":
                cells.append((name, master, x + width / 2, y + height / 2, width * height))
        channels = pin_channels(macros)
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    print(f"{'pin channel':58} {'x0':>7} {'y0':>7} {'cells':>6} {'hold':>5} {'slew':>5} {'fanout':>6} {'buffer':>6} "
          f"{'clock':>5} {'logic':>5} {'fill %':>6}")
    for label, x0, y0, x1, y1 in channels:
        counts = {"hold": 0, "slew": 0, "fanout": 0, "buffer": 0, "clock": 0, "logic": 0}
        area = 0.0
        for name, master, x, y, cell_area in cells:
            if x0 <= x <= x1 and y0 <= y <= y1:
                counts[kind_of(name, master)] += 1
                area += cell_area
        total = sum(counts.values())
        share = 100.0 * area / ((x1 - x0) * (y1 - y0))
        print(f"{label:58} {x0:7.1f} {y0:7.1f} {total:6d} {counts['hold']:5d} {counts['slew']:5d} {counts['fanout']:6d} "
              f"{counts['buffer']:6d} {counts['clock']:5d} {counts['logic']:5d} {share:6.1f}")


if __name__ == "__main__":
    main()
