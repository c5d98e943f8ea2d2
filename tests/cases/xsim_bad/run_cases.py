"""Runs the four-state reset check on copies of the RTL with a register's reset
removed, or with the radio capture taking samples as soon as its reset ends.

Each case must fail the check; the unchanged copy must pass.
"""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "xsim_bad"

# Each case: file, a line to edit (exactly one match), the line that replaces
# it (None deletes it), and what it shows.
CASES = {
    "irq_no_reset": ("rtl/srx_regs.sv", "      reg_irq <= 1'b0;", None, "reg_irq unknown in reset"),
    "hop_valid_no_reset": ("rtl/srx_hop.sv", "      lc_hop_valid <= 1'b0;", None, "lc_hop_valid unknown in reset"),
    "msg_ready_no_reset": ("rtl/srx_trk_link.sv", "      lc_msg_in_ready <= 1'b0;", None,
                           "lc_msg_in_ready unknown in reset"),
    "capture_no_wait": ("rtl/srx_rx_cdc.sv", "      capture_valid <= rf_valid & ~radio_stop & capture_wait[1];",
                        "      capture_valid <= rf_valid & ~radio_stop;",
                        "a sample written and read while rf_rst_n is held across a core reset"),
}


def run(name, edit):
    copy = OUT / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if edit is not None:
        path, line, replacement, _ = edit
        target = copy / path
        lines = target.read_text().split("\n")
        hits = [i for i, text in enumerate(lines) if text == line]
        if len(hits) != 1:
            print(f"{name}: the line to edit matches {len(hits)} times in {path}; regenerate the case")
            return None
        if replacement is None:
            del lines[hits[0]]
        else:
            lines[hits[0]] = replacement
        target.write_text("\n".join(lines))
    result = subprocess.run(
        ["make", "-s", "reset-xsim", f"XSIM_ROOT={copy}", f"XSIM_DIR={copy / 'sim'}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout.strip())
    return result.returncode == 0


def main():
    passed = 0
    failed = 0
    verdict = run("good", None)
    if verdict is True:
        passed += 1
        print("good: passes, as it should")
    else:
        failed += 1
        print("good: FAILED, the unchanged RTL must pass")
    for name, edit in CASES.items():
        verdict = run(name, edit)
        if verdict is False:
            passed += 1
            print(f"{name}: fails, as it should ({edit[3]})")
        else:
            failed += 1
            print(f"{name}: NOT caught")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
