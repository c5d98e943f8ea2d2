"""Shared reading of placed cells from a DEF and of cell sizes from LEF files."""
import os
import re
from pathlib import Path


def kit_root():
    """The kit's root; there is no default path."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set; the IHP SG13G2 kit is read from $PDK_ROOT/ihp-sg13g2")
    return Path(root)


class InputError(Exception):
    pass


def kit_lefs():
    kit = kit_root() / "ihp-sg13g2/libs.ref"
    return [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_1P_*.lef"))


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, classes


def read_def(path):
    """Die polygon in microns and the placed components as (name, master, status)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"def: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise InputError(f"def: {path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not found:
            raise InputError(f"def: unreadable component '{entry[:80]}'")
        status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)", found.group(3))
        if not status or status.group(1) == "UNPLACED":
            raise InputError(f"def: component {found.group(1)} is not placed")
        components.append((found.group(1).replace("\\", ""), found.group(2), status.group(1)))
    if len(components) != int(section.group(1)):
        raise InputError(f"def: COMPONENTS counts {section.group(1)}, {len(components)} read")
    return points, components


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def cell_kind(name, master, classes):
    """block, fill or cell, by the LEF class of the master."""
    kind = classes.get(master)
    if kind is None:
        raise InputError(f"no LEF view of {master} ({name})")
    if kind.startswith("BLOCK"):
        return "block"
    if kind == "CORE SPACER":
        return "fill"
    return "cell"


def read_placements(path):
    """Placed components as (name, master, x, y, orientation), in microns."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"def: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and section):
        raise InputError(f"def: {path} lacks UNITS or COMPONENTS")
    scale = float(units.group(1))
    placements = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         entry, re.S)
        if not found:
            raise InputError(f"def: unplaced or unreadable component '{entry[:80]}'")
        name, master, x, y, orientation = found.groups()
        placements.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    if len(placements) != int(section.group(1)):
        raise InputError(f"def: COMPONENTS counts {section.group(1)}, {len(placements)} read")
    return placements
