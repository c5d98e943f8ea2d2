"""Copies of the RTL with text edits, for the checks' bad inputs."""
import shutil
from pathlib import Path


def edited_copy(root, copy, path=None, edits=()):
    """Copies root/rtl to copy/rtl and replaces each old text of path by its new text.

    Returns None, or what went wrong: each old text must match exactly once."""
    root, copy = Path(root), Path(copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(root / "rtl", copy / "rtl")
    for old, new in edits:
        target = copy / path
        text = target.read_text()
        count = text.count(old)
        if count != 1:
            return f"the text to replace matches {count} times in {target.name}; write the case again"
        target.write_text(text.replace(old, new))
    return None
