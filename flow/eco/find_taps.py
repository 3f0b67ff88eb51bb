#!/usr/bin/env python3
# Tap nets of the last order error change

import argparse
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block_body(text, match.end())
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        functions = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_body(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'output':
                functions[pin.group(1)] = function.group(1) if function else None
        cells[match.group(1)] = (sequential, functions)
    return cells


def block_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def to_python(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    return re.sub(r'\b([A-Za-z_]\w*)\b', r"value['\1']", expression)


def parse_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);', text):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {pin: net.strip().lstrip('\\')
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections)}
        instances.append((master, name.lstrip('\\'), pins))
    return instances


# Read the cells and the netlist
parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()
cells = parse_liberty(args.liberty)
instances = parse_netlist(args.netlist)
print(f'taps: {len(instances)} instances, {len(cells)} cells')
random.seed(1)

# Treat register, macro and port outputs as free inputs
drivers = {}
flop_outputs = {}
value = {}
for master, name, pins in instances:
    if master not in cells:
        continue
    sequential, functions = cells[master]
    if sequential:
        flop_outputs[name] = pins.get('Q')
        continue
    if not all(functions.values()):
        continue
    for pin in functions:
        if pins.get(pin):
            drivers[pins[pin]] = (master, pins)
    if master == 'sg13g2_tielo':
        value[pins['L_LO']] = 0
    if master == 'sg13g2_tiehi':
        value[pins['L_HI']] = MASK


def register(pattern):
    found = [name for name in flop_outputs if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f'TAPS FAIL: register {pattern} matches {found}')
    return flop_outputs[found[0]]


# Drive the address mostly with the low register numbers
address_nets = [register(rf'u_ring_crossing\.held_address\[{bit}\]\$_DFF_P_') for bit in range(8)]
addresses = [random.randrange(10) if random.random() < 0.8 else random.randrange(256) for _ in range(VECTORS)]
for bit, net in enumerate(address_nets):
    value[net] = sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))

compiled = {}


def evaluate(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in value:
            stack.pop()
            continue
        if current not in drivers:
            value[current] = random.getrandbits(VECTORS)
            stack.pop()
            continue
        master, pins = drivers[current]
        functions = cells[master][1]
        missing = [pins[name] for function in functions.values()
                   for name in re.findall(r'\b([A-Za-z_]\w*)\b', function) if pins[name] not in value]
        if missing:
            stack.extend(missing)
            continue
        for pin, function in functions.items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(to_python(function).strip(), key[0], 'eval')
            inputs = {name: value[pins[name]] for name in re.findall(r'\b([A-Za-z_]\w*)\b', function)}
            value[pins[pin]] = eval(compiled[key], {}, {'value': inputs}) & MASK
        stack.pop()


# Bias the registers behind rare cases, which random states hardly reach:
# the order error counter saturated in half the vectors, and the header at
# the expected successor, at the start or at the end of a sweep in a quarter
# each, so that a net that differs from a tap only there is told apart
def bias(pattern, bits, values):
    for bit in range(bits):
        net = register(pattern.format(bit))
        value[net] = sum(((values[index] >> bit) & 1) << index for index in range(VECTORS))


def random_bits(count):
    return random.getrandbits(count)


counter = [0xffff if random.random() < 0.5 else random_bits(16) for _ in range(VECTORS)]
bias(r'u_registers\.order_errors\[{}\]\$_DFF_PP0_', 16, counter)
expect_tones = [random_bits(9) for _ in range(VECTORS)]
expect_slots = [random.randrange(3) for _ in range(VECTORS)]
headers = []
for index in range(VECTORS):
    case = random.randrange(4)
    tone, slot = [(expect_tones[index], expect_slots[index]), (0, 0), (511, 2), (random_bits(9), random_bits(2))][case]
    headers.append(tone | (slot << 9) | (random_bits(2) << 11))
bias(r'u_ingress\.expect_tone\[{}\]\$_DFF_P_', 9, expect_tones)
bias(r'u_ingress\.expect_slot\[{}\]\$_DFF_P_', 2, expect_slots)
for bit in range(13):
    net = register(rf'u_ingress\.pin_data\[{160 + bit}\]\$_DFF_P_')
    value[net] = sum(((headers[index] >> bit) & 1) << index for index in range(VECTORS))

for net in list(drivers):
    evaluate(net)


def state(pattern, inverted=False):
    net = register(pattern)
    evaluate(net)
    return (~value[net] & MASK) if inverted else value[net]


def address_is(number):
    result = MASK
    for bit, net in enumerate(address_nets):
        result &= value[net] if (number >> bit) & 1 else ~value[net] & MASK
    return result


# Build the change's inputs from the registers behind them
# init_active resets to 1, so synthesis keeps its complement in a flop that resets to 0.
held_write = state(r'u_ring_crossing\.held_write\$_DFF_P_')
init_active = state(r'u_sequencer\.init_active\$_DFF_PP1_', inverted=True)
reinit_pending = state(r'u_sequencer\.reinit_pending\$_DFFE_PP0P_')
swap_pending = state(r'u_sequencer\.swap_pending\$_DFFE_PP0P_')
refused = init_active | reinit_pending | (held_write & address_is(6) & swap_pending)
read_ok = ~(held_write | refused) & MASK

# The sweep order check of the ingress, on the pin registers
pin_valid = state(r'u_ingress\.pin_valid\$_DFF_PP0_')
pin = [state(rf'u_ingress\.pin_data\[{bit}\]\$_DFF_P_') for bit in range(160, 173)]
expect_valid = state(r'u_ingress\.expect_valid\$_DFFE_PP0P_')
expect_tone = [state(rf'u_ingress\.expect_tone\[{bit}\]\$_DFF_P_') for bit in range(9)]
expect_slot = [state(rf'u_ingress\.expect_slot\[{bit}\]\$_DFF_P_') for bit in range(2)]


def equal(left, right):
    result = MASK
    for a, b in zip(left, right):
        result &= ~(a ^ b) & MASK
    return result


def all_low(bits):
    result = MASK
    for bit in bits:
        result &= ~bit & MASK
    return result


at_start = all_low(pin[0:11])
at_end = pin[0] & pin[1] & pin[2] & pin[3] & pin[4] & pin[5] & pin[6] & pin[7] & pin[8] & ~pin[9] & pin[10] & MASK
successor = expect_valid & equal(pin[0:9], expect_tone) & equal(pin[9:11], expect_slot)
placed = (pin[11] & at_start) | (~pin[11] & successor)
pin_error = (~placed | (pin[12] ^ at_end)) & MASK
functions = {
    'pin_error': pin_error,
    'pin_error_n': ~pin_error & MASK,
    'pin_valid': pin_valid,
    'order_error': pin_valid & pin_error,
    'order_error_n': ~(pin_valid & pin_error) & MASK,
    'read_ok': read_ok,
    'read_ok_n': ~read_ok & MASK,
}

# Every partial decode of address 0x09, alone and with the read mask, in both polarities
for mask in range(1, 256):
    partial = MASK
    for bit in range(8):
        if (mask >> bit) & 1:
            partial &= value[address_nets[bit]] if (9 >> bit) & 1 else ~value[address_nets[bit]] & MASK
    functions[f'address_{mask:02x}'] = partial
    functions[f'address_{mask:02x}_n'] = ~partial & MASK
    functions[f'address_{mask:02x}_read'] = partial & read_ok
    functions[f'address_{mask:02x}_read_n'] = ~(partial & read_ok) & MASK

# List every net that carries each function
by_signature = {}
for net, signature in value.items():
    by_signature.setdefault(signature, []).append(net)
failed = []
with open(args.out, 'w') as out:
    out.write('# Nets of release 3.2 that carry the last order error change\'s inputs, found by simulation\n')
    out.write(f'# Generated by flow/eco/find_taps.py from {args.netlist}\n')
    for name, signature in functions.items():
        nets = sorted(by_signature.get(signature, []))
        if name.startswith('address_') and not nets:
            continue
        print(f'taps: {name:22s} {" ".join(nets) if nets else "none"}')
        if not nets and name in ('pin_error', 'pin_valid', 'read_ok', 'address_f3', 'address_08', 'address_04_n'):
            failed.append(name)
        out.write(f'{name} {" ".join(nets)}\n')
if failed:
    sys.exit(f'TAPS FAIL: no net carries {", ".join(failed)}')
print(f'TAPS PASS: wrote {args.out}')
