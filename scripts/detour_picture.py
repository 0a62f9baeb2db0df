import sys
import numpy as np
import klayout.db as db
import klayout.lay as lay

map_file, eco_file, route_file, pin, png_file, width, stats_file = sys.argv[1:8]
width = int(width)


def rows(path, kinds):
    found = [line.rstrip("\n").split("\t") for line in open(path)]
    found = [fields for fields in found if fields[0] in kinds]
    if not found:
        sys.exit(f"{path}: no {' or '.join(kinds)} lines")
    return found


# gcells above the partitions
partitions = {}
tracks = {}
segments = []
for kind, name, *numbers in rows(map_file, {"partition", "die", "gcell_x", "gcell_y", "tracks", "wire"}):
    if kind == "partition":
        partitions[name] = [int(number) for number in numbers]
    elif kind == "die":
        die = [int(number) for number in numbers]
    elif kind == "gcell_x":
        grid_x = np.array([int(number) for number in numbers] + [die[2]])
    elif kind == "gcell_y":
        grid_y = np.array([int(number) for number in numbers] + [die[3]])
    elif kind == "tracks":
        tracks[name] = [int(number) for number in numbers]
    else:
        segments.append([int(number) for number in numbers])
band_bottom = max(box[3] for box in partitions.values())
first_row = np.searchsorted(grid_y, band_bottom, side="right") - 1
row_edges = np.maximum(grid_y[first_row:], band_bottom)
columns = len(grid_x) - 1

# track length per gcell on Metal3 and Metal5
capacity = np.zeros((len(row_edges) - 1, columns))
for origin, count, step in tracks.values():
    lines = origin + step * np.arange(count)
    per_row = np.histogram(lines, bins=row_edges)[0]
    capacity += np.outer(per_row, np.diff(grid_x))

# signal wire length per gcell on the same layers
usage = np.zeros_like(capacity)
for x0, y0, x1, y1 in segments:
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    for row in range(np.searchsorted(row_edges, y0, side="right") - 1, np.searchsorted(row_edges, y1, side="right")):
        if row < 0 or row >= len(row_edges) - 1:
            continue
        span_y = min(y1, row_edges[row + 1]) - max(y0, row_edges[row])
        low = max(np.searchsorted(grid_x, x0, side="right") - 1, 0)
        high = min(np.searchsorted(grid_x, x1, side="right"), columns)
        for column in range(low, high):
            span_x = min(x1, grid_x[column + 1]) - max(x0, grid_x[column])
            usage[row, column] += max(span_x, 0) + (max(span_y, 0) if x0 == x1 else 0)
ratio = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)

# the net, found by its partition pin in each database
def net_shapes(path):
    lines = rows(path, {"pin", "guide", "wire", "leave"})
    names = {fields[2] for fields in lines if fields[0] == "pin" and fields[3] == pin}
    if len(names) != 1:
        sys.exit(f"{path}: no single net at {pin}")
    name = names.pop()
    return name, [fields for fields in lines if fields[2] == name]


eco_net, eco_shapes = net_shapes(eco_file)
route_net, route_shapes = net_shapes(route_file)

# usage where the main route's guide of the net crosses the band
crossed = np.zeros_like(ratio, dtype=bool)
for fields in route_shapes:
    if fields[0] != "guide":
        continue
    x0, y0, x1, y1 = (int(number) for number in fields[4:8])
    rows_crossed = (row_edges[1:] > y0) & (row_edges[:-1] < y1)
    columns_crossed = (grid_x[1:] > x0) & (grid_x[:-1] < x1)
    crossed |= np.outer(rows_crossed, columns_crossed)
with open(stats_file, "w") as file:
    file.write(f"gcells\t{ratio.size}\nover_90\t{(ratio > 0.9).sum()}\nover_100\t{(ratio > 1).sum()}\n"
               f"worst\t{ratio.max():.3f}\nmean\t{ratio.mean():.3f}\nroute_net\t{route_net}\n"
               f"route_gcells\t{crossed.sum()}\nroute_worst\t{ratio[crossed].max():.3f}\n"
               f"route_mean\t{ratio[crossed].mean():.3f}\nroute_over_90\t{(ratio[crossed] > 0.9).sum()}\n")
print(open(stats_file).read())

# colour of each usage step, then overlays
steps = [0.5, 0.6, 0.7, 0.8, 0.9, 1.0, np.inf]
step_colours = [0xf4f4f4, 0xfde6b0, 0xfdc272, 0xf89a4a, 0xe8602c, 0xc0281c, 0x6a0a50]
styles = {f"usage{index}": (colour, 0) for index, colour in enumerate(step_colours)}
styles.update({
    "partition": (0xb8c4d0, 1),
    "die": (0x000000, 1),
    "guide": (0x2060c0, 1),
    "route_wire": (0x20a040, 0),
    "eco_wire": (0x101010, 0),
    "pin": (0x1060ff, 0),
    "leave": (0xff00ff, 0),
    "text": (0x000000, 1),
})

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("detour")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}


def box(kind, x0, y0, x1, y1):
    x0, y0, x1, y1 = (int(number) for number in (x0, y0, x1, y1))
    top.shapes(layers[kind]).insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def text(string, x, y, size):
    top.shapes(layers["text"]).insert(db.Text(string, db.Trans(x, y), size, -1))


for row in range(ratio.shape[0]):
    for column in range(columns):
        index = int(np.searchsorted(steps, ratio[row, column], side="right"))
        box(f"usage{min(index, len(steps) - 1)}", grid_x[column], row_edges[row], grid_x[column + 1], row_edges[row + 1])
for name, (x0, y0, x1, y1) in partitions.items():
    box("partition", x0, y0, x1, y1)
    text(name, (x0 + x1) // 2 - 30000, (y0 + y1) // 2, 16000)
box("die", *die)

# wires drawn 3 um wide to stay visible at this scale
half = 1500
for fields in route_shapes:
    if fields[0] == "wire":
        x0, y0, x1, y1 = (int(number) for number in fields[4:8])
        box("route_wire", x0 - half, y0 - half, x1 + half, y1 + half)
for fields in eco_shapes:
    kind = fields[0]
    if kind == "guide":
        box("guide", *(int(number) for number in fields[4:8]))
    elif kind == "wire":
        x0, y0, x1, y1 = (int(number) for number in fields[4:8])
        box("eco_wire", x0 - half, y0 - half, x1 + half, y1 + half)
    elif kind == "pin":
        x0, y0, x1, y1 = (int(number) for number in fields[4:8])
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        box("pin", x - 8000, y - 8000, x + 8000, y + 8000)
    elif kind == "leave":
        x, y = int(fields[4]), int(fields[5])
        box("leave", x - 10000, y - 10000, x + 10000, y + 10000)

# window around the net, with a legend below the die
xs = [int(fields[number]) for fields in eco_shapes + route_shapes if fields[0] in {"guide", "wire"} for number in (4, 6)]
window = db.Box(min(xs) - 100000, -240000, max(xs) + 100000, die[3] + 60000)
size = 16000
text(f"{eco_net} at {pin}: guide boxes (blue) and wire (black) of run 24 ECO (9_eco.odb)",
     window.left + 10000, die[3] + 30000, size)
text(f"wire of {route_net} in run 24 main route (9_route.odb) green", window.left + 10000, die[3] + 8000, size)
text("Metal3 + Metal5 signal wire length per gcell of the north band over its track length, run 24 ECO (9_eco.odb)",
     window.left + 10000, -60000, size)
labels = ["under 50%", "50 to 60%", "60 to 70%", "70 to 80%", "80 to 90%", "90 to 100%", "over 100%"]
pitch = (window.width() - 20000) // len(labels)
for index, label in enumerate(labels):
    x = window.left + 10000 + index * pitch
    box(f"usage{index}", x, -140000, x + 40000, -100000)
    top.shapes(layers["die"]).insert(db.Box(x, -140000, x + 40000, -100000))
    text(label, x + 50000, -135000, size)
x = window.left + 10000
for kind, label in (("pin", "terminals"), ("leave", "first wire shape outside the guides")):
    box(kind, x, -220000, x + 20000, -200000)
    text(label, x + 50000, -220000, size)
    x += pitch * 2

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(size / 1000))
view.show_layout(layout, False)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for kind, (colour, pattern) in styles.items():
    props = lay.LayerProperties()
    props.source = f"{list(styles).index(kind)}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 2 if kind == "guide" else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.zoom_box(window.to_dtype(layout.dbu))
view.save_image(png_file, width, int(width * window.height() / window.width()))
