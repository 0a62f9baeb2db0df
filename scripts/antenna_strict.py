import sys
import xml.etree.ElementTree as tree

# markers of the stricter antenna deck by rule, from its report database
report, summary = sys.argv[1], sys.argv[2]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"ANTENNA STRICT FAIL: cannot read {report}: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"ANTENNA STRICT FAIL: {report} has no categories or items")

counts = {category.findtext("name"): 0 for category in categories.iter("category")}
for item in items.iter("item"):
    name = item.findtext("category", "").strip("'")
    counts[name] = counts.get(name, 0) + 1

with open(summary, "w") as out:
    for name in sorted(counts):
        out.write(f"{name} {counts[name]}\n")
    out.write(f"total {sum(counts.values())}\n")
print(open(summary).read(), end="")
