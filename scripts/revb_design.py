#!/usr/bin/env python3
"""Write the Rev B tree's design.json from the repository's."""
import argparse
import json
import pathlib
import sys

# the sign-off's limit on a bench's runs
RUNS_MAX = 12


def moved(path, tree):
    return f"{tree}/{path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the repository's design.json")
    parser.add_argument("--tree", default="build/revb_src", help="the Rev B tree, from the repository's root")
    parser.add_argument("--out", help="where to write (default TREE/design.json)")
    args = parser.parse_args()

    tree = args.tree.rstrip("/")
    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]

    # Rev B checks are phases of Rev A's runs, so the runs are Rev A's, as they are
    runs = list(bench["plusargs"])
    if len(runs) > RUNS_MAX:
        sys.exit(f"revb_design: {len(runs)} runs in {args.design}, the sign-off allows {RUNS_MAX}")

    out = {"generated": f"by scripts/revb_design.py from {args.design} for the Rev B tree {tree}/; "
                        "do not edit, run make revb-src"}
    out.update(design)
    out["files"] = [moved(f, tree) for f in design["files"]]
    out["inc"] = [moved(d, tree) for d in design.get("inc") or []]
    out["bench"] = dict(bench)
    out["bench"]["files"] = [moved(f, tree) for f in bench["files"]]
    out["bench"]["inc"] = [moved(d, tree) for d in bench.get("inc") or []]
    out["bench"]["plusargs"] = runs
    if design.get("model"):
        out["model"] = moved(design["model"], tree)

    missing = [p for p in out["files"] + out["bench"]["files"] + [out.get("model") or ""]
               if p and not pathlib.Path(p).is_file()]
    missing += [d for d in out["inc"] + out["bench"]["inc"] if not pathlib.Path(d).is_dir()]
    if missing:
        sys.exit(f"revb_design: not in the Rev B tree: {', '.join(missing)}")

    target = pathlib.Path(args.out or f"{tree}/design.json")
    target.write_text(json.dumps(out, indent=2) + "\n")
    print(f"revb_design: {target}, {len(out['files'])} RTL files, {len(runs)} runs")


if __name__ == "__main__":
    main()
