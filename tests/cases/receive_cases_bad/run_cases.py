"""Runs the sign-off bench's runs uap_hold and search_fill on copies of the RTL with one of their mends undone.

Each case must fail its run with the failure named here; the unchanged copy must pass both runs.
"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from rtl_copy import edited_copy  # noqa: E402

OUT = ROOT / "build" / "receive_cases_bad"
RUNS = ("uap_hold", "search_fill")

# Each case: file, its edits (each text to replace matches exactly once), the run that must fail, and a text of the
# failure that the run must print.
CASES = {
    # The packet unit and the combiner take the UAPs from the registers as they stand: the phone copy whose
    # PHONE_ADDR is written right after its strobe fails its HEC
    "uap_not_held": ("rtl/gjovik_srx.sv",
                     [("    .phone_uap      (rx_phone_uap),\n", "    .phone_uap      (phone_uap),\n"),
                      ("    .relay_uap      (rx_relay_uap),\n", "    .relay_uap      (relay_uap),\n"),
                      ("    .phone_uap     (mc_phone_uap),\n", "    .phone_uap     (phone_uap),\n")],
                     "uap_hold", "status event code 5 detail 0000, expected code 1"),
    # A phase is compared before its window holds 64 bits taken in the search: a window of zeros from before the
    # strobe with a one of the search's first samples comes within six bits of the word, and a header follows
    "early_compare": ("rtl/srx_sync.sv",
                      [("  assign hit         = match & window_full;\n", "  assign hit         = match;\n")],
                      "search_fill", "unexpected status event code 5 detail 0000 (packet events)"),
}


def run(name, case):
    copy = OUT / name
    path, edits = (case[0], case[1]) if case is not None else (None, ())
    problem = edited_copy(ROOT, copy, path, edits)
    if problem is not None:
        print(f"{name}: {problem}")
        return None, {}
    result = subprocess.run(
        ["make", "-s", "receive-cases", f"RECEIVE_ROOT={copy}", f"RECEIVE_DIR={copy / 'sim'}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1200)
    print(result.stdout.strip())
    logs = {}
    for bench_run in RUNS:
        log = copy / "sim" / f"{bench_run}.log"
        logs[bench_run] = log.read_text(errors="replace") if log.exists() else ""
    return result.returncode == 0, logs


def main():
    # (name, caught as it should be, what it showed)
    results = []
    verdict, _ = run("good", None)
    results.append(("good", verdict is True,
                    "passes both runs, as it should" if verdict is True else "FAILED, the unchanged RTL must pass"))
    for name, case in CASES.items():
        verdict, logs = run(name, case)
        bench_run, says = case[2], case[3]
        failure = logs.get(bench_run, "").partition("BENCH FAIL")[2]
        caught = verdict is False and says in failure
        results.append((name, caught, f"{bench_run} fails, as it should ({says})" if caught
                        else f"NOT caught by {bench_run} as expected"))
    for name, _, shown in results:
        print(f"{name}: {shown}")
    failed = sum(1 for _, caught, _ in results if not caught)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
