"""Write a stage's input digest, touching the file only when the digest changes.

Make compares the stamp's date with the stage's outputs, so a stage runs again
only when the content of one of its inputs or settings has changed.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", help="files, then NAME=VALUE settings")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for item in args.inputs:
        path = Path(item)
        if "=" in item and not path.exists():
            entry = hashlib.sha256(item.encode()).hexdigest()
        elif path.is_file():
            entry = hashlib.sha256(path.read_bytes()).hexdigest()
        else:
            sys.exit(f"stage input {item} is missing")
        lines.append(f"{entry}  {item}")
        digest.update(f"{entry} {item}\n".encode())
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    if args.stamp.exists() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"{args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
