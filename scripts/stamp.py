#!/usr/bin/env python3
# ===========================================================================
# stamp.py  Content-hash stamp of a build stage's inputs
# ===========================================================================
"""Write a stage stamp only when the content of the stage's inputs changes.

    stamp.py STAMP [--text WORDS]... FILE...

The stamp holds one SHA-256 line for each input file and one for the
settings text. It is rewritten, and so gets a new time, only if that list
differs from the one it already holds. A make rule that depends on the
stamp is therefore redone when an input's content changes, and not when a
checkout or a copy only touches the file's date.

A missing input is an error, so a stage never runs on a partial set.
"""

import argparse
import hashlib
import os
import sys
import tempfile
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="content-hash stamp of a stage's inputs")
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    parser.add_argument("files", nargs="*")
    options = parser.parse_intermixed_args()

    lines = []
    missing = [name for name in options.files if not Path(name).is_file()]
    if missing:
        print(f"stamp: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    for name in sorted(set(options.files)):
        lines.append(f"{digest(name)}  {name}")
    for number, text in enumerate(options.text):
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text:{number}")
    content = "\n".join(lines) + "\n"

    stamp = Path(options.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=stamp.parent, delete=False) as handle:
        handle.write(content)
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, stamp)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
