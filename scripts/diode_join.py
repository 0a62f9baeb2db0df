"""Lowest metal on which each input port's diode joins its gate, from a partition's routed DEF.

usage: diode_join.py DEF REPORT

A net's routed segments and vias are joined layer by layer, from Metal1 up, until the two cell pins
(the gate's and the diode's, each reached by a Via1) are one island. The strict antenna deck counts the
diode's diffusion only from that layer on.
"""
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4}


def parse_net(body):
    segments = []
    vias = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        if "RECT" in statement:
            continue
        layer = LAYERS.index(statement.split()[0])
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        tail = statement[statement.rfind(")") + 1:].split()
        if len(points) == 2:
            segments.append((layer, points[0], points[1]))
        elif len(points) == 1 and tail and tail[0].split("_")[0] in VIAS:
            vias.append((VIAS[tail[0].split("_")[0]], points[0]))
    return segments, vias


def joined(segments, vias, pins, top):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(first, second):
        parent[find(first)] = find(second)

    lines = collections.defaultdict(list)
    points = []
    for layer, start, end in segments:
        if layer <= top:
            union((layer,) + start, (layer,) + end)
            lines[layer].append((start, end))
            points += [(layer, start), (layer, end)]
    for lower, point in vias:
        if lower + 1 <= top:
            union((lower,) + point, (lower + 1,) + point)
            points += [(lower, point), (lower + 1, point)]
    for layer, point in points:
        for start, end in lines[layer]:
            if min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
               min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                union((layer,) + point, (layer,) + start)
    return len({find((0,) + pin) for pin in pins}) == 1


def main():
    text = open(sys.argv[1]).read()
    inputs = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT", text, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    counts = collections.Counter()
    lines = []
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets, re.M | re.S):
        name, body = match.groups()
        if name not in inputs or "gate_diode" not in body:
            continue
        segments, vias = parse_net(body)
        pins = [point for lower, point in vias if lower == 0]
        layer = "unresolved"
        if len(pins) == 2:
            for top in range(1, len(LAYERS)):
                if joined(segments, vias, pins, top):
                    layer = LAYERS[top]
                    break
        counts[layer] += 1
        lines.append(f"{name} {layer}")
    if not lines:
        sys.exit("DIODE JOIN FAIL: no input port net with a gate diode in " + sys.argv[1])
    with open(sys.argv[2], "w") as report:
        report.write("\n".join(lines) + "\n")
        for layer in LAYERS + ["unresolved"]:
            if counts[layer]:
                report.write(f"joined on {layer}: {counts[layer]}\n")
    print(open(sys.argv[2]).read().split("\n", len(lines))[-1], end="")


if __name__ == "__main__":
    main()
