#!/usr/bin/env python3
"""Bump feed points on M9: each rail's bumps 50 um apart, VDD's first 25 um in from the core's lower left corner and VSS's 25 um further in x and y (a checkerboard).

Reads the supply straps from the layout's DEF and writes, for every bump, points
along each strap of its rail under the bump's pad. Exits 1 if the DEF has no
straps on the layer or a bump has no strap of its rail under its pad.
"""
import argparse
import re
import sys

RAILS = ("VDD", "VSS")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        sys.exit(f"power_sources: no UNITS DISTANCE MICRONS in {path}")
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if special is None:
        sys.exit(f"power_sources: no SPECIALNETS section in {path}")
    return text, float(units.group(1)), special.group(1)


def core_box(text, dbu):
    """Core outline from the rows; the row height is the smallest step between rows."""
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        sys.exit("power_sources: the DEF has no rows")
    ys = sorted({int(row[1]) for row in rows})
    steps = [upper - lower for lower, upper in zip(ys, ys[1:])]
    if not steps:
        sys.exit("power_sources: a single row gives no row height")
    height = min(steps)
    left = min(int(row[0]) for row in rows)
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    return left / dbu, ys[0] / dbu, right / dbu, (ys[-1] + height) / dbu


def strap_segments(special, layer, dbu):
    """Centre-line segments (x1, y1, x2, y2) of each net's wires on the layer."""
    segments = {}
    for statement in special.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        net = head.group(1)

        # each wire starts at ROUTED, FIXED, COVER, SHIELD or NEW
        pieces = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", statement)
        for piece in pieces[1:]:
            fields = piece.split()
            if not fields or fields[0] != layer:
                continue
            points = []
            for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = points[-1][0] if x_text == "*" else float(x_text) / dbu
                y = points[-1][1] if y_text == "*" else float(y_text) / dbu
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                segments.setdefault(net, []).append((*start, *end))
    return segments


def bump_grid(core, first, pitch):
    left, bottom, right, top = core
    bumps = []
    y = bottom + first
    while y <= top:
        x = left + first
        while x <= right:
            bumps.append((x, y))
            x += pitch
        y += pitch
    return bumps


def points_under_pad(bump, pad, segments, step):
    """Points every step along each strap whose centre line lies under the pad."""
    half = pad / 2
    pad_left, pad_right = bump[0] - half, bump[0] + half
    pad_bottom, pad_top = bump[1] - half, bump[1] + half
    points = set()
    for x1, y1, x2, y2 in segments:
        if x1 == x2 and pad_left <= x1 <= pad_right:
            low, high = max(min(y1, y2), pad_bottom), min(max(y1, y2), pad_top)
            points.update((round(x1, 3), round(y, 3)) for y in spaced(low, high, step))
        elif y1 == y2 and pad_bottom <= y1 <= pad_top:
            low, high = max(min(x1, x2), pad_left), min(max(x1, x2), pad_right)
            points.update((round(x, 3), round(y1, 3)) for x in spaced(low, high, step))
    return sorted(points)


def spaced(low, high, step):
    """Centres of step-long pieces of [low, high], or its middle if shorter."""
    if high < low:
        return []
    count = int((high - low) / step + 1e-6)
    if count == 0:
        return [(low + high) / 2]
    margin = (high - low - count * step) / 2
    return [low + margin + step * (index + 0.5) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout")
    parser.add_argument("--out", required=True, help="TOML file with [power] sources")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--first", type=float, default=25.0, help="first VDD bump from the core's corner, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad edge, um")
    parser.add_argument("--step", type=float, default=4.0, help="point spacing along a strap, um")
    args = parser.parse_args()

    text, dbu, special = read_def(args.def_path)
    core = core_box(text, dbu)
    segments = strap_segments(special, args.layer, dbu)

    missing = [rail for rail in RAILS if not segments.get(rail)]
    if missing:
        sys.exit(f"power_sources: no {args.layer} shapes on {', '.join(missing)} in {args.def_path}")

    # VSS bumps sit half a pitch from VDD's in both directions
    offsets = {"VDD": args.first, "VSS": args.first + args.pitch / 2}
    sources = {}
    failures = []
    for rail in RAILS:
        sources[rail] = []
        for bump in bump_grid(core, offsets[rail], args.pitch):
            points = points_under_pad(bump, args.pad, segments[rail], args.step)
            if not points:
                failures.append(f"{rail} bump at ({bump[0]:.2f}, {bump[1]:.2f})")
            sources[rail].append((bump, points))
    if failures:
        for failure in failures:
            print(f"power_sources: no {args.layer} strap under the pad of the {failure}", file=sys.stderr)
        sys.exit(1)

    lines = [
        f"# Generated by scripts/power_sources.py from {args.def_path}; edit the generator, not this file.",
        f"# {args.layer} feed points under {args.pad:g} um bump pads, {args.pitch:g} um apart for each rail,"
        f" VDD from ({core[0] + offsets['VDD']:.2f}, {core[1] + offsets['VDD']:.2f})"
        f" and VSS from ({core[0] + offsets['VSS']:.2f}, {core[1] + offsets['VSS']:.2f}) um",
        "[power]",
    ]
    for rail in RAILS:
        bump_count = len(sources[rail])
        point_count = sum(len(points) for _, points in sources[rail])
        lines.append(f"# {rail}: {bump_count} bumps, {point_count} points")
        lines.append(f"sources.{rail} = [")
        for bump, points in sources[rail]:
            lines.append(f"  # bump ({bump[0]:.2f}, {bump[1]:.2f})")
            lines.extend(f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
        print(f"power_sources: {rail} {bump_count} bumps, {point_count} points")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
