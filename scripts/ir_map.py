"""Usage: ir_map.py IR_FOLDER SUPPLY_VOLTS OUT_FOLDER NET [NET ...]"""
import csv
import sys

from klayout import lay


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                           row["Instance"]))
    if not points:
        raise SystemExit(f"IR MAP FAIL: {path} holds no points")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    red = int(255 * min(1.0, 2 * fraction))
    green = int(255 * min(1.0, 2 * (1 - fraction)))
    return (red << 16) | (green << 8) | 40


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    folder, supply, out, nets = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4:]
    for net in nets:
        points = read_points(f"{folder}/{net}.voltage.csv")
        ground = max(p[2] for p in points) < supply / 2
        drops = [(p[0], p[1], p[2] if ground else supply - p[2], p[3]) for p in points]
        width = max(p[0] for p in drops)
        height = max(p[1] for p in drops)
        columns = 240
        scale = 3
        rows = max(1, int(columns * height / width))
        grid = {}
        for x, y, drop, _ in drops:
            key = (min(columns - 1, int(x / width * columns)), min(rows - 1, int(y / height * rows)))
            grid[key] = max(grid.get(key, 0.0), drop)
        worst = max(drops, key=lambda p: p[2])
        # worst drop in each pixel; a ground rail shows its rise
        image = lay.PixelBuffer(columns * scale, rows * scale)
        image.fill(0xffffff)
        for (column, row), drop in grid.items():
            for dx in range(scale):
                for dy in range(scale):
                    image.set_pixel(column * scale + dx, (rows - 1 - row) * scale + dy,
                                    colour(drop / worst[2] if worst[2] > 0 else 0.0))
        image.write_png(f"{out}/{net}.png")
        summary = (f"{net}: worst {'rise' if ground else 'drop'} {1000 * worst[2]:.2f} mV "
                   f"({100 * worst[2] / supply:.3f}% of {supply} V) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}), "
                   f"{len(points)} points; colour scale from 0 (green) to the worst (red)")
        with open(f"{out}/{net}.txt", "w") as handle:
            handle.write(summary + "\n")
        print(summary)


if __name__ == "__main__":
    main()
