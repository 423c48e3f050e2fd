#!/usr/bin/env python3
# ============================================================================
# find_eco_nets.py : nets of a top's final netlist by their function
# ============================================================================

import argparse
import random
import re
import sys

# ----------------------------------------------------------------------------
# Cells and netlist
# ----------------------------------------------------------------------------

def parse_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        end = text.find('\n  cell', start)
        body = text[start:end if end > 0 else len(text)]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
            function = None
            head = segment.split('timing', 1)[0].split('internal_power', 1)[0]
            found = re.search(r'function\s*:\s*"([^"]*)"', head)
            if found:
                function = found.group(1)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function)
        cells[name] = (sequential, pins)
    return cells


def parse_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+|)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances.append((master, name.strip(), pins))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)
    return instances, assigns


def to_python(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b1\b', 'ONES', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    return expression.strip()


class Netlist:
    def __init__(self, liberty, netlist):
        self.cells = parse_liberty(liberty)
        self.instances, self.assigns = parse_netlist(netlist)
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.cut = set()
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cell[1].get(pin, (None, None))[0] if cell else None
                if direction == 'output' or (cell is None and pin in ('Q', 'Y', 'X')):
                    self.driver[net] = (master, name, pin)
                else:
                    self.loads.setdefault(net, []).append((master, name, pin))
            if cell is None or cell[0]:
                for pin, net in pins.items():
                    if net and (cell is None or cell[1].get(pin, (None,))[0] == 'output'):
                        self.cut.add(net)
                continue
            for pin, (direction, function) in cell[1].items():
                if direction == 'output' and function and pins.get(pin):
                    self.gates.append((pins[pin], compile(to_python(function), name, 'eval'), pins, name, master))

    def simulate(self, values, width):
        ones = (1 << width) - 1
        known = dict(values)
        pending = [gate for gate in self.gates if gate[0] not in values]
        while pending:
            rest = []
            for net, code, pins, name, master in pending:
                scope = {'ONES': ones}
                ready = True
                for pin, pin_net in pins.items():
                    if pin_net == net:
                        continue
                    if pin_net in known:
                        scope[pin] = known[pin_net]
                    elif pin_net in self.driver and self.driver[pin_net][1] != name:
                        ready = False
                        break
                    else:
                        scope[pin] = 0
                if ready:
                    known[net] = eval(code, scope) & ones
                else:
                    rest.append((net, code, pins, name, master))
            if len(rest) == len(pending):
                raise RuntimeError(f'loop among {len(rest)} gates')
            pending = rest
        for left, right in self.assigns:
            if right in known:
                known[left] = known[right]
        return known


# ----------------------------------------------------------------------------
# Register block functions
# ----------------------------------------------------------------------------

# Every register output and port is random in each of WIDTH parallel runs,
# but the bus address, the waits and the access flags are drawn so that the
# STATUS and DAC_WRITE words of the top window turn up often. A net matches a
# function when it, or its complement, agrees with it in every run.
WIDTH = 8192
BRIDGE = 'u_bus_bridge.'


def channel_nets(netlist, rng, ones, bits):
    """The condition under which METAL_REV bit 0 reaches the read-data
    register, found by flipping the bit's tie net, and the nets that carry it"""
    register = {name.lstrip('\\'): pins for master, name, pins in netlist.instances}
    tie = register['u_regs.u_metal_rev.g_bit[0].u_tielo']['L_LO']
    values = {}
    free = set(netlist.cut) | {net for net in netlist.loads if net not in netlist.driver}
    for net in sorted(free):
        values[net] = bits(0.5)
    zero = bits(0.5)
    for bit in range(2, 12):
        values[f'u_regs.access_address[{bit}]'] &= ~zero & ones
    values['u_regs.access_active'] = bits(0.8)
    values['u_regs.access_write'] = bits(0.3)
    data_in = {bit: register[f'u_regs.reg_rdata[{bit}]$_DFFE_PP0P_']['D'] for bit in (4, 8)}
    low = netlist.simulate(dict(values, **{tie: 0}), WIDTH)
    high = netlist.simulate(dict(values, **{tie: ones}), WIDTH)
    reach = low[data_in[4]] ^ high[data_in[4]]
    found = [f'{net}{"" if value == reach else " (inverted)"}' for net, value in sorted(low.items())
             if value == reach or value == (~reach & ones)]
    print(f'metal_rev bit 0   {tie} reaches {data_in[4]} in {bin(reach).count("1")} of {WIDTH} runs')
    print(f'select           {", ".join(found) if found else "none"}')
    print(f'read data bit 8  {data_in[8]}, 1 in {bin(low[data_in[8]] & reach).count("1")} runs of the select')
    return 0 if found else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--sensors', type=int)
    parser.add_argument('--channel', action='store_true', help='a channel netlist')
    args = parser.parse_args()

    netlist = Netlist(args.liberty, args.netlist)
    rng = random.Random(1)
    ones = (1 << WIDTH) - 1

    def bits(probability):
        value = 0
        for run in range(WIDTH):
            if rng.random() < probability:
                value |= 1 << run
        return value

    if args.channel:
        return channel_nets(netlist, rng, ones, bits)

    values = {}
    free = set(netlist.cut) | {net for net in netlist.loads if net not in netlist.driver}
    for net in sorted(free):
        values[net] = bits(0.5)

    address = [0] * 16
    for run in range(WIDTH):
        draw = rng.random()
        word = 2 if draw < 0.3 else 3 if draw < 0.45 else rng.randrange(32) if draw < 0.7 else rng.randrange(1024)
        window = 0 if rng.random() < 0.6 else rng.randrange(16)
        full = (window << 12) | (word << 2) | rng.randrange(4)
        for bit in range(16):
            if full >> bit & 1:
                address[bit] |= 1 << run
    for bit in range(16):
        values[f'{BRIDGE}bus_addr[{bit}]'] = address[bit]
    values[BRIDGE + 'bus_valid'] = bits(0.85)
    values[BRIDGE + 'bus_write'] = bits(0.5)
    for channel in range(4):
        values[f'u_regs.reg_valid[{channel}]'] = bits(0.1)
    values['u_regs.waiting_result'] = bits(0.15)
    values['u_regs.waiting_snapshot'] = bits(0.15)
    missing = [net for net in values if net not in free]
    if missing:
        sys.exit(f'find_eco_nets: no register output {missing[0]} in {args.netlist}')

    known = netlist.simulate(values, WIDTH)
    data = lambda bit: values[f'{BRIDGE}bus_wdata[{bit}]']

    def word_is(word):
        match = ones
        for bit in range(10):
            match &= values[f'{BRIDGE}bus_addr[{bit + 2}]'] if word >> bit & 1 else ~values[f'{BRIDGE}bus_addr[{bit + 2}]']
        return match & ones

    top = ones
    for bit in range(12, 16):
        top &= ~values[f'{BRIDGE}bus_addr[{bit}]']
    top &= ones
    busy = values['u_regs.waiting_result'] | values['u_regs.waiting_snapshot']
    for channel in range(4):
        busy |= values[f'u_regs.reg_valid[{channel}]']
    idle = ~busy & ones
    start_write = values[BRIDGE + 'bus_valid'] & values[BRIDGE + 'bus_write'] & idle & top
    sensor = 0
    for run in range(WIDTH):
        if sum((data(16 + bit) >> run & 1) << bit for bit in range(5)) < args.sensors:
            sensor |= 1 << run

    functions = {
        'refused':      start_write & word_is(3) & sensor,
        'dac_access':   start_write & word_is(3),
        'sensor':       sensor,
        'status_write': start_write & word_is(2),
        'status_word':  word_is(2),
        'idle_top':     idle & top,
    }
    for name, function in functions.items():
        found = [f'{net}{"" if value == function else " (inverted)"}' for net, value in sorted(known.items())
                 if value == function or value == (~function & ones)]
        print(f'{name:14s} {", ".join(found) if found else "none"}')

    # The select under which overflow bit 0 reaches the read-data register
    register = {name.lstrip('\\'): pins for master, name, pins in netlist.instances}
    data_in = register[BRIDGE + 'response_data[0]$_DFF_P_']['D']
    cleared = dict(values, **{'u_regs.overflow[0]': 0})
    flipped = dict(values, **{'u_regs.overflow[0]': ones})
    reach = netlist.simulate(cleared, WIDTH)[data_in] ^ netlist.simulate(flipped, WIDTH)[data_in]
    select = idle & top & word_is(2)
    print(f'overflow bit 0 reaches {data_in} under status_word and idle_top: {"yes" if reach == select else "no"}')
    print(f'read data bit 4 net    {register[BRIDGE + "response_data[4]$_DFF_P_"]["D"]}')
    return 0 if reach == select else 1


if __name__ == '__main__':
    sys.exit(main())
