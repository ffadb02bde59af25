#!/usr/bin/env python3
"""Print the RTL file list (one path a line), or the include folders with --include."""
import argparse
import json
import pathlib
import re
import sys

UNIT = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)?(module|macromodule|package|interface)\b", re.M)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def from_rtl_folder(root):
    packages, others = [], []
    for path in sorted((root / "rtl").glob("*.sv")):
        text = COMMENTS.sub("", path.read_text(errors="replace"))
        kinds = set(UNIT.findall(text))
        if not kinds:
            continue
        (packages if kinds == {"package"} else others).append(path.relative_to(root))
    return [str(p) for p in packages + others], []


def from_design(root, design):
    files = design.get("files") or []
    include = design.get("inc") or []
    missing = [f for f in files if not (root / f).is_file()]
    if missing:
        sys.exit(f"rtl_files: design.json names missing files: {', '.join(missing)}")
    return files, include


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--design", help="a design.json elsewhere, whose paths count from --root")
    parser.add_argument("--include", action="store_true", help="print include folders instead")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    design_file = pathlib.Path(args.design) if args.design else root / "design.json"
    if design_file.is_file():
        try:
            design = json.loads(design_file.read_text())
        except json.JSONDecodeError as error:
            sys.exit(f"rtl_files: design.json does not parse: {error}")
        files, include = from_design(root, design)
    else:
        files, include = from_rtl_folder(root)

    if not files:
        sys.exit("rtl_files: no RTL files found")
    for line in include if args.include else files:
        print(line)


if __name__ == "__main__":
    main()
