import re
import sys

# Compares the signal wiring of two DEFs of one design, net by net. Nets that the ECO touched are left out,
# and every other net whose wiring changed is listed with the box of its changed shapes and whether that box
# lies inside the gcells of the touched nets' guides.
usage = "wire_diff.py BEFORE.def AFTER.def TOUCHED.txt GUIDES.txt REPORT"
if len(sys.argv) != 6:
    sys.exit(f"WIRE DIFF FAIL: usage {usage}")
before_def, after_def, touched_file, guides_file, report = sys.argv[1:]


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"WIRE DIFF FAIL: cannot read {path}: {error}")
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"WIRE DIFF FAIL: {path} has no NETS section")
    nets = {}
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            if statement:
                sys.exit(f"WIRE DIFF FAIL: unparsed statement in {path}: {statement[:80]}")
            continue
        name = statement.split()[1]
        shapes = set()
        for path_text in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            path_text = re.split(r"\+ (?!MASK)", path_text)[0]
            tokens = path_text.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            x = y = None
            index = 1
            items = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if x is not None and values[0] == "*":
                        values[0] = x
                    if y is not None and len(values) > 1 and values[1] == "*":
                        values[1] = y
                    x, y = values[0], values[1]
                    items.append(("point", x, y, *values[2:]))
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    items.append(("rect", *tokens[index + 2:close]))
                    index = close + 1
                else:
                    items.append(("via", token))
                    index += 1
            shapes.add((layer, tuple(items)))
        nets[name] = shapes
    return nets


def points(shapes):
    for layer, items in shapes:
        for item in items:
            if item[0] == "point":
                yield int(item[1]), int(item[2])


def read_lines(path):
    try:
        return [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        sys.exit(f"WIRE DIFF FAIL: cannot read {path}: {error}")


before = read_nets(before_def)
after = read_nets(after_def)
touched = {fields[0] for fields in read_lines(touched_file)}
# one box a line: x1 y1 x2 y2 in database units
guides = [tuple(int(value) for value in fields) for fields in read_lines(guides_file)]
if not guides:
    sys.exit(f"WIRE DIFF FAIL: no guide boxes in {guides_file}")


def inside_guides(x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in guides)


changed = []
outside = []
for name in sorted(set(before) & set(after)):
    if name in touched or before[name] == after[name]:
        continue
    moved = list(points(before[name] ^ after[name]))
    if not moved:
        moved = list(points(before[name] | after[name]))
    xs = [point[0] for point in moved]
    ys = [point[1] for point in moved]
    box = (min(xs), min(ys), max(xs), max(ys))
    away = [point for point in moved if not inside_guides(*point)]
    changed.append((name, box, len(away)))
    if away:
        outside.append(name)

with open(report, "w") as out:
    out.write(f"nets in both: {len(set(before) & set(after))}, touched by the ECO: {len(touched)}\n")
    out.write(f"untouched nets whose wiring changed: {len(changed)}\n")
    out.write(f"of those, with changed shapes outside the touched nets' guides: {len(outside)}\n")
    for name, box, away in changed:
        out.write(f"{name} {box[0] / 1000:.2f} {box[1] / 1000:.2f} {box[2] / 1000:.2f} {box[3] / 1000:.2f}"
                  f" points outside {away}\n")
print("".join(open(report).readlines()[:3]), end="")
