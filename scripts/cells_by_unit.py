"""Count the cells of a flat netlist by the unit that leads each cell name."""
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    counts = collections.Counter()
    macros = collections.Counter()
    flops = collections.Counter()
    for line in args.netlist.read_text().splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = found.groups()
        name = name.lstrip("\\")
        unit = re.split(r"[./]", name, maxsplit=1)[0] if name.startswith("u_") else "top"
        counts[unit] += 1
        if master.startswith("RM_IHPSG13"):
            macros[unit] += 1
        if re.match(r"sg13g2_s?df", master):
            flops[unit] += 1
    if not counts:
        sys.exit(f"no cells found in {args.netlist}")

    print(f"{'unit':14} {'cells':>8} {'flops':>8} {'macros':>7}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:14} {count:8d} {flops[unit]:8d} {macros[unit]:7d}")
    print(f"{'total':14} {sum(counts.values()):8d} {sum(flops.values()):8d} {sum(macros.values()):7d}")


if __name__ == "__main__":
    main()
