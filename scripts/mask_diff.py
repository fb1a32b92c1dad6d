"""XOR of two GDS layouts layer by layer, to list the masks that a metal-only ECO changes."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CELL_LAYERS = {(64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1"}
METAL_LAYERS = {(67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4"}
for number in range(1, 6):
    METAL_LAYERS[(67 + number, 20)] = f"met{number}"
    METAL_LAYERS[(67 + number, 16)] = f"met{number}.pin"
    METAL_LAYERS[(67 + number, 5)] = f"met{number}.label"
LAYER_PROPERTIES = "sky130A/libs.tech/klayout/tech/sky130A.lyp"
GDS_HEADER = b"\x00\x06\x00\x02"


class InputError(Exception):
    pass


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_PROPERTIES)
    if os.path.isfile(path):
        for entry in ElementTree.parse(path).iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
            name = entry.findtext("name", "").split(" - ")[0].removesuffix(".drawing")
            if source and name:
                names.setdefault((int(source[1]), int(source[2])), name)
    return names | CELL_LAYERS | METAL_LAYERS


def load(path):
    try:
        with open(path, "rb") as file:
            header = file.read(4)
    except OSError as error:
        raise InputError(f"cannot open {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise InputError(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def shape_counts(layout, top):
    """Flat (polygons, texts) of every layer under the top cell."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()

    counts = {}
    for layer in layout.layer_indexes():
        polygons = texts = 0
        for index, times in placements.items():
            shapes = layout.cell(index).shapes(layer)
            local_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            polygons += times * (shapes.size() - local_texts)
            texts += times * local_texts
        if polygons or texts:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = (polygons, texts)
    return counts


def compare_layer(key, base, new, store, polygons, texts):
    area = labels = 0
    iterators = [top.begin_shapes_rec(layout.layer(*key)) for layout, top in (base, new)]
    if polygons:
        regions = [db.Region(shapes, store) for shapes in iterators]
        area = (regions[0] ^ regions[1]).area() * base[0].dbu ** 2

    # Text marks carry their string as a property, so a renamed label counts as well as a moved one.
    if texts:
        marks = [db.Texts(shapes, store).polygons(1, "text") for shapes in iterators]
        same_text = db.Region.SamePropertiesConstraint
        labels = marks[0].not_(marks[1], same_text).count() + marks[1].not_(marks[0], same_text).count()
    return area, labels


def plant_base_change(path, output):
    layout, top = load(path)
    li1 = layout.layer(67, 20)
    die = top.bbox()
    size = round(1 / layout.dbu)
    step = min(die.width(), die.height()) // 100

    # Nearest free spot to the die's centre, so the new shape cannot hide under existing li1
    spots = [db.Point(x, y) for x in range(die.left + step, die.right - size, step) for y in range(die.bottom + step, die.top - size, step)]
    spots.sort(key=lambda point: point.distance(die.center()))
    for point in spots:
        box = db.Box(point, point + db.Vector(size, size))
        if top.begin_shapes_rec_touching(li1, box).at_end():
            top.shapes(li1).insert(box)
            save = db.SaveLayoutOptions()
            save.gds2_write_timestamps = False
            layout.write(output, save)
            print(f"mask_diff: planted li1 67/20 box {box.to_dtype(layout.dbu)} um in {output}")
            return 0
    raise InputError(f"no free li1 spot in {path}")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("new", help="GDS of the new revision")
    parser.add_argument("--report", help="reStructuredText report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant-base-change", metavar="OUT_GDS", help="write NEW with one li1 box added, for the checker's own test, and stop")
    args = parser.parse_args()

    if args.plant_base_change:
        return plant_base_change(args.new, args.plant_base_change)
    if not args.report:
        parser.error("--report is required")

    base, new = load(args.base), load(args.new)
    if base[1].name != new[1].name:
        raise InputError(f"top cells differ: {base[1].name} in {args.base}, {new[1].name} in {args.new}")
    if base[0].dbu != new[0].dbu:
        raise InputError(f"database units differ: {base[0].dbu} and {new[0].dbu} um")
    base_counts, new_counts = shape_counts(*base), shape_counts(*new)
    if not base_counts or not new_counts:
        raise InputError("a top cell holds no shapes")

    # One layer at a time
    store = db.DeepShapeStore()
    store.threads = args.threads
    names = layer_names()
    rows, changed, cell_changes = [], [], []
    for key in sorted(base_counts.keys() | new_counts.keys()):
        base_shapes, new_shapes = base_counts.get(key, (0, 0)), new_counts.get(key, (0, 0))
        area, labels = compare_layer(key, base, new, store, base_shapes[0] + new_shapes[0], base_shapes[1] + new_shapes[1])
        differs = area > 0 or labels > 0 or key not in base_counts or key not in new_counts
        name = names.get(key, "")
        mask = "metal" if key in METAL_LAYERS else "base"
        rows.append([f"{key[0]}/{key[1]}", name or "-", mask, sum(base_shapes), sum(new_shapes), f"{area:g}", labels, "differs" if differs else "same"])
        if differs:
            changed.append(f"{name} {key[0]}/{key[1]}".strip())
            if mask == "base":
                cell_changes.append(changed[-1])

    # Report
    title = f"Mask comparison of {base[1].name}"
    lines = [title, "=" * len(title), "", f"Base {args.base} and new {args.new}, XOR of the flattened top cells.", ""]
    lines += rst_table(["Layer", "Name", "Mask", "Shapes base", "Shapes new", "XOR um2", "Label marks", "Result"], rows)
    lines += ["", f"masks that change: {', '.join(changed) or 'none'}"]
    if cell_changes:
        lines += ["", f"base layers differ: {', '.join(cell_changes)}"]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as file:
        file.write(text)
    print(text, end="")
    return 1 if cell_changes else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        sys.exit(2)
