import re


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state_names = ()


def _liberty_groups(text):
    """Yield (kind, argument, body) for each group at the top of text."""
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def _attribute(body, name):
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def _own_text(body):
    """The part of a group body outside its nested groups."""
    pieces = []
    depth = 0
    for character in body:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif depth == 0:
            pieces.append(character)
    return ''.join(pieces)


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for _, _, library in _liberty_groups(text):
        for kind, name, body in _liberty_groups(library):
            if kind != 'cell':
                continue
            cell = Cell(name)
            cell.clock_gate = _attribute(_own_text(body), 'clock_gating_integrated_cell') is not None
            for group, argument, inner in _liberty_groups(body):
                if group == 'pin':
                    own = _own_text(inner)
                    direction = _attribute(own, 'direction')
                    cell.pins[argument] = direction
                    function = _attribute(own, 'function')
                    if function is not None:
                        cell.functions[argument] = function
                elif group == 'bus':
                    own = _own_text(inner)
                    direction = _attribute(own, 'direction')
                    for sub, sub_argument, _ in _liberty_groups(inner):
                        if sub == 'pin':
                            cell.pins[sub_argument.replace(' ', '')] = direction
                    cell.pins[argument] = direction
                elif group in ('ff', 'latch', 'statetable'):
                    cell.sequential = True
                    if group == 'ff':
                        cell.state_names = tuple(part.strip() for part in argument.split(','))
                        cell.next_state = _attribute(inner, 'next_state')
                        cell.clear = _attribute(inner, 'clear')
                        cell.preset = _attribute(inner, 'preset')
            if any(direction == 'output' and pin not in cell.functions for pin, direction in cell.pins.items()):
                cell.sequential = True
            cells[name] = cell
    return cells


# three-valued logic, None for unknown

def _not(value):
    return None if value is None else 1 - value


def _and(left, right):
    if left == 0 or right == 0:
        return 0
    if left is None or right is None:
        return None
    return 1


def _or(left, right):
    if left == 1 or right == 1:
        return 1
    if left is None or right is None:
        return None
    return 0


def _xor(left, right):
    if left is None or right is None:
        return None
    return left ^ right


def parse_function(text):
    """Compile a Liberty function string into a function of a pin-value lookup."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ('+', '|'):
            take()
            left, right = node, term()
            node = lambda env, left=left, right=right: _or(left(env), right(env))
        return node

    def term():
        node = xor_term()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            left, right = node, xor_term()
            node = lambda env, left=left, right=right: _and(left(env), right(env))
        return node

    def xor_term():
        node = factor()
        while peek() == '^':
            take()
            left, right = node, factor()
            node = lambda env, left=left, right=right: _xor(left(env), right(env))
        return node

    def factor():
        token = take()
        if token == '!':
            inner = factor()
            node = lambda env, inner=inner: _not(inner(env))
        elif token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = lambda env, value=int(token): value
        else:
            node = lambda env, name=token: env(name)
        while peek() == "'":
            take()
            inner = node
            node = lambda env, inner=inner: _not(inner(env))
        return node

    return expression()


# verilog

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = {}


def _strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def _constant_bits(token):
    width, value = token.split("'")
    radix = value[0].lower()
    digits = value[1:].replace('_', '')
    bits_per_digit = {'b': 1, 'o': 3, 'h': 4}.get(radix)
    if bits_per_digit is None:
        number = format(int(digits), 'b')
        bits = number
    else:
        bits = ''.join(format(int(digit, 16), '0%db' % bits_per_digit) if digit not in 'xXzZ'
                       else digit.lower() * bits_per_digit for digit in digits)
    bits = bits.rjust(int(width), '0')[-int(width):]
    return ["1'b" + bit for bit in bits]


def read_verilog(path, modules=None):
    modules = {} if modules is None else modules
    tokens = _TOKEN.findall(_strip_comments(open(path).read()))
    position = 0
    module = None

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def vector_range():
        nonlocal position
        if tokens[position] != '[':
            return None
        high = int(tokens[position + 1])
        if tokens[position + 2] == ':':
            low = int(tokens[position + 3])
            position += 5
            return high, low
        position += 3
        return high, high

    def bits_of(name, selection=None):
        declared = module.ranges.get(name)
        if selection is None:
            if declared is None:
                return [name]
            high, low = declared
        else:
            high, low = selection
            if declared is None and high == low:
                return ['%s[%d]' % (name, high)]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]

    def expression():
        """Bits of a connection expression, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        if "'" in token:
            position += 1
            return _constant_bits(token)
        position += 1
        name = name_of(token)
        selection = vector_range()
        return bits_of(name, selection)

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            if tokens[position] == '(':
                position += 1
                while tokens[position] != ')':
                    if tokens[position] not in (',',):
                        module.ports.append(name_of(tokens[position]))
                    position += 1
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token == 'endmodule':
            module = None
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            if tokens[position] in ('wire', 'logic'):
                position += 1
            declared = vector_range()
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = name_of(tokens[position])
                    if declared is not None:
                        module.ranges[name] = declared
                    if token != 'wire':
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == 'assign':
            position += 1
            left = expression()
            position += 1
            right = expression()
            module.assigns.append((left, right))
            position += 1
        elif module is not None and token != ';':
            master = name_of(token)
            position += 1
            if tokens[position] == '#':
                depth = 0
                position += 1
                while True:
                    if tokens[position] == '(':
                        depth += 1
                    elif tokens[position] == ')':
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            instance = Instance(name_of(tokens[position]), master)
            position += 2
            while tokens[position] != ')':
                if tokens[position] == '.':
                    pin = name_of(tokens[position + 1])
                    position += 3
                    bits = [] if tokens[position] == ')' else expression()
                    instance.connections[pin] = bits
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances[instance.name] = instance
        else:
            position += 1
    return modules


class Design:
    """One flat level: nets with their drivers and loads, the instances and the ports."""

    def __init__(self, module, cells, partitions=None):
        self.module = module
        self.cells = cells
        self.partitions = partitions or {}
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self._join(target, source)
        self.drivers = {}
        self.loads = {}
        self.instance_pins = {}
        self.ports = {}
        for port in module.ports:
            for bit in self._port_bits(port):
                net = self.net(bit)
                direction = module.directions[port]
                self.ports[bit] = direction
                if direction == 'input':
                    self.drivers.setdefault(net, []).append(('port', bit))
                else:
                    self.loads.setdefault(net, []).append(('port', bit))
        for instance in module.instances.values():
            for pin, bits in instance.connections.items():
                for index, bit in enumerate(reversed(bits)):
                    pin_bit = pin if len(bits) == 1 and not self._is_bus(instance.master, pin) else '%s[%d]' % (pin, index)
                    net = self.net(bit)
                    self.instance_pins[(instance.name, pin_bit)] = net
                    direction = self.pin_direction(instance.master, pin_bit)
                    if direction == 'output':
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def _join(self, left, right):
        left_root, right_root = self.net(left), self.net(right)
        if left_root == right_root:
            return
        if left_root.startswith("1'b"):
            left_root, right_root = right_root, left_root
        self.parent[left_root] = right_root

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def _port_bits(self, port):
        declared = self.module.ranges.get(port)
        if declared is None:
            return [port]
        high, low = declared
        step = -1 if high >= low else 1
        return ['%s[%d]' % (port, index) for index in range(high, low + step, step)]

    def _is_bus(self, master, pin):
        if master in self.partitions:
            return pin in self.partitions[master].ranges
        cell = self.cells.get(master)
        return cell is not None and any(name.startswith(pin + '[') for name in cell.pins)

    def pin_direction(self, master, pin_bit):
        if master in self.partitions:
            return self.partitions[master].directions.get(pin_bit.split('[')[0])
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError('no Liberty or netlist view of %s' % master)
        return cell.pins.get(pin_bit, cell.pins.get(pin_bit.split('[')[0]))

    def instance(self, name):
        return self.module.instances[name]

    def master(self, name):
        return self.cells.get(self.module.instances[name].master)

    def pin_net(self, instance, pin):
        return self.instance_pins.get((instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def is_buffer(self, instance):
        cell = self.master(instance)
        if cell is None or cell.sequential or len(cell.functions) != 1:
            return False
        inputs = [pin for pin, direction in cell.pins.items() if direction == 'input']
        if len(inputs) != 1:
            return False
        function = parse_function(list(cell.functions.values())[0])
        return all(function(lambda name, value=value: value) == value for value in (0, 1))

    def buffer_root(self, net):
        """The net behind a chain of buffers, and the buffers passed."""
        passed = []
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] == 'port' or not self.is_buffer(driver[0]):
                return net, passed
            cell = self.master(driver[0])
            source = [pin for pin, direction in cell.pins.items() if direction == 'input'][0]
            passed.append(driver[0])
            net = self.pin_net(driver[0], source)


class Evaluator:
    """Three-valued evaluation of combinational cones, stopping at registers, macros and ports."""

    def __init__(self, design, values, register_depth=0):
        self.design = design
        self.values = values
        self.register_depth = register_depth
        self.memory = {}
        self.compiled = {}

    def _function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = parse_function(self.design.cells[master].functions[pin])
        return self.compiled[key]

    def net(self, net):
        if net in self.memory:
            return self.memory[net]
        self.memory[net] = None
        value = self._evaluate(net)
        self.memory[net] = value
        return value

    def _evaluate(self, net):
        if net.startswith("1'b"):
            return {'0': 0, '1': 1}.get(net[3:])
        driver = self.design.driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == 'port':
            return self.values.get(('port', pin))
        if (instance, pin) in self.values:
            return self.values[(instance, pin)]
        master = self.design.instance(instance).master
        cell = self.design.cells.get(master)
        if cell is None:
            return None
        if cell.sequential:
            if self.register_depth > 0:
                return self._settled(instance, pin, cell)
            return None
        if pin not in cell.functions:
            return None
        function = self._function(master, pin)
        return function(self._pin_reader(instance, self))

    def _pin_reader(self, instance, evaluator):
        def read(name):
            net = self.design.pin_net(instance, name)
            return evaluator.net(net) if net else None
        return read

    def _settled(self, instance, pin, cell):
        """Output of a register or clock gate after the inputs have held for some clocks."""
        deeper = Evaluator(self.design, self.values, self.register_depth - 1)
        read = self._pin_reader(instance, deeper)
        if cell.clock_gate:
            enables = [name for name, direction in cell.pins.items() if direction == 'input' and name != 'CLK']
            return 0 if all(read(name) == 0 for name in enables) else None
        if not cell.state_names or not cell.next_state or pin not in cell.functions:
            return None
        state = parse_function(cell.next_state)(read)
        if cell.clear and parse_function(cell.clear)(read) == 1:
            state = 0
        elif cell.preset and parse_function(cell.preset)(read) == 1:
            state = 1
        names = cell.state_names
        return self._function(cell.name, pin)(
            lambda name: state if name == names[0] else _not(state) if len(names) > 1 and name == names[1] else None)

    def support(self, net, seen=None):
        """Ports and register or macro outputs that the cone of net reads."""
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            driver = self.design.driver(current)
            if driver is None:
                found.add(('undriven', current))
                continue
            instance, pin = driver
            if instance == 'port':
                found.add(driver)
                continue
            cell = self.design.master(instance)
            if cell is None or cell.sequential or pin not in cell.functions:
                found.add(driver)
                continue
            for input_pin, direction in cell.pins.items():
                if direction == 'input':
                    input_net = self.design.pin_net(instance, input_pin)
                    if input_net:
                        stack.append(input_net)
        return found


def reset_value(cell, pin):
    """Value of a register output while its clear or preset acts, or None."""
    if cell is None or not cell.state_names or pin not in cell.functions:
        return None
    if cell.clear:
        state = 0
    elif cell.preset:
        state = 1
    else:
        return None
    function = parse_function(cell.functions[pin])
    names = cell.state_names
    return function(lambda name: state if name == names[0] else 1 - state if len(names) > 1 and name == names[1] else None)
