"""Writes a corner's parasitics from the nominal extraction by scaling every
capacitance, as the sign-off corners derive max and min RC from the flow's
single RC model; resistances are kept."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^(\s*\S+(?:\s+\S+)+?\s+)([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)(\s*)$")


def scale_spef(lines, factor):
    section = None
    nets = 0
    for line in lines:
        words = line.split()
        if words and words[0].startswith("*"):
            if words[0] == "*D_NET" and len(words) >= 3:
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
                nets += 1
            section = words[0]
        elif section == "*CAP" and words:
            found = NUMBER.match(line.rstrip("\n"))
            if not found:
                raise ValueError(f"unreadable capacitance line: {line.strip()}")
            line = f"{found.group(1)}{float(found.group(2)) * factor:.6g}\n"
        yield line
    if not nets:
        raise ValueError("no *D_NET in the parasitics")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.spef) as source:
            text = "".join(scale_spef(source, args.scale))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
