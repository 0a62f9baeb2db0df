#!/usr/bin/env python3
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"SPEF COMPARE FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = {}
    capacitance = {}
    resistance = {}
    scale = {}
    net = None
    section = None
    with spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path}: unit line not understood: {line.strip()}")
                scale[fields[0]] = float(fields[1]) * UNITS[fields[2]]
            elif fields[0] in ("*NAME_MAP", "*PORTS"):
                section = fields[0]
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2]) * scale["*C_UNIT"]
                resistance[net] = 0.0
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
                section = None
            elif net is not None and section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}: resistor line not understood: {line.strip()}")
                resistance[net] += float(fields[3]) * scale["*R_UNIT"]
    if not capacitance:
        fail(f"{path}: no nets")
    return capacitance, resistance


# each net's total capacitance and summed resistance, the flow's extraction against the sign-off's
flow_file, signoff_file, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
flow_cap, flow_res = read(flow_file)
signoff_cap, signoff_res = read(signoff_file)

missing = sorted(set(signoff_cap) ^ set(flow_cap))
if missing:
    fail(f"{len(missing)} nets in one file only, first {missing[0]}")

worst_cap = (0.0, "")
worst_res = (0.0, "")
for net, value in signoff_cap.items():
    if value > 1e-15:
        worst_cap = max(worst_cap, (abs(flow_cap[net] - value) / value, net))
    if signoff_res[net] > 1.0:
        worst_res = max(worst_res, (abs(flow_res[net] - signoff_res[net]) / signoff_res[net], net))

print(f"{flow_file} against {signoff_file}: {len(signoff_cap)} nets, "
      f"capacitance within {100 * worst_cap[0]:.3f}% ({worst_cap[1]}), "
      f"resistance within {100 * worst_res[0]:.3f}% ({worst_res[1]})")
if worst_cap[0] > tolerance or worst_res[0] > tolerance:
    fail(f"{flow_file} differs from {signoff_file} by more than {100 * tolerance:g}%")
