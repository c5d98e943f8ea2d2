"""Run the sign-off command with the ECO revision's configuration parts on bad
inputs, one check each, and pass only if that check fails. The control runs
the ECO revision's own constraints through the same check and must pass.

Usage: run_cases.py --out DIR [--flow DIR] [--jobs N]"""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
ECO_SDC = {"func": "constraints/gjovik_srx_eco_func.sdc", "shift": "constraints/gjovik_srx_eco_shift.sdc"}

# name: configuration, check, whether the check must pass
CASES = {
    "slew_on_base": ("eco_on_base.toml", "electrical", False),
    "hold_40ps": ("eco_hold_40ps.toml", "sdc", False),
    "sdc_control": ("eco_on_base.toml", "sdc", True),
}


def inlined(path, depth=0):
    """The SDC with the project's own sourced files written in place."""
    if depth > 4:
        raise RuntimeError(f"{path}: sourced files nest too deep")
    lines = []
    for line in (ROOT / path).read_text().splitlines():
        found = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        lines += inlined(found.group(1), depth + 1) if found else [line]
    return lines


def write_hold_40ps(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for mode, path in ECO_SDC.items():
        text = "\n".join(inlined(path)) + "\n"
        edited = subprocess.run(["sed", "-f", str(HERE / "hold_40ps.sed")], input=text, capture_output=True,
                                text=True, check=True).stdout
        if edited == text:
            raise RuntimeError(f"hold_40ps.sed changes nothing in {path}")
        (folder / Path(path).name).write_text(edited)


def main():
    parser = argparse.ArgumentParser(description="ECO sign-off configuration on bad inputs.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow", default="build/flow", help="the base revision's flow folder")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()
    out = Path(args.out).resolve()

    sdc_error = None
    try:
        write_hold_40ps(out / "sdc")
    except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
        sdc_error = error

    failed = 0
    for name, (config, check, should_pass) in CASES.items():
        started = time.monotonic()
        folder = out / name
        command = ["signoff", "run", f"tests/cases/eco_signoff_bad/{config}", "--only", check, "--out", str(folder),
                   "-j", args.jobs, "-D", f"flow={args.flow}"]
        if "sdc_dir" in (HERE / config).read_text():
            if sdc_error:
                print(f"{name}: WRONG: its constraints could not be written: {sdc_error}")
                failed += 1
                continue
            command += ["-D", f"sdc_dir={out / 'sdc'}"]
        (folder / "report.json").unlink(missing_ok=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        verdict = lines[-1] if lines else "no output"
        try:
            status = json.loads((folder / "report.json").read_text())["checks"][check]["status"]
        except (OSError, ValueError, KeyError) as error:
            status = f"unread ({error})"
        if should_pass:
            good = status == "pass" and result.returncode == 0
        else:
            good = status == "fail" and result.returncode == 1 and verdict.startswith("SIGNOFF FAIL")
        seconds = time.monotonic() - started
        print(f"{name}: {'ok' if good else 'WRONG'} in {seconds:.0f} s: {check} {status}; {verdict}")
        if not good:
            print("\n".join(lines[-30:]))
        failed += not good
    print(f"{len(CASES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
