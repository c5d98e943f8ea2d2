"""Fail a placed stage on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement or a supply pin off the grid."""
import re
import sys
from pathlib import Path


def main():
    stage = Path(sys.argv[1])
    failures = []
    try:
        log = (stage / "place.log").read_text()
        setup = (stage / "check_setup.txt").read_text()
        supplies = (stage / "supplies.txt").read_text()
        summary = (stage / "summary.txt").read_text()
    except OSError as error:
        print(f"FAIL missing report: {error}")
        sys.exit(1)

    if setup.strip():
        failures.append("timing setup: " + setup.strip().splitlines()[0])
    for line in log.splitlines():
        if re.search(r"(STA-\d+|SDC).*(not found|matches nothing|names nothing|is dropped)", line):
            failures.append(f"constraints: {line.strip()[:160]}")
        if re.search(r"\[(ERROR|WARNING) DPL-", line):
            failures.append(f"placement: {line.strip()[:160]}")
    if "check_placement" in log and re.search(r"DPL-0\d\d\d\].*(violat|overlap|not legal)", log):
        failures.append("placement: check_placement reports violations")
    found = re.search(r"unconnected_supply_pins (\d+)", supplies)
    if not found:
        failures.append("supplies: no count of unconnected supply pins")
    elif int(found.group(1)):
        failures.append(f"supplies: {found.group(1)} supply pins are not connected")
    for net in ("VDD", "VSS"):
        if f"grid_{net} pass" not in supplies:
            failures.append(f"supplies: grid check of {net} did not pass")
    for key in ("wns_ns", "tns_ns", "utilization_pct"):
        if not re.search(rf"^{key} -?[\d.]+$", summary, re.M):
            failures.append(f"summary: no {key}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(summary.strip())
    print("placed design check: " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
