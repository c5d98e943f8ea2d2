"""Compare the ECO revision's routed DEF with the base revision's routed DEF:
the macros and the supply grid must be unchanged, and the standard cells that
the ECO adds, removes, resizes or moves must stay within a share of the base
revision's standard cells. Fill, decap and tap cells are not counted, because
the ECO refills the rows after its repairs."""
import argparse
import math
import sys
from collections import Counter

from def_cells import InputError, kit_lefs, read_sizes

SECTIONS = ("COMPONENTS", "SPECIALNETS")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
               "FIXEDBUMP": 0}
SHOWN = 5


class Tokens:
    """Tokens of one DEF statement with the line that each came from."""

    def __init__(self, path, words):
        self.path = path
        self.words = words
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position][0] if position < len(self.words) else None

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise self.error("statement ends early")
        word = self.words[self.index][0]
        if expected is not None and word != expected:
            raise self.error(f"'{expected}' expected")
        self.index += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.index -= 1
            raise self.error("number expected")

    def error(self, message):
        position = min(self.index, len(self.words) - 1)
        word, line = self.words[position]
        return InputError(f"{self.path}:{line}: unparsed at '{word}': {message}")


# COMPONENTS
def parse_component(tokens):
    tokens.take("-")
    name = tokens.take()
    master = tokens.take()
    place = None
    while tokens.peek() == "+":
        tokens.take()
        keyword = tokens.take()
        if keyword in PLACEMENTS:
            tokens.take("(")
            x = tokens.number()
            y = tokens.number()
            tokens.take(")")
            place = (x, y, tokens.take())
        elif keyword == "UNPLACED":
            raise tokens.error(f"component {name} is not placed")
        elif keyword in ("SOURCE", "REGION", "EEQMASTER"):
            tokens.take()
        elif keyword == "WEIGHT":
            tokens.number()
        elif keyword == "HALO":
            if tokens.peek() == "SOFT":
                tokens.take()
            for _ in range(4):
                tokens.number()
        else:
            tokens.index -= 1
            raise tokens.error(f"unknown option of component {name}")
    tokens.take(";")
    if place is None:
        raise tokens.error(f"component {name} has no place")
    return name, (master, place)


# SPECIAL NETS
def parse_point(tokens, previous):
    tokens.take("(")
    values = []
    while tokens.peek() != ")":
        if tokens.peek() == "*" and len(values) < len(previous):
            tokens.take()
            values.append(previous[len(values)])
        else:
            values.append(tokens.number())
    tokens.take(")")
    if len(values) not in (2, 3):
        raise tokens.error("a point has two or three values")
    return tuple(values)


def parse_segment(tokens, status):
    layer = tokens.take()
    width = tokens.number()
    options = []
    while tokens.peek() == "+" and tokens.peek(1) in SEGMENT_OPTIONS:
        tokens.take()
        options.append((tokens.take(), tokens.take()))
    items = []
    previous = ()
    while True:
        word = tokens.peek()
        if word == "(":
            previous = parse_point(tokens, previous)
            items.append(previous)
        elif word == "MASK":
            tokens.take()
            items.append(("MASK", tokens.take()))
        elif word is not None and word not in ("+", ";", "NEW", ")"):
            via = [tokens.take()]
            if tokens.peek() == "DO":
                via += [tokens.take(), tokens.number(), tokens.take("BY"), tokens.number(),
                        tokens.take("STEP"), tokens.number(), tokens.number()]
            items.append(tuple(via))
        else:
            break
    if not items:
        raise tokens.error(f"wire on {layer} has no points")
    return (status, layer, width, tuple(options), tuple(items))


def parse_special_net(tokens):
    tokens.take("-")
    name = tokens.take()
    connections = []
    while tokens.peek() == "(":
        tokens.take()
        connection = [tokens.take(), tokens.take()]
        if tokens.peek() == "+":
            connection += [tokens.take(), tokens.take()]
        tokens.take(")")
        connections.append(tuple(connection))
    options = []
    shapes = Counter()
    while tokens.peek() == "+":
        tokens.take()
        keyword = tokens.take()
        if keyword in WIRING:
            status = (keyword, tokens.take()) if keyword == "SHIELD" else (keyword,)
            shapes[parse_segment(tokens, status)] += 1
            while tokens.peek() == "NEW":
                tokens.take()
                shapes[parse_segment(tokens, status)] += 1
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(parse_point(tokens, points[-1] if points else ()))
            shapes[(keyword, layer, tuple(points))] += 1
        elif keyword in NET_OPTIONS:
            options.append((keyword,) + tuple(tokens.take() for _ in range(NET_OPTIONS[keyword])))
        else:
            tokens.index -= 1
            raise tokens.error(f"unknown option of special net {name}")
    tokens.take(";")
    return name, ((tuple(sorted(connections)), tuple(sorted(options))), shapes)


PARSERS = {"COMPONENTS": parse_component, "SPECIALNETS": parse_special_net}


def read_layout(path):
    """Distance units, components by name and special nets by name."""
    units = None
    found = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"def: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in SECTIONS:
                    if words[0] in found or len(words) != 3 or words[2] != ";":
                        raise InputError(f"{path}:{line_number}: unparsed section header '{line.strip()}'")
                    section = words[0]
                    declared = int(words[1])
                    entries = {}
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{line_number}: {section} ends inside a statement")
                if len(entries) != declared:
                    raise InputError(f"{path}: {section} counts {declared}, {len(entries)} read")
                found[section] = entries
                section = None
                continue
            if not words:
                continue
            if not statement and words[0] != "-":
                raise InputError(f"{path}:{line_number}: unparsed line '{line.strip()[:80]}'")
            statement += [(word, line_number) for word in words]
            if words[-1] == ";":
                name, value = PARSERS[section](Tokens(path, statement))
                if name in entries:
                    raise InputError(f"{path}:{line_number}: {name} appears twice in {section}")
                entries[name] = value
                statement = []
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    missing = [name for name in SECTIONS if name not in found]
    if units is None:
        missing.insert(0, "UNITS")
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} section")
    return units, found["COMPONENTS"], found["SPECIALNETS"]


# CELL KINDS
def split_components(components, classes):
    """Macros and counted standard cells; fill, decap, tap and end cells are dropped."""
    macros = {}
    cells = {}
    for name, (master, place) in components.items():
        kind = classes.get(master)
        if kind is None:
            raise InputError(f"no LEF view of {master} ({name})")
        if kind.startswith("BLOCK"):
            macros[name] = (master, place)
        elif kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        else:
            cells[name] = (master, place)
    return macros, cells


def allowed_changes(count, percent):
    return math.floor(count * percent / 100.0 + 1e-9)


# COMPARISONS
def compare_macros(base, eco, units):
    failures = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            failures.append(f"macro {name} is missing from the ECO layout")
        elif name not in base:
            failures.append(f"macro {name} is not in the base layout")
        elif base[name] != eco[name]:
            failures.append(f"macro {name}: {describe(base[name], units)} in the base, "
                            f"{describe(eco[name], units)} in the ECO layout")
    return failures


def describe(entry, units):
    master, (x, y, orientation) = entry
    return f"{master} at ({x / units:g}, {y / units:g}) {orientation}"


def compare_grid(base, eco):
    failures = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            failures.append(f"special net {name} is missing from the ECO layout")
            continue
        if name not in base:
            failures.append(f"special net {name} is not in the base layout")
            continue
        (base_header, base_shapes), (eco_header, eco_shapes) = base[name], eco[name]
        if base_header != eco_header:
            failures.append(f"special net {name}: connections or options differ")
        only_base = base_shapes - eco_shapes
        only_eco = eco_shapes - base_shapes
        if only_base or only_eco:
            failures.append(f"special net {name}: {sum(only_base.values())} shapes only in the base layout, "
                            f"{sum(only_eco.values())} only in the ECO layout")
            for label, shapes in (("base", only_base), ("ECO", only_eco)):
                for shape in sorted(shapes, key=str)[:SHOWN]:
                    failures.append(f"  {label} only: {shape_text(shape)}")
    return failures


def shape_text(shape):
    return " ".join(str(part) for part in flatten(shape))


def flatten(value):
    if isinstance(value, tuple):
        for part in value:
            yield from flatten(part)
    else:
        yield value


def count_changes(base, eco):
    added = sorted(eco.keys() - base.keys())
    removed = sorted(base.keys() - eco.keys())
    resized = []
    moved = []
    for name in sorted(base.keys() & eco.keys()):
        (base_master, base_place), (eco_master, eco_place) = base[name], eco[name]
        if base_master != eco_master:
            resized.append(name)
        elif base_place != eco_place:
            moved.append(name)
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def", nargs="?")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--count-only", action="store_true", help="print the base layout's count and limit only")
    args = parser.parse_args()
    if not args.count_only and not args.eco_def:
        parser.error("the ECO layout's DEF is needed unless --count-only is given")

    try:
        _, classes = read_sizes(kit_lefs())
        base_units, base_components, base_grid = read_layout(args.base_def)
        base_macros, base_cells = split_components(base_components, classes)
        if not base_cells:
            raise InputError(f"{args.base_def}: no standard cells")
        limit = allowed_changes(len(base_cells), args.limit_pct)
        print(f"base_standard_cells {len(base_cells)}")
        print(f"changed_cells_limit {limit} ({args.limit_pct:g}%)")
        if args.count_only:
            return

        eco_units, eco_components, eco_grid = read_layout(args.eco_def)
        eco_macros, eco_cells = split_components(eco_components, classes)
        if eco_units != base_units:
            raise InputError(f"distance units differ: {base_units} in the base, {eco_units} in the ECO layout")
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    failed = False

    # MACROS
    failures = compare_macros(base_macros, eco_macros, base_units)
    print(f"macros {len(base_macros)} in the base, {len(eco_macros)} in the ECO layout")
    if not base_macros:
        failures.append("the base layout has no macros")
    for failure in failures:
        print(f"FAIL {failure}")
    print("macro places: " + ("FAIL" if failures else "passed"))
    failed |= bool(failures)

    # SUPPLY GRID
    failures = compare_grid(base_grid, eco_grid)
    shapes = sum(sum(shapes.values()) for _, shapes in base_grid.values())
    print(f"grid {len(base_grid)} special nets, {shapes} shapes in the base")
    if not shapes:
        failures.append("the base layout has no special wiring")
    for failure in failures:
        print(failure if failure.startswith("  ") else f"FAIL {failure}")
    print("grid shapes: " + ("FAIL" if failures else "passed"))
    failed |= bool(failures)

    # STANDARD CELL CHANGES
    changes = count_changes(base_cells, eco_cells)
    total = sum(len(names) for names in changes.values())
    for kind, names in changes.items():
        shown = ", ".join(names[:SHOWN]) + (", ..." if len(names) > SHOWN else "")
        print(f"cells_{kind} {len(names)}" + (f" ({shown})" if names else ""))
    print(f"changed_cells {total} of {len(base_cells)} ({100.0 * total / len(base_cells):.2f}%, limit {limit})")
    over = total > limit
    print("changed cells: " + ("FAIL over the limit" if over else "passed"))
    failed |= over

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
