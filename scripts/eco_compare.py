#!/usr/bin/env python3
"""Functional patch of a released layout, from its netlist and the new synthesized one."""

import argparse
import random
import re
import sys

sys.setrecursionlimit(100000)

# random patterns for each register, memory and port output: one set with ones and
# zeros alike, and sets with ones at 1/8 and at 7/8, in turn, which reach the rare
# terms of wide gates
PATTERNS = 8192
BIASED = 4
MASK = (1 << (PATTERNS * (BIASED + 1))) - 1

FUNCTION_SYMBOLS = str.maketrans({'!': '~', '*': '&', '+': '|'})
compiled = {}


def evaluate(function, inputs):
    if function not in compiled:
        compiled[function] = compile(function.translate(FUNCTION_SYMBOLS), function, 'eval')
    return eval(compiled[function], {}, inputs) & MASK


# Liberty: pin directions, clock pins and the kind of each cell
def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as file:
            for line in file:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        cell = {'pins': {}, 'clocks': set(), 'kind': 'logic', 'functions': {}}
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                        cell['pins'].setdefault(pin, 'input')
                if cell is not None:
                    stripped = line.strip()
                    if pin is not None:
                        found = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                        if found and depth == pin_depth + 1:
                            cell['pins'][pin] = found.group(1)
                        found = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if found and depth == pin_depth + 1:
                            cell['functions'][pin] = found.group(1).strip()
                        if re.match(r'clock\s*:\s*"?true', stripped) and depth == pin_depth + 1:
                            cell['clocks'].add(pin)
                    if re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', stripped):
                        cell['kind'] = 'register'
                    if stripped.startswith('clock_gating_integrated_cell'):
                        cell['kind'] = 'gate'
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell['pins'].items() if direction == 'input']
        outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
        if cell['kind'] != 'logic':
            continue
        if not inputs and len(outputs) == 1 and cell['functions'].get(outputs[0]) in ('0', '1'):
            cell['kind'] = 'const'
        elif len(inputs) == 1 and len(outputs) == 1 and cell['functions'].get(outputs[0]) == inputs[0]:
            cell['kind'] = 'buffer'
    return cells


# Verilog netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ('id', escaped.replace('[', r'\[').replace(']', r'\]'))
        elif word is not None:
            yield ('id', word)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('num', int(number))
        else:
            yield ('mark', mark)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
    width = int(width)
    return ['1\'b%d' % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(list(tokens(open(path).read())))

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression(self, stream, position):
        kind, value = stream[position]
        if kind == 'mark' and value == '{':
            bits = []
            position += 1
            while not (stream[position] == ('mark', '}')):
                part, position = self.expression(stream, position)
                bits.extend(part)
                if stream[position] == ('mark', ','):
                    position += 1
            return bits, position + 1
        if kind == 'const':
            return constant_bits(value), position + 1
        if kind == 'id':
            position += 1
            if stream[position] == ('mark', '['):
                high = stream[position + 1][1]
                if stream[position + 2] == ('mark', ':'):
                    low = stream[position + 3][1]
                    step = -1 if high >= low else 1
                    return ['%s[%d]' % (value, index) for index in range(high, low + step, step)], position + 5
                return ['%s[%d]' % (value, high)], position + 3
            return self.bits(value), position
        raise ValueError('unexpected %r in an expression' % (value,))

    def parse(self, stream):
        position = 0
        while stream[position] != ('id', 'module'):
            position += 1
        while stream[position] != ('mark', ';'):
            position += 1
        position += 1
        while stream[position] != ('id', 'endmodule'):
            kind, value = stream[position]
            if value in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if stream[position] == ('mark', '['):
                    width = (stream[position + 1][1], stream[position + 3][1])
                    position += 5
                names = []
                while stream[position] != ('mark', ';'):
                    if stream[position][0] == 'id':
                        names.append(stream[position][1])
                    position += 1
                position += 1
                for name in names:
                    if width is not None:
                        self.ranges[name] = width
                    if value != 'wire':
                        for bit in self.bits(name):
                            self.ports[bit] = value
                continue
            if value == 'assign':
                left, position = self.expression(stream, position + 1)
                right, position = self.expression(stream, position + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
                continue
            master = value
            name = stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ('mark', ')'):
                if stream[position] == ('mark', '.'):
                    pin = stream[position + 1][1]
                    position += 3
                    if stream[position] == ('mark', ')'):
                        bits = []
                    else:
                        bits, position = self.expression(stream, position)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            position += 2
            self.instances[name] = (master, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases and seen < 1000:
            bit = self.aliases[bit]
            seen += 1
        return bit


def base_name(instance):
    """Register name without the cell type that synthesis appends."""
    return instance.split('$_')[0]


def family(master):
    return re.sub(r'_\d+$', '', master)


class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.pins = {}
        self.kind = {}
        self.key = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            self.kind[name] = 'macro' if master.startswith('RM_') else cell['kind']
            self.key[name] = base_name(name) if self.kind[name] == 'register' else name
            connections = {}
            for pin, bits in pins.items():
                direction = cell['pins'].get(pin)
                if direction is None:
                    raise ValueError('%s has no pin %s' % (master, pin))
                if len(bits) == 1 and pin in cell['pins']:
                    names = [pin]
                else:
                    names = ['%s[%d]' % (pin, len(bits) - 1 - index) for index in range(len(bits))]
                for pin_name, bit in zip(names, bits):
                    bit = self.netlist.resolve(bit)
                    connections[pin_name] = (direction, bit)
                    if direction == 'output':
                        self.driver[bit] = (name, pin_name)
            self.pins[name] = connections
        self.by_key = {key: name for name, key in self.key.items()}
        self.values = {}
        self.depths = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def inputs(self, name):
        return sorted((pin, bit) for pin, (direction, bit) in self.pins[name].items() if direction == 'input')

    def leaf(self, name, pin):
        """Random patterns of a register, memory or port output, the same in both designs."""
        function = self.cells[self.master(name)]['functions'].get(pin, '') if name else ''
        seed = '%s %s' % (self.key[name] if name else 'port', 'Q' if function == 'IQN' else pin)
        draw = random.Random(seed).getrandbits
        value = draw(PATTERNS)
        for bias in range(BIASED):
            first, second, third = draw(PATTERNS), draw(PATTERNS), draw(PATTERNS)
            value |= (first & second & third if bias % 2 == 0 else first | second | third) << (PATTERNS * (bias + 1))
        return value ^ MASK if function == 'IQN' else value

    def value(self, bit):
        """Value of a net over the random patterns, read back to registers and ports."""
        if bit in self.values:
            return self.values[bit]
        if bit.startswith("1'b"):
            result = MASK if bit.endswith('1') else 0
        elif bit in self.driver:
            name, pin = self.driver[bit]
            kind = self.kind[name]
            if kind in ('register', 'macro', 'gate'):
                result = self.leaf(name, pin)
            elif kind == 'buffer':
                result = self.value(self.inputs(name)[0][1])
            else:
                inputs = {input_pin: self.value(input_bit) for input_pin, input_bit in self.inputs(name)}
                result = evaluate(self.cells[self.master(name)]['functions'][pin], inputs)
        elif self.netlist.ports.get(bit) == 'input':
            result = self.leaf(None, bit)
        else:
            sys.exit('eco_compare: net %s has no driver' % bit)
        self.values[bit] = result
        return result

    def leaf_of(self, bit):
        """Name and polarity of the register, memory or port output behind a net."""
        while bit in self.driver and self.kind[self.driver[bit][0]] == 'buffer':
            bit = self.inputs(self.driver[bit][0])[0][1]
        if bit in self.driver:
            name, pin = self.driver[bit]
            if self.kind[name] not in ('register', 'macro', 'gate'):
                return None
            function = self.cells[self.master(name)]['functions'].get(pin, '')
            return ('%s %s' % (self.key[name], 'Q' if function == 'IQN' else pin), function == 'IQN')
        if self.netlist.ports.get(bit) == 'input':
            return ('port ' + bit, False)
        return None

    def support(self, bit, limit):
        """Leaves in front of a net, or None where there are more than limit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen or bit.startswith("1'b"):
                continue
            seen.add(bit)
            leaf = self.leaf_of(bit)
            if leaf:
                found.add(leaf[0])
                if len(found) > limit:
                    return None
            elif bit in self.driver and self.kind[self.driver[bit][0]] != 'const':
                stack.extend(input_bit for input_pin, input_bit in self.inputs(self.driver[bit][0]))
        return found

    def exact(self, bit, patterns, full, memo):
        """Value of a net over every combination of its leaves, given as patterns."""
        if bit in memo:
            return memo[bit]
        leaf = self.leaf_of(bit)
        if bit.startswith("1'b"):
            result = full if bit.endswith('1') else 0
        elif leaf:
            result = patterns[leaf[0]] ^ (full if leaf[1] else 0)
        else:
            name, pin = self.driver[bit]
            function = self.cells[self.master(name)]['functions'][pin]
            if self.kind[name] == 'const':
                result = full if function == '1' else 0
            else:
                inputs = {input_pin: self.exact(input_bit, patterns, full, memo)
                          for input_pin, input_bit in self.inputs(name)}
                result = eval(compiled.setdefault(function, compile(function.translate(FUNCTION_SYMBOLS), function, 'eval')),
                              {}, inputs) & full
        memo[bit] = result
        return result

    def depth(self, bit):
        """Cells of logic between a net and the registers and ports behind it."""
        if bit in self.depths:
            return self.depths[bit]
        result = 0
        if bit in self.driver:
            name, pin = self.driver[bit]
            kind = self.kind[name]
            if kind in ('buffer', 'logic'):
                result = max([self.depth(input_bit) for input_pin, input_bit in self.inputs(name)] or [0])
                result += 1 if kind == 'logic' else 0
        self.depths[bit] = result
        return result

    def constant(self, bit):
        """0 or 1 for a tie cell or a literal, through buffers, else None."""
        while bit in self.driver and self.kind[self.driver[bit][0]] == 'buffer':
            bit = self.inputs(self.driver[bit][0])[0][1]
        if bit.startswith("1'b"):
            return bit[-1]
        if bit in self.driver and self.kind[self.driver[bit][0]] == 'const':
            name, pin = self.driver[bit]
            return self.cells[self.master(name)]['functions'][pin]
        return None

    def clock_source(self, bit):
        """Clock port or clock gate output behind a clock pin, through buffers."""
        while bit in self.driver:
            name, pin = self.driver[bit]
            if self.kind[name] == 'buffer':
                bit = self.inputs(name)[0][1]
                continue
            if self.kind[name] == 'const':
                return ('const', self.cells[self.master(name)]['functions'][pin])
            return ('gate', self.key[name], pin)
        if bit.startswith("1'b"):
            return ('const', bit[-1])
        return ('port', bit)

    def clock_root(self, bit):
        source = self.clock_source(bit)
        while source[0] == 'gate':
            name = self.by_key[source[1]]
            clock_pin = sorted(self.cells[self.master(name)]['clocks'])[0]
            source = self.clock_source(self.pins[name][clock_pin][1])
        return source[1]

    def endpoints(self, skipped_ports):
        """Inputs of registers, memories and clock gates, and output ports, by key."""
        found = {}
        clocks = {}
        for name, kind in self.kind.items():
            if kind not in ('register', 'macro', 'gate'):
                continue
            clock_pins = self.cells[self.master(name)]['clocks']
            for pin, bit in self.inputs(name):
                if pin.split('[')[0] in clock_pins:
                    clocks[(self.key[name], pin)] = self.clock_source(bit)
                else:
                    found[(self.key[name], pin)] = bit
        for bit, direction in self.netlist.ports.items():
            if direction == 'output' and not any(re.match(pattern, bit) for pattern in skipped_ports):
                found[('port', bit)] = bit
        return found, clocks


def plain_name(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name.replace('\\', ''))


def same_function(first, first_bit, second, second_bit, limit=16):
    """True where two nets compute one function of at most limit leaves, over all of them."""
    first_support = first.support(first_bit, limit)
    second_support = second.support(second_bit, limit)
    if first_support is None or second_support is None or len(first_support | second_support) > limit:
        return False
    leaves = sorted(first_support | second_support)
    size = 1 << len(leaves)
    full = (1 << size) - 1
    patterns = {}
    for index, leaf in enumerate(leaves):
        half = 1 << index
        period = half << 1
        unit = ((1 << half) - 1) << half
        patterns[leaf] = unit * (((1 << size) - 1) // ((1 << period) - 1))
    return first.exact(first_bit, patterns, full, {}) == second.exact(second_bit, patterns, full, {})


def tcl(words):
    return ' '.join('{%s}' % word for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--released', required=True, help='netlist of the released layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once for each')
    parser.add_argument('--scan-map', default='', help='PLAIN:SCAN pairs of flops and their scan twins')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out, as a pattern')
    parser.add_argument('--output', required=True)
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--force', action='append', default=[],
                        help='registers whose inputs count as changed, as a regular expression on the name; '
                             'for a change that the random patterns may not reach')
    arguments = parser.parse_args()

    # The released layout is compared as it stands, since repair in the layout steps
    # rebuilt some of the synthesized logic under the same cell names.
    cells = read_liberty(arguments.lib)
    base = Design(arguments.released, cells)
    new = Design(arguments.new, cells)
    plain_flop = dict(reversed(pair.split(':')) for pair in arguments.scan_map.split())

    base_ends, base_clocks = base.endpoints(arguments.skip_port)
    new_ends, new_clocks = new.endpoints(arguments.skip_port)

    # Nets of the released layout by their value. A rare value (a wide AND, say) may
    # belong to several functions, so only values with enough ones and zeros are taken,
    # and a released net serves only where both nets have at most 16 leaves and agree
    # over every combination of them.
    def telling(value):
        ones = bin(value & ((1 << PATTERNS) - 1)).count('1')
        return PATTERNS // 256 <= ones <= PATTERNS - PATTERNS // 256

    # Of several nets with one value, the one with the fewest cells in front is kept.
    reusable = {}
    reusable_depth = {}
    reusable_bit = {}
    for bit, (name, pin) in base.driver.items():
        kind = base.kind[name]
        if kind in ('register', 'macro', 'logic'):
            value = base.value(bit)
            if telling(value) and (value not in reusable or base.depth(bit) < reusable_depth[value]):
                reusable[value] = ['pin', name, pin]
                reusable_depth[value] = base.depth(bit)
                reusable_bit[value] = bit
    for bit, direction in base.netlist.ports.items():
        if direction == 'input':
            value = base.value(bit)
            if value not in reusable:
                reusable[value] = ['port', bit]
                reusable_depth[value] = 0
                reusable_bit[value] = bit

    # registers, memories and clock gates by key
    base_keys = {key: name for name, key in base.key.items() if base.kind[name] in ('register', 'macro', 'gate')}
    new_keys = {key: name for name, key in new.key.items() if new.kind[name] in ('register', 'macro', 'gate')}
    added = sorted(key for key in new_keys if key not in base_keys)
    removed = sorted(key for key in base_keys if key not in new_keys)
    for key in added:
        if new.kind[new_keys[key]] not in ('register', 'gate'):
            sys.exit('eco_compare: memory %s is added, and only registers and clock gates may be' % key)
    for key in removed:
        if base.kind[base_keys[key]] != 'register':
            sys.exit('eco_compare: %s %s is removed, and only registers may be' % (base.kind[base_keys[key]], key))
    for key in new_keys:
        if key not in base_keys:
            continue
        released_master = base.master(base_keys[key])
        if family(new.master(new_keys[key])) != family(plain_flop.get(released_master, released_master)):
            sys.exit('eco_compare: register %s changes from %s to %s' % (
                key, released_master, new.master(new_keys[key])))

    # An endpoint has changed where its value differs, or where its logic is small enough
    # to try in full and differs there.
    def unchanged(end, bit):
        if end not in base_ends or new.value(bit) != base.value(base_ends[end]):
            return False
        small = new.support(bit, 16) is not None and base.support(base_ends[end], 16) is not None
        return not small or same_function(new, bit, base, base_ends[end])

    def forced(end):
        name = end[0].replace('\\', '')
        return any(re.fullmatch(pattern, name) for pattern in arguments.force)

    changed = sorted(end for end, bit in new_ends.items() if forced(end) or not unchanged(end, bit))
    for pattern in arguments.force:
        if not any(re.fullmatch(pattern, end[0].replace('\\', '')) for end in new_ends):
            sys.exit('eco_compare: --force %s matches no register' % pattern)
    clock_changes = sorted(end for end, source in new_clocks.items()
                           if end[0] in base_keys and end in base_clocks and source != base_clocks[end])

    lines = []
    built = {}
    counts = {'reused': 0, 'copied': 0}

    def db_instance(key):
        return base_keys[key] if key in base_keys else new_keys[key]

    def build(bit):
        """Reference to a net of the layout that carries the new netlist's bit."""
        if bit in built:
            return built[bit]
        constant = new.constant(bit)
        value = new.value(bit)
        if constant is not None:
            reference = ['const', constant]
        elif bit in new.driver and new.kind[new.driver[bit][0]] in ('register', 'macro', 'gate'):
            name, pin = new.driver[bit]
            reference = ['pin', db_instance(new.key[name]), pin]
        elif bit not in new.driver:
            reference = ['port', bit]
        elif (value in reusable and telling(value) and reusable_depth[value] <= new.depth(bit)
              and same_function(new, bit, base, reusable_bit[value])):
            reference = reusable[value]
            if reference[0] == 'pin' and base.kind[reference[1]] == 'logic':
                counts['reused'] += 1
        else:
            name, pin = new.driver[bit]
            if new.kind[name] == 'buffer':
                reference = build(new.inputs(name)[0][1])
            else:
                cell = plain_name(arguments.prefix + name)
                net = plain_name(arguments.prefix + 'net' + bit)
                reference = ['new', net]
                built[bit] = reference
                connections = [(input_pin, build(input_bit)) for input_pin, input_bit in new.inputs(name)]
                lines.append(tcl(['cell', cell, new.master(name)]))
                lines.append(tcl(['connect', cell, pin, 'new', net]))
                for input_pin, input_reference in connections:
                    lines.append(tcl(['connect', cell, input_pin] + input_reference))
                counts['copied'] += 1
        built[bit] = reference
        return reference

    # new registers and clock gates first, so that the logic can read them
    for key in added:
        name = new_keys[key]
        root = new.clock_root(new.pins[name][sorted(cells[new.master(name)]['clocks'])[0]][1])
        lines.append(tcl([new.kind[name], name, new.master(name), root]))
    for key in removed:
        lines.append(tcl(['remove', base_keys[key]]))

    for end in changed:
        key, pin = end
        reference = build(new_ends[end])
        if key == 'port':
            lines.append(tcl(['output', pin] + reference))
        else:
            lines.append(tcl(['endpoint', db_instance(key), pin] + reference))

    # clock pins of new registers and of those that change clock
    for end, source in sorted(new_clocks.items()):
        key, pin = end
        if key in added or end in clock_changes:
            if source[0] == 'port':
                reference = ['port', source[1]]
            elif source[0] == 'const':
                reference = ['const', source[1]]
            else:
                reference = ['pin', db_instance(source[1]), source[2]]
            lines.append(tcl(['clock', db_instance(key), pin] + reference))

    with open(arguments.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')

    print('registers added %d, removed %d, clock gates added %d' % (
        sum(1 for key in added if new.kind[new_keys[key]] == 'register'), len(removed),
        sum(1 for key in added if new.kind[new_keys[key]] == 'gate')))
    print('endpoints %d, changed %d (ports %d), clock changes %d' % (
        len(new_ends), len(changed), sum(1 for key, pin in changed if key == 'port'), len(clock_changes)))
    print('cells copied %d, released cells taken %d' % (counts['copied'], counts['reused']))
    for end in changed:
        print('changed %s %s' % end)


if __name__ == '__main__':
    main()
