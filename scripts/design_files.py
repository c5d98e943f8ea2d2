"""Print a file list from design.json for make: files, bench or data."""
import json
import sys
from pathlib import Path

design = json.loads((Path(__file__).resolve().parent.parent / "design.json").read_text())
what = sys.argv[1] if len(sys.argv) > 1 else "files"

if what == "files":
    print(" ".join(design["files"]))
elif what == "bench":
    print(" ".join(design["bench"]["files"]))
elif what == "data":
    print(" ".join(design["bench"].get("data", [])))
elif what == "plusargs":
    for entry in design["bench"]["plusargs"]:
        print(entry)
else:
    sys.exit(f"unknown list {what}")
