"""Pin order of a routed DEF: edge, order along the edge, layer and centre of each pin.

Run as: python pin_order.py --def BLOCK.def --out BLOCK.pin_order.tsv
"""

import argparse
import re
import sys

# Orientation of a placed pin shape: (x, y) of the shape to (x, y) placed
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SHAPE = (r"LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)*"
         r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        sys.exit(f"pin_order: {path}:{number}: die area is not a rectangle")
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break

            # One pin a statement, from its dash to its semicolon
            text = " ".join(words)
            if words[:1] == ["-"]:
                pin = {"name": words[1], "shapes": [], "place": None, "supply": False, "ports": 0}
                pins.append(pin)
                text = " ".join(words[2:])
            elif pin is None:
                sys.exit(f"pin_order: {path}:{number}: unparsed line in PINS: {line.strip()}")
            for part in filter(None, (part.strip(" ;") for part in text.split("+"))):
                keyword = part.split()[0]
                if keyword == "LAYER":
                    shape = re.fullmatch(SHAPE, part)
                    if not shape:
                        sys.exit(f"pin_order: {path}:{number}: unparsed shape of {pin['name']}: {part}")
                    pin["shapes"].append((shape.group(1), [int(value) for value in shape.groups()[1:]]))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    placed = re.fullmatch(r"\w+ \( (-?\d+) (-?\d+) \) (\w+)", part)
                    if not placed:
                        sys.exit(f"pin_order: {path}:{number}: unparsed placement of {pin['name']}: {part}")
                    pin["place"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
                elif keyword == "PORT":
                    pin["ports"] += 1
                elif keyword == "USE":
                    pin["supply"] = part.split()[1:2] in (["POWER"], ["GROUND"])
                elif keyword not in ("NET", "SPECIAL", "DIRECTION"):
                    sys.exit(f"pin_order: {path}:{number}: unparsed part of {pin['name']}: {part}")
            if words[-1:] == [";"] or text.endswith(";"):
                pin = None
        else:
            sys.exit(f"pin_order: {path}: no END PINS")
    if units is None or die is None:
        sys.exit(f"pin_order: {path}: no units or die area before the pins")
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_order: no pins in {args.def_file}")

    # Edge and centre of each signal pin
    # The supply pins are the M9 straps over the core, on no edge, and are
    # left out of the table.
    failures = []
    rows = {"north": [], "south": [], "east": [], "west": []}
    supplies = []
    for pin in pins:
        if pin["supply"]:
            supplies.append(pin["name"])
            continue
        if not pin["shapes"] or pin["place"] is None:
            failures.append(f"{pin['name']} has no placed shape")
            continue
        if pin["ports"] > 1:
            failures.append(f"{pin['name']} has {pin['ports']} ports")
            continue
        x0, y0, orientation = pin["place"]
        if orientation not in ORIENTATIONS:
            failures.append(f"{pin['name']} has an unknown orientation {orientation}")
            continue
        boxes = []
        for layer, (ax, ay, bx, by) in pin["shapes"]:
            (px, py), (qx, qy) = ORIENTATIONS[orientation](ax, ay), ORIENTATIONS[orientation](bx, by)
            boxes.append((layer, min(px, qx) + x0, min(py, qy) + y0, max(px, qx) + x0, max(py, qy) + y0))
        left = min(box[1] for box in boxes)
        bottom = min(box[2] for box in boxes)
        right = max(box[3] for box in boxes)
        top = max(box[4] for box in boxes)
        edges = [edge for edge, touches in (("north", top >= die[3]), ("south", bottom <= die[1]),
                                            ("east", right >= die[2]), ("west", left <= die[0])) if touches]
        if len(edges) != 1:
            where = f"({(left + right) / 2 / units:.3f}, {(bottom + top) / 2 / units:.3f})"
            failures.append(f"{pin['name']} at {where} is on " + (" and ".join(edges) if edges else "no edge"))
            continue
        layers = ",".join(sorted({box[0] for box in boxes}))
        centre = ((left + right) / 2, (bottom + top) / 2)
        rows[edges[0]].append((pin["name"], layers, centre))

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"pin_order: {len(failures)} failed")
        sys.exit(1)

    # West to east on north and south, south to north on east and west
    with open(args.out, "w") as stream:
        stream.write("pin\tedge\torder\tlayer\tx_um\ty_um\n")
        for edge in ("north", "east", "south", "west"):
            along = 0 if edge in ("north", "south") else 1
            ordered = sorted(rows[edge], key=lambda row: (row[2][along], row[0]))
            for order, (name, layers, centre) in enumerate(ordered, 1):
                stream.write(f"{name}\t{edge}\t{order}\t{layers}\t"
                             f"{centre[0] / units:.3f}\t{centre[1] / units:.3f}\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in ("north", "east", "south", "west"))
    print(f"pin_order: {sum(len(row) for row in rows.values())} signal pins ({counts}), "
          f"supplies left out: {' '.join(supplies) or 'none'}, written to {args.out}")
    print("pin_order: 0 failed")


if __name__ == "__main__":
    main()
