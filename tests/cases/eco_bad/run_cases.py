"""Run the ECO comparison of each case against the small base DEF: the good
case must pass and every bad one must fail with its own message."""
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts/check_eco.py"
EXPECTED = {
    "good": None,
    "macro_moved": "FAIL macro u_ram: RM_IHPSG13_1P_64x64_c2_bm_bist at (20, 20) N in the base",
    "macro_turned": "at (20, 20) FS in the ECO layout",
    "strap_changed": "FAIL special net VDD: 3 shapes only in the base layout, 3 only in the ECO layout",
    "cells_over": "changed cells: FAIL over the limit",
    "connection_dropped": "FAIL special net VSS: connections or options differ",
    "grid_missing": "no SPECIALNETS section",
    "line_unparsed": "unparsed at 'HOLD'",
}


def main():
    failed = 0
    for name, expected in EXPECTED.items():
        layout = HERE / f"{name}.def"
        if not layout.is_file():
            print(f"{name}: case missing")
            failed += 1
            continue
        result = subprocess.run([sys.executable, str(CHECK), str(HERE / "base.def"), str(layout)],
                                capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        if expected is None:
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and expected in output
        lines = [line for line in output.splitlines() if "FAIL" in line]
        shown = lines[0] if lines else output.strip().splitlines()[-1] if output.strip() else "no output"
        print(f"{name}: {'ok' if good else 'WRONG'} (exit {result.returncode}) {shown}")
        if not good:
            print(output)
        failed += not good
    print(f"{len(EXPECTED) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
