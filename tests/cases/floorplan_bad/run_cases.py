"""Run the floorplan check on each case: the good one must pass and every bad
one must fail on the rule that its name stands for."""
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts/check_floorplan.py"
EXPECTED = {
    "good": None,
    "macro_turned": "orientation:",
    "notch_keepout": "keep-out:",
    "corridor_blocked": "corridor:",
    "macro_off_grid": "grid:",
    "narrow_pin_channel": "spacing: pin channel",
    "macro_in_notch": "core:",
    "dsp_pin_west": "pin side: dsp_valid",
    "radio_pin_outside": "pin side: rf_clk",
    "pin_on_topmetal2": "layers: pin reg_req",
    "supply_on_topmetal2": "layers: supply pin",
    "routing_above_metal5": "layers: signal layers",
    "utilization_over": "utilization:",
    "chain_missing": "scan: 7 chains",
    "chain_clock_mixed": "scan: chain 7 runs on core_clk",
    "chain_ends_on_stage1": "scan: chain 0 ends on synchronizer",
}


def main():
    passed = failed = 0
    for name, rule in EXPECTED.items():
        folder = HERE / name
        if not folder.is_dir():
            print(f"{name}: case missing")
            failed += 1
            continue
        result = subprocess.run([sys.executable, str(CHECK), "--def", str(folder / "gjovik_srx.def"),
                                 "--setup", str(folder / "setup.tcl"), "--chains", str(folder / "scan_chains.txt")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if rule is None:
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and f"FAIL {rule}" in output
        print(f"{name}: {'ok' if good else 'WRONG'}" + ("" if good else f"\n{output}"))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
