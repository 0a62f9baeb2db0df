import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;', re.M)
PASSING = ('sg13g2_buf_', 'sg13g2_dlygate')


def read_netlist(path, module):
    text = open(path).read()
    start = text.find(f'module {module} (')
    if start < 0:
        sys.exit(f'FAIL: no module {module} in {path}')
    body = text[start:text.index('endmodule', start)]
    body = body[body.index(');') + 2:]
    flops = {}
    through = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ('input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(pins.strip())}
        if 'SCD' in pins:
            flops.setdefault(pins['SCD'], []).append((name.strip(), pins['Q']))
        elif cell.startswith(PASSING) and 'A' in pins and 'X' in pins:
            through.setdefault(pins['A'], []).append(pins['X'])
    for target, source in ASSIGN.findall(body):
        through.setdefault(source.strip(), []).append(target.strip())
    return flops, through


def reach(flops, through, net):
    loads = []
    ports = []
    pending = [net]
    while pending:
        net = pending.pop()
        loads += flops.get(net, [])
        ports += [net] if net.startswith('scan_out[') else []
        pending += through.get(net, [])
    return loads, ports


def trace(flops, through, first, last):
    net = first
    members = []
    while True:
        loads, ports = reach(flops, through, net)
        if ports == [last] and not loads:
            return members
        if len(loads) != 1 or ports:
            sys.exit(f'FAIL: chain from {first} reaches {len(loads)} scan flops and ports {ports} '
                     f'after {len(members)} flops')
        name, net = loads[0]
        if name in members:
            sys.exit(f'FAIL: chain from {first} loops at {name}')
        members.append(name)


def chains(path, module, indices):
    flops, through = read_netlist(path, module)
    lengths = {}
    on_chain = 0
    for index in indices:
        lengths[index] = len(trace(flops, through, f'scan_in[{index}]', f'scan_out[{index}]'))
        on_chain += lengths[index]
    total = sum(len(loads) for loads in flops.values())
    if on_chain != total:
        sys.exit(f'FAIL: {total - on_chain} of the {total} scan flops in {module} are on no chain')
    return lengths


if __name__ == '__main__':
    strip = chains(sys.argv[2], 'hmg_strip', [0, 1])
    top = chains(sys.argv[1], 'jadraque_hmg', [8, 9, 10, 11])
    lengths = [strip[index % 2] for index in range(8)] + [top[index] for index in range(8, 12)]
    print(' '.join(f'+length{index}={length}' for index, length in enumerate(lengths)))
