import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
hidden = set(sys.argv[4:])

# colour, fill pattern and order of each kind of box
styles = {
    "die": (0xffffff, 0, 0),
    "cell": (0x4a7bb7, 0, 1),
    "fill": (0xc8d4e0, 0, 1),
    "other": (0x808080, 0, 1),
    "tap_fifo": (0x2f6fd0, 0, 1),
    "align": (0xe0a000, 0, 1),
    "out_fifo": (0x20a060, 0, 1),
    "regfile": (0xd03030, 0, 1),
    "power": (0x9040c0, 0, 1),
    "bist": (0xe07020, 0, 1),
    "clock": (0x000000, 0, 1),
    "macro": (0x8c5a3c, 0, 2),
    "Metal5": (0xd9a441, 1, 3),
    "TopMetal1": (0x4f9a4f, 1, 4),
    "TopMetal2": (0x8a4fb0, 1, 5),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
for line in open(boxes_file):
    kind, *numbers = line.split()
    if kind in hidden:
        continue
    x0, y0, x1, y1 = (int(number) for number in numbers)
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("cell-box-visible", "false")
view.max_hier()
for kind, (colour, pattern, _) in sorted(styles.items(), key=lambda item: item[1][2]):
    props = lay.LayerProperties()
    props.source = f"{list(styles).index(kind)}/0"
    props.fill_color = colour
    props.frame_color = colour if kind != "die" else 0x000000
    props.dither_pattern = pattern
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, int(width * box.height() / box.width()) + 2)
