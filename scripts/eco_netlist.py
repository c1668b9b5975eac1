#!/usr/bin/env python3
# ==============================================================================
# eco_netlist.py : patched netlist with the released scan structure
# ==============================================================================

import argparse
import collections
import re
import sys

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DLL', 'DHL')
BUFFERS    = ('BUF', 'HB', 'CKBUF')


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
def normal(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return re.sub(r'\s+', '', net)


class Netlist:
    def __init__(self, path, outputs, block_outputs):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.header = []
        self.ports = {}
        self.insts = collections.OrderedDict()
        self.assigns = []
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith(('wire', 'endmodule')):
                continue
            if statement.startswith('module'):
                self.header.append(statement)
                continue
            match = re.match(r'(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.*)$', statement, re.S)
            if match:
                self.header.append(statement)
                for name in (n.strip() for n in match.group(5).split(',')):
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            if statement.startswith('assign'):
                raise SystemExit(f'eco_netlist: {path} holds an assign, which is not read: {statement[:80]}')
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
            if not match:
                raise SystemExit(f'eco_netlist: {path}: unparsed statement {statement[:80]}')
            master, name, body = match.group(1), normal(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)', body, re.S):
                net = normal(pin.group(2))
                if net.startswith('{'):
                    parts = net[1:-1].split(',')
                    for index, part in enumerate(parts):
                        pins[f'{pin.group(1)}[{len(parts) - 1 - index}]'] = part
                elif net:
                    pins[pin.group(1)] = net
            self.insts[name] = [master, pins]
        self.outputs = outputs
        self.block_outputs = block_outputs
        self.index()

    def is_output(self, master, pin):
        if master in self.block_outputs:
            return pin.split('[')[0] in self.block_outputs[master]
        return pin in self.outputs.get(master, ())

    def index(self):
        self.driver = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    # The source of a net through buffers and inverters, with its inversions
    def source(self, net):
        inverted = 0
        while True:
            if net in self.ports or re.match(r"^\d+'[bh]", net):
                return ('port', net, inverted)
            if net not in self.driver:
                raise SystemExit(f'eco_netlist: net {net} has no driver')
            name, pin = self.driver[net]
            master = self.insts[name][0]
            if master.startswith(BUFFERS):
                net = self.insts[name][1]['A']
                continue
            if master.startswith('INV'):
                net = self.insts[name][1]['A']
                inverted ^= 1
                continue
            return ('pin', f'{name}/{pin}', inverted)


def strip(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == 'output':
                outputs[cell].add(pin)
    return outputs


def lef_outputs(path):
    outputs = collections.defaultdict(set)
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*PIN\s+(\S+)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*DIRECTION\s+OUTPUT', line)
        if match and macro:
            outputs[macro].add(pin.split('[')[0])
    return outputs


# ------------------------------------------------------------------------------
# Patched netlist with the released chains
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='netlist of the released final layout')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--block-lef', required=True)
    parser.add_argument('--chain', type=int, required=True, help='chain that takes the new flops')
    parser.add_argument('--scan-map', default='DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3')
    parser.add_argument('--chains', required=True, help='scan_chains.rpt of the released top')
    parser.add_argument('--chains-out', required=True, help='scan_chains.rpt of the patched top')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    blocks = lef_outputs(args.block_lef)
    released = Netlist(args.released, outputs, blocks)
    patched = Netlist(args.patched, outputs, blocks)
    scan_map = dict(zip(args.scan_map.split()[0::2], args.scan_map.split()[1::2]))

    released_by_key = {}
    for name, (master, pins) in released.insts.items():
        if master.startswith(SEQUENTIAL):
            released_by_key[strip(name)] = name
    patched_names = {}
    for name, (master, pins) in patched.insts.items():
        if master.startswith(SEQUENTIAL):
            patched_names[strip(name)] = name

    # Released names for the patched registers, so that they pair by name
    renamed = {}
    for key, name in patched_names.items():
        if key in released_by_key and released_by_key[key] != name:
            renamed[name] = released_by_key[key]
    for old, new in renamed.items():
        patched.insts[new] = patched.insts.pop(old)

    # Gates of the two syntheses share generated names, so the patched
    # netlist's gates are renamed, and only registers and blocks pair by name
    for name in [n for n, (m, p) in patched.insts.items() if not m.startswith(SEQUENTIAL) and m not in blocks]:
        if name in released.insts:
            patched.insts[f'eco_{name}'] = patched.insts.pop(name)
    patched.index()

    core_clock = patched.insts['u_slice_0'][1]['clk']
    released_clock = released.source(released.insts['u_slice_0'][1]['clk'])
    serial = iter(range(1, 1 << 30))

    # A released source in terms of the patched netlist
    def patched_net(source):
        kind, where, inverted = source
        if kind == 'port':
            net = where
        elif source[:2] == released_clock[:2]:
            net = core_clock
        else:
            name, pin = where.rsplit('/', 1)
            key = strip(name)
            target = released_by_key.get(key, name)
            if target not in patched.insts:
                raise SystemExit(f'eco_netlist: scan source {where} is not in the patched netlist')
            net = patched.insts[target][1].get(pin)
            if net is None:
                net = f'eco_scan_{next(serial)}'
                patched.insts[target][1][pin] = net
        if inverted:
            out = f'eco_scan_{next(serial)}'
            patched.insts[f'eco_scan_inv_{next(serial)}'] = ['INVx1_ASAP7_75t_R', {'A': net, 'Y': out}]
            net = out
        return net

    # Released clock gates keep their sizes
    for name, (master, pins) in released.insts.items():
        if master.startswith('ICG'):
            if name not in patched.insts:
                raise SystemExit(f'eco_netlist: released clock gate {name} is not in the patched netlist')
            patched.insts[name][0] = master

    # Lockup latches first, since flops of the chains read them
    latches = [n for n, (m, p) in released.insts.items() if m.startswith(('DLL', 'DHL'))]
    for name in latches:
        master, pins = released.insts[name]
        patched.insts[name] = [master, {'Q': f'{name}_q'}]
    patched.index()
    for name in latches:
        master, pins = released.insts[name]
        patched.insts[name][1]['D'] = patched_net(released.source(pins['D']))
        patched.insts[name][1]['CLK'] = patched_net(released.source(pins['CLK']))

    # Released scan flops: their masters, scan inputs and enables
    swapped = 0
    for name, (master, pins) in released.insts.items():
        if not master.startswith('SDF'):
            continue
        if name not in patched.insts:
            raise SystemExit(f'eco_netlist: released flop {name} is not in the patched netlist')
        entry = patched.insts[name]
        entry[0] = master
        entry[1]['SI'] = patched_net(released.source(pins['SI']))
        entry[1]['SE'] = patched_net(released.source(pins['SE']))
        swapped += 1

    # Slice scan inputs, rewired into the chains
    for name, (master, pins) in released.insts.items():
        if master not in blocks:
            continue
        for pin, net in pins.items():
            if pin.startswith('scan_in['):
                patched.insts[name][1][pin] = patched_net(released.source(net))

    # New flops become scan flops at the end of the named chain
    new_flops = []
    for name, (master, pins) in patched.insts.items():
        if master.startswith('DFFHQN') and name not in released.insts:
            size, flavour = re.match(r'(DFFHQNx\d)_ASAP7_75t_(\w+)$', master).groups()
            if size not in scan_map:
                raise SystemExit(f'eco_netlist: no scan twin for {master}')
            new_flops.append(name)
            pins['SE'] = 'scan_en'
            patched.insts[name][0] = f'{scan_map[size]}_ASAP7_75t_{flavour}'
    new_flops.sort(key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r'(\d+)', n)])

    # Chain ends at the scan outputs
    for name, (master, pins) in list(patched.insts.items()):
        for pin, net in list(pins.items()):
            if net.startswith('scan_out[') and patched.is_output(master, pin):
                del pins[pin]
    patched.index()
    # Each chain ends on the released output buffer of its scan output, so
    # that the buffer pairs by name and the port keeps its driver
    for port in sorted(p for p in released.ports if p.startswith('scan_out[')):
        chain = int(port[9:-1])
        buffer, pin = released.driver[port]
        master = released.insts[buffer][0]
        if not master.startswith(BUFFERS):
            raise SystemExit(f'eco_netlist: {port} is driven by {master}, not by a buffer')
        end = patched_net(released.source(released.insts[buffer][1]['A']))
        if chain == args.chain:
            for name in new_flops:
                patched.insts[name][1]['SI'] = end
                end = patched.insts[name][1]['QN']
        patched.insts[buffer] = [master, {'A': end, 'Y': port}]
    patched.index()

    # Unread tie cells that drove the old constant outputs go
    for name, (master, pins) in list(patched.insts.items()):
        if master.startswith('TIE') and not pins:
            del patched.insts[name]

    write(patched, args.out)

    # Chain lengths of the patched top
    lengths = {}
    with open(args.chains) as chains, open(args.chains_out, 'w') as out:
        for line in chains:
            match = re.match(r'chain (\d+)\s+flops\s+(\d+)(.*)$', line.rstrip('\n'))
            if not match:
                raise SystemExit(f'eco_netlist: unread line in {args.chains}: {line.strip()}')
            chain, flops = int(match.group(1)), int(match.group(2))
            if chain == args.chain:
                flops += len(new_flops)
            lengths[chain] = flops
            out.write(f'chain {chain}  flops {flops:6d}{match.group(3)}\n')
    if args.chain not in lengths:
        raise SystemExit(f'eco_netlist: {args.chains} has no chain {args.chain}')
    with open(args.report, 'w') as report:
        report.write(f'released scan flops   {swapped}\n')
        report.write(f'lockup latches        {len(latches)}\n')
        report.write(f'renamed registers     {len(renamed)}\n')
        report.write(f'new flops             {len(new_flops)}\n')
        report.write(f'chain of new flops    {args.chain}\n')
        for name in new_flops:
            report.write(f'new flop              {name}\n')


def write(netlist, path):
    bus_ports = {re.sub(r'\[\d+\]$', '', p) for p in netlist.ports if p.endswith(']')}

    def ref(net):
        if re.match(r"^\d+'[bh]", net):
            return net
        base = re.sub(r'\[\d+\]$', '', net)
        if net in netlist.ports and (base in bus_ports or net == base):
            return net
        if re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', net):
            return net
        return f'\\{net} '

    nets = set()
    for master, pins in netlist.insts.values():
        nets.update(n for n in pins.values() if n not in netlist.ports and not re.match(r"^\d+'[bh]", n))
    with open(path, 'w') as out:
        out.write('// generated by scripts/eco_netlist.py\n')
        for statement in netlist.header:
            out.write(statement + ';\n')
        for net in sorted(nets):
            out.write(f'  wire {ref(net)};\n')
        for name, (master, pins) in netlist.insts.items():
            grouped = collections.OrderedDict()
            for pin, net in pins.items():
                match = re.match(r'(\w+)\[(\d+)\]$', pin)
                if match:
                    grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    grouped[pin] = net
            connections = []
            for pin, net in grouped.items():
                if isinstance(net, dict):
                    bits = [ref(net[i]) for i in sorted(net, reverse=True)]
                    connections.append(f'.{pin}({{{", ".join(bits)}}})')
                else:
                    connections.append(f'.{pin}({ref(net)})')
            label = name if re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', name) else f'\\{name} '
            out.write(f'  {master} {label} ({", ".join(connections)});\n')
        for target, source in netlist.assigns:
            out.write(f'  assign {ref(target)} = {ref(source)};\n')
        out.write('endmodule\n')


if __name__ == '__main__':
    main()
