"""Prove the placed netlist equal to the RTL with eqcheck.

Writes the reference with gatesyn, a copy of the netlist without the scan
outputs, and the job file, then runs eqcheck in the job's real folder. Exits
with eqcheck's code, so only a proof passes.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def strip_scan_outputs(source, target):
    text = source.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or "scan_out" not in header.group(1):
        sys.exit(f"{source}: no scan_out port in the module header")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"{source}: scan_out declared {count} times")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--filter-taps", default="32")
    parser.add_argument("--threads", default="8")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libs = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [kit / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]

    # eqcheck refuses paths through links and inputs in its own folder.
    folder = args.folder.resolve()
    inputs = folder / "inputs"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copytree(args.stages.resolve(), inputs / "stages")
    strip_scan_outputs(args.netlist.resolve(), inputs / "netlist.v")

    reference = ["gatesyn", "ref", "--top", args.top, "-G", f"FILTER_TAPS={args.filter_taps}",
                 "--remove-port", "scan_out", "--findings", str(inputs / "findings.txt"),
                 "-o", str(inputs / "reference.v")]
    for lib in libs:
        reference += ["--lib", str(lib)]
    with open(folder / "reference.log", "w") as log:
        if subprocess.run(reference + [str(Path(f).resolve()) for f in args.rtl], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"reference failed, see {folder / 'reference.log'}")

    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [core_clk, rf_clk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['inputs/stages']",
        f"threads: {args.threads}",
        "budget_wall_s: 1800",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    with open(folder / "eqcheck.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    print((folder / "eqcheck.log").read_text()[-1500:])
    (folder / "result.txt").write_text(f"exit {status}\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
