"""Text map of a global route's congestion report over the macros of a DEF.

Each character covers a square of the die: '#' lies over a macro, '.' is
free, a blank is outside the die, and a digit counts the gcell edges reported short of tracks there
(9 for nine or more).
"""
import argparse
import re
import sys
from pathlib import Path

from def_cells import InputError, cell_kind, kit_lefs, read_placements, read_sizes

ENTRY = re.compile(r"violation type: ([^\n]+)\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+)[^\n]*\n"
                   r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"report: {error}")
    entries = [(float(x0), float(y0), float(x1), float(y1)) for _, _, _, x0, y0, x1, y1 in ENTRY.findall(text)]
    if text.count("violation type:") != len(entries):
        raise InputError(f"report: {text.count('violation type:')} entries, {len(entries)} read")
    return entries


def inside(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--cell", type=float, default=50.0, help="microns a character")
    args = parser.parse_args()

    try:
        sizes, classes = read_sizes(kit_lefs())
        macros = []
        for name, master, x, y, _ in read_placements(args.def_file):
            if cell_kind(name, master, classes) == "block":
                width, height = sizes[master]
                macros.append((x, y, x + width, y + height))
        entries = read_report(args.report)
        text = Path(args.def_file).read_text()
        die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                    re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    except (InputError, AttributeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    polygon = [(x / scale, y / scale) for x, y in die]
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    width = max(x for x, _ in die) / scale
    height = max(y for _, y in die) / scale
    columns = int(width // args.cell) + 1
    rows = int(height // args.cell) + 1
    counts = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in entries:
        counts[int(((y0 + y1) / 2) // args.cell)][int(((x0 + x1) / 2) // args.cell)] += 1

    print(f"{len(entries)} gcell edges short of tracks; one character is {args.cell:g} um")
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            x = (column + 0.5) * args.cell
            y = (row + 0.5) * args.cell
            if not inside(x, y, polygon):
                line.append(" ")
            elif counts[row][column]:
                line.append(str(min(counts[row][column], 9)))
            elif any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                line.append("#")
            else:
                line.append(".")
        print("".join(line))


if __name__ == "__main__":
    main()
