#!/usr/bin/env python3
"""Fails when RTL, a netlist or a database uses an SRAM shape outside the release."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SHAPE_PATTERN = re.compile(r"\bRM_IHPSG13_[0-9A-Za-z_]+")

BLOCK_MASTERS = """
read_db {database}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock]}} {{ puts "MACRO [$inst getName] [$master getName]" }}
}}
"""


def verilog_uses(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [(shape, str(path)) for shape in sorted(set(SHAPE_PATTERN.findall(text)))]


def database_uses(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(BLOCK_MASTERS.format(database=path))
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("MACRO ")]
    if run.returncode != 0 or "ERROR" in run.stdout + run.stderr:
        sys.exit(f"check_shapes: could not read {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return [(master, f"{path}:{inst}") for _, inst, master in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="build/release/shapes.txt", help="shapes of the release")
    parser.add_argument("files", nargs="*", help=".sv, .v or .odb files")
    args = parser.parse_args()

    release_list = Path(args.release)
    if not release_list.is_file():
        sys.exit(f"check_shapes: {release_list} is missing; run the release set-up first")
    released = {line.strip() for line in release_list.read_text().splitlines() if line.strip()}
    if not released:
        sys.exit(f"check_shapes: {release_list} lists no shape")
    if not args.files:
        sys.exit("check_shapes: no design file given")

    uses = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"check_shapes: {path} is missing")
        if path.suffix == ".odb":
            uses += database_uses(path)
        else:
            uses += verilog_uses(path)

    outside = [(shape, where) for shape, where in uses if shape not in released]
    for shape, where in outside:
        print(f"check_shapes: {where} uses {shape}, which is not in the release")
    shapes = sorted({shape for shape, _ in uses})
    print(f"check_shapes: {len(args.files)} files, shapes used: {' '.join(shapes) or 'none'}")
    if outside:
        print("check_shapes: FAIL")
        return 1
    print("check_shapes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
