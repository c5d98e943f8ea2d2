"""Hold the area of the hold buffers in a placed or routed DEF to a share of
the standard-cell area. Delay cells count as hold buffers wherever they sit,
because only hold repair picks them."""
import argparse
import sys

from def_cells import InputError, cell_kind, kit_lefs, read_def, read_sizes


def is_hold_cell(name, master):
    return name.startswith("hold") or master.startswith("sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()

    try:
        sizes, classes = read_sizes(kit_lefs())
        _, components = read_def(args.def_file)
        cell_area = hold_area = 0.0
        hold_count = 0
        for name, master, _ in components:
            if cell_kind(name, master, classes) != "cell":
                continue
            width, height = sizes[master]
            cell_area += width * height
            if is_hold_cell(name, master):
                hold_area += width * height
                hold_count += 1
        if not cell_area:
            raise InputError("no standard cells in the DEF")
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    share = 100.0 * hold_area / cell_area
    passed = share <= args.limit_pct
    print(f"hold_buffers {hold_count}")
    print(f"hold_buffer_area_um2 {hold_area:.1f}")
    print(f"standard_cell_area_um2 {cell_area:.1f}")
    print(f"hold_buffer_share_pct {share:.2f} (limit {args.limit_pct:g})")
    print("hold buffer area: " + ("passed" if passed else "FAIL over the limit"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
