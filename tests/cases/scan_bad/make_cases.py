"""Write the bad inputs of the scan shift simulation as sed scripts, each applied
to a copy of the routed netlist or of the chain report. The edits name
registers, synchronizers and SRAM wrappers by their RTL names, which survive a
new layout run. Run again when those names change; the files are committed."""
import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
from scan_shift import Failure, read_chains, read_netlist  # noqa: E402

PASSING_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv)")


def sed_pattern(text):
    return re.sub(r"([\\.\[\]$*^/])", r"\\\1", text)


def sed_replacement(text):
    return re.sub(r"([\\&/])", r"\\\1", text)


# Verilog escapes a name only when it holds more than letters, digits and _.
def instance_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f" {name} "
    return f" \\{name} "


def listed_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# SYNCHRONIZER PAIRS
# A first stage is always followed by its second stage in a chain.
def synchronizer_pairs(chains):
    pairs = []
    for chain in chains:
        flops = chain["flops"]
        for position in range(1, len(flops) - 2):
            if ".stage1" in flops[position] and ".stage2" in flops[position + 1]:
                pairs.append((flops[position], flops[position + 1]))
    pairs.sort(key=lambda pair: not pair[0].startswith("u_clk_rst."))
    if not pairs:
        raise SystemExit("no synchronizer pair inside a chain")
    return pairs


# MEMORY ENABLE
def drivers(instances):
    found = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                found[pins[pin]] = (name, cell, pins)
    return found


def trace_back(net, driven, through=PASSING_CELLS):
    while net in driven and through.match(driven[net][1]):
        net = driven[net][2]["A"]
    return net


def ungated_enable(instances):
    driven = drivers(instances)
    memories = sorted(name for name, (_, pins) in instances.items() if "A_MEN" in pins)
    for memory in memories:
        gate_net = trace_back(instances[memory][1]["A_MEN"], driven, re.compile(r"sg13g2_(buf|dlygate)"))
        if gate_net not in driven:
            continue
        _, _, pins = driven[gate_net]
        inputs = [net for pin, net in pins.items() if pin not in ("X", "Y", "Q")]
        others = [net for net in inputs if trace_back(net, driven) != "scan_en"]
        if len(inputs) != 2 or len(others) != 1:
            continue
        source = trace_back(others[0], driven)
        if source in driven and "SCD" in driven[source][2] and source.startswith("\\"):
            return memory, source
    raise SystemExit("no SRAM whose A_MEN is its enable register gated by scan_en")


# SCAN OUTPUT GATE
def output_gate(instances):
    driven = drivers(instances)
    for name, (cell, pins) in sorted(instances.items()):
        if name.startswith("scan_out_gate") and "and2" in cell and trace_back(pins.get("A"), driven) == "scan_en":
            return name
    raise SystemExit("no scan_out gate with scan_en on its pin A")


# CASES
def write_case(path, comment, commands):
    Path(path).write_text(f"# {comment}\n" + "\n".join(commands) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift simulation's bad inputs.")
    parser.add_argument("--netlist", default=str(HERE.parents[2] / "build/flow/final/gjovik_srx.v"))
    parser.add_argument("--chains", default=str(HERE.parents[2] / "build/flow/place/scan_chains.txt"))
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        _, _, instances = read_netlist(args.netlist)
    except Failure as failure:
        raise SystemExit(str(failure))
    pairs = synchronizer_pairs(chains)

    first, second = pairs[0]
    placeholder = "scan_case_swap"
    write_case(HERE / "flops_swapped.netlist.sed", "Two neighbouring flops of a chain trade places in the netlist.", [
        f"s/{sed_pattern(instance_name(first))}/ \\\\{placeholder} /",
        f"s/{sed_pattern(instance_name(second))}/{sed_replacement(instance_name(first))}/",
        f"s/ \\\\{placeholder} /{sed_replacement(instance_name(second))}/",
    ])

    broken = pairs[-1][1]
    write_case(HERE / "link_broken.netlist.sed", "One scan input is tied low, so the chain is cut there.", [
        f"/{sed_pattern(instance_name(broken))}/,/;/s/\\.SCD([^)]*)/.SCD(1'b0)/",
    ])

    memory, enable = ungated_enable(instances)
    write_case(HERE / "enable_ungated.netlist.sed", "One SRAM's A_MEN comes straight from its enable register.", [
        f"/{sed_pattern(instance_name(memory))}/,/;/s/\\.A_MEN([^)]*)/.A_MEN({sed_replacement(enable)} )/",
    ])

    listed_first, listed_second = pairs[1 % len(pairs)]
    write_case(HERE / "order_differs.chains.sed", "The report lists two neighbouring flops in the wrong order.", [
        f"/^  {sed_pattern(listed_name(listed_first))}$/{{N;s/\\(.*\\)\\n\\(.*\\)/\\2\\n\\1/}}",
    ])

    gate = output_gate(instances)
    write_case(HERE / "output_ungated.netlist.sed", "One scan_out follows its last flop whatever scan_en is.", [
        f"/{sed_pattern(instance_name(gate))}/,/;/s/\\.A([^)]*)/.A(1'b1)/",
    ])

    write_case(HERE / "clock_differs.chains.sed", "The report puts the first core chain on the radio clock.", [
        "0,/^\\(chain [0-9]* [0-9]* \\)core_clk /s//\\1rf_clk /",
    ])
    print(f"cases written: swapped {first} and {second}, cut at {broken}, {memory} from {enable.strip()}, "
          f"listed {listed_first} after {listed_second}")


if __name__ == "__main__":
    main()
