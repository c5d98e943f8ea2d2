"""Runs the sign-off bench's run reset_core on copies of the RTL with a register's reset or a bypass removed.

Each case must fail the run with the failure named here; the unchanged copy must pass it.
"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from rtl_copy import edited_copy  # noqa: E402

OUT = ROOT / "build" / "reset_state_bad"

# Each case: file, its edits (each text to replace matches exactly once), and a text of the failure that the run
# must print.
CASES = {
    # The register keeps its value through a functional core reset
    "relay_ack_no_reset": ("rtl/srx_trk_regs.sv", [("      relay_ack <= '0;\n", "")], "register 1c read"),
    # The register leaves the reset but keeps its clock, as the mutation check's lost reset does: a functional
    # reset clears it through its input, a test-mode pulse does not
    "read_out_no_reset": ("rtl/srx_trk_frame_arb.sv",
                          [("      read_out <= 1'b0;\n", ""),
                           ("      read_out <= read_issued;\n", ""),
                           ("      capture_macro <= read_out_macro;\n    end\n  end\n",
                            "      capture_macro <= read_out_macro;\n    end\n  end\n\n"
                            "  always_ff @(posedge clk) begin\n    read_out <= read_issued;\n  end\n")],
                          "DSP word"),
    # The reset synchronizers ignore test_mode: a test-mode pulse still clears every register, but the release
    # comes two edges later, and lc_msg_in_ready with it
    "sync_no_bypass": ("rtl/srx_reset_sync.sv",
                       [("  assign rst_out_n = test_mode ? rst_in_n : stage2;\n", "  assign rst_out_n = stage2;\n")],
                       "lc_msg_in_ready still low"),
}


def run(name, case):
    copy = OUT / name
    path, edits = (case[0], case[1]) if case is not None else (None, ())
    problem = edited_copy(ROOT, copy, path, edits)
    if problem is not None:
        print(f"{name}: {problem}")
        return None, ""
    result = subprocess.run(
        ["make", "-s", "reset-state", f"STATE_ROOT={copy}", f"STATE_DIR={copy / 'sim'}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1200)
    print(result.stdout.strip())
    log = copy / "sim" / "run.log"
    return result.returncode == 0, log.read_text(errors="replace") if log.exists() else ""


def main():
    # (name, caught as it should be, what it showed)
    results = []
    verdict, _ = run("good", None)
    results.append(("good", verdict is True,
                    "passes, as it should" if verdict is True else "FAILED, the unchanged RTL must pass"))
    for name, case in CASES.items():
        verdict, log = run(name, case)
        says = case[2]
        failure = log.partition("BENCH FAIL")[2]
        caught = verdict is False and says in failure
        results.append((name, caught, f"reset_core fails, as it should ({says})" if caught
                        else "NOT caught by reset_core as expected"))
    for name, _, shown in results:
        print(f"{name}: {shown}")
    failed = sum(1 for _, caught, _ in results if not caught)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
