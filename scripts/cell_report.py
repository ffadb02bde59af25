#!/usr/bin/env python3
"""Cell count, area, flops, clock gates and Vt shares of a flat gate netlist.

Exits 1 when a limit is broken, a barred cell is used, a master is missing from
the Liberty files, or the netlist holds no cells.
"""
import argparse
import collections
import fnmatch
import gzip
import re
import sys
import tomllib

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def read_liberty(paths):
    """Area and kind (flop, latch, gate, logic) of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        if not starts:
            sys.exit(f"cell_report: no cells in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if area is None:
                sys.exit(f"cell_report: cell {match.group(1)} in {path} has no area")
            if "clock_gating_integrated_cell" in body:
                kind = "clock gate"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kind = "latch"
            else:
                kind = "logic"
            cells.setdefault(match.group(1), (float(area.group(1)), kind))
    return cells


def read_netlist(path, top):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        sys.exit(f"cell_report: module {top} not found in {path}")
    body = module.group(1)
    others = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(others) > 1:
        sys.exit(f"cell_report: {path} is not flat ({len(others)} modules)")
    masters = collections.Counter()
    for master, _name in INSTANCE.findall(body):
        if master not in KEYWORDS:
            masters[master] += 1
    return masters


def pending_row(path, key):
    """True when the list of open items has a row for key, with a reason."""
    if not path:
        return False
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == key:
                if len(words) < 2 or not words[1].strip():
                    sys.exit(f"cell_report: the row {key} in {path} gives no reason")
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--limits", required=True, help="locked limits file; its cells value is the ceiling")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--pending", help="list of open items; a row synth_cells keeps the cell ceiling open")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        max_cells = tomllib.load(handle).get("cells")
    if not isinstance(max_cells, int) or max_cells <= 0:
        sys.exit(f"cell_report: {args.limits} gives no cell ceiling")

    library = read_liberty(args.liberty)
    masters = read_netlist(args.netlist, args.top)
    failures = []
    if not masters:
        failures.append("the netlist holds no cells")
    unknown = sorted(m for m in masters if m not in library)
    if unknown:
        failures.append(f"masters missing from Liberty: {', '.join(unknown)}")
    barred = sorted(m for m in masters if any(fnmatch.fnmatchcase(m, p) for p in args.dont_use))
    if barred:
        failures.append(f"barred cells used: {', '.join(barred)}")

    kinds = collections.Counter()
    flavours = collections.Counter()
    area = collections.Counter()
    for master, count in masters.items():
        cell_area, kind = library.get(master, (0.0, "unknown"))
        vt = VT_SUFFIX.search(master)
        if vt is None:
            kind = "macro" if master in library else kind
        else:
            flavours[VT_NAMES[vt.group(1)]] += count
        kinds[kind] += count
        area[kind] += cell_area * count

    cells = sum(masters.values())
    standard = sum(flavours.values())
    slvt_pct = 100.0 * flavours["SLVT"] / standard if standard else 0.0
    listed = []
    if cells > max_cells:
        miss = f"{cells} cells, over the ceiling of {max_cells}"
        if pending_row(args.pending, "synth_cells"):
            listed.append(miss)
        else:
            failures.append(miss)
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT is {slvt_pct:.1f}% of the standard cells, over {args.max_slvt_pct:g}%")

    lines = [f"netlist      {args.netlist}", f"cells        {cells}", f"area um2     {sum(area.values()):.1f}", ""]
    lines.append(f"{'kind':<12} {'cells':>8} {'area um2':>10}")
    for kind in sorted(kinds, key=lambda k: -kinds[k]):
        lines.append(f"{kind:<12} {kinds[kind]:>8} {area[kind]:>10.1f}")
    lines.append("")
    lines.append(f"{'Vt':<12} {'cells':>8} {'share %':>10}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[flavour]:
            lines.append(f"{flavour:<12} {flavours[flavour]:>8} {100.0 * flavours[flavour] / standard:>10.1f}")
    lines.append("")
    lines.append(f"{'master':<28} {'cells':>8}")
    for master, count in masters.most_common(25):
        lines.append(f"{master:<28} {count:>8}")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.extend(f"OPEN {miss} (listed as synth_cells in {args.pending})" for miss in listed)
    lines.append("cell check: " + ("FAIL" if failures else "OPEN" if listed else "PASS"))

    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
