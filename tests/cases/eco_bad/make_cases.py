"""Write the inputs of the ECO comparison: a small base DEF, an ECO DEF that
stays within the rules, and ECO DEFs that each break one rule. Run from this
folder; the files are committed."""
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 0 ) ( 400000 300000 ) ( 0 300000 ) ;
"""
MACRO = ("u_ram", "RM_IHPSG13_1P_64x64_c2_bm_bist", "FIXED", 20000, 20000, "N")
MASTERS = ["sg13g2_nand2_1", "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_sdfrbpq_1"]
ROW = 3780
SITE = 480
STRAPS = [60000 * index + 30000 for index in range(6)]


def base_components():
    components = [MACRO]
    for index in range(60):
        x = 200000 + (index % 20) * 8 * SITE
        y = 200000 + (index // 20) * ROW
        components.append((f"_{index}_", MASTERS[index % len(MASTERS)], "PLACED", x, y, "N" if index % 2 else "FS"))
    for index in range(10):
        components.append((f"FILLER_{index}", "sg13g2_fill_2", "PLACED", 200000 + index * 4 * SITE, 215120, "N"))
    return components


def special_nets(strap_shift=0):
    lines = ["SPECIALNETS 2 ;"]
    for offset, (net, use) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}")
        wires = []
        for x in STRAPS[offset::2]:
            shift = strap_shift if (net, x) == ("VDD", STRAPS[2]) else 0
            wires.append(f"Metal5 2000 + SHAPE STRIPE ( {x + shift} 10000 ) ( {x + shift} 290000 )")
            wires.append(f"TopMetal1 3000 + SHAPE STRIPE ( {x + shift} 10000 ) ( {x + shift} 290000 )")
            wires.append(f"Metal5 0 + SHAPE STRIPE ( {x + shift} 150000 ) via5_6_3000_2000_1_3_840_840")
        for row in range(3):
            y = 200000 + (2 * row + offset) * ROW
            wires.append(f"Metal1 440 + SHAPE FOLLOWPIN ( 10000 {y} ) ( 390000 * )")
        lines.append("      + ROUTED " + "\n      NEW ".join(wires) + " ;")
    lines.append("END SPECIALNETS")
    return "\n".join(lines) + "\n"


def components_text(components):
    lines = [f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orientation in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    return "\n".join(lines) + "\n"


def write_def(path, components, nets=None):
    Path(path).write_text(HEADER + components_text(components) + (nets if nets is not None else special_nets())
                          + "END DESIGN\n")


def edited(changes):
    """The base components with some replaced by name, and new ones added."""
    components = []
    for entry in base_components():
        if entry[0] in changes:
            replacement = changes.pop(entry[0])
            if replacement is not None:
                components.append(replacement)
        else:
            components.append(entry)
    return components + list(changes.values())


def main():
    write_def("base.def", base_components())

    # Three changes, the most that 5% of 60 cells allows; the fill is replaced.
    components = edited({
        "_1_": ("_1_", "sg13g2_buf_4", "PLACED", 203840, 200000, "N"),
        "_2_": ("_2_", "sg13g2_inv_1", "PLACED", 207680 + SITE, 200000, "FS"),
        "_4_": None,
    })
    components = [entry for entry in components if not entry[0].startswith("FILLER_")]
    components += [(f"FILLER_{index}", "sg13g2_fill_1", "PLACED", 230000 + index * SITE, 215120, "FS")
                   for index in range(14)]
    write_def("good.def", components)

    write_def("macro_moved.def", edited({"u_ram": MACRO[:3] + (20480, 20000, "N")}))
    write_def("macro_turned.def", edited({"u_ram": MACRO[:5] + ("FS",)}))
    write_def("strap_changed.def", base_components(), special_nets(strap_shift=2000))

    # Four changes, one more than 5% of 60 cells.
    write_def("cells_over.def", edited({
        "_1_": ("_1_", "sg13g2_buf_4", "PLACED", 203840, 200000, "N"),
        "_5_": ("_5_", "sg13g2_buf_2", "PLACED", 219200, 200000, "N"),
        "_9_": None,
        "hold1": ("hold1", "sg13g2_dlygate4sd3_1", "PLACED", 280000, 207560, "N"),
    }))

    write_def("grid_missing.def", base_components(), "")
    write_def("connection_dropped.def", base_components(), special_nets().replace(" ( * VSS ) ", " "))

    text = HEADER + components_text(base_components()) + special_nets() + "END DESIGN\n"
    Path("line_unparsed.def").write_text(text.replace("FIXED ( 20000 20000 ) N ;", "FIXED ( 20000 20000 ) N + HOLD ;"))


if __name__ == "__main__":
    main()
