import csv
import os
import sys
import textwrap

rst_file, picture, floor, band_file, *tables = sys.argv[1:]
floor = float(floor)
if not os.path.exists(band_file):
    sys.exit(f"cannot read {band_file}")
band = dict(line.split() for line in open(band_file))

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
add(f"(``timing/func/slow_1p08V_125C/max_slew.rpt``) found the configuration nets below over {floor:g} ns. The report")
add("lists only pins over the 1 ns limit, so a configuration net between that floor and the limit does not appear")
add("in it. The other two pins of the report are the clock gate enable in tap FIFO 0, which is no configuration net.")
add("")

first = databases[0][1]
add(".. list-table::")
add("   :header-rows: 1")
add("")
add("   * - Partition pin")
add("     - Net")
add("     - Driver")
add("     - Worst slew on the net (ns)")
for row in first:
    add(f"   * - ``{row['partition_pin']}``")
    add(f"     - {row['net']}")
    cells = []
    for database, found in databases:
        other = next(item for item in found if item["partition_pin"] == row["partition_pin"])
        cells.append(f"{other['driver_cell']} in {short[database]}")
    add(f"     - {row['driver']} ({', '.join(cells)})")
    add(f"     - {row['slew_ns']}")
add("")

add("Guides and wires")
add("----------------")
add("")
add("Each net is found in each database by its partition pin. Guide length is the sum over the net's guide boxes")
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
        add(f"   * - {row['net']}")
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
    add(f"   * - {row['net']}")
    add(f"     - {half_perimeter(row['terminal_box']):.1f}")
    for database, found in databases:
        other = next(item for item in found if item["partition_pin"] == row["partition_pin"])
        add(f"     - {verdict(other)}, guide {float(other['guide_um']):.0f} um, wire {float(other['wire_um']):.0f} um")
add("")

verdicts = {database: {verdict(row) for row in found} for database, found in databases}
for database, found in databases:
    kinds = verdicts[database]
    if kinds == {"no detour"}:
        add(f"In the {titles[database]} no net is detoured, and each wire stays within a guide that runs straight"
            " along the north band.")
    elif kinds == {"global router"}:
        lowest = min(box(row["guide_box"])[1] for row in found)
        add(f"In the {titles[database]} every net is detoured by the global router. The guides already reach down"
            f" to y {lowest:.1f} um, through the channels beside ``u_strip2`` and along the south band, and the"
            " detailed wire follows them to within a gcell.")
    else:
        summary = ", ".join(f"{row['net']} {verdict(row)}" for row in found)
        add(f"In the {titles[database]} the nets read as follows: {summary}.")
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

text = []
for line in lines:
    if len(line) > 110 and line[0] not in " .=-":
        text.extend(textwrap.wrap(line, 110))
    else:
        text.append(line)
with open(rst_file, "w") as file:
    file.write("\n".join(text) + "\n")
