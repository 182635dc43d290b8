# ----------------------------------------------------------------------------
# unit_picture.py  Placement picture with each unit in its colour
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, slices alternating in two blues
COLOURS = {
    "aligner":    0xff8c00,
    "stage1":     0xd4b000,
    "cancel":     0x1f4fb4,
    "decimator":  0x2ca02c,
    "correlator": 0xd62728,
    "config":     0x9467bd,
    "other":      0xb0b0b0,
}
SLICE_COLOURS = (0x1f4fb4, 0x6fa8ff)
UNIT_NAMES = {
    "aligner":    "input aligner",
    "stage1":     "stage-1 path",
    "cancel":     "cancellation FIR (slices 0 to 7)",
    "decimator":  "decimator",
    "correlator": "LMS correlator",
    "config":     "configuration and crossing",
    "other":      "top-level buffers",
}


def read_boxes(path):
    records = []
    with open(path) as boxes:
        for line in boxes:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            kind = fields[0]
            if kind in ("cell", "region"):
                records.append((kind, fields[1], [float(value) for value in fields[2:6]]))
            elif kind in ("die", "sram", "channel", "channel_cell", "spare_cell"):
                records.append((kind, None, [float(value) for value in fields[1:5]]))
            else:
                sys.exit(f"unit_picture: unknown line in {path}: {line.strip()}")
    return records


def add_layer(view, layout, number, fill, frame, dither, width=1):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="box file written by unit_boxes.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    records = read_boxes(args.boxes)
    die = [box for kind, _, box in records if kind == "die"]
    if len(die) != 1 or not any(kind == "cell" for kind, _, _ in records):
        sys.exit(f"unit_picture: {args.boxes} holds no die or no cells")
    die = die[0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    # Layers in drawing order, solid fill (dither 0) or hollow (dither 1)
    layers = {}
    number = 1
    for unit in COLOURS:
        if unit == "cancel":
            for lane in range(8):
                colour = SLICE_COLOURS[lane % 2]
                layers[f"cancel{lane}"] = add_layer(view, layout, number, colour, colour, 0)
                number += 1
        layers[unit] = add_layer(view, layout, number, COLOURS[unit], COLOURS[unit], 0)
        number += 1
    layers["sram"] = add_layer(view, layout, 40, 0xe8e8e8, 0x000000, 0, 2)
    layers["channel_cell"] = add_layer(view, layout, 41, 0x000000, 0x000000, 0)
    layers["channel"] = add_layer(view, layout, 42, 0x000000, 0x000000, 1, 1)
    layers["spare_cell"] = add_layer(view, layout, 47, 0xff00ff, 0xff00ff, 0, 3)
    layers["column"] = add_layer(view, layout, 46, 0x000000, 0x404040, 1, 1)
    layers["region"] = add_layer(view, layout, 43, 0x000000, 0x000000, 1, 2)
    layers["die"] = add_layer(view, layout, 44, 0x000000, 0x606060, 1, 1)
    layers["text"] = add_layer(view, layout, 45, 0x000000, 0x000000, 1)

    def box(name, coordinates):
        top.shapes(layers[name]).insert(db.DBox(*coordinates))

    def text(label, x, y):
        top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    for kind, name, coordinates in records:
        if kind == "cell":
            box(name if name in layers else "other", coordinates)
        elif kind == "region":
            if name.startswith("column"):
                box("column", coordinates)
                text(f"lane {name[6:]}", (coordinates[0] + coordinates[2]) / 2 - 4, coordinates[1] - 4)
            else:
                box("region", coordinates)
                text(name, coordinates[0] + 1, coordinates[3] - 3)
        elif kind in ("sram", "channel", "channel_cell", "spare_cell", "die"):
            box(kind, coordinates)

    # Legend under the die
    x = die[0]
    for unit in COLOURS:
        sample = "cancel0" if unit == "cancel" else unit
        box(sample, (x, -12, x + 4, -9))
        if unit == "cancel":
            box("cancel1", (x + 4, -12, x + 8, -9))
        text(UNIT_NAMES[unit], x + 9, -12)
        x += 12 + 1.9 * len(UNIT_NAMES[unit])
    box("channel_cell", (die[0], -17, die[0] + 4, -14))
    text("SRAM input registers, buffers and clock gates (channel logic)", die[0] + 9, -17)
    if any(kind == "spare_cell" for kind, _, _ in records):
        x = die[0] + 130
        box("spare_cell", (x, -17, x + 4, -14))
        text("spare cells", x + 9, -17)
    if args.title:
        text(args.title, die[0], die[3] + 5)

    view.max_hier()
    target = db.DBox(die[0] - 4, -20, die[2] + 4, die[3] + 9)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.picture, args.width, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    main()
