import re

# structural Verilog as OpenROAD's write_verilog gives it
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.X | re.S)


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def expand(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ('master', 'name', 'pins', 'line')

    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.pins = {}
        self.line = line


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f'{path}:{line}: cannot read "{text[position:position + 40]}"')
        kind = match.lastgroup
        value = match.group(kind)
        if kind != 'space':
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ParseError(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f'expected "{expected}", found "{token[1]}"')
        self.position += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind == 'escaped':
            return value
        if kind == 'name':
            return value
        self.fail(f'expected a name, found "{value}"')

    def number(self):
        kind, value, _ = self.take()
        if kind != 'number':
            self.fail(f'expected a number, found "{value}"')
        return int(value)

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take('module')
            module = self.module()
            if module.name in modules:
                self.fail(f'module {module.name} defined twice')
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(plain(self.identifier()))
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.port_order.append(self.identifier())
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            kind, value, line = self.peek()
            if value == 'endmodule':
                self.take()
                return module
            if value in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif value == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    self.fail('assignment widths differ')
                module.assigns.extend(zip(left, right))
            elif kind in ('name', 'escaped'):
                self.instance(module)
            else:
                self.fail(f'unexpected "{value}"')

    def declaration(self, module):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction != 'wire':
                module.ports[name] = direction
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == '#':
            self.fail(f'parameters on instance of {master}')
        line = self.peek()[2]
        instance = Instance(plain(master), plain(self.identifier()), line)
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = plain(self.identifier())
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            if pin in instance.pins:
                self.fail(f'pin {pin} of {instance.name} connected twice')
            instance.pins[pin] = bits
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'constant':
            self.take()
            return constant_bits(value, self)
        name = self.identifier()
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ':':
                self.take(':')
                lsb = self.number()
            self.take(']')
            step = -1 if msb >= lsb else 1
            return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
        return module.expand(name)


def constant_bits(text, parser):
    width, _, digits = text.partition("'")
    base = digits[0].lower()
    if base in 'sS':
        base = digits[1].lower()
        digits = digits[2:]
    else:
        digits = digits[1:]
    digits = digits.replace('_', '')
    if base != 'b' and base != 'h' and base != 'd' and base != 'o':
        parser.fail(f'constant {text}')
    if any(character in 'xXzZ?' for character in digits):
        parser.fail(f'unknown bits in constant {text}')
    value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
    width = int(width) if width else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()
