"""Utilization of a placed or routed DEF over its L-shaped core: standard cells
and macros, fill left out, over the die's L inset by the core margins of the
block's settings."""
import argparse
import re
import sys
from pathlib import Path

from def_cells import InputError, cell_kind, kit_lefs, polygon_area, read_def, read_sizes


def read_settings(path, names):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*(;.*)?$", line)
        if found and found.group(1) in names:
            values[found.group(1)] = float(found.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise InputError(f"settings: {path} lacks {', '.join(missing)}")
    return values


def l_core(points, margin_x, margin_y):
    """Width, height and notch of the core of a die that is an L with its notch at the north-east."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise InputError(f"outline: the die is not an L of six corners: {points}")
    left, step, right = xs
    bottom, ledge, top = ys
    if (right, top) in points or (step, ledge) not in points:
        raise InputError("outline: the notch is not at the north-east corner")
    width = right - left - 2 * margin_x
    height = top - bottom - 2 * margin_y
    return width, height, right - step, top - ledge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    args = parser.parse_args()

    try:
        settings = read_settings(args.setup, ["core_margin_x", "core_margin_y", "max_utilization"])
        sizes, classes = read_sizes(kit_lefs())
        points, components = read_def(args.def_file)
        width, height, notch_width, notch_height = l_core(points, settings["core_margin_x"], settings["core_margin_y"])
        core_area = width * height - notch_width * notch_height
        cell_area = macro_area = 0.0
        for name, master, _ in components:
            kind = cell_kind(name, master, classes)
            area = sizes[master][0] * sizes[master][1]
            if kind == "block":
                macro_area += area
            elif kind == "cell":
                cell_area += area
        if core_area <= 0 or not cell_area:
            raise InputError("no core or no standard cells")
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    utilization = 100.0 * (cell_area + macro_area) / core_area
    box_utilization = 100.0 * (cell_area + macro_area) / (width * height)
    limit = 100.0 * settings["max_utilization"]
    print(f"die_area_um2 {polygon_area(points):.1f}")
    print(f"core_area_um2 {core_area:.1f} (bounding box {width * height:.1f})")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    print(f"utilization_pct {utilization:.2f} (bounding box {box_utilization:.2f}, limit {limit:g})")
    passed = utilization <= limit
    print("utilization: " + ("passed" if passed else "FAIL over the limit"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
