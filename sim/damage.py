import re
import sys

from chains import INSTANCE, PIN, read_netlist, trace


def instance_span(text, name):
    start = re.search(r'\s' + re.escape(name) + r'\s*\(', text)
    if not start:
        sys.exit(f'FAIL: no instance {name}')
    return start.end(), text.index(');', start.end())


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r'\.' + pin + r'\((.*?)\)(\s*(?:,|$))', lambda match: f'.{pin}({net}){match.group(2)}',
                          text[start:end], count=1, flags=re.S)
    if count != 1:
        sys.exit(f'FAIL: no pin {pin} on {name}')
    return text[:start] + body + text[end:]


def escaped(net):
    return net + ' ' if net.startswith('\\') else net


kind, argument, path = sys.argv[1:4]
text = open(path).read()

# a chain that skips its middle flop, whose successor shifts from the skipped flop's scan input
if kind == 'chain':
    chain = int(argument)
    flops, through = read_netlist(path, 'jadraque_hmg')
    members = trace(flops, through, f'scan_in[{chain}]', f'scan_out[{chain}]')
    scan_input = {name: net for net, loads in flops.items() for name, _ in loads}
    bypassed, following = members[len(members) // 2], members[len(members) // 2 + 1]
    text = set_pin(text, following, 'SCD', escaped(scan_input[bypassed]))
    change = f'{following} shifts from {scan_input[bypassed]}, past {bypassed}'

# the flop behind an output port and its buffers, without its reset
elif kind == 'reset':
    drivers = {}
    for cell, name, pins in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(pins.strip())}
        for output in ('Q', 'X'):
            if output in pins:
                drivers[pins[output]] = (cell, name.strip(), pins)
    assigned = dict((target.strip(), source.strip()) for target, source in
                    re.findall(r'^\s*assign\s+(\S+\s?)\s*=\s*(\S+\s?)\s*;', text, re.M))
    net = argument
    while net in assigned or (net in drivers and drivers[net][0].startswith('sg13g2_buf_')):
        net = assigned[net] if net in assigned else drivers[net][2]['A']
    if net not in drivers or 'RESET_B' not in drivers[net][2]:
        sys.exit(f'FAIL: no flop drives {argument}')
    name = drivers[net][1]
    text = set_pin(text, name, 'RESET_B', "1'b1")
    change = f'{name} drives {argument} and has no reset'

# one named flop without its reset
elif kind == 'unreset':
    text = set_pin(text, argument, 'RESET_B', "1'b1")
    change = f'{argument} has no reset'

# a clamp gate that passes its input whatever the isolation
elif kind == 'clamp':
    text = set_pin(text, argument, 'B', "1'b1")
    change = f'{argument} always passes'

# an sram whose top bist write data bit is stuck at 0
elif kind == 'sram':
    match = re.search(r'^\s*' + argument + r'\s+(\S+)\s*\(', text, re.M)
    if not match:
        sys.exit(f'FAIL: no {argument}')
    start, end = instance_span(text, match.group(1))
    body, count = re.subn(r'\.A_BIST_DIN\(\{\s*([^,\s]+)', ".A_BIST_DIN({1'b0", text[start:end], count=1)
    if count != 1:
        sys.exit(f'FAIL: no A_BIST_DIN on {match.group(1)}')
    text = text[:start] + body + text[end:]
    change = f'{match.group(1)} writes 0 into its top bit under BIST'

else:
    sys.exit(f'FAIL: no damage of kind {kind}')

sys.stderr.write(change + '\n')
sys.stdout.write(text)
