#!/usr/bin/env python3
"""Rewrites a stamp file only when the content hash of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE that the stage depends on")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    lines = [f"var {setting}" for setting in args.var]
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {name}")
    text = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
