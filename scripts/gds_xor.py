"""XOR of two GDS files over their flattened top cells, tile by tile.

Run as: python gds_xor.py --lyp KIT.lyp --lyt KIT.lyt A.gds B.gds
        python gds_xor.py --shift-one-cell BAD.gds --marker _ASAP7_75t_ A.gds
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

failures = 0


def fail(message):
    global failures
    print(f"FAIL {message}")
    failures += 1


def finish(start):
    print(f"gds_xor: {time.time() - start:.0f} s")
    print(f"gds_xor: {failures} failed")
    sys.exit(1 if failures else 0)


# Layer map
# Names and numbers come from the layer properties. The technology's
# connectivity gives the stack from M1 up, so that the implant and Vt layers,
# whose numbers are higher than M1's, still count as base layers.
def read_layer_map(lyp_path, lyt_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            continue
        number = (int(match.group(1)), int(match.group(2)))
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", (properties.findtext("name") or "").strip())
        names[number] = label or "unnamed"
    if not names:
        raise ValueError(f"no layers in {lyp_path}")

    symbols = {}
    connections = []
    connectivity = ElementTree.parse(lyt_path).getroot().find("connectivity")
    if connectivity is None:
        raise ValueError(f"no connectivity in {lyt_path}")
    for symbol in connectivity.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if match:
            symbols[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for connection in connectivity.iter("connection"):
        connections.append([part.strip() for part in (connection.text or "").split(",")])
    if "M1" not in symbols:
        raise ValueError(f"no M1 in the connectivity of {lyt_path}")

    stack = {"M1"}
    grown = True
    while grown:
        grown = False
        for lower, via, upper in (parts for parts in connections if len(parts) == 3):
            if lower in stack and not {via, upper} <= stack:
                stack |= {via, upper}
                grown = True
    upper_numbers = {symbols[name][0] for name in stack if name in symbols}
    m1 = symbols["M1"]
    if names.get(m1, "").split()[:1] != ["M1"]:
        raise ValueError(f"{m1[0]}/{m1[1]} is not M1 in {lyp_path}")
    return names, upper_numbers, m1


# Bad case
# One standard-cell instance of the top, the first by instance name that is
# not a filler, tap or decap, moves east by one site.
def shift_one_cell(source, target, marker, step_um):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    chosen = None
    for instance in top.each_inst():
        master = instance.cell.name
        if marker not in master or re.match(r"(FILL|TAP|DECAP)", master):
            continue
        name = str(instance.property(1) or "")
        if chosen is None or name < chosen[0]:
            chosen = (name, instance)
    if chosen is None:
        sys.exit(f"gds_xor: no instance of a {marker} cell in {source}")
    name, instance = chosen
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(step_um, 0.0))
    layout.write(target)
    print(f"gds_xor: moved {name} ({instance.cell.name}) from {before} by {step_um} um east, "
          f"written to {target}")


# Tile results
class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0
        self.tiles = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj:
            self.area += obj * dbu * dbu
            self.tiles.append(tile.center().to_dtype(dbu))


def text_strings(layout, layer):
    strings = set()
    for cell in layout.each_cell():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


# Labels of one string at the same places in both files, compared as small
# boxes without merging
def text_changes(layout_a, top_a, index_a, layout_b, top_b, index_b):
    strings = text_strings(layout_a, index_a) | text_strings(layout_b, index_b)
    if not strings:
        return 0
    # Adding an empty set makes a flat copy; the texts straight from the
    # hierarchy are flattened again on every filter.
    texts_a = db.Texts(layout_a.begin_shapes(top_a.cell_index(), index_a)) + db.Texts()
    texts_b = db.Texts(layout_b.begin_shapes(top_b.cell_index(), index_b)) + db.Texts()
    changed = 0
    for string in strings:
        places_a = texts_a.with_text(string, False).polygons(1)
        places_b = texts_b.with_text(string, False).polygons(1)
        places_a.merged_semantics = False
        places_b.merged_semantics = False
        changed += places_a.not_in(places_b).count() + places_b.not_in(places_a).count()
    return changed


def main():
    start = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--lyp")
    parser.add_argument("--lyt")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shift-one-cell", metavar="OUT")
    parser.add_argument("--marker", default="_ASAP7_75t_")
    parser.add_argument("--site", type=float, default=0.054)
    args = parser.parse_args()

    if args.shift_one_cell:
        if not os.path.isfile(args.gds[0]):
            sys.exit(f"gds_xor: cannot read {args.gds[0]}")
        shift_one_cell(args.gds[0], args.shift_one_cell, args.marker, args.site)
        return

    if len(args.gds) != 2 or not args.lyp or not args.lyt:
        parser.error("give --lyp, --lyt and two GDS files")
    path_a, path_b = args.gds
    print(f"gds_xor: {path_a} against {path_b}")

    # Inputs
    missing = [path for path in (path_a, path_b, args.lyp, args.lyt) if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + ", ".join(missing))
        finish(start)
    try:
        names, upper_numbers, m1 = read_layer_map(args.lyp, args.lyt)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fail(f"cannot read the layer map: {error}")
        finish(start)

    layouts = []
    for path in (path_a, path_b):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
            finish(start)
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells, not one")
            finish(start)
        layouts.append(layout)
    layout_a, layout_b = layouts
    top_a, top_b = layout_a.top_cell(), layout_b.top_cell()
    print(f"gds_xor: read in {time.time() - start:.0f} s, top cells {top_a.name} and {top_b.name}")
    if top_a.name != top_b.name:
        fail(f"top cells differ: {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
        finish(start)

    # Layers of both files and of the map
    numbers = set(names)
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    def layer_index(layout, number):
        index = layout.find_layer(number[0], number[1])
        return layout.insert_layer(db.LayerInfo(*number)) if index is None else index

    def label(number):
        return f"{names.get(number, 'not in the layer map')} {number[0]}/{number[1]}"

    base = sorted(number for number in numbers if number in names and number[0] not in upper_numbers)
    upper = sorted(number for number in numbers if number in names and number[0] in upper_numbers)
    unmapped = sorted(number for number in numbers if number not in names)
    print(f"Base layers compared (below M1 {m1[0]}/{m1[1]}), {len(base)}:")
    for number in base:
        print(f"  {label(number)}")

    # Tiled XOR, every layer in one pass
    # A layer empty in both files needs no tiles. A tile runs the XOR only
    # where its two sets of flat polygons differ, since comparing the sets
    # without merging them takes a fraction of the time of the XOR.
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    receivers = {}
    empty = []
    for number in base + upper + unmapped:
        index_a, index_b = layer_index(layout_a, number), layer_index(layout_b, number)
        receivers[number] = AreaReceiver()
        if top_a.bbox_per_layer(index_a).empty() and top_b.bbox_per_layer(index_b).empty():
            empty.append(number)
            continue
        key = f"{number[0]}_{number[1]}"
        processor.input(f"a{key}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{key}", layout_b, top_b.cell_index(), index_b)
        processor.output(f"o{key}", receivers[number])
        a, b = f"a{key}", f"b{key}"
        processor.queue(f"{a}.merged_semantics = false; {b}.merged_semantics = false; "
                        f"var changed = {a}.not_in({b}).count + {b}.not_in({a}).count; "
                        f"{a}.merged_semantics = true; {b}.merged_semantics = true; "
                        f"_output(o{key}, (changed == 0) ? 0 : (({a} ^ {b}) & _tile).area, false)")
    xor_start = time.time()
    processor.execute("gds_xor")
    bbox = top_a.dbbox() + top_b.dbbox()
    tiles = int(-(-bbox.width() // args.tile) * -(-bbox.height() // args.tile))
    print(f"gds_xor: XOR of {len(receivers) - len(empty)} layers in {tiles} tiles of {args.tile:g} um "
          f"on {args.threads} threads took {time.time() - xor_start:.0f} s; "
          f"{len(empty)} layers of the map are empty in both")

    # Labels, which the XOR of shapes leaves out
    text_start = time.time()
    changed_labels = {}
    for number in base + upper + unmapped:
        index_a, index_b = layer_index(layout_a, number), layer_index(layout_b, number)
        count = text_changes(layout_a, top_a, index_a, layout_b, top_b, index_b)
        if count:
            changed_labels[number] = count
    print(f"gds_xor: labels compared in {time.time() - text_start:.0f} s")

    # Results
    def report(numbers_shown):
        changed = []
        for number in numbers_shown:
            receiver = receivers[number]
            if receiver.area > 0 or number in changed_labels:
                changed.append(number)
                where = ", ".join(f"({point.x:.1f}, {point.y:.1f})" for point in receiver.tiles[:3])
                print(f"  {label(number):32s} {receiver.area:12.4f} um2 in {len(receiver.tiles)} tiles"
                      + (f", {changed_labels[number]} labels moved or changed" if number in changed_labels else "")
                      + (f", first tile centred at {where}" if where else ""))
        return changed

    print("Base layers that differ (um2):")
    base_changed = report(base)
    if not base_changed:
        print("  none")
    print("Layers at M1 and above that differ (um2):")
    if not report(upper):
        print("  none")
    if unmapped:
        print("Layers not in the layer map that differ (um2): "
              + ", ".join(f"{number[0]}/{number[1]}" for number in unmapped))
        if not report(unmapped):
            print("  none")

    if base_changed:
        fail(f"{len(base_changed)} base layers differ: "
             + ", ".join(label(number) for number in base_changed))
    finish(start)


if __name__ == "__main__":
    main()
