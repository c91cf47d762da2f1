#!/usr/bin/env python3
"""Writes the memory list of the SRAM release: the PDK's sg13g2_sram views less the withdrawn shapes."""

import argparse
import os
import re
import sys
from pathlib import Path

WITHDRAWN = ("RM_IHPSG13_1P_1024x64_c2_bm_bist",)

VIEWS = ("lef", "lib", "gds", "verilog", "cdl", "doc")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m55C", "typ_1p20V_25C")
SHAPE_PATTERN = re.compile(r"\bRM_IHPSG13_[0-9A-Za-z_]+")


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("release_setup: PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def shape_of(view, name):
    stem = Path(name).stem
    if view == "lib":
        for corner in CORNERS:
            if stem.endswith("_" + corner):
                return stem[: -len(corner) - 1]
        return None
    return stem


def scan_kit(folder):
    shapes = sorted(path.stem for path in (folder / "lef").glob("RM_IHPSG13_*.lef"))
    if not shapes:
        sys.exit(f"release_setup: no SRAM LEF found in {folder / 'lef'}")
    views = {shape: {} for shape in shapes}
    common = []
    for view in VIEWS:
        for path in sorted((folder / view).iterdir()):
            shape = shape_of(view, path.name)
            if shape in views:
                views[shape].setdefault(view, []).append(path)
            else:
                common.append((view, path))
    return views, common


def shapes_in_sources(paths):
    used = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        used.update(SHAPE_PATTERN.findall(text))
    return used


def make_path(path, kit_root):
    text = str(path)
    if kit_root and text.startswith(kit_root + "/"):
        return "$(PDK_ROOT)" + text[len(kit_root):]
    return text


def update(path, text):
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/release", help="output folder")
    parser.add_argument("sources", nargs="*", help="RTL files whose macro shapes the flow needs")
    args = parser.parse_args()

    folder = kit_folder()
    views, common = scan_kit(folder)
    missing = [shape for shape in WITHDRAWN if shape not in views]
    if missing:
        sys.exit(f"release_setup: withdrawn shape not in the kit: {' '.join(missing)}")

    released = {shape: found for shape, found in views.items() if shape not in WITHDRAWN}
    left_out = sum(len(files) for shape in WITHDRAWN for files in views[shape].values())

    used = shapes_in_sources(args.sources)
    outside = sorted(used - set(released))
    if outside:
        print(f"release_setup: RTL names shapes outside the release: {' '.join(outside)}", file=sys.stderr)
    used = sorted(used & set(released))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    update(out / "shapes.txt", "".join(shape + "\n" for shape in sorted(released)))

    rows = []
    for shape in sorted(released):
        for view in VIEWS:
            rows += [f"{shape}\t{view}\t{path}\n" for path in released[shape].get(view, [])]
    rows += [f"-\t{view}\t{path}\n" for view, path in common]
    update(out / "views.txt", "".join(rows))

    kit_root = os.environ.get("PDK_ROOT", "").rstrip("/")

    def view_list(view, suffix=""):
        files = []
        for shape in used:
            for path in released[shape].get(view, []):
                if path.name.endswith(suffix):
                    files.append(make_path(path, kit_root))
        return files

    # behavioral cores that the shapes' own models instantiate
    cores = {}
    for view, path in common:
        if view == "verilog":
            for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), flags=re.M):
                cores[name] = path
    models = []
    for shape in used:
        for path in released[shape].get("verilog", []):
            for name, core in cores.items():
                if re.search(rf"\b{name}\b", path.read_text(errors="replace")) and core not in models:
                    models.append(core)
    models = [make_path(path, kit_root) for path in models]

    lists = {
        "MEMORY_SHAPES": used,
        "MEMORY_LEFS": view_list("lef"),
        "MEMORY_SLOW_LIBS": view_list("lib", CORNERS[0] + ".lib"),
        "MEMORY_FAST_LIBS": view_list("lib", CORNERS[1] + ".lib"),
        "MEMORY_TYP_LIBS": view_list("lib", CORNERS[2] + ".lib"),
        "MEMORY_GDS": view_list("gds"),
        "MEMORY_CDL": view_list("cdl"),
        "MEMORY_VERILOG": view_list("verilog") + models,
    }
    update(out / "memories.mk", "".join(f"{name} = {' '.join(files)}\n" for name, files in lists.items()))

    counted = sum(len(files) for found in released.values() for files in found.values())
    print(f"release_setup: {len(released)} shapes and {counted} views released, "
          f"{len(WITHDRAWN)} shape withdrawn ({left_out} views left out)")
    print(f"release_setup: design uses {len(used)} shapes: {' '.join(used) or 'none yet'}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
