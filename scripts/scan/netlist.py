import re
from pathlib import Path

COMMENTS = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
SIMPLE = re.compile(r'^[A-Za-z_][\w$]*$')
BIT_PIN = re.compile(r'^(.*)\[(\d+)\]$')

CONSTANT_NETS = {"'0": 0, "'1": 1, "'x": 2, "'z": 3}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def tokenize(text):
    return TOKEN.findall(COMMENTS.sub(' ', text))


def name_of(token):
    return token[1:] if token.startswith('\\') else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError('unexpected end of netlist')
        if expected is not None and token != expected:
            context = ' '.join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f'expected {expected!r} at {token!r} near: {context}')
        self.position += 1
        return token

    def until(self, stop):
        """Tokens up to, not including, the first stop token at depth 0."""
        depth = 0
        found = []
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f'no {stop!r} before the end')
            if depth == 0 and token in stop:
                return found
            if token in '({[':
                depth += 1
            elif token in ')}]':
                depth -= 1
            found.append(self.take())

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != 'module':
                raise NetlistError(f'expected module at {token!r}')
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(name_of(self.take()))
        if self.peek() == '#':
            raise NetlistError(f'{module.name}: parameters are not expected in a netlist')
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token in ('input', 'output', 'inout'):
                    raise NetlistError(f'{module.name}: ANSI port lists are not expected in a netlist')
                if token != ',':
                    module.ports.append(name_of(token))
            self.take(')')
        self.take(';')

        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                self.declaration(module, token)
            elif token == 'assign':
                left = self.until(('=',))
                self.take('=')
                right = self.until((';',))
                self.take(';')
                module.assigns.append((left, right))
            else:
                self.instance(module, name_of(token))

    def declaration(self, module, kind):
        while self.peek() in ('wire', 'reg', 'signed'):
            self.take()
        bounds = self.range()
        while True:
            name = name_of(self.take())
            if bounds:
                module.ranges[name] = bounds
            if kind in ('input', 'output', 'inout'):
                module.direction[name] = kind
            if self.peek() == '=':
                self.take('=')
                self.until((',', ';'))
            if self.take() == ';':
                return

    def instance(self, module, cell):
        if self.peek() == '#':
            self.take('#')
            self.take('(')
            self.until((')',))
            self.take(')')
        name = name_of(self.take())
        self.take('(')
        connections = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take(',')
                continue
            if self.peek() != '.':
                raise NetlistError(f'{module.name}.{name}: connections must be by name')
            self.take('.')
            pin = name_of(self.take())
            self.take('(')
            connections[pin] = self.until((')',))
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append(Instance(cell, name, connections))


def read(paths):
    modules = {}
    for path in paths:
        found = Parser(tokenize(Path(path).read_text())).modules()
        for name, module in found.items():
            # an empty definition stands for a block that another file holds
            if name in modules and module.instances and modules[name].instances:
                raise NetlistError(f'module {name} is defined twice')
            if name not in modules or module.instances:
                modules[name] = module
    return modules


def expression_bits(module, tokens):
    """Bit names of a connection or assign expression, most significant first.
    Constant bits become '0, '1, 'x or 'z."""
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            if position + 1 < len(tokens) and tokens[position].isdigit() and tokens[position + 1] == '{':
                count = int(tokens[position])
                position += 1
                inner = term()
                position += 1
                return inner * count
            found = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                found.extend(term())
            position += 1
            return found
        match = NUMBER.fullmatch(token)
        if match:
            position += 1
            width = int(match.group(1) or 32)
            base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
            digits = match.group(3).replace('_', '').lower()
            if base == 10 or not set(digits) & set('xz?'):
                value = format(int(digits, base), 'b')
            else:
                per = {2: 1, 8: 3, 16: 4}[base]
                value = ''.join(d * per if d in 'xz?' else format(int(d, base), f'0{per}b') for d in digits)
            value = value.replace('?', 'z').rjust(width, '0')[-width:]
            return [f"'{bit}" for bit in value]
        if token.isdigit():
            position += 1
            return [f"'{bit}" for bit in format(int(token), 'b').rjust(32, '0')]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            first = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f'{name}[{i}]' for i in range(first, last + step, step)]
            position += 3
            return [f'{name}[{first}]']
        return module.bits(name)

    found = []
    while position < len(tokens):
        found.extend(term())
    return found


class Design:
    """A netlist flattened to leaf cells and bit nets."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = modules[top]
        self.directions = directions
        self.parent = []
        self.names = []
        self.leaves = []
        for name in CONSTANT_NETS:
            self.new_net(name)
        self.ports = {}
        binding = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                binding[bit] = self.new_net(bit)
                self.ports[bit] = (self.top.direction.get(port), binding[bit])
        self.flatten(self.top, (), binding)
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay roots
        if second < len(CONSTANT_NETS):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, path, binding):
        nets = dict(binding)

        def net(bit):
            if bit in CONSTANT_NETS:
                return CONSTANT_NETS[bit]
            if bit not in nets:
                nets[bit] = self.new_net('.'.join(path + (bit,)))
            return nets[bit]

        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(right_bits) < len(left_bits):
                right_bits = ["'0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.join(net(target), net(source))

        for instance in module.instances:
            pins = {}
            for pin, tokens in instance.connections.items():
                pins[pin] = [net(bit) for bit in expression_bits(module, tokens)] if tokens else []
            child = self.modules.get(instance.cell)
            if child is None:
                self.leaves.append(Leaf(instance.cell, path + (instance.name,), module.name, pins))
                continue
            child_binding = {}
            for pin, bits in pins.items():
                bit_pin = BIT_PIN.match(pin)
                if pin not in child.direction and bit_pin and bit_pin.group(1) in child.direction:
                    # a bus port connected bit by bit
                    names = [pin]
                elif pin not in child.direction:
                    raise NetlistError(f'{instance.cell} has no port {pin}')
                else:
                    names = child.bits(pin)
                if bits and len(bits) != len(names):
                    raise NetlistError(f'{instance.name}.{pin}: {len(bits)} bits for a {len(names)}-bit port')
                for name, bit in zip(names, bits):
                    child_binding[name] = bit
            self.flatten(child, path + (instance.name,), child_binding)

    def finish(self):
        for leaf in self.leaves:
            for pin, bits in leaf.pins.items():
                leaf.pins[pin] = [self.find(bit) for bit in bits]
        self.ports = {bit: (direction, self.find(net)) for bit, (direction, net) in self.ports.items()}

        # drivers and loads of every net
        self.drivers = {}
        self.loads = {}
        for index, leaf in enumerate(self.leaves):
            direction = self.directions.get(leaf.cell, {})
            for pin, bits in leaf.pins.items():
                for bit, net in enumerate(bits):
                    if direction.get(pin) == 'output':
                        self.drivers.setdefault(net, []).append((index, pin, bit))
                    else:
                        self.loads.setdefault(net, []).append((index, pin, bit))
        for bit, (direction, net) in self.ports.items():
            if direction == 'input':
                self.drivers.setdefault(net, []).append(('port', bit, 0))

    def net_name(self, net):
        return self.names[net]


class Leaf:
    def __init__(self, cell, path, module, pins):
        self.cell = cell
        self.path = path
        self.module = module
        self.pins = pins

    def name(self):
        return '/'.join(self.path)

    def net(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def reference(self):
        """Hierarchical name for a Verilog testbench."""
        return '.'.join(part if SIMPLE.match(part) else f'\\{part} ' for part in self.path)


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f'expected one top module, found {tops}')
    return tops[0]
