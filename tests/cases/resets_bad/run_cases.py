"""Runs the reset reach check on small gate-level netlists.

The old structure must fail with exactly the expected lines; the new one must pass.
"""
import os
import subprocess
import sys
from pathlib import Path


def kit_root():
    """The kit's root; there is no default path."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set; the IHP SG13G2 kit is read from $PDK_ROOT/ihp-sg13g2")
    return Path(root)


HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
KIT = kit_root() / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
LIBERTY = KIT / "sg13g2_stdcell_slow_1p08V_125C.lib"


def check(netlist):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_resets.py"), str(HERE / netlist),
                             "--liberty", str(LIBERTY)], capture_output=True, text=True, timeout=120)
    print(result.stdout.strip())
    return result.returncode, result.stdout.strip().splitlines()


def main():
    failed = 0
    status, _ = check("new_structure.v")
    if status == 0:
        print("new_structure: passes, as it should")
    else:
        failed += 1
        print("new_structure: FAILED, the radio reset reaches only its own chain here")
    status, lines = check("old_structure.v")
    expected = (HERE / "old_structure.expected").read_text().strip().splitlines()
    if status == 1 and lines == expected:
        print("old_structure: fails with the expected lines, as it should")
    else:
        failed += 1
        print(f"old_structure: NOT caught as expected (exit {status})")
    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
