#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch from the patched netlist
# ----------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys

# ============================================================================
# Connectivity dumps
# ============================================================================

TOKEN = re.compile(r'\{[^}]*\}|\S+')


def words(line):
    return [token[1:-1] if token.startswith('{') else token for token in TOKEN.findall(line)]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.upper = set()
        self.drivers = {}
        self.loads = {}
        with open(path) as dump:
            for line in dump:
                fields = words(line)
                if fields[0] == 'port':
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == 'INPUT' and net != '-':
                        self.drivers[net] = ('port', name)
                    elif net != '-':
                        self.loads.setdefault(net, []).append(('port', name))
                elif fields[0] == 'inst':
                    name, master, status, x, y, orient = fields[1:7]
                    self.insts[name] = {'master': master, 'status': status,
                                        'x': int(x), 'y': int(y), 'orient': orient, 'pins': {}}
                elif fields[0] == 'upper':
                    self.upper.add(fields[1])
                elif fields[0] == 'pin':
                    inst, pin, direction, net = fields[1:5]
                    self.insts[inst]['pins'][pin] = (direction, net)
                    if direction == 'OUTPUT':
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))


# ============================================================================
# Cell classes
# ============================================================================

def cell_class(master):
    base = re.sub(r'_ASAP7_75t_(L|R|SL)$', '', master)
    match = re.match(r'^(.*?)x\d', base)
    return match.group(1) if match else base


def is_register(master):
    return cell_class(master) in ('SDFH', 'DFFHQN', 'SDFL', 'DFFHQ')


def is_clock_gate(master):
    return cell_class(master) == 'ICG'


def is_tie(master):
    return cell_class(master) in ('TIEHI', 'TIELO')


def is_buffer(master):
    return cell_class(master) in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4')


def is_inverter(master):
    return cell_class(master) == 'INV'


def register_name(inst):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', inst.replace('\\', ''))


SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR)\d$')


def is_logic(netlist, inst):
    master = netlist.insts[inst]['master']
    return not (is_register(master) or is_clock_gate(master) or master.startswith(('scrb_', 'fakeram')))


# ============================================================================
# Cell functions
# ============================================================================

# Sums of products as the kit writes them, such as "(A1 * A2) + (!B)"
def parse_function(text):
    text = text.strip()
    if text in ('0', '1'):
        return int(text)
    terms = []
    for term in text.split('+'):
        literals = []
        for literal in term.strip().strip('()').split('*'):
            literal = literal.strip()
            literals.append((literal.lstrip('!'), literal.startswith('!')))
        terms.append(literals)
    return terms


def read_functions(paths, masters):
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as library:
            text = library.read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', block).group(1)
            if (masters is not None and name not in masters) or name in functions:
                continue
            pins = {}
            current = None
            for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"', block):
                if match.group(1):
                    current = match.group(1)
                elif current is not None:
                    pins[current] = parse_function(match.group(2))
            functions[name] = pins
    return functions


# ============================================================================
# Simulation
# ============================================================================

WIDTH = 2048
MASK = (1 << WIDTH) - 1


class Simulator:
    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.memo = {}

    # Source key of a net that the logic does not compute, or None
    def source(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ('open', net)
        inst, pin = driver
        if inst == 'port':
            return ('port', pin)
        master = self.netlist.insts[inst]['master']
        if is_register(master):
            return ('register', register_name(inst), pin)
        if is_clock_gate(master) or master.startswith(('scrb_', 'fakeram')):
            return ('macro', register_name(inst), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key = self.source(top)
            if key is not None:
                self.memo[top] = self.sources(key)
                stack.pop()
                continue
            inst, pin = self.netlist.drivers[top]
            cell = self.netlist.insts[inst]
            inputs = {name: net for name, (direction, net) in cell['pins'].items() if direction == 'INPUT'}
            pending = [net for net in inputs.values() if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[cell['master']][pin]
            self.memo[top] = evaluate(function, {name: self.memo[net] for name, net in inputs.items()})
            stack.pop()
        return self.memo[net]


def evaluate(function, values):
    if isinstance(function, int):
        return MASK if function else 0
    result = 0
    for term in function:
        product = MASK
        for name, inverted in term:
            product &= (values[name] ^ MASK) if inverted else values[name]
        result |= product
    return result


# ============================================================================
# Kit cells
# ============================================================================

def truth_table(function, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: MASK if row >> index & 1 else 0 for index, pin in enumerate(inputs)}
        if evaluate(function, values):
            table |= 1 << row
    return table


# Products of a positive unate function whose minimal true rows share no
# input, as an AND-OR cell has them, or None
def disjoint_products(table, count):
    ones = [row for row in range(1 << count) if table >> row & 1]
    for row in ones:
        if any(not table >> (row | 1 << bit) & 1 for bit in range(count)):
            return None
    minimal = [row for row in ones
               if not any(row >> bit & 1 and table >> (row & ~(1 << bit)) & 1 for bit in range(count))]
    used = 0
    for row in minimal:
        if used & row:
            return None
        used |= row
    if not minimal or used != (1 << count) - 1:
        return None
    return [[bit for bit in range(count) if row >> bit & 1] for row in minimal]


def drive_rank(master):
    match = re.search(r'x(\d*p?\d+)f?_', master)
    strength = float(('0' + match.group(1) if match.group(1).startswith('p') else match.group(1)).replace('p', '.'))
    return (0, strength) if strength >= 1 else (1, -strength)


# AND-OR cells by the sizes of their products, largest first, with and
# without an inverted output
class Kit:
    def __init__(self, functions, suffix):
        self.cells = {False: {}, True: {}}
        for master in sorted(functions):
            outputs = functions[master]
            if not master.endswith(suffix) or len(outputs) != 1:
                continue
            (output, function), = outputs.items()
            if isinstance(function, int):
                continue
            inputs = sorted({name for term in function for name, inverted in term})
            if not all(re.match(r'^[A-E]\d?$', name) for name in inputs):
                continue
            table = truth_table(function, inputs)
            for inverted in (False, True):
                if inverted:
                    table ^= (1 << (1 << len(inputs))) - 1
                products = disjoint_products(table, len(inputs))
                if products is None:
                    continue
                groups = sorted(([inputs[bit] for bit in product] for product in products), key=len, reverse=True)
                sizes = tuple(len(group) for group in groups)
                known = self.cells[inverted].get(sizes)
                if known is None or drive_rank(master) < drive_rank(known[0]):
                    self.cells[inverted][sizes] = (master, groups, output)
        self.plans = {}

    def has(self, sizes, inverted=False):
        return tuple(sizes) in self.cells[inverted]

    # Fewest cells for a sum of products of these sizes, and the first step:
    # one cell over some of the products, or an AND over part of one product
    def plan(self, sizes):
        if sizes == (1,):
            return (0, None)
        if sizes in self.plans:
            return self.plans[sizes]
        best = (float('inf'), None)
        if sizes in self.cells[False]:
            best = (1, ('cell', sizes))
        for mask in range(1, (1 << len(sizes)) - 1):
            chosen = tuple(size for index, size in enumerate(sizes) if mask >> index & 1)
            if chosen == (1,) or chosen not in self.cells[False]:
                continue
            rest = tuple(sorted([size for index, size in enumerate(sizes) if not mask >> index & 1] + [1], reverse=True))
            cost = 1 + self.plan(rest)[0]
            if cost < best[0]:
                best = (cost, ('cell', chosen))
        for index, size in enumerate(sizes):
            for part in range(2, size):
                if (part,) not in self.cells[False]:
                    continue
                rest = tuple(sorted(sizes[:index] + sizes[index + 1:] + (size - part + 1,), reverse=True))
                cost = 1 + self.plan(rest)[0]
                if cost < best[0]:
                    best = (cost, ('part', size, part))
        self.plans[sizes] = best
        return best


# ============================================================================
# Proofs
# ============================================================================

# Two nets are proved equal, or complementary, by the SMT solver over their
# cones, with every register, port and macro pin as a free input.
class Prover:
    def __init__(self, sides):
        import subprocess
        self.sides = sides
        self.solver = subprocess.Popen(['z3', '-in'], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.declared = set()
        self.defined = set()
        self.keys = {}
        self.queries = 0
        self.searches = 0

    def symbol(self, side, net):
        return '|%s:%s|' % (side, net.replace('|', '_').replace('\\', ''))

    def source_symbol(self, key):
        symbol = '|source:%s|' % repr(key).replace('|', '_').replace('\\', '')
        self.keys[symbol] = key
        return symbol

    def define(self, side, net):
        simulator = self.sides[side]
        order = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if (side, current) in self.defined:
                continue
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if simulator.source(current) is None:
                inst, pin = simulator.netlist.drivers[current]
                for name, (direction, input_net) in simulator.netlist.insts[inst]['pins'].items():
                    if direction == 'INPUT':
                        stack.append((input_net, False))
        lines = []
        for current in order:
            if (side, current) in self.defined:
                continue
            self.defined.add((side, current))
            key = simulator.source(current)
            if key is not None:
                source = self.source_symbol(key)
                if source not in self.declared:
                    self.declared.add(source)
                    lines.append('(declare-const %s Bool)' % source)
                lines.append('(define-fun %s () Bool %s)' % (self.symbol(side, current), source))
                continue
            inst, pin = simulator.netlist.drivers[current]
            cell = simulator.netlist.insts[inst]
            inputs = {name: input_net for name, (direction, input_net) in cell['pins'].items() if direction == 'INPUT'}
            function = simulator.functions[cell['master']][pin]
            lines.append('(define-fun %s () Bool %s)' % (self.symbol(side, current), self.formula(function, side, inputs)))
        if lines:
            self.solver.stdin.write('\n'.join(lines) + '\n')

    def formula(self, function, side, inputs):
        if isinstance(function, int):
            return 'true' if function else 'false'
        terms = []
        for term in function:
            literals = [('(not %s)' if inverted else '%s') % self.symbol(side, inputs[name]) for name, inverted in term]
            terms.append(literals[0] if len(literals) == 1 else '(and %s)' % ' '.join(literals))
        return terms[0] if len(terms) == 1 else '(or %s)' % ' '.join(terms)

    def literal(self, side, net, inverted=False):
        self.define(side, net)
        symbol = self.symbol(side, net)
        return '(not %s)' % symbol if inverted else symbol

    # Values of the named sources in a model of the assertions, or None where
    # they are unsatisfiable. A full model would list every defined net.
    def model(self, assertions, symbols, assumptions=(), proof=False):
        if proof:
            self.queries += 1
        else:
            self.searches += 1
        lines = ['(push)'] + ['(assert %s)' % assertion for assertion in assertions]
        if assumptions:
            lines.append('(check-sat-assuming (%s))' % ' '.join(assumptions))
        else:
            lines.append('(check-sat)')
        self.solver.stdin.write('\n'.join(lines) + '\n')
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ('sat', 'unsat'):
            sys.exit('eco_patch: the solver answered %r' % answer)
        values = None
        if answer == 'sat':
            values = {}
            if symbols:
                self.solver.stdin.write('(get-value (%s))\n(echo "end of values")\n' % ' '.join(symbols))
                self.solver.stdin.flush()
                text = []
                while True:
                    line = self.solver.stdout.readline()
                    if not line or line.strip() == 'end of values':
                        break
                    text.append(line)
                for symbol, value in re.findall(r'\((\|[^|]*\|)\s+(true|false)\)', ''.join(text)):
                    values[self.keys[symbol]] = value == 'true'
        self.solver.stdin.write('(pop)\n')
        return values

    # True where the claim holds for every value of the sources
    def proves(self, claim):
        return self.model(['(not %s)' % claim], (), proof=True) is None

    def equal(self, new_net, old_net, inverted=False):
        self.queries += 1
        self.define('new', new_net)
        self.define('old', old_net)
        relation = '(= %s (not %s))' if inverted else '(= %s %s)'
        claim = relation % (self.symbol('new', new_net), self.symbol('old', old_net))
        self.solver.stdin.write('(push)\n(assert (not %s))\n(check-sat)\n(pop)\n' % claim)
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ('sat', 'unsat'):
            sys.exit('eco_patch: the solver answered %r' % answer)
        return answer == 'unsat'


# ============================================================================
# Patch
# ============================================================================

FLOP_MASTER = 'SDFHx1_ASAP7_75t_L'
INVERTER_MASTER = 'INVx1_ASAP7_75t_L'
CANDIDATES = 6


class Patch:
    def __init__(self, old, new, old_sim, new_sim, prover, kit, prefix):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.prover = prover
        self.kit = kit
        self.prefix = prefix
        self.insts = []
        self.nets = []
        self.rewires = []
        self.resolved = {}
        self.flops = {}
        self.reused = {}
        self.complements = {}
        self.matches = {}
        # Nets with wire on M7 or above take no new pin, since the frozen
        # upper layers keep their routes.
        self.index = {}
        for net, (inst, pin) in old.drivers.items():
            if net not in old.upper:
                self.index.setdefault(old_sim.value(net), []).append(net)

    def new_net(self):
        name = '%snet_%d' % (self.prefix, len(self.nets))
        self.nets.append(name)
        return name

    def add_inst(self, master, pins, origin):
        name = '%scell_%d' % (self.prefix, len(self.insts))
        self.insts.append({'name': name, 'master': master, 'pins': pins, 'origin': origin})
        return name

    def place_of(self, net):
        driver = self.old.drivers.get(net)
        if driver is None or driver[0] == 'port':
            return None
        cell = self.old.insts[driver[0]]
        return (cell['x'], cell['y'])

    def nearest(self, nets, anchor):
        def distance(net):
            place = self.place_of(net)
            if place is None:
                return float('inf')
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return sorted(nets, key=lambda net: (distance(net), net))[:CANDIDATES]

    def add_flop(self, name, new_inst):
        output = self.new_net()
        inst = self.add_inst(FLOP_MASTER, {'QN': output}, new_inst)
        self.insts[-1]['register'] = name
        self.flops[name] = output
        return inst

    def snapshot(self):
        return (list(self.insts), list(self.nets), dict(self.resolved), dict(self.reused), dict(self.complements))

    def restore(self, state):
        insts, nets, resolved, reused, complements = state
        self.insts = list(insts)
        self.nets = list(nets)
        self.resolved = dict(resolved)
        self.reused = dict(reused)
        self.complements = dict(complements)

    def complement(self, net):
        if net not in self.complements:
            output = self.new_net()
            self.add_inst(INVERTER_MASTER, {'A': net, 'Y': output}, 'complement of ' + net)
            self.complements[net] = output
        return self.complements[net]

    def add_gate(self, cell, inputs, origin):
        master, groups, output_pin = cell
        output = self.new_net()
        pins = {output_pin: output}
        for group, nets in zip(groups, inputs):
            pins.update(zip(group, nets))
        self.add_inst(master, pins, origin)
        return output

    # Net of a literal, from the layout as it is, or resolved from the
    # patched netlist
    def literal_net(self, literal, anchor):
        side, net, inverted = literal
        if side == 'old':
            return self.complement(net) if inverted else net
        if inverted:
            value = self.new_sim.value(net)
            for candidate in self.nearest(self.index.get(value ^ MASK, []), anchor)[:2]:
                if self.prover.equal(net, candidate, inverted=True):
                    self.reused['!' + net] = candidate
                    return candidate
            return self.complement(self.resolve(net, anchor))
        return self.resolve(net, anchor)

    # Whether resolve() would find a net of the layout for a net of the
    # patched netlist, as 'equal', 'complement' or None
    def match(self, net, anchor):
        if net not in self.matches:
            value = self.new_sim.value(net)
            self.matches[net] = None
            if any(self.prover.equal(net, candidate) for candidate in self.nearest(self.index.get(value, []), anchor)):
                self.matches[net] = 'equal'
            elif any(self.prover.equal(net, candidate, inverted=True)
                     for candidate in self.nearest(self.index.get(value ^ MASK, []), anchor)[:2]):
                self.matches[net] = 'complement'
        return self.matches[net]

    # Cells that resolve() would add for a net of the patched netlist
    def estimate(self, net, anchor, seen):
        if net in self.resolved or net in seen or self.new_sim.source(net) is not None:
            return 0
        seen.add(net)
        match = self.match(net, anchor)
        if match is not None:
            return 0 if match == 'equal' else 1
        inst, pin = self.new.drivers[net]
        inputs = [input_net for direction, input_net in self.new.insts[inst]['pins'].values() if direction == 'INPUT']
        return 1 + sum(self.estimate(input_net, anchor, seen) for input_net in sorted(inputs))

    # Complement of a cube
    def clause_net(self, cube, anchor, origin):
        if all(not inverted for side, net, inverted in cube):
            nets = [self.literal_net(literal, anchor) for literal in cube]
            if len(nets) == 1:
                return self.complement(nets[0])
            if self.kit.has((len(nets),), inverted=True):
                return self.add_gate(self.kit.cells[True][(len(nets),)], [nets], origin)
        nets = [self.literal_net((side, net, not inverted), anchor) for side, net, inverted in cube]
        return self.sum_of_products([[net] for net in nets], origin)

    def term_nets(self, cube, anchor, origin):
        if len(cube) > 1 and all(inverted for side, net, inverted in cube) \
                and self.kit.has((1,) * len(cube), inverted=True):
            nets = [self.literal_net((side, net, False), anchor) for side, net, inverted in cube]
            return [self.add_gate(self.kit.cells[True][(1,) * len(nets)], [[net] for net in nets], origin)]
        return [self.literal_net(literal, anchor) for literal in cube]

    def sum_of_products(self, products, origin):
        products = [list(product) for product in products]
        while True:
            products.sort(key=len, reverse=True)
            sizes = tuple(len(product) for product in products)
            if sizes == (1,):
                return products[0][0]
            cost, step = self.kit.plan(sizes)
            if step is None:
                sys.exit('eco_patch: the kit has no cells for a sum of products of sizes %s' % (sizes,))
            if step[0] == 'cell':
                wanted = list(step[1])
                chosen = []
                rest = []
                for product in products:
                    if len(product) in wanted:
                        wanted.remove(len(product))
                        chosen.append(product)
                    else:
                        rest.append(product)
                products = rest + [[self.add_gate(self.kit.cells[False][step[1]], chosen, origin)]]
            else:
                size, part = step[1:]
                product = next(product for product in products if len(product) == size)
                product[:part] = [self.add_gate(self.kit.cells[False][(part,)], [product[:part]], origin)]

    def resolve(self, net, anchor):
        if net in self.resolved:
            return self.resolved[net]
        key = self.new_sim.source(net)
        if key is not None and key[0] == 'register' and key[1] in self.flops:
            self.resolved[net] = self.flops[key[1]]
            return self.resolved[net]
        value = self.new_sim.value(net)
        for candidate in self.nearest(self.index.get(value, []), anchor):
            if self.prover.equal(net, candidate):
                self.resolved[net] = candidate
                self.reused[net] = candidate
                return candidate
        if key is not None:
            sys.exit('eco_patch: %s of the patched netlist has no partner in the layout' % (key,))
        for candidate in self.nearest(self.index.get(value ^ MASK, []), anchor)[:2]:
            if self.prover.equal(net, candidate, inverted=True):
                output = self.new_net()
                self.add_inst(INVERTER_MASTER, {'A': candidate, 'Y': output}, 'complement of ' + candidate)
                self.resolved[net] = output
                self.reused[net] = '!' + candidate
                return output
        inst, pin = self.new.drivers[net]
        cell = self.new.insts[inst]
        output = self.new_net()
        self.resolved[net] = output
        pins = {pin: output}
        for name, (direction, input_net) in sorted(cell['pins'].items()):
            if direction == 'INPUT':
                pins[name] = self.resolve(input_net, anchor)
        self.add_inst(cell['master'], pins, inst)
        return output


# ============================================================================
# Decomposition of changed registers
# ============================================================================

# The new D function f of a changed register is rebuilt around its old D
# net g as (g & !q1 & !q2 ...) | t1 | t2 ..., where every q and t is a cube
# of at most LITERALS nets of either netlist. The q cubes are found first,
# because each t is proved to lie inside f and a later q could cut into it.
# The difference of f and g is mostly a few rare minterms, which random
# values never reach, so candidates are filtered on models of the difference
# from the solver and on their one-source neighbours. Each register is tried
# with every weight of WEIGHTS, which trades a cube's cells against the
# witnesses it leaves for a later step, and the smallest result is kept.

STEPS         = 10
LITERALS      = 4
WITNESSES     = 12
BEAM          = 32
TRIES         = 4
ROUNDS        = 8
PROBE_BITS    = 1024
LITERAL_CELLS = 8
WEIGHTS       = (1, 4, 16)


# Nets of a cone, the top first
def cone(simulator, net):
    nets = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append(current)
        if simulator.source(current) is None:
            inst, pin = simulator.netlist.drivers[current]
            for name, (direction, input_net) in sorted(simulator.netlist.insts[inst]['pins'].items()):
                if direction == 'INPUT':
                    stack.append(input_net)
    return nets


class Decomposition:
    def __init__(self, patch, functions, source_value, layout_nets):
        self.patch = patch
        self.prover = patch.prover
        self.functions = functions
        self.source_value = source_value
        self.layout_nets = layout_nets
        self.probes = {}
        for net in layout_nets:
            self.text(('old', net, False))
        keys = {patch.old_sim.source(net) for net in layout_nets}
        self.layout_symbols = sorted(self.prover.source_symbol(key) for key in keys if key is not None)

    # Simulation with the vectors in the low bits and random values above
    def load(self, vectors):
        assigned = {}
        ones = {}
        for bit, vector in enumerate(vectors):
            for key, value in vector.items():
                assigned[key] = assigned.get(key, 0) | 1 << bit
                if value:
                    ones[key] = ones.get(key, 0) | 1 << bit

        def value(key):
            return (self.source_value(key) & ~assigned.get(key, 0)) | ones.get(key, 0)

        self.probes = {'old': Simulator(self.patch.old, self.functions, value),
                       'new': Simulator(self.patch.new, self.functions, value)}

    def value(self, literal):
        side, net, inverted = literal
        value = self.probes[side].value(net)
        return value ^ MASK if inverted else value

    def cube_value(self, cube):
        value = MASK
        for literal in cube:
            value &= self.value(literal)
        return value

    def text(self, literal):
        return self.prover.literal(*literal)

    def cube_text(self, cube):
        texts = [self.text(literal) for literal in cube]
        return texts[0] if len(texts) == 1 else '(and %s)' % ' '.join(texts)

    def expression_text(self, g, clauses, terms):
        product = [self.text(('old', g, False))] + ['(not %s)' % self.cube_text(cube) for cube in clauses]
        text = product[0] if len(product) == 1 else '(and %s)' % ' '.join(product)
        if terms:
            text = '(or %s %s)' % (text, ' '.join(self.cube_text(cube) for cube in terms))
        return text

    def expression_value(self, g, clauses, terms):
        value = self.value(('old', g, False))
        for cube in clauses:
            value &= self.cube_value(cube) ^ MASK
        for cube in terms:
            value |= self.cube_value(cube)
        return value

    # Diverse models of a claim, each under random values for a share of
    # the support that is halved until the claim can hold
    def witnesses(self, claim, support, symbols, generator):
        first = self.prover.model([claim], symbols)
        if first is None:
            return []
        found = [first]
        while len(found) < WITNESSES:
            size = len(support) // 3
            while True:
                chosen = generator.sample(support, size)
                assumptions = [symbol if generator.random() < 0.5 else '(not %s)' % symbol for symbol in chosen]
                model = self.prover.model([claim], symbols, assumptions)
                if model is not None or size == 0:
                    break
                size //= 2
            if model is None:
                break
            if model not in found:
                found.append(model)
            elif size == 0:
                break
        return found

    def neighbours(self, witnesses, keys, room):
        flips = []
        for index in range(len(keys)):
            for witness in witnesses:
                key = keys[index]
                if key in witness and len(flips) < room:
                    flipped = dict(witness)
                    flipped[key] = not flipped[key]
                    flips.append(flipped)
        return flips

    def pool(self, f, g, anchor):
        patch = self.patch
        entries = []
        for net in cone(patch.new_sim, f)[1:]:
            cells = patch.estimate(net, anchor, set())
            if cells > LITERAL_CELLS:
                continue
            match = patch.match(net, anchor)
            for inverted in (False, True):
                if match == 'complement':
                    cost = 0 if inverted else 1
                else:
                    cost = cells + (1 if inverted and patch.resolved.get(net) not in patch.complements else 0)
                entries.append((cost, float('inf'), 1, net, inverted))
        for net in self.layout_nets:
            if net == g:
                continue
            place = patch.place_of(net)
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place else float('inf')
            for inverted in (False, True):
                cost = 1 if inverted and net not in patch.complements else 0
                entries.append((cost, distance, 0, net, inverted))
        return sorted(entries)

    # Cubes that are true on the seed vector and never on a bad one, cheapest
    # first, where each seed witness left uncovered counts as weight cells
    def search(self, entries, cover, bad, seed, witnesses, weight):
        literals = {}
        for cost, distance, order, net, inverted in entries:
            literal = ('new' if order else 'old', net, inverted)
            value = self.value(literal)
            if value >> seed & 1 and value not in literals:
                literals[value] = (cost, distance, literal)
        usable = [(value,) + literals[value] for value in literals]
        complete = []
        beam = [((), MASK)]
        seen = set()
        for depth in range(LITERALS):
            grown = []
            for members, value in beam:
                for index, (literal_value, cost, distance, literal) in enumerate(usable):
                    if index in members:
                        continue
                    key = tuple(sorted(members + (index,)))
                    if key in seen:
                        continue
                    seen.add(key)
                    product = value & literal_value
                    if product == value:
                        continue
                    cells = sum(usable[member][1] for member in key)
                    spread = sum(min(usable[member][2], 1e9) for member in key)
                    false = (product & bad).bit_count()
                    covered = (product & cover).bit_count()
                    if false == 0:
                        missed = (witnesses & ~product).bit_count()
                        complete.append((cells + weight * missed, -covered, len(key), spread, key))
                    else:
                        grown.append(((false, -covered, cells, spread, key), product))
            grown.sort()
            beam = [(score[-1], product) for score, product in grown[:BEAM]]
        complete.sort()
        return [[usable[member][3] for member in item[-1]] for item in complete]

    # One cube q (kind 'clause') or t (kind 'term'), proved, or 'done' where
    # nothing is left for this kind, or None
    def step(self, kind, f, g, clauses, terms, entries, support, symbols, keys, generator, weight):
        f_text = self.text(('new', f, False))
        e_text = self.expression_text(g, clauses, terms)
        if kind == 'clause':
            claim = '(and %s (not %s))' % (e_text, f_text)
        else:
            claim = '(and %s (not %s))' % (f_text, e_text)
        witnesses = self.witnesses(claim, support, symbols, generator)
        if not witnesses:
            return 'done'
        refuted = []
        for attempt in range(ROUNDS):
            room = PROBE_BITS - len(witnesses) - len(refuted)
            vectors = witnesses + refuted + self.neighbours(witnesses, keys, room)
            self.load(vectors)
            f_value = self.value(('new', f, False))
            e_value = self.expression_value(g, clauses, terms)
            if kind == 'clause':
                cover, bad = e_value & ~f_value, e_value & f_value
            else:
                cover, bad = f_value & ~e_value, f_value ^ MASK
            seeds = cover & ((1 << len(witnesses)) - 1)
            if not seeds:
                return None
            seed = (seeds & -seeds).bit_length() - 1
            tried = len(refuted)
            for cube in self.search(entries, cover, bad, seed, seeds, weight)[:TRIES]:
                if kind == 'clause':
                    check = '(and %s %s %s)' % (self.cube_text(cube), e_text, f_text)
                else:
                    check = '(and %s (not %s))' % (self.cube_text(cube), f_text)
                counterexample = self.prover.model([check], symbols, proof=True)
                if counterexample is None:
                    return cube
                refuted.append(counterexample)
            if len(refuted) == tried:
                return None
        return None

    def run(self, name, f, g, anchor, weight):
        patch = self.patch
        generator = random.Random('%s/%d' % (name, weight))
        self.text(('new', f, False))
        self.text(('old', g, False))
        sources = {patch.new_sim.source(net) for net in cone(patch.new_sim, f)}
        sources |= {patch.old_sim.source(net) for net in cone(patch.old_sim, g)}
        keys = sorted((key for key in sources if key is not None), key=repr)
        support = [self.prover.source_symbol(key) for key in keys]
        symbols = sorted(set(support) | set(self.layout_symbols))
        entries = self.pool(f, g, anchor)
        clauses = []
        terms = []
        for kind in ('clause', 'term'):
            while True:
                cube = self.step(kind, f, g, clauses, terms, entries, support, symbols, keys, generator, weight)
                if cube == 'done':
                    break
                if cube is None or len(clauses) + len(terms) == STEPS:
                    return None
                (clauses if kind == 'clause' else terms).append(cube)
        claim = '(= %s %s)' % (self.text(('new', f, False)), self.expression_text(g, clauses, terms))
        if not self.prover.proves(claim):
            return None
        return clauses, terms

    def build(self, name, g, clauses, terms, anchor):
        patch = self.patch
        origin = 'decomposition of ' + name
        product = [g] + [patch.clause_net(cube, anchor, origin) for cube in clauses]
        products = [product] + [patch.term_nets(cube, anchor, origin) for cube in terms]
        return patch.sum_of_products(products, origin)


# Cells of the layout that nothing reads once the patched D pins are rewired
def dead_cells(old, rewires, created):
    loads = {net: list(members) for net, members in old.loads.items()}
    for inst, pin, net in rewires:
        old_net = old.insts[inst]['pins'][pin][1]
        loads[old_net].remove((inst, pin))
    for cell in created:
        for pin, net in cell['pins'].items():
            loads.setdefault(net, []).append((cell['name'], pin))
    removed = set()
    queue = [old.insts[inst]['pins'][pin][1] for inst, pin, net in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = old.drivers.get(net)
        if driver is None or driver[0] == 'port' or driver[0] in removed:
            continue
        inst = driver[0]
        cell = old.insts[inst]
        if not is_logic(old, inst) or is_tie(cell['master']):
            continue
        outputs = [net for direction, net in cell['pins'].values() if direction == 'OUTPUT']
        if any(loads.get(output) for output in outputs):
            continue
        # A gate on a net that reaches M7 stays, unread, since taking it out
        # would change that net's route on the frozen layers.
        if any(net in old.upper for direction, net in cell['pins'].values()):
            continue
        removed.add(inst)
        for pin, (direction, input_net) in cell['pins'].items():
            if direction == 'INPUT':
                loads[input_net].remove((inst, pin))
                queue.append(input_net)
    return sorted(removed)


def anchor_of(old, name, registers):
    if name in registers:
        cell = old.insts[registers[name]]
        return (cell['x'], cell['y'])
    scope = name.rsplit('.', 1)[0] + '.'
    places = [(old.insts[inst]['x'], old.insts[inst]['y']) for rtl, inst in registers.items() if rtl.startswith(scope)]
    if not places:
        sys.exit('eco_patch: no register of the layout shares the scope of %s' % name)
    return (sum(x for x, y in places) // len(places), sum(y for x, y in places) // len(places))


def literal_name(literal):
    side, net, inverted = literal
    return '%s%s:%s' % ('!' if inverted else '', side, net)


def tcl_word(text):
    return '{%s}' % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--registers', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)

    # Patched registers by RTL name, without the cell-type suffix
    old_registers = {register_name(inst): inst for inst, cell in old.insts.items() if is_register(cell['master'])}
    new_registers = {register_name(inst): inst for inst, cell in new.insts.items() if is_register(cell['master'])}
    added = []
    changed = []
    with open(args.registers) as listing:
        for line in listing:
            line = line.split('#')[0].strip()
            if not line:
                continue
            kind, name = line.split()
            if name not in new_registers:
                sys.exit('eco_patch: patched register %s is not in the patched netlist' % name)
            if kind == 'changed' and name not in old_registers:
                sys.exit('eco_patch: patched register %s is not in the layout' % name)
            if kind == 'added' and name in old_registers:
                sys.exit('eco_patch: added register %s is already in the layout' % name)
            (added if kind == 'added' else changed).append(name)
    unlisted = sorted(set(new_registers) - set(old_registers) - set(added))
    if unlisted:
        sys.exit('eco_patch: registers of the patched netlist left unmatched: ' + ', '.join(unlisted))
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        sys.exit('eco_patch: registers of the layout missing from the patched netlist: ' + ', '.join(missing[:10]))

    # Shared random values on every source
    generator = random.Random(1)
    values = {}

    def source_value(key):
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        if key[0] == 'register' and key[2] == 'QN':
            return values[key] ^ MASK
        return values[key]

    masters = {cell['master'] for cell in old.insts.values()} | {cell['master'] for cell in new.insts.values()}
    functions = read_functions(args.libs, masters)
    kit = Kit(read_functions(args.libs, None), INVERTER_MASTER[INVERTER_MASTER.index('_'):])
    old_sim = Simulator(old, functions, source_value)
    new_sim = Simulator(new, functions, source_value)
    prover = Prover({'old': old_sim, 'new': new_sim})
    patch = Patch(old, new, old_sim, new_sim, prover, kit, args.prefix)

    # New flops first, since the cones may read them
    for name in added:
        patch.add_flop(name, new_registers[name])
    cone_cells = {}
    for name in added:
        anchor = anchor_of(old, name, old_registers)
        flop = next(cell for cell in patch.insts if cell.get('register') == name)
        first = len(patch.insts)
        flop['pins']['D'] = patch.resolve(new.insts[new_registers[name]]['pins']['D'][1], anchor)
        flop['anchor'] = anchor
        cone_cells[name] = len(patch.insts) - first

    # Changed registers, copied from the top down or decomposed around the
    # old D net, whichever adds fewer cells
    layout_nets = set()
    for name in changed:
        old_d = old.insts[old_registers[name]]['pins']['D'][1]
        if old_d in old.upper:
            sys.exit('eco_patch: the D net of %s reaches M7, which the frozen layers keep' % name)
        layout_nets.update(cone(old_sim, old_d))
    layout_nets -= old.upper
    decomposition = Decomposition(patch, functions, source_value, sorted(layout_nets))
    decomposed = {}
    for name in changed:
        anchor = anchor_of(old, name, old_registers)
        new_d = new.insts[new_registers[name]]['pins']['D'][1]
        old_d = old.insts[old_registers[name]]['pins']['D'][1]
        start = patch.snapshot()
        d_net = patch.resolve(new_d, anchor)
        if d_net == old_d:
            sys.exit('eco_patch: changed register %s keeps its D function' % name)
        copied = len(patch.insts) - len(start[0])
        best = (copied, patch.snapshot(), d_net, None)
        tried = []
        for weight in WEIGHTS:
            patch.restore(start)
            found = decomposition.run(name, new_d, old_d, anchor, weight)
            if found is None or found in tried:
                continue
            tried.append(found)
            net = decomposition.build(name, old_d, found[0], found[1], anchor)
            cells = len(patch.insts) - len(start[0])
            if cells < best[0]:
                best = (cells, patch.snapshot(), net, found)
        patch.restore(best[1])
        cone_cells[name] = best[0]
        d_net = best[2]
        if best[3] is not None:
            clauses, terms = best[3]
            decomposed[name] = {
                'cells': best[0],
                'copy_cells': copied,
                'clauses': [[literal_name(literal) for literal in cube] for cube in clauses],
                'terms': [[literal_name(literal) for literal in cube] for cube in terms],
            }
        patch.rewires.append((old_registers[name], 'D', d_net))

    # Every logic cell of the patch sits at the anchor of the register it serves
    for cell in patch.insts:
        if 'anchor' not in cell:
            cell['anchor'] = None
    removed = dead_cells(old, patch.rewires, patch.insts)

    with open(args.tcl, 'w') as tcl:
        tcl.write('# Generated by scripts/eco_patch.py from the layout and the patched netlist\n\n')
        for net in patch.nets:
            tcl.write('eco_net %s\n' % tcl_word(net))
        for cell in patch.insts:
            pins = ' '.join('%s %s' % (pin, tcl_word(net)) for pin, net in sorted(cell['pins'].items()))
            register = cell.get('register', '')
            tcl.write('eco_inst %s %s {%s} %s\n' % (tcl_word(cell['name']), cell['master'], pins, tcl_word(register)))
        for inst, pin, net in patch.rewires:
            tcl.write('eco_rewire %s %s %s\n' % (tcl_word(inst), pin, tcl_word(net)))
        for inst in removed:
            tcl.write('eco_remove %s\n' % tcl_word(inst))

    report = {
        'added_registers': added,
        'changed_registers': changed,
        'cells_added': len(patch.insts),
        'cells_removed': len(removed),
        'proofs': prover.queries,
        'searches': prover.searches,
        'cone_cells': cone_cells,
        'decomposed': decomposed,
        'created': [{'name': cell['name'], 'master': cell['master'], 'from': cell['origin'],
                     'register': cell.get('register', '')} for cell in patch.insts],
        'reused': {new_net: old_net for new_net, old_net in sorted(patch.reused.items())},
        'rewired': [{'register': inst, 'pin': pin, 'net': net} for inst, pin, net in patch.rewires],
        'removed': removed,
    }
    with open(args.report, 'w') as out:
        json.dump(report, out, indent=1)
    print('eco_patch: %d registers added, %d changed (%d decomposed), %d cells added, %d removed, %d proofs'
          % (len(added), len(changed), len(decomposed), len(patch.insts), len(removed), prover.queries))


if __name__ == '__main__':
    main()
