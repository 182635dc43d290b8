# ----------------------------------------------------------------------------
# eco_picture.py  Placement picture with the used spares marked
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import add_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="box file written by eco_picture.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    records = []
    with open(args.boxes) as boxes:
        for line in boxes:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("die", "sram", "cell", "spare", "used", "leg") or len(fields) != 5:
                sys.exit(f"eco_picture: unknown line in {args.boxes}: {line.strip()}")
            records.append((fields[0], [float(value) for value in fields[1:]]))
    kinds = {kind for kind, _ in records}
    if not {"die", "cell", "used", "leg"} <= kinds:
        sys.exit(f"eco_picture: {args.boxes} lacks a die, cells, used spares or legs")
    die = [box for kind, box in records if kind == "die"][0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    # Drawing order: cells, SRAMs, spares, legs, used spares, outline, text
    layers = {
        "cell":  add_layer(view, layout, 1, 0xd0d0d0, 0xd0d0d0, 0),
        "sram":  add_layer(view, layout, 2, 0xe8e8e8, 0x000000, 0, 2),
        "spare": add_layer(view, layout, 3, 0x4080ff, 0x4080ff, 0, 1),
        "leg":   add_layer(view, layout, 4, 0xff00ff, 0xff00ff, 0, 2),
        "used":  add_layer(view, layout, 5, 0xff00ff, 0xff00ff, 0, 4),
        "die":   add_layer(view, layout, 6, 0x000000, 0x606060, 1, 1),
        "text":  add_layer(view, layout, 7, 0x000000, 0x000000, 1),
    }

    for kind, coordinates in records:
        if kind == "leg":
            path = db.DPath([db.DPoint(*coordinates[0:2]), db.DPoint(*coordinates[2:4])], 0.4)
            top.shapes(layers["leg"]).insert(path)
        elif kind == "used":
            x0, y0, x1, y1 = coordinates
            top.shapes(layers["used"]).insert(db.DBox(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5))
        else:
            top.shapes(layers[kind]).insert(db.DBox(*coordinates))

    # Legend under the die
    def text(label, x, y):
        top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    top.shapes(layers["used"]).insert(db.DBox(die[0], -12, die[0] + 4, -9))
    text("used spare cells, with legs to the pins they join", die[0] + 9, -12)
    top.shapes(layers["spare"]).insert(db.DBox(die[0] + 120, -12, die[0] + 124, -9))
    text("unused spare cells", die[0] + 129, -12)
    if args.title:
        text(args.title, die[0], die[3] + 3)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, -16, die[2] + 4, die[3] + 8))
    height = int(args.width * (die[3] + 24) / (die[2] - die[0] + 8))
    view.save_image(args.picture, args.width, height)


if __name__ == "__main__":
    main()
