"""Runs the extra benches' reset_state case on copies of the RTL with a register's reset removed.

Each case must fail the named bench's run with the failure named here; the unchanged copy must pass both.
"""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "reset_state_bad"

# Each case: file, its edits (each text to replace matches exactly once), the bench whose run must fail, and a
# text of the failure that the run must print.
CASES = {
    # The register keeps its value through a functional core reset
    "relay_ack_no_reset": ("rtl/srx_trk_regs.sv", [("      relay_ack <= '0;\n", "")],
                           "gjovik_srx_tb", "register 1c read"),
    # The register leaves the reset but keeps its clock, as the mutation check's lost reset does: a functional
    # reset clears it through its input, a test-mode pulse does not
    "read_out_no_reset": ("rtl/srx_trk_frame_arb.sv",
                          [("      read_out <= 1'b0;\n", ""),
                           ("      read_out <= read_issued;\n", ""),
                           ("      capture_macro <= read_out_macro;\n    end\n  end\n",
                            "      capture_macro <= read_out_macro;\n    end\n  end\n\n"
                            "  always_ff @(posedge clk) begin\n    read_out <= read_issued;\n  end\n")],
                          "gjovik_srx_test_reset_tb", "DSP word"),
}


def edit(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        return f"the text to replace matches {count} times in {path.name}; write the case again"
    path.write_text(text.replace(old, new))
    return None


def run(name, case):
    copy = OUT / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if case is not None:
        path, edits, _, _ = case
        for old, new in edits:
            problem = edit(copy / path, old, new)
            if problem is not None:
                print(f"{name}: {problem}")
                return None, {}
    result = subprocess.run(
        ["make", "-s", "reset-state", f"STATE_ROOT={copy}", f"STATE_DIR={copy / 'sim'}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1200)
    print(result.stdout.strip())
    logs = {log.stem[4:]: log.read_text(errors="replace") for log in (copy / "sim").glob("run_*.log")}
    return result.returncode == 0, logs


def main():
    # (name, caught as it should be, what it showed)
    results = []
    verdict, _ = run("good", None)
    results.append(("good", verdict is True,
                    "passes, as it should" if verdict is True else "FAILED, the unchanged RTL must pass"))
    for name, case in CASES.items():
        verdict, logs = run(name, case)
        top, says = case[2], case[3]
        failure = logs.get(top, "").partition("BENCH FAIL")[2]
        caught = verdict is False and says in failure
        results.append((name, caught, f"{top} fails, as it should ({says})" if caught
                        else f"NOT caught by {top} as expected"))
    for name, _, shown in results:
        print(f"{name}: {shown}")
    failed = sum(1 for _, caught, _ in results if not caught)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
