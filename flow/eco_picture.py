#!/usr/bin/env python3
# =============================================================================
# eco_picture.py : picture of the ECO'd top with its new cells marked
# =============================================================================
"""Usage: eco_picture.py BOXES WHOLE.png AREA.png"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"die": (1, "#808080"), "macro": (2, "#c07070"), "cell": (3, "#5a5a5a"), "eco": (4, "#ffd000")}
WIDTH = 700


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    boxes_path, whole_path, area_path = sys.argv[1:]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("alder_cce_eco")
    indexes = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}
    eco = db.Box()
    with open(boxes_path) as handle:
        for line in handle:
            kind, *values = line.split()
            if kind not in LAYERS or len(values) != 4:
                sys.exit(f"eco_picture: unread line {line.strip()!r} in {boxes_path}")
            box = db.DBox(*map(float, values)).to_itype(layout.dbu)
            top.shapes(indexes[kind]).insert(box)
            if kind == "eco":
                eco += box
    if eco.empty():
        sys.exit(f"eco_picture: no ECO cell in {boxes_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for kind, (number, colour) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if kind in ("eco", "macro") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    die = top.dbbox()
    height = int(WIDTH * die.height() / die.width())
    view.zoom_box(die)
    view.save_image(whole_path, WIDTH, height)
    margin = max(eco.width(), eco.height()) * layout.dbu / 5
    area = eco.to_dtype(layout.dbu).enlarged(margin, margin)
    view.zoom_box(area)
    view.save_image(area_path, WIDTH, int(WIDTH * area.height() / area.width()))
    print(f"eco_picture: {whole_path} and {area_path}, ECO cells within "
          f"{eco.width() * layout.dbu:.1f} x {eco.height() * layout.dbu:.1f} um")


if __name__ == "__main__":
    main()
