"""Run the scan shift simulation on edited copies of the routed netlist and chain
report: the unedited copy must pass and every edit must fail for its own reason.

Usage: run_cases.py --netlist N --chains C --out DIR -- ARGS, where ARGS go to
scan_shift.py unchanged."""
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCAN_SHIFT = HERE.parents[2] / "scripts/scan_shift.py"
EXPECTED = {
    "good": None,
    "flops_swapped": "flop values unlike the listed order",
    "link_broken": "a single one arrived never",
    "enable_ungated": "A_MEN not 0 during shift",
    "output_ungated": "scan_out not 0 with scan_en low",
    "order_differs": "flop values unlike the listed order",
    "clock_differs": "flop values unlike the listed order",
}


def prepare(name, netlist, chains, folder):
    if name != "good" and not list(HERE.glob(f"{name}.*.sed")):
        raise RuntimeError("case missing")
    folder.mkdir(parents=True, exist_ok=True)
    inputs = {"netlist": (netlist, folder / "netlist.v"), "chains": (chains, folder / "scan_chains.txt")}
    for kind, (source, target) in inputs.items():
        edit = HERE / f"{name}.{kind}.sed"
        if edit.is_file():
            with open(target, "w") as output:
                subprocess.run(["sed", "-f", str(edit), str(source)], stdout=output, check=True)
            if target.read_bytes() == Path(source).read_bytes():
                raise RuntimeError(f"{edit.name} changes nothing; run make_cases.py again")
        else:
            shutil.copyfile(source, target)
    return inputs["netlist"][1], inputs["chains"][1]


def main():
    arguments = sys.argv[1:]
    passed_on = arguments[arguments.index("--") + 1:] if "--" in arguments else []
    own = arguments[:arguments.index("--")] if "--" in arguments else arguments
    parser = argparse.ArgumentParser(description="Scan shift simulation on bad inputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(own)

    passed = failed = 0
    for name, reason in EXPECTED.items():
        started = time.monotonic()
        folder = Path(args.out) / name
        try:
            netlist, chains = prepare(name, args.netlist, args.chains, folder)
        except (RuntimeError, subprocess.CalledProcessError, OSError) as error:
            print(f"{name}: WRONG ({error})")
            failed += 1
            continue
        result = subprocess.run([sys.executable, str(SCAN_SHIFT), "--netlist", str(netlist), "--chains", str(chains),
                                 "--out", str(folder / "run"), *passed_on], capture_output=True, text=True)
        output = result.stdout + result.stderr
        verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
        if reason is None:
            good = result.returncode == 0 and verdicts == ["SCAN PASS"]
        else:
            good = result.returncode == 1 and len(verdicts) == 1 and verdicts[0].startswith("SCAN FAIL") \
                and reason in verdicts[0]
        seconds = time.monotonic() - started
        print(f"{name}: {'ok' if good else 'WRONG'} in {seconds:.0f} s: {verdicts[-1] if verdicts else 'no verdict'}")
        if good:
            netlist.unlink()
        else:
            print(output)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
