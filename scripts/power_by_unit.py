"""Power of a sign-off power run by unit and by group, from its instance table."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("registers", "clock tree", "gates", "logic", "SRAMs")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def read_classes(path):
    """Instance name -> power class (clock, sequential, ...) from the GROUP lines."""
    classes = {}
    with open(path) as log:
        for line in log:
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unreadable line: {line.rstrip()}")
                classes[words[2]] = words[1]
    if not classes:
        fail(f"{path}: no GROUP lines")
    return classes


def group_of(cell, power_class):
    if "lgcp" in cell:
        return "gates"
    if power_class == "macro" or cell.startswith("RM_"):
        return "SRAMs"
    if power_class == "clock":
        return "clock tree"
    if power_class == "sequential":
        return "registers"
    return "logic"


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "unnamed"


def read_table(folder):
    table = Path(folder) / "instances.tsv"
    classes = read_classes(Path(folder) / "clocks.log")
    power = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    with open(table) as rows:
        if rows.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{table}: unexpected header")
        for number, line in enumerate(rows, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{table}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{table}:{number}: unreadable power {fields[5]!r}")
            group = group_of(cell, classes.get(name, ""))
            power[unit_of(name)][group] += total
            if group == "registers":
                registers[unit_of(name)] += 1
    if not power:
        fail(f"{table}: no instances")
    return power, registers


def print_table(title, power, registers):
    print(title)
    print()
    print(f"{'unit':14}{'registers':>10}" + "".join(f"{group:>12}" for group in GROUPS) + f"{'total':>10}")
    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    sums = defaultdict(float)
    for unit in units:
        cells = "".join(f"{power[unit][group] * 1e3:12.2f}" for group in GROUPS)
        print(f"{unit:14}{registers[unit]:10d}{cells}{sum(power[unit].values()) * 1e3:10.2f}")
        for group in GROUPS:
            sums[group] += power[unit][group]
    cells = "".join(f"{sums[group] * 1e3:12.2f}" for group in GROUPS)
    print(f"{'total':14}{sum(registers.values()):10d}{cells}{sum(sums.values()) * 1e3:10.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="power folders of sign-off runs (instances.tsv, clocks.log)")
    parser.add_argument("--names", nargs="*", default=[], help="a title for each folder")
    args = parser.parse_args()
    for index, folder in enumerate(args.folders):
        title = args.names[index] if index < len(args.names) else folder
        power, registers = read_table(folder)
        print_table(f"{title} (mW)", power, registers)


if __name__ == "__main__":
    main()
