"""Hold a placed design and the flow's settings to the floorplan and scan rules.

Reads the placed DEF, the block's setup.tcl for its settings, the kit's LEF
views for cell sizes and the chain report of the stitching step. Prints one
line per failed rule and exits 1 if any rule fails or an input can't be read.
"""
import argparse
import math
import os
import re
import sys
from pathlib import Path


def kit_root():
    """The kit's root; there is no default path."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set; the IHP SG13G2 kit is read from $PDK_ROOT/ihp-sg13g2")
    return Path(root)


SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
ORIENTATIONS = {"N": "R0", "FS": "MX"}
PIN_REACH = 1.0


class Failure(Exception):
    pass


# INPUTS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+([-\w.]+)\s*(;.*)?$", line)
        if found:
            value = found.group(2)
            try:
                settings[found.group(1)] = float(value)
            except ValueError:
                settings[found.group(1)] = value
    needed = ["target_utilization", "max_utilization", "outline_aspect", "notch_x_share", "notch_y_share",
              "core_margin_x", "core_margin_y", "pin_channel", "back_to_back", "notch_keepout", "corridor",
              "signal_layers", "scan_chain_count", "rf_scan_chain", "slot_master"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Failure(f"settings: {path} lacks {', '.join(missing)}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"def: no UNITS in {path}")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise Failure(f"def: no DIEAREA in {path}")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"def: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / scale, "y": int(y) / scale, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry) and "UNPLACED" in entry:
            raise Failure(f"def: unplaced instance {entry.split()[1]}")

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failure(f"def: no PINS in {path}")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({"name": name.group(1).replace("\\", ""), "layers": layers,
                     "places": [(int(x) / scale, int(y) / scale) for x, y in places],
                     "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry})
    return points, components, pins


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) < 6:
                raise Failure(f"chains: unreadable line '{line}'")
            chains.append({"index": int(words[1]), "length": int(words[2]), "clock": words[3], "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
        else:
            raise Failure(f"chains: unreadable line '{line}'")
    return chains


# GEOMETRY
def outline_of(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Failure(f"outline: die is not an L of six corners: {points}")
    left, step, right = xs
    bottom, ledge, top = ys
    # The L's cut corner must be the north-east one.
    if (right, top) in points or (step, ledge) not in points:
        raise Failure(f"outline: the notch is not at the north-east corner: {points}")
    return {"left": left, "right": right, "bottom": bottom, "top": top, "step": step, "ledge": ledge}


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def segment_distance(box, segment):
    (x0, y0, x1, y1), ((sx0, sy0), (sx1, sy1)) = box, segment
    dx = max(min(sx0, sx1) - x1, x0 - max(sx0, sx1), 0.0)
    dy = max(min(sy0, sy1) - y1, y0 - max(sy0, sy1), 0.0)
    return math.hypot(dx, dy)


def on_grid(value, origin, step):
    return abs((value - origin) / step - round((value - origin) / step)) < 1e-3


# RULES
def check(args):
    settings = read_settings(args.setup)
    kit = kit_root() / "ihp-sg13g2/libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_1P_*.lef"))
    sizes = read_lef_sizes(lefs)
    points, components, pins = read_def(args.def_file)
    chains = read_chains(args.chains)
    failures = []

    outline = outline_of(points)
    width = outline["right"] - outline["left"]
    height = outline["top"] - outline["bottom"]
    notch_width = outline["right"] - outline["step"]
    notch_height = outline["top"] - outline["ledge"]
    if abs(width / height - settings["outline_aspect"]) > 0.02 * settings["outline_aspect"]:
        failures.append(f"outline: aspect {width / height:.3f}, not {settings['outline_aspect']}")
    if abs(notch_width / width - settings["notch_x_share"]) > 0.01 or abs(notch_height / height - settings["notch_y_share"]) > 0.01:
        failures.append(f"outline: notch {notch_width:.1f} x {notch_height:.1f} um is not "
                        f"{settings['notch_x_share']:.0%} x {settings['notch_y_share']:.0%} of the box")

    # Utilization over the L-shaped core
    margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y) - notch_width * notch_height
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        raise Failure(f"cells: no LEF size for {', '.join(unknown)}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components
               if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = used / core_area
    print(f"utilization {utilization:.1%} of {core_area / 1e6:.3f} mm2 (target {settings['target_utilization']:.0%})")
    if utilization > settings["max_utilization"]:
        failures.append(f"utilization: {utilization:.1%} is over {settings['max_utilization']:.0%}")

    # Macros
    macros = [c for c in components if c["master"].startswith("RM_IHPSG13")]
    if not macros:
        failures.append("macros: none found")
    inner_edges = [((outline["step"], outline["ledge"]), (outline["step"], outline["top"])),
                   ((outline["step"], outline["ledge"]), (outline["right"], outline["ledge"]))]
    boxes = {}
    for macro in macros:
        box = box_of(macro, sizes)
        boxes[macro["name"]] = box
        if macro["orient"] not in ORIENTATIONS:
            failures.append(f"orientation: {macro['name']} is {macro['orient']}, only R0 or MX are allowed")
        if macro["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macros: {macro['name']} is {macro['status']}, not fixed")
        if not (on_grid(box[0], margin_x, 0.48) and on_grid(box[1], margin_y, 3.78)):
            failures.append(f"grid: {macro['name']} at {box[0]:.3f} {box[1]:.3f} is off the placement grid")
        if box[0] < margin_x - 1e-6 or box[1] < margin_y - 1e-6 or box[2] > outline["right"] - margin_x + 1e-6 \
                or box[3] > outline["top"] - margin_y + 1e-6 or (box[2] > outline["step"] and box[3] > outline["ledge"]):
            failures.append(f"core: {macro['name']} leaves the L-shaped core")
        distance = min(segment_distance(box, edge) for edge in inner_edges)
        if distance < settings["notch_keepout"] - 1e-6:
            failures.append(f"keep-out: {macro['name']} is {distance:.1f} um from the notch, "
                            f"under {settings['notch_keepout']:.0f}")

    # Facing pin edges and back-to-back edges
    for first in macros:
        for second in macros:
            if first["name"] >= second["name"]:
                continue
            a, b = boxes[first["name"]], boxes[second["name"]]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                failures.append(f"overlap: {first['name']} and {second['name']}")
                continue
            if overlap_x <= 0:
                continue
            lower, upper = (first, second) if a[1] < b[1] else (second, first)
            gap = boxes[upper["name"]][1] - boxes[lower["name"]][3]
            facing = lower["orient"] == "FS" or upper["orient"] == "N"
            least = settings["pin_channel"] if facing else settings["back_to_back"]
            if gap < least - 1e-6 and gap < 400:
                kind = "pin channel" if facing else "back-to-back gap"
                failures.append(f"spacing: {kind} of {gap:.1f} um between {lower['name']} and {upper['name']}, under {least:.0f}")

    # Corridor above the slot block
    slots = [boxes[m["name"]] for m in macros if m["master"] == settings["slot_master"]]
    if slots:
        slot_box = (min(b[0] for b in slots), min(b[1] for b in slots), max(b[2] for b in slots), max(b[3] for b in slots))
        for macro in macros:
            box = boxes[macro["name"]]
            if box[1] > slot_box[3] - 1e-6 and box[1] < slot_box[3] + settings["corridor"] - 1e-6 \
                    and box[0] < slot_box[2] and box[2] > slot_box[0]:
                failures.append(f"corridor: {macro['name']} lies in the {settings['corridor']:.0f} um above the slot block")
    else:
        failures.append("macros: no slot bank found")
        slot_box = None

    # Pins by edge and layer
    top_signal = settings["signal_layers"].split("-")[-1]
    if top_signal not in SIGNAL_LAYERS:
        failures.append(f"layers: signal layers reach {top_signal}, above Metal5")
    west_names = ("lc_", "reg_", "core_clk", "core_rst_n", "test_mode", "scan_")
    for pin in pins:
        name = pin["name"]
        if pin["special"]:
            if any(layer != SUPPLY_PIN_LAYER for layer in pin["layers"]):
                failures.append(f"layers: supply pin {name} on {','.join(pin['layers'])}, not {SUPPLY_PIN_LAYER}")
            continue
        bad_layers = [layer for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
        if bad_layers or not pin["layers"]:
            failures.append(f"layers: pin {name} on {','.join(pin['layers']) or 'no layer'}")
        if not pin["places"]:
            failures.append(f"pins: {name} is not placed")
            continue
        # A pin's centre lies half its length inside the edge, and a notch pin
        # a spacing more.
        x, y = pin["places"][0]
        if name.startswith(west_names):
            if abs(x - outline["left"]) > PIN_REACH:
                failures.append(f"pin side: {name} at {x:.2f} {y:.2f} is not on the west edge")
            elif name.startswith(("lc_", "reg_")) and slot_box and y < slot_box[3]:
                failures.append(f"pin side: {name} at {y:.2f} is not in the north-west part")
        elif name.startswith("rf_"):
            on_west_inner = abs(x - outline["step"]) <= PIN_REACH and outline["ledge"] <= y <= outline["top"]
            on_south_inner = abs(y - outline["ledge"]) <= PIN_REACH and outline["step"] <= x <= outline["right"]
            if not (on_west_inner or on_south_inner):
                failures.append(f"pin side: {name} at {x:.2f} {y:.2f} is not on the notch's inner edges")
        elif name.startswith("dsp_"):
            if abs(y - outline["bottom"]) > PIN_REACH:
                failures.append(f"pin side: {name} at {x:.2f} {y:.2f} is not on the south edge")
            elif slot_box and not (slot_box[0] < x < slot_box[2]):
                failures.append(f"pin side: {name} at {x:.2f} is not below the slot block")
        else:
            failures.append(f"pin side: {name} belongs to no interface")

    # Scan chains
    count = int(settings["scan_chain_count"])
    if len(chains) != count:
        failures.append(f"scan: {len(chains)} chains, not {count}")
    scan_flops = {c["name"] for c in components if re.match(r"sg13g2_sdf", c["master"])}
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        failures.append("scan: a flop is in more than one chain")
    if set(chained) != scan_flops:
        failures.append(f"scan: {len(scan_flops - set(chained))} scan flops are in no chain, "
                        f"{len(set(chained) - scan_flops)} chained names are no scan flop")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            failures.append(f"scan: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
            continue
        expected = "rf_clk" if chain["index"] == int(settings["rf_scan_chain"]) else "core_clk"
        if chain["clock"] != expected:
            failures.append(f"scan: chain {chain['index']} runs on {chain['clock']}, not {expected}")
        if re.search(r"\.stage1(\[\d+\])?\$", chain["flops"][-1]):
            failures.append(f"scan: chain {chain['index']} ends on synchronizer stage {chain['flops'][-1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
