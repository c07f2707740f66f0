#!/usr/bin/env python3
# ==============================================================================
# reset_reads.py    Registers that read several flops of another reset
# ==============================================================================
"""Find every register that forms its next value from two or more flops that
a reset clears which does not clear the register itself.

A reset is asserted asynchronously, so such a register can take those flops
at one edge with some cleared and some not. The input is the flattened RTL
written as JSON by Yosys (read_slang, proc, flatten). Each finding must match
a line of the waiver file, and each waiver must match a finding.
"""

import argparse
import collections
import json
import re
import sys

RESET_PORTS = {'core_rst_n': 'core', 'ring_rst_n': 'ring', 'trst_n': 'trst'}

FLOP_TYPES = {'$adff', '$adffe', '$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
              '$dffsr', '$dffsre', '$dlatch', '$adlatch'}
ASYNC_PINS = ['ARST', 'SET', 'CLR', 'AD', 'ALOAD']
SHARED_PINS = ['EN', 'SRST', 'CE']
BITWISE = {'$and', '$or', '$xor', '$xnor', '$not', '$pos', '$buf', '$bwmux'}

# Sources of one reset kept for each net, two telling one flop from several
KEEP = 4


def fail(text):
    print(f'RESET READS FAIL: {text}')
    sys.exit(1)


class Netlist:

    def __init__(self, module):
        self.cells = module['cells']
        self.port_of = {}
        for name, port in module['ports'].items():
            for bit in port['bits']:
                self.port_of[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.names = {}
        self.whole = {}
        for name, net in module['netnames'].items():
            self.whole.setdefault(tuple(net['bits']), []).append((net.get('hide_name', 0), len(name), name))
            for bit in net['bits']:
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or (net.get('hide_name', 0), len(name)) < (known[1], len(known[0])):
                        self.names[bit] = (name, net.get('hide_name', 0))
        self.reset_memo = {}
        self.cone_memo = {}
        self.flop_resets = {name: self.resets_of_flop(cell) for name, cell in self.cells.items()
                            if cell['type'] in FLOP_TYPES}

    def pins(self, cell, names):
        return [bit for name in names for bit in cell['connections'].get(name, []) if isinstance(bit, int)]

    def inputs(self, cell):
        return [bit for pin, bits in cell['connections'].items() if cell['port_directions'].get(pin) == 'input'
                for bit in bits if isinstance(bit, int)]

    def opaque(self, cell):
        # Memories and macros hold no reset and end a cone
        return cell['type'].startswith('$mem') or not cell['type'].startswith('$') and \
            not cell['type'].startswith('sg13g2_')

    # Resets whose fall reaches a net through logic or an asynchronous pin
    def resets_of(self, bit):
        if bit in self.reset_memo:
            return self.reset_memo[bit]
        self.reset_memo[bit] = frozenset()
        found = set()
        if bit in self.port_of:
            if self.port_of[bit] in RESET_PORTS:
                found.add(RESET_PORTS[self.port_of[bit]])
        elif bit in self.driver:
            cell = self.cells[self.driver[bit][0]]
            if cell['type'] in FLOP_TYPES:
                for source in self.pins(cell, ASYNC_PINS):
                    found |= self.resets_of(source)
            elif not self.opaque(cell):
                for source in self.inputs(cell):
                    found |= self.resets_of(source)
        self.reset_memo[bit] = frozenset(found)
        return self.reset_memo[bit]

    def resets_of_flop(self, cell):
        found = set()
        for bit in self.pins(cell, ASYNC_PINS):
            found |= self.resets_of(bit)
        return frozenset(found)

    def pick(self, cell, pin, index):
        bits = cell['connections'].get(pin, [])
        if index < len(bits):
            bit = bits[index]
        elif bits and cell['parameters'].get(pin + '_SIGNED', '0').strip('0'):
            bit = bits[-1]
        else:
            return []
        return [bit] if isinstance(bit, int) else []

    # Inputs that one output bit depends on, bit by bit where the cell allows
    def bit_inputs(self, cell, pin, index):
        kind = cell['type']
        if kind in BITWISE:
            found = self.pick(cell, 'A', index) + self.pick(cell, 'B', index)
            if kind == '$bwmux':
                found += self.pick(cell, 'S', index)
            return found
        if kind == '$mux':
            return self.pick(cell, 'A', index) + self.pick(cell, 'B', index) + self.pins(cell, ['S'])
        if kind == '$pmux':
            width = len(cell['connections']['A'])
            found = self.pick(cell, 'A', index) + self.pins(cell, ['S'])
            cases = cell['connections']['B']
            for case in range(len(cases) // width):
                bit = cases[case * width + index]
                if isinstance(bit, int):
                    found.append(bit)
            return found
        return self.inputs(cell)

    # Flops in the logic cone of a net, by reset, KEEP of each at most
    def cone(self, bit):
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        self.cone_memo[bit] = {}
        found = {}
        if bit in self.driver:
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            if cell['type'] in FLOP_TYPES:
                for reset in self.flop_resets[name]:
                    found[reset] = frozenset([(name, index)])
            elif not self.opaque(cell):
                for source in self.bit_inputs(cell, pin, index):
                    found = merge(found, self.cone(source))
        self.cone_memo[bit] = found
        return found

    # The net that is exactly the register's output, else one holding its bit
    def register_name(self, cell_name):
        outputs = self.cells[cell_name]['connections']['Q']
        exact = self.whole.get(tuple(outputs))
        if exact:
            return min(exact)[2]
        return self.names.get(outputs[0], (cell_name, 1))[0]


def merge(first, second):
    merged = dict(first)
    for reset, sources in second.items():
        joined = merged.get(reset, frozenset()) | sources
        if len(joined) > KEEP:
            joined = frozenset(sorted(joined)[:KEEP])
        merged[reset] = joined
    return merged


def glob_regex(pattern):
    return re.compile('^' + '.*'.join(re.escape(part) for part in pattern.split('*')) + '$')


def read_waivers(path):
    waivers = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        fields = text.split(None, 2)
        if len(fields) != 3 or fields[1] not in RESET_PORTS.values():
            fail(f'{path}:{number}: expected REGISTER RESET REASON, read "{text}"')
        waivers.append({'regex': glob_regex(fields[0]), 'pattern': fields[0], 'reset': fields[1],
                        'reason': fields[2], 'used': 0})
    return waivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--json', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--waivers', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(args.json))
    except (OSError, ValueError) as error:
        fail(f'cannot read {args.json}: {error}')
    if args.top not in design.get('modules', {}):
        fail(f'{args.json} holds no module {args.top}')
    netlist = Netlist(design['modules'][args.top])
    waivers = read_waivers(args.waivers)

    missing = [port for port in RESET_PORTS if port not in design['modules'][args.top]['ports']]
    if missing:
        fail(f'reset ports missing: {", ".join(missing)}')
    if not netlist.flop_resets:
        fail('no registers found')

    # Findings by register and reset
    findings = collections.defaultdict(lambda: {'bits': 0, 'sources': set()})
    for name, cell in netlist.cells.items():
        own = netlist.flop_resets.get(name)
        if not own:
            continue
        shared = {}
        for bit in netlist.pins(cell, SHARED_PINS):
            shared = merge(shared, netlist.cone(bit))
        for bit in cell['connections'].get('D', []):
            cone = merge(shared, netlist.cone(bit) if isinstance(bit, int) else {})
            for reset, sources in cone.items():
                if reset not in own and len(sources) >= 2:
                    finding = findings[(netlist.register_name(name), reset, own)]
                    finding['bits'] += 1
                    finding['width'] = len(cell['connections']['D'])
                    finding['sources'] |= {netlist.register_name(source) for source, _ in sources}

    lines = []
    unwaived = 0
    for (register, reset, own), finding in sorted(findings.items()):
        waiver = next((w for w in waivers if w['reset'] == reset and w['regex'].match(register)), None)
        if waiver:
            waiver['used'] += 1
            verdict = f'waived ({waiver["pattern"]})'
        else:
            verdict = 'FAIL'
            unwaived += 1
        sources = ', '.join(sorted(finding['sources']))
        lines.append(f'{verdict:8} {register} [{",".join(sorted(own))}] {finding["bits"]}/{finding["width"]} bits '
                     f'read {reset}, for example {sources}')
    stale = [w for w in waivers if not w['used']]
    for waiver in stale:
        lines.append(f'FAIL     waiver matches nothing: {waiver["pattern"]} {waiver["reset"]}')

    counts = collections.Counter(','.join(sorted(resets)) or 'none' for resets in netlist.flop_resets.values())
    summary = ', '.join(f'{resets} {count}' for resets, count in sorted(counts.items()))
    header = [f'registers by reset: {summary}',
              f'findings: {len(findings)}, waived {len(findings) - unwaived}, unwaived {unwaived}, '
              f'stale waivers {len(stale)}']
    with open(args.report, 'w') as report:
        report.write('\n'.join(header + lines) + '\n')
    print('\n'.join(header + [line for line in lines if line.startswith('FAIL')]))
    if unwaived or stale:
        print('RESET READS FAIL')
        sys.exit(1)
    print('RESET READS PASS')


if __name__ == '__main__':
    main()
