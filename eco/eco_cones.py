#!/usr/bin/env python3
# Changed logic between the frozen and the patched synthesized netlist, as a Tcl patch for the functional ECO
import argparse
import collections
import os
import hashlib
import random
import re
import subprocess
import sys
import tempfile

# Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.widths = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*(?:"([^"]*)"|([^;"]*?))\s*;|(\})')
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        types = {}
        stack = []
        cell = None
        pin = None
        for match in token.finditer(text):
            group, argument, key, quoted, plain, close = match.groups()
            if close:
                kind, name = stack.pop()
                if kind == 'cell':
                    cell = None
                elif kind in ('pin', 'bus') and pin == name:
                    pin = None
                continue
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == 'cell':
                    cell = cells.setdefault(name, Cell(name))
                elif group in ('pin', 'bus') and cell is not None and pin is None:
                    pin = name
                elif group in ('ff', 'latch', 'memory', 'statetable') and cell is not None:
                    cell.sequential = True
                continue
            value = quoted if quoted is not None else plain
            if cell is None:
                if stack and stack[-1][0] == 'type' and key in ('bit_width', 'bit_from', 'bit_to'):
                    types.setdefault(stack[-1][1], {})[key] = int(value)
                continue
            if key == 'clock_gating_integrated_cell':
                cell.sequential = True
            if pin is None or stack[-1][1] != pin:
                continue
            if key == 'direction':
                cell.directions[pin] = value.strip()
            elif key == 'function':
                cell.functions[pin] = value.strip()
            elif key == 'clock' and value.strip() == 'true':
                cell.clocks.add(pin)
            elif key == 'bus_type':
                bits = types[value.strip()]
                cell.widths[pin] = (bits['bit_from'], bits['bit_to'])
    for cell in cells.values():
        if cell.name.startswith('RM_'):
            cell.sequential = True
    return cells


# Boolean functions of the Liberty, evaluated on integers as bit vectors

def compile_function(text, pins):
    expression = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: 'v[%d]' % pins.index(m.group(1)), expression)
    return eval('lambda v, mask: (%s) & mask' % expression)


def function_inputs(text):
    return sorted(set(re.findall(r'\b([A-Za-z_]\w*)\b', text)))


# Netlist

Instance = collections.namedtuple('Instance', 'name master pins')


# Names as the layout database holds them: an escaped identifier loses its backslash and has its brackets
# escaped, while a bit of a port bus stays as written
def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return token


def read_netlist(path, cells):
    text = open(path).read()
    header = re.search(r'^module\s+(\S+?)\s*\(', text, re.M)
    if not header:
        sys.exit('eco_cones: no module in %s' % path)
    inputs, outputs = [], []
    for direction, msb, lsb, names in re.findall(r'^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = net_name(name)
            bits = [name] if msb == '' else ['%s[%d]' % (name, i) for i in range(int(lsb), int(msb) + 1)]
            (inputs if direction == 'input' else outputs).extend(bits)
    instances = {}
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        if master not in cells:
            sys.exit('eco_cones: %s in %s has no Liberty cell' % (master, path))
        cell = cells[master]
        pins = {}
        for pin, expression in pin_pattern.findall(body):
            if expression == '':
                continue
            if expression.startswith('{'):
                parts = [net_name(part) for part in expression[1:-1].split(',')]
                if pin not in cell.widths:
                    sys.exit('eco_cones: %s.%s takes a bus in %s' % (name, pin, path))
                high, low = cell.widths[pin]
                step = -1 if high >= low else 1
                for offset, part in enumerate(parts):
                    pins['%s[%d]' % (pin, high + step * offset)] = part
            else:
                if pin in cell.widths:
                    sys.exit('eco_cones: bus pin %s.%s takes one net in %s' % (name, pin, path))
                pins[pin] = net_name(expression)
        instances[net_name(name)] = Instance(net_name(name), master, pins)
    return inputs, outputs, instances


def pin_direction(cell, pin):
    return cell.directions.get(pin.split('[')[0], 'input')


# Registers pair by name without synthesis's suffix, which names the kind of flop it mapped to
def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs, self.outputs, self.instances = read_netlist(path, cells)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name in self.inputs:
            self.drivers[name] = ('port', name)
        for inst in self.instances.values():
            cell = cells[inst.master]
            for pin, net in inst.pins.items():
                if net.startswith("1'b"):
                    continue
                if pin_direction(cell, pin) == 'output':
                    if net in self.drivers:
                        sys.exit('eco_cones: %s has several drivers' % net)
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        self.keys = {}
        for inst in self.instances.values():
            if cells[inst.master].sequential:
                key = register_key(inst.name)
                if key in self.keys:
                    sys.exit('eco_cones: two registers pair as %s' % key)
                self.keys[key] = inst.name
        self.signatures = {}

    def is_sequential(self, inst_name):
        return self.cells[self.instances[inst_name].master].sequential

    # Canonical signature of the logic that drives a net, up to registers, macros, ports and constants. A gate
    # is its truth table over the distinct signatures of its inputs in sorted order, so that pin order, drive
    # strength, buffers, double inversions and the choice of cell do not count.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            waiting = [child for child in self.gate_inputs(current) if child not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.signatures[current] = self.gate_signature(current)
        return self.signatures[net]

    def gate_inputs(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == 'port' or self.is_sequential(driver[0]):
            return []
        inst = self.instances[driver[0]]
        function = self.cells[inst.master].functions.get(driver[1], '')
        return [inst.pins[pin] for pin in function_inputs(function) if pin in inst.pins]

    def gate_signature(self, net):
        if net in ("1'b0", "1'b1"):
            return ('const', net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            return ('undriven', net)
        if driver[0] == 'port':
            return ('port', net)
        inst = self.instances[driver[0]]
        cell = self.cells[inst.master]
        if cell.sequential:
            return ('reg', register_key(inst.name), driver[1])
        function = cell.functions.get(driver[1])
        if function is None:
            sys.exit('eco_cones: %s.%s has no function' % (inst.name, driver[1]))
        pins = function_inputs(function)
        if function in ('0', '1'):
            return ('const', function)
        evaluate = compile_function(function, pins)
        # An inverted input counts as its source with the pattern inverted, so that a mux whose select
        # synthesis took from an inverter matches one that takes the select itself
        constants = {}
        sources = {}
        for pin in pins:
            if pin not in inst.pins:
                sys.exit('eco_cones: input %s of %s is open' % (pin, inst.name))
            child = self.signatures[inst.pins[pin]] if inst.pins[pin] in self.signatures else self.gate_signature(inst.pins[pin])
            if child[0] == 'const':
                constants[pin] = child[1]
            elif child[0] == 'not':
                sources[pin] = (child[1], True)
            else:
                sources[pin] = (child, False)
        distinct = sorted(set(source for source, inverted in sources.values()))
        count = len(distinct)
        width = 1 << count
        mask = (1 << width) - 1
        # Input i takes the pattern of variable i over all 2^count assignments
        patterns = []
        for index in range(count):
            word = 0
            for row in range(width):
                if row >> index & 1:
                    word |= 1 << row
            patterns.append(word)
        values = []
        for pin in pins:
            if pin in constants:
                values.append(mask if constants[pin] == '1' else 0)
            else:
                source, inverted = sources[pin]
                pattern = patterns[distinct.index(source)]
                values.append(~pattern & mask if inverted else pattern)
        table = evaluate(values, mask)
        if count == 0:
            return ('const', '1' if table & 1 else '0')
        if count == 1 and table == patterns[0]:
            return distinct[0]
        if count == 1 and table == (~patterns[0] & mask):
            return ('not', distinct[0])
        digest = hashlib.sha1(repr((table, distinct)).encode()).hexdigest()
        return ('gate', digest)


# Leaves of the cones: register and macro outputs, ports and undriven nets, named alike in both netlists
def leaf_of(design, net):
    driver = design.drivers.get(net)
    if driver is None:
        return ('undriven', net)
    if driver[0] == 'port':
        return ('port', net)
    if design.is_sequential(driver[0]):
        return ('reg', register_key(driver[0]), driver[1])
    return None


# Values of a net under random patterns at the leaves, one bit a pattern. A leaf takes the same patterns in
# both netlists, drawn from its name, so that the run repeats exactly.
def leaf_pattern(leaf, width, seed):
    digest = hashlib.sha256(repr((seed, leaf)).encode()).digest()
    return random.Random(digest).getrandbits(width)


def simulate(design, roots, width, seed, functions):
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    stack = list(roots)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        leaf = leaf_of(design, net)
        if leaf is not None:
            values[net] = leaf_pattern(leaf, width, seed)
            stack.pop()
            continue
        inst_name, pin = design.drivers[net]
        inst = design.instances[inst_name]
        key = (inst.master, pin)
        if key not in functions:
            text = design.cells[inst.master].functions[pin]
            pins = function_inputs(text)
            functions[key] = (compile_function(text, pins), pins)
        evaluate, pins = functions[key]
        inputs = [inst.pins[name] for name in pins]
        waiting = [child for child in inputs if child not in values]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        values[net] = evaluate([values[child] for child in inputs], mask)
    return values


# Inputs whose cones differ in structure are run on random patterns. Synthesis of the patched RTL rebuilds
# logic all over the die, so most such cones are equal, and proving them all (a fraig of every cone, without a
# conflict limit) had not ended after 40 minutes. An input that differs in any pattern has changed. Outside the
# changed units, one that agrees in all of them is kept as it stands, and the equivalence check of the ECO'd
# netlist against the patched synthesis proves it.
def differing(frozen, patched, pairs, rounds=4, width=4096):
    functions = {}
    left = list(pairs)
    for round_index in range(rounds):
        old = simulate(frozen, [pair[0] for pair in left], width, round_index, functions)
        new = simulate(patched, [pair[1] for pair in left], width, round_index, functions)
        left = [pair for pair in left if old[pair[0]] == new[pair[1]]]
    equal = set(left)
    return [pair for pair in pairs if pair not in equal], rounds * width


# Pairs of cones proved equal by SAT. Both cones go into one combinational miter over their shared leaves, whose
# outputs are the pairs' differences, and ABC's fraiging merges what it proves equal. Each SAT call stops at a
# conflict limit, so a hard pair (a multiplier that synthesis built another way) stays unproved and is rebuilt.
def blif_name(prefix, design, net, leaves):
    if net in ("1'b0", "1'b1"):
        return 'const' + net[-1]
    leaf = leaf_of(design, net)
    if leaf is not None:
        return leaves.setdefault(leaf, 'leaf%d' % len(leaves))
    return leaves.setdefault((prefix, net), '%s%d' % (prefix, len(leaves)))


def truth_rows(text, pins):
    width = 1 << len(pins)
    patterns = []
    for index in range(len(pins)):
        patterns.append(sum(1 << row for row in range(width) if row >> index & 1))
    table = compile_function(text, pins)(patterns, (1 << width) - 1)
    return [''.join(str(row >> index & 1) for index in range(len(pins))) for row in range(width) if table >> row & 1]


def write_miter(path, frozen, patched, pairs):
    leaves = {}
    lines = []
    written = set()
    for prefix, design, roots in (('f', frozen, [pair[0] for pair in pairs]), ('p', patched, [pair[1] for pair in pairs])):
        stack = list(roots)
        while stack:
            net = stack.pop()
            name = blif_name(prefix, design, net, leaves)
            if name in written or name.startswith(('const', 'leaf')):
                continue
            written.add(name)
            inst_name, pin = design.drivers[net]
            inst = design.instances[inst_name]
            text = design.cells[inst.master].functions[pin]
            pins = function_inputs(text)
            inputs = [blif_name(prefix, design, inst.pins[each], leaves) for each in pins]
            lines.append('.names %s %s' % (' '.join(inputs), name))
            lines.extend(row + ' 1' if pins else '1' for row in truth_rows(text, pins))
            stack.extend(inst.pins[each] for each in pins)
    for index, (old, new) in enumerate(pairs):
        lines.append('.names %s %s difference%d' % (blif_name('f', frozen, old, leaves), blif_name('p', patched, new, leaves), index))
        lines.extend(['10 1', '01 1'])
    with open(path, 'w') as output:
        inputs = sorted(name for name in leaves.values() if name.startswith('leaf'))
        output.write('.model miter\n.inputs %s\n' % ' '.join(inputs))
        output.write('.outputs %s\n' % ' '.join('difference%d' % index for index in range(len(pairs))))
        output.write('.names const0\n.names const1\n1\n')
        output.write('\n'.join(lines) + '\n.end\n')


def proved_equal(frozen, patched, pairs, conflicts=1000):
    if not pairs:
        return set()
    with tempfile.TemporaryDirectory() as folder:
        write_miter(folder + '/miter.blif', frozen, patched, pairs)
        script = 'read_blif miter.blif; strash; &get -n; &fraig -C %d; &put; write_aiger miter.aig' % conflicts
        result = subprocess.run(['yosys-abc', '-c', script], cwd=folder, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(folder + '/miter.aig'):
            sys.exit('eco_cones: the miter was not fraiged (exit %d): %s' % (result.returncode, result.stdout[-500:]))
        # The output literals stand in ASCII lines after the header, also in binary AIGER; 0 is the constant false
        lines = open(folder + '/miter.aig', 'rb').read().split(b'\n')
        header = lines[0].split()
        if header[0] != b'aig' or int(header[4]) != len(pairs):
            sys.exit('eco_cones: the fraiged miter has %s outputs, not %d' % (header[4:5], len(pairs)))
        latches = int(header[3])
        outputs = [int(line) for line in lines[1 + latches:1 + latches + len(pairs)]]
    return set(pair for pair, literal in zip(pairs, outputs) if literal == 0)


def endpoints(design):
    found = {}
    for inst in design.instances.values():
        cell = design.cells[inst.master]
        if not cell.sequential:
            continue
        for pin, net in inst.pins.items():
            if pin_direction(cell, pin) == 'input':
                found[(register_key(inst.name), pin)] = net
    for port in design.outputs:
        found[('port', port)] = port
    return found


def tcl(value):
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    text = str(value)
    if re.fullmatch(r'[\w.$\[\]:/-]+', text) and '[' not in text and '$' not in text:
        return text
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--changed-unit', action='append', default=[])
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    frozen = Design(arguments.frozen, cells)
    patched = Design(arguments.patched, cells)
    sys.setrecursionlimit(10000)

    old_points = endpoints(frozen)
    new_points = endpoints(patched)
    unlike = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            continue
        if frozen.signature(old_points[point]) != patched.signature(net):
            unlike.append(point)
    open_pairs, patterns = differing(frozen, patched, [(old_points[point], new_points[point]) for point in unlike])
    open_pairs = set(open_pairs)
    # In the units that the patch changes, an input whose cone differs in structure is kept only where SAT proves
    # its cone equal, since random patterns miss a change that only rare values show, and the gatesim of a layout
    # that kept such inputs failed
    def in_changed_unit(point):
        return point[0] != 'port' and any(point[0].startswith(unit + '.') for unit in arguments.changed_unit)
    candidates = [(old_points[point], new_points[point]) for point in unlike
                  if in_changed_unit(point) and (old_points[point], new_points[point]) not in open_pairs]
    proved = proved_equal(frozen, patched, candidates)
    changed = [point for point in unlike if (old_points[point], new_points[point]) in open_pairs
               or in_changed_unit(point) and (old_points[point], new_points[point]) not in proved]
    old_registers = set(frozen.keys)
    new_registers = set(patched.keys)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    kept = old_registers & new_registers
    renamed = sorted((frozen.keys[key], patched.keys[key]) for key in kept if frozen.keys[key] != patched.keys[key])
    remastered = sorted(key for key in kept if re.sub(r'_\d+$', '', frozen.instances[frozen.keys[key]].master) !=
                        re.sub(r'_\d+$', '', patched.instances[patched.keys[key]].master))
    for point in changed:
        if point[0] != 'port' and point[1] in cells[patched.instances[patched.keys[point[0]]].master].clocks:
            sys.exit('eco_cones: the clock of %s changed, which the ECO does not rebuild' % point[0])

    # Every net of the new logic, from the changed inputs and the new registers back to registers, ports and
    # constants. A register output or port whose signature the frozen netlist has stands for itself.
    old_nets = {}
    for net in sorted(frozen.drivers):
        signature = frozen.signature(net)
        driver = frozen.drivers[net]
        if driver[0] != 'port' and frozen.is_sequential(driver[0]):
            old_nets[signature] = ('pin', driver[0], driver[1])
        elif driver[0] == 'port':
            old_nets[signature] = ('port', net)
    roots = [new_points[point] for point in changed]
    for key in added:
        inst = patched.instances[patched.keys[key]]
        roots.extend(net for pin, net in sorted(inst.pins.items())
                     if pin_direction(cells[inst.master], pin) == 'input')
    gates = {}
    aliases = {}
    seen = set()
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            aliases[net] = ('const', net[-1])
            continue
        signature = patched.signature(net)
        driver = patched.drivers.get(net)
        if signature[0] == 'const':
            aliases[net] = ('const', signature[1])
            continue
        if driver is None:
            sys.exit('eco_cones: %s has no driver in the patched netlist' % net)
        if driver[0] == 'port':
            aliases[net] = ('port', net)
            continue
        if patched.is_sequential(driver[0]):
            key = register_key(driver[0])
            if key in frozen.keys:
                aliases[net] = ('pin', frozen.keys[key], driver[1])
            else:
                aliases[net] = ('new', driver[0], driver[1])
            continue
        # A gate's net of the frozen netlist is not taken over: the layout's repairs rebuilt logic under the
        # same net names, so such a net need not carry its synthesized function in the routed database, and an
        # ECO'd layout that took 372 of them by value and 469 by structure was not equivalent to its synthesis
        if signature in old_nets:
            aliases[net] = old_nets[signature]
        inst = patched.instances[driver[0]]
        gates[inst.name] = inst
        for pin, child in inst.pins.items():
            if pin_direction(cells[inst.master], pin) == 'input':
                queue.append(child)

    # Patch for the ECO stage
    lines = ['# Generated by flow/eco_cones.py from %s and %s' % (arguments.frozen, arguments.patched)]
    lines.append('set eco_gates {')
    for name in sorted(gates):
        inst = gates[name]
        lines.append('  ' + tcl([inst.name, inst.master, [item for pin in sorted(inst.pins) for item in (pin, inst.pins[pin])]]))
    lines.append('}')
    lines.append('set eco_aliases {')
    for net in sorted(aliases):
        lines.append('  ' + tcl([net, list(aliases[net])]))
    lines.append('}')
    lines.append('set eco_endpoints {')
    for point in changed:
        if point[0] == 'port':
            lines.append('  ' + tcl(['port', point[1], new_points[point]]))
        else:
            lines.append('  ' + tcl([frozen.keys[point[0]], point[1], new_points[point]]))
    lines.append('}')
    # A new register takes its clock and reset from the tree leaf of a register of its own unit that has the
    # same clock or reset, which the ECO stage picks by place
    lines.append('set eco_registers {')
    for key in added:
        inst = patched.instances[patched.keys[key]]
        shared = {}
        for pin, net in sorted(inst.pins.items()):
            signature = patched.signature(net)
            if pin not in cells[inst.master].clocks and not re.fullmatch(r'(RESET|SET)_B', pin) or signature[0] == 'const':
                continue
            # Peers from the register's own module, else from the modules around it (a new instance has no
            # register of its own in the frozen netlist)
            scopes = key.split('.')[:-1]
            peers = []
            while not peers:
                prefix = '.'.join(scopes) + '.' if scopes else ''
                peers = sorted(frozen.keys[other] for other in kept if other.startswith(prefix)
                               and pin in frozen.instances[frozen.keys[other]].pins
                               and frozen.signature(frozen.instances[frozen.keys[other]].pins[pin]) == signature)
                if not scopes:
                    break
                scopes.pop()
            if not peers:
                sys.exit('eco_cones: no register shares pin %s of %s' % (pin, key))
            shared[pin] = peers
        lines.append('  ' + tcl([inst.name, inst.master, [item for pin in sorted(inst.pins) for item in (pin, inst.pins[pin])],
                                 [item for pin in sorted(shared) for item in (pin, shared[pin])]]))
    lines.append('}')
    lines.append('set eco_removed {')
    for key in removed:
        lines.append('  ' + tcl(frozen.keys[key]))
    lines.append('}')
    lines.append('set eco_renamed {')
    for old, new in renamed:
        lines.append('  ' + tcl([old, new]))
    lines.append('}')
    lines.append('set eco_remastered {')
    for key in remastered:
        lines.append('  ' + tcl([frozen.keys[key], patched.instances[patched.keys[key]].master]))
    lines.append('}')
    with open(arguments.tcl, 'w') as output:
        output.write('\n'.join(lines) + '\n')

    # Report
    by_unit = collections.Counter(point[0].split('.')[0] if point[0] != 'port' else 'ports' for point in changed)
    with open(arguments.report, 'w') as report:
        print('cones: %d inputs of registers, macros and output ports compared, %d unlike in structure, %d of them changed'
              ' (in %s and not proved equal, or differing in %d random patterns)' % (len(old_points), len(unlike), len(changed),
              ', '.join(arguments.changed_unit) or 'no unit', patterns), file=report)
        print('cones: %d inputs of %s agree in random patterns, %d of them proved equal by SAT and kept'
              % (len(candidates), ', '.join(arguments.changed_unit) or 'no unit', len(proved)), file=report)
        print('cones: changed by unit: %s' % (', '.join('%s %d' % item for item in sorted(by_unit.items())) or 'none'), file=report)
        print('cones: %d registers added, %d removed, %d renamed, %d of another kind' % (len(added), len(removed), len(renamed), len(remastered)), file=report)
        print('cones: %d gates in the new logic' % len(gates), file=report)
        for point in changed:
            print('changed %s %s' % point, file=report)
        for key in added:
            print('added %s' % patched.keys[key], file=report)
        for key in removed:
            print('removed %s' % frozen.keys[key], file=report)
    print(open(arguments.report).read().split('\nchanged')[0].split('\nadded')[0].rstrip())


if __name__ == '__main__':
    main()
