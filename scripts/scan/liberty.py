import gzip
import re

GROUP = re.compile(
    r'[{}]'
    r'|\b(cell|pin|pg_pin|bus|bundle|ff|latch|statetable)\s*\(([^)]*)\)'
    r'|\b(direction|function|next_state)\s*:\s*("[^"]*"|[^;\n]*)\s*;'
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False

    def is_scan_flop(self):
        return self.state is not None and 'SI' in self.inputs and 'SE' in self.inputs

    def is_clock_gate(self):
        return self.sequential and self.state is None and 'GCLK' in self.outputs and 'CLK' in self.inputs

    def unary_parity(self):
        # 0 for a buffer, 1 for an inverter, None for anything else
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        values = [evaluate(function, {self.inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        return None

    def scan_parity(self):
        # output seen from SI with SE high, as a parity; None unless the
        # output follows SI alone
        if not self.is_scan_flop() or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None or self.next_state is None:
            return None
        parities = set()
        for data in (0, 1):
            values = []
            for scan_in in (0, 1):
                inputs = {name: 0 for name in self.inputs}
                inputs.update({'SE': 1, 'SI': scan_in, 'D': data})
                state = evaluate(self.next_state, inputs)
                values.append(evaluate(function, {self.state[0]: state, self.state[1]: 1 - state}))
            if values[0] == values[1]:
                return None
            parities.add(values[0])
        return parities.pop() if len(parities) == 1 else None


TABLE = re.compile(r'(?:values|index_[123])\s*\([^)]*\)\s*;')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', re.M)


def read(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if wanted is not None and name not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = TABLE.sub('', text[start.end():end])
            cells[name] = _read_cell(name, body, path)
    return cells


def _read_cell(name, text, path):
    cell = Cell(name)
    depth = 0
    pin = None
    pin_depth = None
    group = None
    group_depth = None
    for match in GROUP.finditer(text):
        token = match.group(0)
        if token == '{':
            depth += 1
            continue
        if token == '}':
            depth -= 1
            if pin is not None and depth < pin_depth:
                pin = None
            if group is not None and depth < group_depth:
                group = None
            continue
        kind, argument = match.group(1), match.group(2)
        if kind in ('pin', 'pg_pin'):
            if kind == 'pin' and depth == 1:
                pin = argument.strip().strip('"')
                pin_depth = depth + 1
            continue
        if kind in ('bus', 'bundle', 'cell'):
            raise ValueError(f'{path}: {kind} inside cell {name} is not supported')
        if kind in ('ff', 'latch', 'statetable'):
            cell.sequential = True
            if kind == 'ff':
                cell.state = tuple(part.strip().strip('"') for part in argument.split(','))
            group = kind
            group_depth = depth + 1
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        if attribute == 'direction' and pin is not None and depth == pin_depth:
            if value == 'input':
                cell.inputs.append(pin)
            elif value in ('output', 'inout'):
                cell.outputs.append(pin)
        elif attribute == 'function' and pin is not None and depth == pin_depth:
            cell.functions[pin] = value
        elif attribute == 'next_state' and group == 'ff':
            cell.next_state = value
    return cell


# boolean functions of Liberty: ! and ' for not, * & and juxtaposition for
# and, + and | for or, ^ for xor
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def evaluate(function, values):
    tokens = []
    position = 0
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if match is None:
            if function[position:].strip() == '':
                break
            raise ValueError(f'cannot read function "{function}"')
        tokens.append(match.group(1))
        position = match.end()
    result, position = _or(tokens, 0, values)
    if position != len(tokens):
        raise ValueError(f'cannot read function "{function}"')
    return result


def _or(tokens, position, values):
    result, position = _xor(tokens, position, values)
    while position < len(tokens) and tokens[position] in ('+', '|'):
        right, position = _xor(tokens, position + 1, values)
        result |= right
    return result, position


def _xor(tokens, position, values):
    result, position = _and(tokens, position, values)
    while position < len(tokens) and tokens[position] == '^':
        right, position = _and(tokens, position + 1, values)
        result ^= right
    return result, position


def _and(tokens, position, values):
    result, position = _unary(tokens, position, values)
    while position < len(tokens) and tokens[position] not in ('+', '|', '^', ')'):
        if tokens[position] in ('*', '&'):
            position += 1
        right, position = _unary(tokens, position, values)
        result &= right
    return result, position


def _unary(tokens, position, values):
    if position >= len(tokens):
        raise ValueError('function ends early')
    token = tokens[position]
    if token == '!':
        result, position = _unary(tokens, position + 1, values)
        result = 1 - result
    elif token == '(':
        result, position = _or(tokens, position + 1, values)
        if position >= len(tokens) or tokens[position] != ')':
            raise ValueError('unbalanced parentheses')
        position += 1
    elif token in ('0', '1'):
        result = int(token)
        position += 1
    elif token in values:
        result = values[token]
        position += 1
    else:
        raise ValueError(f'unknown name {token}')
    while position < len(tokens) and tokens[position] == "'":
        result = 1 - result
        position += 1
    return result, position
