"""Run each layout check on its bad input and pass only if every check
fails with the expected message."""
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SETUP = ROOT / "flow/gjovik_srx/setup.tcl"

CASES = [
    ("hold_over", [sys.executable, "scripts/hold_buffers.py", HERE / "hold_over.def"], "FAIL over the limit"),
    ("rectangle", [sys.executable, "scripts/utilization.py", HERE / "rectangle.def", "--setup", SETUP],
     "not an L"),
    ("utilization_over", [sys.executable, "scripts/utilization.py", HERE / "utilization_over.def", "--setup", SETUP],
     "FAIL over the limit"),
    ("truncated", [sys.executable, "scripts/hold_buffers.py", HERE / "truncated.def"], "COMPONENTS counts 5"),
    ("clock_unreached", ["openroad", "-exit", "-no_init", "scripts/clock_report.tcl"], "reaches no register",
     {"DEF": HERE / "clock_unreached.def", "SDC": HERE / "clock_unreached.sdc", "MODE": "func", "CORNER": "slow",
      "OUT": "/dev/null"}),
]


def main():
    failed = 0
    for name, command, expected, *extra in CASES:
        environment = dict(os.environ, **{key: str(value) for key, value in (extra[0] if extra else {}).items()})
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        caught = result.returncode != 0 and expected in output
        lines = [line for line in output.splitlines() if "FAIL" in line]
        print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode}) {lines[-1] if lines else ''}")
        failed += not caught
    print(f"{len(CASES) - failed} of {len(CASES)} bad inputs caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
