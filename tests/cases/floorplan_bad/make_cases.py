"""Write the floorplan check's test cases: one good layout and bad variants.

Each case is a small placed DEF with the block's 13 SRAMs, one pin of each
interface and two scan flops per chain, beside a copy of the block's settings
and a chain report. Every bad case breaks exactly one rule, and run_cases.py
expects the floorplan check to name that rule. Run from the repository root:
python3 tests/cases/floorplan_bad/make_cases.py
"""
import math
import re
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
SETUP = HERE.parents[2] / "flow/gjovik_srx/setup.tcl"
SITE, ROW = 0.48, 3.78
DIE_W, DIE_H, NOTCH_W, NOTCH_H = 2659.68, 1772.82, 930.72, 710.64
MARGIN_X, MARGIN_Y = 9.6, 7.56
SLOT = ("RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34)
FRAME = ("RM_IHPSG13_1P_512x32_c2_bm_bist", 416.64, 191.34)
STATUS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", 784.48, 64.36)


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def macros():
    placed = []
    pair_pitch = up(2 * SLOT[2] + 80 + 10, ROW)
    column_pitch = up(SLOT[1] + 120, SITE)
    for index in range(8):
        x = MARGIN_X + (index // 4) * column_pitch
        lower = MARGIN_Y + ((index % 4) // 2) * pair_pitch
        if index % 2 == 0:
            placed.append([f"u_slots.u_bank{index}.u_macro", SLOT[0], x, lower, "FS"])
        else:
            placed.append([f"u_slots.u_bank{index}.u_macro", SLOT[0], x, up(lower + SLOT[2] + 80, ROW), "N"])
    top = MARGIN_Y + down(DIE_H - 2 * MARGIN_Y, ROW)
    left = up(MARGIN_X + 150, SITE)
    upper = down(top - FRAME[2], ROW)
    lower = down(upper - 80 - FRAME[2], ROW)
    for index in range(4):
        x = up(left + (index // 2) * (FRAME[1] + 40), SITE)
        placed.append([f"u_tracker.u_frame{index}.u_macro", FRAME[0], x, lower if index % 2 == 0 else upper,
                       "FS" if index % 2 == 0 else "N"])
    placed.append(["u_tracker.u_status.u_macro", STATUS[0], left, down(lower - 10 - STATUS[2], ROW), "N"])
    return placed


def pins():
    notch_left, notch_bottom = DIE_W - NOTCH_W, DIE_H - NOTCH_H
    return [
        ["reg_req", "Metal3", 0.0, 1700.0], ["lc_slot_start", "Metal3", 0.0, 1600.0],
        ["core_clk", "Metal3", 0.0, 1200.0], ["scan_in[0]", "Metal3", 0.0, 1100.0],
        ["dsp_valid", "Metal2", 850.0, 0.0], ["rf_clk", "Metal3", notch_left, notch_bottom + 50.0],
        ["rf_i[0]", "Metal2", notch_left + 50.0, notch_bottom],
    ]


def flops():
    cells, chains = [], []
    for chain in range(8):
        clock = "rf_clk" if chain == 7 else "core_clk"
        names = [f"u_unit{chain}.state[{k}]$_DFF_PP0_" for k in range(2)]
        for k, name in enumerate(names):
            cells.append([name, "sg13g2_sdfrbpq_1", 1800.0 + 20 * chain, 300.0 + 3.78 * k, "N"])
        chains.append([chain, clock, names])
    return cells, chains


def write_def(path, placed, cells, pin_list, supply_layer="TopMetal1"):
    def units(value):
        return int(round(value * 1000))
    corners = [(0, 0), (0, DIE_H), (DIE_W - NOTCH_W, DIE_H), (DIE_W - NOTCH_W, DIE_H - NOTCH_H),
               (DIE_W, DIE_H - NOTCH_H), (DIE_W, 0)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gjovik_srx ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA " + " ".join(f"( {units(x)} {units(y)} )" for x, y in corners) + " ;"]
    lines.append(f"COMPONENTS {len(placed) + len(cells)} ;")
    for name, master, x, y, orient in placed:
        lines.append(f"    - {name} {master} + FIXED ( {units(x)} {units(y)} ) {orient} ;")
    for name, master, x, y, orient in cells:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {master} + PLACED ( {units(x)} {units(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pin_list) + 2} ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT\n        + LAYER {supply_layer} ( -1500 -500000 ) ( 1500 500000 )\n"
                     f"        + FIXED ( 500000 800000 ) N ;")
    for name, layer, x, y in pin_list:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT\n        + LAYER {layer} ( -100 -360 ) ( 100 360 )\n"
                     f"        + FIXED ( {units(x)} {units(y)} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_chains(path, chains):
    lines = []
    for index, clock, names in chains:
        lines.append(f"chain {index} {len(names)} {clock} {names[0]} {names[-1]}")
        lines += [f"  {name}" for name in names]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, placed=None, cells=None, chains=None, pin_list=None, settings=None, supply_layer="TopMetal1"):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    base_cells, base_chains = flops()
    write_def(folder / "gjovik_srx.def", placed or macros(), cells or base_cells, pin_list or pins(), supply_layer)
    write_chains(folder / "scan_chains.txt", chains or base_chains)
    text = SETUP.read_text()
    for key, value in (settings or {}).items():
        text, count = re.subn(rf"^set {key} \S+", f"set {key} {value}", text, flags=re.M)
        assert count == 1, key
    (folder / "setup.tcl").write_text(text)


def moved(index, **changes):
    placed = macros()
    for key, value in changes.items():
        placed[index][{"x": 2, "y": 3, "orient": 4}[key]] = value
    return placed


def main():
    for old in HERE.iterdir():
        if old.is_dir():
            shutil.rmtree(old)
    base_cells, base_chains = flops()
    notch_left, notch_bottom = DIE_W - NOTCH_W, DIE_H - NOTCH_H

    write_case("good")
    # A slot bank turned by 90 degrees.
    write_case("macro_turned", placed=moved(3, orient="E"))
    # A frame bank 40 um west of the notch's west inner edge.
    write_case("notch_keepout", placed=moved(11, x=down(notch_left - 40 - FRAME[1], SITE)))
    # The status table in the corridor above the slot block.
    slot_top = macros()[3][3] + SLOT[2]
    write_case("corridor_blocked", placed=moved(12, y=up(slot_top + 20, ROW)))
    # A slot bank off the site grid.
    write_case("macro_off_grid", placed=moved(0, x=MARGIN_X + 0.1))
    # An upper bank 60 um above its lower bank's pins.
    write_case("narrow_pin_channel", placed=moved(1, y=up(MARGIN_Y + SLOT[2] + 60, ROW)))
    # A slot bank inside the notch.
    write_case("macro_in_notch", placed=moved(7, x=notch_left + 100, y=notch_bottom + 100))
    # A DSP pin on the west edge.
    wrong = pins()
    wrong[4] = ["dsp_valid", "Metal3", 0.0, 1300.0]
    write_case("dsp_pin_west", pin_list=wrong)
    # A radio pin on the outer east edge.
    wrong = pins()
    wrong[5] = ["rf_clk", "Metal3", DIE_W, 200.0]
    write_case("radio_pin_outside", pin_list=wrong)
    # A signal pin on TopMetal2.
    wrong = pins()
    wrong[0] = ["reg_req", "TopMetal2", 0.0, 1700.0]
    write_case("pin_on_topmetal2", pin_list=wrong)
    # Supply pins on TopMetal2, which belongs to the chip.
    write_case("supply_on_topmetal2", supply_layer="TopMetal2")
    # Signal routing allowed up to TopMetal1.
    write_case("routing_above_metal5", settings={"signal_layers": "Metal2-TopMetal1"})
    # A utilization bound that the layout exceeds.
    write_case("utilization_over", settings={"max_utilization": "0.35"})
    # Seven chains where eight are set.
    write_case("chain_missing", chains=base_chains[:7], cells=base_cells[:14])
    # The radio chain on the core clock.
    mixed = [list(chain) for chain in base_chains]
    mixed[7][1] = "core_clk"
    write_case("chain_clock_mixed", chains=mixed)
    # A chain that ends on a synchronizer's first stage.
    cells = [list(cell) for cell in base_cells]
    cells[1][0] = "u_rx_cdc.u_read_sync.stage1[0]$_DFF_PP0_"
    ending = [list(chain) for chain in base_chains]
    ending[0][2] = [cells[0][0], cells[1][0]]
    write_case("chain_ends_on_stage1", cells=cells, chains=ending)


if __name__ == "__main__":
    main()
