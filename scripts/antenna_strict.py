import re
import sys
import xml.etree.ElementTree as tree

# markers of the stricter antenna deck by rule, with the worst cumulative ratio of each marker; a ratio up
# to 220 against the rule's 200 may stand
report, summary = sys.argv[1], sys.argv[2]
tolerance = 220.0
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"ANTENNA STRICT FAIL: cannot read {report}: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"ANTENNA STRICT FAIL: {report} has no categories or items")

counts = {category.findtext("name"): [0, 0] for category in categories.iter("category")}
worst = (0.0, "", "")
for item in items.iter("item"):
    name = item.findtext("category", "").strip("'")
    ratios = []
    place = ""
    for value in item.iter("value"):
        text = value.text or ""
        found = re.match(r"\[#(sum_\w+)\] float: ([-0-9.eE+]+)", text)
        if found:
            ratios.append(float(found.group(2)))
        elif text.startswith("polygon:") and not place:
            place = text.split("(")[1].split(";")[0]
    if name.startswith("Ant.b") and not ratios:
        sys.exit(f"ANTENNA STRICT FAIL: a {name} marker carries no cumulative ratio")
    ratio = max(ratios, default=0.0)
    entry = counts.setdefault(name, [0, 0])
    entry[0] += 1
    if ratio > tolerance:
        entry[1] += 1
    if ratio > worst[0]:
        worst = (ratio, name, place)

with open(summary, "w") as out:
    out.write(f"{'rule':16} {'markers':>8} {'over 220':>9}\n")
    for name in sorted(counts):
        if counts[name][0]:
            out.write(f"{name:16} {counts[name][0]:8d} {counts[name][1]:9d}\n")
    out.write(f"total {sum(entry[0] for entry in counts.values())} markers, "
              f"{sum(entry[1] for entry in counts.values())} over 220\n")
    out.write(f"worst ratio {worst[0]:.1f} ({worst[1]} at {worst[2]})\n")
print(open(summary).read(), end="")
if sum(entry[1] for entry in counts.values()):
    sys.exit("ANTENNA STRICT FAIL: markers over 220")
