#!/usr/bin/env python3
"""Functional difference of two synthesized netlists of one design.

Every register, clock gate and macro input and every output port of the new
netlist is compared with the same pin of the old one. Both are simulated on
the same random values at the register outputs, macro outputs and input
ports, with a bias (1/2, 1/32, 31/32, 1/4 or 3/4) drawn anew for each leaf in each
block of patterns, so
that wide conjunctions (a counter at its last value, say) are reached. A pin
whose values differ has changed. The cells that the new netlist needs for the
changed pins are written out with their connections, for the layout's ECO.
"""

import argparse
import hashlib
import random
import re
import sys

PATTERN_BLOCKS = 64
BLOCK_BITS = 1024
WIDTH = PATTERN_BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1


# liberty

def liberty_cells(paths):
    cells = {}
    lexer = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]\-+!*^\']+|[(){}:;,]')
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        tokens = lexer.findall(text)
        stack = []
        cell = None
        pin = None
        index = 0
        count = len(tokens)
        while index < count:
            word = tokens[index]
            if word == '}':
                ended = stack.pop()
                if ended in ('pin', 'bus') and pin is not None and len(stack) == 2:
                    if pin['direction'] == 'input':
                        cell['inputs'].append(pin['name'])
                    elif pin['direction'] == 'output':
                        cell['outputs'][pin['name']] = pin['function']
                    pin = None
                elif ended == 'cell' and len(stack) == 1:
                    cell = None
                index += 1
            elif index + 1 < count and tokens[index + 1] == ':':
                value = tokens[index + 2].strip('"')
                if cell is not None and word == 'clock_gating_integrated_cell':
                    cell['sequential'] = True
                if pin is not None and len(stack) == 3:
                    if word == 'direction':
                        pin['direction'] = value
                    elif word == 'function':
                        pin['function'] = value
                index += 3
                if index < count and tokens[index] == ';':
                    index += 1
            elif index + 1 < count and tokens[index + 1] == '(':
                end = tokens.index(')', index)
                argument = ' '.join(tokens[index + 2:end]).strip('"')
                if end + 1 < count and tokens[end + 1] == '{':
                    stack.append(word)
                    if word == 'cell' and len(stack) == 2:
                        cell = {'inputs': [], 'outputs': {}, 'sequential': False}
                        cells[argument] = cell
                    elif cell is not None and word in ('pin', 'bus') and len(stack) == 3:
                        pin = {'name': argument, 'direction': None, 'function': None}
                    elif cell is not None and word in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank') and len(stack) == 3:
                        cell['sequential'] = True
                    index = end + 2
                else:
                    index = end + 1
                    if index < count and tokens[index] == ';':
                        index += 1
            else:
                index += 1
    return cells


def compile_function(expression, inputs):
    """Liberty function (!, *, +, ^, parentheses, 0, 1) as Python code."""
    words = []
    for token in re.findall(r'[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()]', expression):
        if token in inputs:
            words.append('v[%r]' % token)
        elif token == '1':
            words.append('MASK')
        elif token == '0':
            words.append('0')
        elif token == '!':
            words.append('MASK ^ ')
        elif token == '*':
            words.append('&')
        elif token == '+':
            words.append('|')
        elif token in '^()':
            words.append(token)
        else:
            raise ValueError('cannot read function %r' % expression)
    return compile(fix_complements(words), expression, 'eval')


def fix_complements(words):
    """Closes each complement after its operand, a name or a group."""
    out = []
    pending = []
    depth = 0
    for word in words:
        if word == 'MASK ^ ':
            out.append('(MASK ^ ')
            pending.append(depth)
            continue
        out.append(word)
        if word == '(':
            depth += 1
            continue
        if word == ')':
            depth -= 1
        if word in ('&', '|', '^'):
            continue
        while pending and pending[-1] == depth:
            out.append(')')
            pending.pop()
    return '(' + ' '.join(out) + ') & MASK'


# netlist

class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            kind = words[0]
            if kind in ('input', 'output', 'inout'):
                match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$', statement, re.S)
                names = [name.strip() for name in match.group(5).split(',')]
                for name in names:
                    name = self.clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports['%s[%d]' % (name, bit)] = kind
                    else:
                        self.ports[name] = kind
            elif kind in ('wire', 'assign', 'supply0', 'supply1'):
                if kind == 'assign':
                    raise ValueError('assign statements are not expected: %s' % statement[:80])
                continue
            else:
                match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise ValueError('cannot read statement: %s' % statement[:120])
                master, name, connections = match.group(1), self.clean(match.group(2)), match.group(3)
                if master not in cells:
                    raise ValueError('no Liberty cell %s for %s' % (master, name))
                pins = self.connections(connections)
                self.instances[name] = (master, pins)
                outputs = cells[master]['outputs']
                for pin, net in pins.items():
                    if base(pin) in outputs:
                        if net in self.driver:
                            raise ValueError('net %s has two drivers' % net)
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    @classmethod
    def connections(cls, text):
        pins = {}
        position = 0
        while True:
            match = re.compile(r'\.(\w+)\s*\(').search(text, position)
            if not match:
                return pins
            position = match.end()
            depth = 1
            words = []
            word = ''
            while depth:
                character = text[position]
                if character == '\\':
                    end = position
                    while not text[end].isspace():
                        end += 1
                    word += text[position:end]
                    position = end
                    continue
                if character == '(':
                    depth += 1
                elif character == ')':
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                if character in '{},' or character.isspace():
                    if word:
                        words.append(word)
                    word = ''
                else:
                    word += character
                position += 1
            if word:
                words.append(word)
            words = [cls.clean(w) for w in words]
            if not words:
                continue
            if len(words) == 1 and '{' not in text[match.end():position]:
                pins[match.group(1)] = words[0]
            else:
                for index, net in enumerate(words):
                    pins['%s[%d]' % (match.group(1), len(words) - 1 - index)] = net

    @staticmethod
    def statements(body):
        statement = []
        position = 0
        length = len(body)
        while position < length:
            character = body[position]
            if character == '\\':
                end = position
                while end < length and not body[end].isspace():
                    end += 1
                statement.append(body[position:end + 1])
                position = end + 1
            elif character == ';':
                yield ''.join(statement).strip()
                statement = []
                position += 1
            else:
                statement.append(character)
                position += 1
        if ''.join(statement).strip():
            yield ''.join(statement).strip()

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith('\\'):
            name = name[1:]
        return name


def bus_of(key):
    """Bus name and bit of a leaf: the register or port name without its index."""
    match = re.match(r'(.*)\[(\d+)\](.*)$', key)
    if not match:
        return key, 0
    return match.group(1) + '[]' + match.group(3), int(match.group(2))


def leaf_value(key, cache={}):
    if key in cache:
        return cache[key]
    bus, bit = bus_of(key)
    value = 0
    for block in range(PATTERN_BLOCKS):
        own = random.Random(hashlib.sha256(('%s/%d' % (key, block)).encode()).digest())
        shared_seed = hashlib.sha256(('%s/%d' % (bus, block)).encode()).digest()
        shared = random.Random(shared_seed)
        mode = shared_seed[0] % 8
        words = [own.getrandbits(BLOCK_BITS) for _ in range(5)]
        if mode < 2:
            bits = words[0]
        elif mode == 2:
            bits = words[0] & words[1] & words[2] & words[3] & words[4]
        elif mode == 3:
            bits = words[0] | words[1] | words[2] | words[3] | words[4]
        elif mode == 4:
            bits = words[0] & words[1]
        elif mode == 5:
            bits = words[0] | words[1]
        elif mode == 6:
            # every bit of the bus alike
            bits = shared.getrandbits(BLOCK_BITS)
        else:
            # odd bits the complement of even bits
            bits = shared.getrandbits(BLOCK_BITS)
            if bit % 2:
                bits ^= (1 << BLOCK_BITS) - 1
        value |= bits << (block * BLOCK_BITS)
    cache[key] = value
    return value


class Simulator:
    def __init__(self, netlist, cells, functions):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.values = {}

    def leaf_key(self, net):
        inst, pin = self.netlist.driver.get(net, (None, None))
        if inst is None and pin is None:
            return 'undriven'
        if inst is None:
            return 'port:' + pin
        return 'pin:%s/%s' % (inst, pin)

    def is_leaf(self, net):
        inst, pin = self.netlist.driver.get(net, (None, None))
        if inst is None:
            return True
        master = self.netlist.instances[inst][0]
        return self.cells[master]['sequential'] or master not in self.functions

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if self.is_leaf(top):
                key = self.leaf_key(top)
                self.values[top] = 0 if key == 'undriven' else leaf_value(key)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[top]
            master, pins = self.netlist.instances[inst]
            missing = [pins[name] for name in self.cells[master]['inputs'] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {name: self.values.get(pins.get(name), 0) for name in self.cells[master]['inputs']}
            for output, code in self.functions[master].items():
                if output in pins:
                    self.values[pins[output]] = eval(code, {'MASK': MASK, 'v': v})
            stack.pop()
        return self.values[net]


def endpoints(netlist, cells, functions):
    """Input pins of registers, clock gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master]['sequential'] or master not in functions:
            for pin, net in pins.items():
                if base(pin) in cells[master]['inputs']:
                    result[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind != 'input':
            result[(None, port)] = port
    return result


def base(pin):
    return pin.split('[')[0]


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl(value):
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl(item) for item in value) + '}' if value else '{}'
    text = str(value)
    if text and re.fullmatch(r'[A-Za-z0-9_./:-]+', text):
        return text
    return '{' + text + '}'


def flatten(pairs):
    return [item for pair in pairs for item in pair]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True, help='patch as Tcl lists')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    functions = {}
    for master, cell in cells.items():
        if cell['sequential']:
            continue
        compiled = {}
        for output, function in cell['outputs'].items():
            if function is None:
                break
            compiled[output] = compile_function(function, cell['inputs'])
        else:
            if compiled:
                functions[master] = compiled

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    old_sim = Simulator(old, cells, functions)
    new_sim = Simulator(new, cells, functions)
    old_ends = endpoints(old, cells, functions)
    new_ends = endpoints(new, cells, functions)

    def clock(sim, netlist, net):
        """Root of a clock pin, the clock gates on its way and their enable."""
        enable = MASK
        gates = []
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return None, gates, enable
            inst, pin = driver
            if inst is None:
                return pin, gates, enable
            master, pins = netlist.instances[inst]
            if 'gcp' in master:
                enable &= sim.value(pins['GATE']) | (sim.value(pins['SCE']) if 'SCE' in pins else 0)
                gates.append(inst)
                net = pins['CLK']
            elif master in functions and len(cells[master]['inputs']) == 1:
                net = pins[cells[master]['inputs'][0]]
            else:
                return inst, gates, enable

    # A register behind the same clock gates in both netlists is compared by
    # its D pin, and the gates by their enables. Where synthesis gated a
    # register in one netlist and fed it back through a multiplexer in the
    # other, the enables are folded into its next state before comparing.
    changed = []
    unchanged_by_signature = {}
    gating = []
    for key, net in sorted(new_ends.items(), key=lambda item: (item[0][0] or '', item[0][1])):
        if key not in old_ends:
            continue
        inst, pin = key
        old_net = old_ends[key]
        if net is None or old_net is None:
            if net != old_net:
                changed.append(key)
            continue
        master = new.instances[inst][0] if inst else None
        if inst and (pin == 'CLK' or pin.endswith('_CLK')):
            if clock(new_sim, new, net)[0] != clock(old_sim, old, old_net)[0]:
                changed.append(key)
            continue
        if inst and pin == 'D' and 'Q' in new.instances[inst][1] and 'gcp' not in master:
            new_root, new_gates, new_enable = clock(new_sim, new, new.instances[inst][1]['CLK'])
            old_root, old_gates, old_enable = clock(old_sim, old, old.instances[inst][1]['CLK'])
            hold = leaf_value('pin:%s/Q' % inst)
            if new_gates != old_gates:
                new_value = (new_enable & new_sim.value(net)) | (~new_enable & MASK & hold)
                old_value = (old_enable & old_sim.value(old_net)) | (~old_enable & MASK & hold)
                if new_value != old_value:
                    gating.append(inst)
                continue
            # under the same gates only the loaded values count
            new_value = (new_enable & new_sim.value(net)) | (~new_enable & MASK & hold)
            if new_value != (new_enable & old_sim.value(old_net)) | (~new_enable & MASK & hold):
                changed.append(key)
            continue
        new_value = new_sim.value(net)
        if new_value != old_sim.value(old_net):
            changed.append(key)
        elif new_value not in (0, MASK):
            unchanged_by_signature.setdefault(new_value, []).append(key)

    # Random values rarely reach a difference that needs many inputs at
    # once (an OR of sixteen compares, say), so a pin whose logic reads a new
    # register, or read a removed one, counts as changed too.
    def read_by(netlist, registers):
        """Nets whose logic reads one of the registers."""
        marked = set()
        stack = [net for name in registers for pin, net in netlist.instances[name][1].items()
                 if base(pin) in cells[netlist.instances[name][0]]['outputs']]
        while stack:
            net = stack.pop()
            if net in marked:
                continue
            marked.add(net)
            for inst, pin in netlist.loads.get(net, []):
                if inst is None:
                    continue
                master, pins = netlist.instances[inst]
                if cells[master]['sequential'] or master not in functions:
                    continue
                stack.extend(n for p, n in pins.items() if p in cells[master]['outputs'])
        return marked

    new_registers = [name for name in new.instances if name not in old.instances
                     and cells[new.instances[name][0]]['sequential'] and 'gcp' not in new.instances[name][0]]
    old_registers = [name for name in old.instances if name not in new.instances
                     and cells[old.instances[name][0]]['sequential'] and 'gcp' not in old.instances[name][0]]
    new_marked = read_by(new, new_registers)
    old_marked = read_by(old, old_registers)
    changed_keys = set(changed)
    for key, net in sorted(new_ends.items(), key=lambda item: (item[0][0] or '', item[0][1])):
        if key in changed_keys or key not in old_ends:
            continue
        inst, pin = key
        if inst and (pin == 'CLK' or pin.endswith('_CLK')):
            continue
        if net in new_marked or old_ends[key] in old_marked:
            changed.append(key)
            changed_keys.add(key)
    for value in list(unchanged_by_signature):
        unchanged_by_signature[value] = [key for key in unchanged_by_signature[value] if key not in changed_keys]

    # every register behind a changed gate must sit behind it in both
    changed_gates = {inst for inst, pin in changed if inst and 'gcp' in new.instances[inst][0]}
    for name, (master, pins) in old.instances.items():
        if not cells[master]['sequential'] or 'gcp' in master or 'CLK' not in pins:
            continue
        old_gates = clock(old_sim, old, pins['CLK'])[1]
        if changed_gates & set(old_gates):
            if name not in new.instances or clock(new_sim, new, new.instances[name][1]['CLK'])[1] != old_gates:
                gating.append(name)
    if gating:
        raise SystemExit('registers whose next state changed with their clock gating: %s' % ' '.join(gating[:20]))
    added = sorted(name for name in new.instances if name not in old.instances
                   and (cells[new.instances[name][0]]['sequential'] or new.instances[name][0] not in functions)
                   and 'gcp' not in new.instances[name][0])
    removed = sorted(name for name in old.instances if name not in new.instances
                     and (cells[old.instances[name][0]]['sequential'] or old.instances[name][0] not in functions)
                     and 'gcp' not in old.instances[name][0])

    # cells of the new netlist behind the changed and added pins
    needed_ends = list(changed) + [(name, pin) for name in added for pin in new.instances[name][1]
                                   if base(pin) in cells[new.instances[name][0]]['inputs']]
    net_binding = {}
    new_cells = []
    seen = set()
    internal = {}

    def bind(net):
        if net in net_binding:
            return
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError('undriven net %s in the new netlist' % net)
        inst, pin = driver
        if inst is None:
            net_binding[net] = ['port', net]
            return
        master = new.instances[inst][0]
        leaf = cells[master]['sequential'] or master not in functions
        if leaf:
            if inst in added:
                net_binding[net] = ['new', arguments.prefix + 'n%d' % len(internal)]
                internal[net] = net_binding[net][1]
            elif master.startswith('sg13g2_') and 'gcp' in master:
                net_binding[net] = ['clock', odb_name(inst)]
            else:
                net_binding[net] = ['pin', odb_name(inst), pin]
            return
        # Buffers of the new netlist are left out: they were sized without
        # a placement, and repair buffers the new nets where they lie.
        if master.startswith('sg13g2_buf_'):
            source = new.instances[inst][1]['A']
            bind(source)
            net_binding[net] = net_binding[source]
            return
        value = new_sim.value(net)
        if value in unchanged_by_signature:
            candidates = unchanged_by_signature[value][:20000]
            net_binding[net] = ['same'] + [[odb_name(i) if i else None, p] for i, p in candidates]
            return
        net_binding[net] = ['new', arguments.prefix + 'n%d' % len(internal)]
        internal[net] = net_binding[net][1]
        if inst not in seen:
            seen.add(inst)
            new_cells.append(inst)
            for input_pin, input_net in new.instances[inst][1].items():
                if input_pin in cells[master]['inputs']:
                    bind(input_net)

    sys.setrecursionlimit(100000)
    for inst, pin in needed_ends:
        if inst is None:
            net = pin
        else:
            net = new.instances[inst][1].get(pin)
        if net is not None:
            bind(net)
    for name in added:
        for pin, net in new.instances[name][1].items():
            if base(pin) in cells[new.instances[name][0]]['outputs']:
                bind(net)

    def leaves(net, memo={}):
        if net in memo:
            return memo[net]
        binding = net_binding.get(net)
        result = set()
        driver = new.driver.get(net)
        if driver and driver[0] is not None and new.instances[driver[0]][0].startswith('sg13g2_buf_') \
                and not cells[new.instances[driver[0]][0]]['sequential']:
            result = set(leaves(new.instances[driver[0]][1]['A']))
        elif driver and driver[0] is not None and driver[0] in seen:
            inst = driver[0]
            master, pins = new.instances[inst]
            for input_pin in cells[master]['inputs']:
                if input_pin in pins:
                    result |= leaves(pins[input_pin])
        elif driver and driver[0] is not None and binding and binding[0] in ('pin', 'new', 'clock'):
            result.add(odb_name(driver[0]))
        memo[net] = result
        return result

    patch = {
        'changed': [[odb_name(i) if i else None, p] for i, p in changed],
        'added': [],
        'removed_registers': [odb_name(name) for name in removed],
        'cells': [],
        'nets': {},
    }
    for net, binding in net_binding.items():
        patch['nets'][net] = binding
    for name in added:
        master, pins = new.instances[name]
        patch['added'].append({'name': odb_name(name), 'master': master, 'pins': pins})
    for index, inst in enumerate(new_cells):
        master, pins = new.instances[inst]
        output_nets = [net for pin, net in pins.items() if pin in cells[master]['outputs']]
        leaf_set = set()
        for pin, net in pins.items():
            if pin in cells[master]['inputs']:
                leaf_set |= leaves(net)
        patch['cells'].append({'name': arguments.prefix + 'g%d' % index, 'source': inst, 'master': master,
                               'pins': pins, 'leaves': sorted(leaf_set)})
    patch['ends'] = {}
    for inst, pin in changed:
        net = new.instances[inst][1].get(pin) if inst else pin
        patch['ends']['%s/%s' % (odb_name(inst) if inst else '', pin)] = net
    with open(arguments.out, 'w') as handle:
        handle.write('# generated by scripts/eco_diff.py from %s and %s\n' % (arguments.old, arguments.new))
        handle.write('set eco_changed %s\n' % tcl([[inst or '', pin] for inst, pin in patch['changed']]))
        handle.write('set eco_registers %s\n' % tcl([[r['name'], r['master'], flatten(sorted(r['pins'].items())),
                                                       sorted(leaves(r['pins']['D'])) if 'D' in r['pins'] else []]
                                                      for r in patch['added']]))
        handle.write('set eco_cells %s\n' % tcl([[c['name'], c['master'], flatten(sorted(c['pins'].items())), c['leaves'],
                                                   odb_name(c['source'])] for c in patch['cells']]))
        handle.write('set eco_nets %s\n' % tcl(flatten(sorted(patch['nets'].items()))))
        handle.write('set eco_ends %s\n' % tcl(flatten(sorted(patch['ends'].items()))))

    with open(arguments.report, 'w') as handle:
        handle.write('changed pins %d\n' % len(changed))
        handle.write('added registers %d\n' % len(added))
        handle.write('removed registers %d\n' % len(removed))
        handle.write('new cells %d\n' % len(new_cells))
        handle.write('nets taken from unchanged pins %d\n' % sum(1 for b in net_binding.values() if b[0] == 'same'))
        for inst, pin in changed:
            handle.write('changed %s %s\n' % (inst or '-', pin))
        for name in added:
            handle.write('added %s %s\n' % (name, new.instances[name][0]))
        for name in removed:
            handle.write('removed %s %s\n' % (name, old.instances[name][0]))
    print(open(arguments.report).read().split('changed ', 1)[0] if False else '', end='')
    with open(arguments.report) as handle:
        for line in handle.readlines()[:5]:
            print(line, end='')


if __name__ == '__main__':
    main()
