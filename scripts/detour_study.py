import csv
import os
import re
import sys
import textwrap

rst_file, picture, floor, band_file, report_file, table_file, *tables = sys.argv[1:]
floor = float(floor)
for path in (band_file, report_file, table_file):
    if not os.path.exists(path):
        sys.exit(f"cannot read {path}")
band = dict(line.split() for line in open(band_file))

# the timing below the limit must give the report's own figures at the report's pins
reported = {}
for line in open(report_file):
    match = re.match(r"^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+", line)
    if match:
        reported[match.group(1)] = float(match.group(2))
timed = {pin: float(slew) for pin, net, slew in (line.split("\t") for line in open(table_file))}
missing = [pin for pin in reported if pin not in timed]
if not reported or missing:
    sys.exit(f"{table_file} lacks the report's pins {missing}")
difference = max(abs(timed[pin] - slew) for pin, slew in reported.items())

titles = {
    "route": "run 24 main route (9_route.odb)",
    "eco": "run 24 ECO (9_eco.odb)",
    "trial": "incremental ECO trial (9_eco.odb)",
}

short = {"route": "the main route", "eco": "the ECO", "trial": "the trial"}

databases = []
for path in tables:
    if not os.path.exists(path):
        sys.exit(f"cannot read {path}")
    with open(path) as file:
        found = list(csv.DictReader(file, delimiter="\t"))
    if not found:
        sys.exit(f"{path}: no nets")
    databases.append((found[0]["database"], found))


def plain(name):
    return name.replace("\\", "")


def box(text):
    x0, y0, x1, y1 = (float(number) for number in text.split())
    return x0, y0, x1, y1


def half_perimeter(text):
    x0, y0, x1, y1 = box(text)
    return x1 - x0 + y1 - y0


def box_cell(text):
    x0, y0, x1, y1 = box(text)
    return f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})"


# a net counts as detoured at twice the half perimeter of its terminals
def verdict(row):
    span = half_perimeter(row["terminal_box"])
    guide = float(row["guide_um"])
    wire = float(row["wire_um"])
    if wire <= 2 * span:
        return "no detour"
    if guide > 2 * span:
        return "global router"
    return "detailed router"


lines = []
add = lines.append
add("Configuration net detours")
add("=========================")
add("")
add("The configuration buses (``cfg_*``) cross the top along the north band on Metal3 and Metal5 and enter each")
add("partition at its north edge (y 1160.46 um). In run 24 the sign-off's slow corner")
add("(``timing/func/slow_1p08V_125C/max_slew.rpt``) found three configuration nets into ``u_strip2`` over the")
add("1 ns limit. The report lists only pins over the limit, so run 24's final database (6_final.odb) was timed")
add("again in the func mode with the sign-off's slow extraction, which gives the report's figures at its")
agreement = "exactly" if difference < 5e-7 else f"to within {difference:.6f} ns"
add(f"{len(reported)} pins {agreement}. The configuration nets with a pin over {floor:g} ns")
add("are listed below, with the worst pin of each net. The report's other two pins are the clock gate enable in")
add("tap FIFO 0, which is no configuration net.")
add("")

first = databases[0][1]
add(".. list-table::")
add("   :header-rows: 1")
add("")
add("   * - Partition pin or net")
add("     - Net")
add("     - Driver")
add("     - Worst slew (ns)")
add("     - Found by")
for row in first:
    cells = []
    for database, found in databases:
        other = next(item for item in found if item["key"] == row["key"])
        cells.append(f"{other['driver_cell']} in {short[database]}")
    add(f"   * - ``{plain(row['key'])}``")
    add(f"     - {plain(row['net'])}")
    add(f"     - {plain(row['driver'])} ({', '.join(cells)})")
    add(f"     - {row['slew_ns']}")
    add(f"     - {'sign-off report' if row['slew_source'] == 'signoff' else 'timing of 6_final.odb'}")
add("")

add("Guides and wires")
add("----------------")
add("")
add("Each net is found in each database by its partition pin, or by its name where it has none. Guide length is the sum over the net's guide boxes")
add("of each box's length less its width, which is the global route that the box carries, and the guide box")
add("bounds every guide box. Wire length is the centre-line length of the detailed wire. A wire shape is outside")
add("its guide where no guide box of any layer covers its centre line, and the first such shape is the one")
add("nearest the driver along the wire. Coordinates are in um.")
add("")

for database, found in databases:
    add(f"Figures of {titles[database]}:")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    for heading in ("Net", "Terminal box", "Guide (um)", "Guide box", "Wire (um)",
                    "Wire per layer (um)", "Outside guide (um)", "First shape outside the guide"):
        add(f"   {'*' if heading == 'Net' else ' '} - {heading}")
    for row in found:
        layers = ", ".join(f"{layer} {float(row[layer + '_um']):.1f}"
                           for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
                           if float(row[layer + "_um"]) > 0)
        if row["leave_point"] == "-":
            leave = "none"
        else:
            layer, *numbers = row["leave_segment"].split()
            x, y = (float(number) for number in row["leave_point"].split())
            leave = (f"{layer} {box_cell(' '.join(numbers))}, leaving at ({x:.1f}, {y:.1f}) after "
                     f"{float(row['leave_after_um']):.1f} um")
        add(f"   * - {plain(row['net'])}")
        add(f"     - {box_cell(row['terminal_box'])}")
        add(f"     - {float(row['guide_um']):.1f}")
        add(f"     - {box_cell(row['guide_box'])}")
        add(f"     - {float(row['wire_um']):.1f}")
        add(f"     - {layers}")
        add(f"     - {float(row['outside_um']):.1f}")
        add(f"     - {leave}")
    add("")

add("Source of the detours")
add("---------------------")
add("")
add("A net is taken as detoured when its wire is over twice the half perimeter of its terminals. The detour then")
add("comes from the global router when the guide is already that long, and from the detailed router when the")
add("wire leaves a shorter guide.")
add("")
add(".. list-table::")
add("   :header-rows: 1")
add("")
add("   * - Net")
add("     - Terminals' half perimeter (um)")
for database, found in databases:
    add(f"     - {titles[database][0].upper() + titles[database][1:]}")
for index, row in enumerate(first):
    add(f"   * - {plain(row['net'])}")
    add(f"     - {half_perimeter(row['terminal_box']):.1f}")
    for database, found in databases:
        other = next(item for item in found if item["key"] == row["key"])
        add(f"     - {verdict(other)}, guide {float(other['guide_um']):.0f} um, wire {float(other['wire_um']):.0f} um")
add("")

def names(rows):
    found = [plain(row["net"]) for row in rows]
    return found[0] if len(found) == 1 else ", ".join(found[:-1]) + " and " + found[-1]


for database, found in databases:
    groups = {kind: [row for row in found if verdict(row) == kind]
              for kind in ("global router", "detailed router", "no detour")}
    sentences = []
    if groups["global router"]:
        lowest = min(box(row["guide_box"])[1] for row in groups["global router"])
        sentences.append(f"{names(groups['global router'])} are detoured by the global router. Their guides already"
                         f" reach down to y {lowest:.1f} um, through the channels and along the south band, and the"
                         " detailed wire follows them to within a gcell.")
    if groups["detailed router"]:
        sentences.append(f"{names(groups['detailed router'])} leave a shorter guide in detailed routing.")
    if groups["no detour"]:
        if len(groups["no detour"]) < len(found):
            sentences.append("the other nets stay within a straight guide, under twice their terminals' half perimeter.")
        else:
            sentences.append("every net stays within a straight guide, under twice its terminals' half perimeter.")
    sentences[0] = f"In the {titles[database]}, {sentences[0]}"
    sentences[1:] = [sentence[0].upper() + sentence[1:] for sentence in sentences[1:]]
    add(" ".join(sentences))
    add("")

worst = float(band["route_worst"])
add(f"The detailed wires of run 24 ECO (9_eco.odb) fill the north band's Metal3 and Metal5 to {float(band['mean']):.0%}"
    f" of their track length on average, with {band['over_90']} of {int(band['gcells']):,} gcells over 90% and"
    f" {band['over_100']} over 100% (worst {float(band['worst']):.0%}). Along the {band['route_gcells']} gcells"
    f" of the main route's guide of {band['route_net']} they reach {float(band['route_mean']):.0%} on average and"
    f" {worst:.0%} at worst. The global router derates both layers by 10% (``layer_adjustments`` in"
    f" ``flow/route_jadraque_hmg.tcl``), against which that worst gcell stands at {worst / 0.9:.0%}. The straight"
    " path therefore still has room for these nets in the final wires, so the detour is not forced by the"
    " detailed wires' use of the band. Why the ECO's global route chose the longer path was not examined.")
add("")
add(f".. figure:: {os.path.basename(picture)}")
add("   :width: 100%")
add("")
add(f"   {band['route_net']} over the usage of Metal3 and Metal5 in the north band, as wire length per gcell (7.2 um)")
add("   over the track length of both layers (0.42 um pitch), from the detailed wires of run 24 ECO")
add("   (9_eco.odb). The partitions' abstracts are left out of the capacity, and the top has no power wires on")
add("   these layers.")
add("")

# prose lines are joined into paragraphs and wrapped again
text = []
paragraph = []
for line in lines + [""]:
    if line and line[0] not in " .=-*" and not line.startswith("   "):
        paragraph.append(line)
        continue
    if paragraph:
        text.extend(textwrap.wrap(" ".join(paragraph), 110))
        paragraph = []
    text.append(line)
text.pop()
with open(rst_file, "w") as file:
    file.write("\n".join(text).rstrip("\n") + "\n")
