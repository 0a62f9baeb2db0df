#!/usr/bin/env python3
"""Usage: ir_total.py PARTITION_RUN TOP_RUN REPORT"""
import csv
import json
import re
import sys
from pathlib import Path

NOMINAL_V = 1.2
LIMIT_PCT = 2.0
MARGIN = 1.25
LANES = 4
DATABASE_UNITS = 1000
PARTITION_PREFIX = "u_strip"

# rail at the top, its name inside the partition, ground or not
RAILS = [("VDD_MRG", "VDD", False), ("VSS", "VSS", True), ("VDD_AON", None, False)]

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Refused(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number") from None


def close(value, printed):
    decimals = len(printed.split(".")[1]) if "." in printed else 0
    return abs(value - float(printed)) <= 0.5 * 10 ** -decimals + 1e-9


def load_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Refused(f"{path} is missing")
    report = json.loads(path.read_text())
    if report.get("not_run") or report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        raise Refused(f"{path} is not a whole run (verdict {report.get('verdict')}, "
                      f"not run {report.get('not_run')})")
    return report


def figure(report, check, name, where):
    try:
        value = report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise Refused(f"{where}: figure {check}/{name} is missing") from None
    if not isinstance(value, (int, float)):
        raise Refused(f"{where}: figure {check}/{name} is {value!r}")
    return float(value)


def item(report, check, name, where):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    texts = [entry.get("text", "") for entry in items if entry.get("name") == name]
    if len(texts) != 1:
        raise Refused(f"{where}: item {check}/{name} is missing")
    return texts[0]


def read_tcl(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    volts = sources = watts = None
    for line in path.read_text().splitlines():
        if line.startswith("set ::so::volts "):
            volts = number(line.split('"')[1], path)
        elif line.startswith("set ::so::sources "):
            sources = [(layer, [number(v, path) / DATABASE_UNITS for v in box.split('" "')])
                       for layer, box in re.findall(r'\[list "(\w+)" \[list "([-\d" ]+)"\]\]', line)]
        elif line.startswith("set ::so::watts "):
            fields = re.findall(r'"([^"]*)"', line)
            watts = {name: number(value, path) for name, value in zip(fields[0::2], fields[1::2])}
    if volts is None or not sources or not watts:
        raise Refused(f"{path}: supply, sources or instance powers not found")
    return volts, sources, watts


def rows(path, header):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise Refused(f"{path}: unexpected header")
        count = 0
        for row in reader:
            if len(row) != len(header):
                raise Refused(f"{path} line {reader.line_num}: {','.join(row)[:80]!r} not parsed")
            count += 1
            yield row
    if count == 0:
        raise Refused(f"{path} holds no rows")


def worst_drop(path, volts, ground):
    worst = None
    for row in rows(path, VOLTAGE_HEADER):
        voltage = number(row[5], f"{path} at {row[0]}")
        drop = voltage if ground else volts - voltage
        if worst is None or drop > worst[0]:
            worst = (drop, row[0])
    return worst


# current that leaves the feed boxes, counted on segments with one end inside
def feed_current(path, sources):
    def inside(layer, x, y):
        return any(layer == box_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for box_layer, box in sources)

    total = 0.0
    for row in rows(path, CURRENT_HEADER):
        where = f"{path} segment {','.join(row)[:60]}"
        ends = [inside(row[3 * k], number(row[3 * k + 1], where), number(row[3 * k + 2], where))
                for k in (0, 1)]
        if ends[0] != ends[1]:
            total += number(row[6], where)
    return total


def workload(run, report, where):
    match = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", item(report, "power", "total", where))
    if not match:
        raise Refused(f"{where}: power run not named")
    path = run / "activity" / "run.log"
    if not path.is_file():
        raise Refused(f"{path} is missing")
    text = path.read_text()
    header = re.search(r"^test (\S+) seed (\d+) clk period ([\d.]+) ns$", text, re.M)
    window = re.search(r"^(\S+) window (\d+) cycles, (\d+) heights, (\d+) cycles with all four lanes$",
                       text, re.M)
    if not header or not window:
        raise Refused(f"{path}: no test header or no sustained window")
    if f"test={header.group(1)}" != match.group(1) or window.group(1) != header.group(1):
        raise Refused(f"{path}: the log is not the power run {match.group(1)}")
    cycles, heights, full = (int(window.group(k)) for k in (2, 3, 4))
    if cycles == 0 or full != cycles or heights != LANES * cycles:
        raise Refused(f"{path}: the window is not at full rate ({cycles} cycles, {heights} heights, "
                      f"{full} with all lanes)")
    return {"run": match.group(1), "mode": match.group(2), "corner": match.group(3),
            "seed": header.group(2), "period_ns": number(header.group(3), path), "cycles": cycles,
            "workload_ns": figure(report, "power", "workload_ns", where),
            "power_mw": figure(report, "power", "power_mw", where)}


def rail(run, report, net, ground, where):
    volts, sources, watts = read_tcl(run / "ir" / f"{net}.tcl")
    if abs(volts - NOMINAL_V) > 1e-9:
        raise Refused(f"{where}: {net} was solved at {volts} V, not {NOMINAL_V} V")
    drop, place = worst_drop(run / "ir" / f"{net}.voltage.csv", volts, ground)
    printed = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at ", item(report, "ir", f"drop/{net}", where))
    if not printed:
        raise Refused(f"{where}: item ir/drop/{net} not parsed")
    if not close(100 * drop / volts, printed.group(1)) or not close(1000 * drop, printed.group(2)):
        raise Refused(f"{where}: {net} worst drop {1000 * drop:.3f} mV at {place} disagrees with the "
                      f"report's {printed.group(2)} mV")
    feed_mw = 1000 * volts * feed_current(run / "ir" / f"{net}.current.csv", sources)
    return {"net": net, "drop_mv": 1000 * drop, "feed_mw": feed_mw, "watts": watts}


def judge(partition_run, top_run):
    partition = load_report(partition_run)
    top = load_report(top_run)

    # the top must be built on the partition that its run signed off
    layouts = [digest for name, digest in partition.get("inputs", {}).items() if name.endswith(".gds")]
    if len(layouts) != 1 or layouts[0] not in top.get("inputs", {}).values():
        raise Refused("the top's run did not use the partition layout of the partition's run")

    # power runs of both levels
    basis = workload(partition_run, partition, "partition")
    at_top = workload(top_run, top, "top")
    for key in ("run", "mode", "corner", "seed", "period_ns", "cycles", "workload_ns"):
        if basis[key] != at_top[key]:
            raise Refused(f"the levels' power runs differ in {key}: {basis[key]} and {at_top[key]}")

    # per-rail drops
    uppers = {name: rail(top_run, top, name, ground, "top") for name, _, ground in RAILS}
    lowers = {name: rail(partition_run, partition, inner, ground, "partition")
              for name, inner, ground in RAILS if inner}
    drops = {name: (lowers[name]["drop_mv"] if name in lowers else None, uppers[name]["drop_mv"])
             for name, _, _ in RAILS}

    # power fed into each rail against the power runs
    partition_mw = basis["power_mw"]
    strips = [value for key, value in uppers["VDD_MRG"]["watts"].items() if key.startswith(PARTITION_PREFIX)]
    if not strips or any(abs(1000 * value / partition_mw - 1) > 1e-6 for value in strips):
        raise Refused("top: VDD_MRG was not solved at the partition run's power")
    merged_mw = len(strips) * partition_mw
    expected = [("top", uppers["VDD_MRG"], merged_mw), ("top", uppers["VSS"], at_top["power_mw"]),
                ("top", uppers["VDD_AON"], at_top["power_mw"] - merged_mw)]
    expected += [("partition", figures, partition_mw) for figures in lowers.values()]
    deviation = 0.0
    for level, figures, mw in expected:
        deviation = max(deviation, abs(figures["feed_mw"] / mw - 1))
        if deviation > 0.01:
            raise Refused(f"{level}: {figures['feed_mw']:.2f} mW fed into {figures['net']} "
                          f"against {mw:.2f} mW of the power run")

    # full-rate power against the run's average
    window_ns = basis["cycles"] * basis["period_ns"]
    ratio = max(1.0, basis["workload_ns"] / window_ns)
    factor = MARGIN * ratio
    return drops, factor, ratio, window_ns, basis, at_top, deviation


def write(path, drops, factor, ratio, window_ns, basis, at_top, deviation):
    limit_mv = 10 * LIMIT_PCT * NOMINAL_V
    lines = [f"{'rail':<8} {'partition_mv':>12} {'top_mv':>8} {'sum_mv':>8} {'factor':>7} "
             f"{'scaled_mv':>9} {'scaled_pct':>10} {'limit_mv':>8}  verdict"]
    failed = False
    for name, (lower, upper) in drops.items():
        total = (lower or 0.0) + upper
        scaled = factor * total
        verdict = "PASS" if scaled <= limit_mv else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{name:<8} {'-' if lower is None else f'{lower:.3f}':>12} {upper:>8.3f} {total:>8.3f} "
                     f"{factor:>7.3f} {scaled:>9.3f} {100 * scaled / (1000 * NOMINAL_V):>10.3f} "
                     f"{limit_mv:>8.3f}  {verdict}")
    lines += [
        "",
        "The partition's VDD is VDD_MRG at the top, and VDD_AON is drawn in the top alone.",
        "Static drop is linear in the current drawn, so each sum is scaled by the ratio of powers.",
        f"Both levels' drops were computed at the power of the run {basis['run']} (mode {basis['mode']}, "
        f"corner {basis['corner']}), {basis['power_mw']:.2f} mW a partition and {at_top['power_mw']:.2f} mW "
        f"for the top, averaged over {basis['workload_ns']:.1f} ns. The current fed into each rail agrees "
        f"with these powers within {100 * deviation:.2f} %.",
        f"The run holds {basis['cycles']} cycles of clk at {basis['period_ns']} ns ({window_ns:.1f} ns) "
        f"with a height on all {LANES} lanes in every cycle. Even with no energy counted outside those "
        f"cycles, the full-rate power is at most {ratio:.4f} times the run's average, so the factor is "
        f"{MARGIN} x {ratio:.4f} = {factor:.4f}.",
        f"The factor is {MARGIN} once the power is averaged over the full-rate cycles alone, and at {MARGIN} "
        f"the scaled drops would be " + ", ".join(
            f"{name} {MARGIN * ((lower or 0.0) + upper):.3f} mV" for name, (lower, upper) in drops.items()) + ".",
    ]
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    print(text, end="")
    return failed


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    partition_run, top_run, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.unlink(missing_ok=True)

    # a crash or a missing input is a refusal, never a verdict
    try:
        results = judge(partition_run, top_run)
    except Refused as reason:
        print(f"IR TOTAL ERROR: {reason}", file=sys.stderr)
        return 2
    except Exception as crash:
        print(f"IR TOTAL ERROR: {type(crash).__name__}: {crash}", file=sys.stderr)
        return 2

    if write(out, *results):
        print("IR TOTAL FAIL", file=sys.stderr)
        return 1
    print("IR TOTAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
