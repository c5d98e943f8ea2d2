"""Write the bad inputs of the layout checks: small DEF and SDC files that
each break one rule. Run from this folder; the files are committed."""
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA {die} ;
"""
L_DIE = "( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 )"
BOX_DIE = "( 0 0 ) ( 200000 200000 )"
ROW = 3780
SITE = 480


def components(cells):
    lines = [f"COMPONENTS {len(cells)} ;"]
    for index, (name, master) in enumerate(cells):
        x = 9600 + (index % 40) * 8 * SITE
        y = 7560 + (index // 40) * ROW
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    return "\n".join(lines) + "\n"


def write_def(path, design, die, cells, tail=""):
    Path(path).write_text(HEADER.format(design=design, die=die) + components(cells) + tail + "END DESIGN\n")


def main():
    # Hold buffers take a third of the cell area.
    cells = [(f"hold{index}", "sg13g2_dlygate4sd3_1") for index in range(10)]
    cells += [(f"_{index}_", "sg13g2_nand2_1") for index in range(60)]
    write_def("hold_over.def", "hold_over", L_DIE, cells)

    # The die is a plain rectangle, so there is no L-shaped core.
    write_def("rectangle.def", "rectangle", BOX_DIE, [(f"_{index}_", "sg13g2_nand2_1") for index in range(20)])

    # Scan flops fill the small L past the utilization limit.
    write_def("utilization_over.def", "utilization_over", L_DIE,
              [(f"flop{index}", "sg13g2_sdfrbpq_1") for index in range(400)])

    # A COMPONENTS count that does not match its entries.
    text = HEADER.format(design="truncated", die=L_DIE) + components([("_1_", "sg13g2_nand2_1")])
    Path("truncated.def").write_text(text.replace("COMPONENTS 1 ;", "COMPONENTS 5 ;") + "END DESIGN\n")

    # The clock port drives a buffer only, and the flop's clock pin is open.
    nets = """PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( buffer A ) ;
- d ( PIN d ) ( flop D ) ;
- q ( flop Q ) ;
END NETS
"""
    write_def("clock_unreached.def", "clock_unreached", L_DIE,
              [("flop", "sg13g2_dfrbp_1"), ("buffer", "sg13g2_buf_1")], nets)
    Path("clock_unreached.sdc").write_text("create_clock -name clk -period 10.0 [get_ports clk]\n")


if __name__ == "__main__":
    main()
