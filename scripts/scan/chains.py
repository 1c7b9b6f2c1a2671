import re


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.elements = []
        self.blocks = []
        self.domains = set()
        self.error = None
        self.problems = []
        self.clock_stop = None
        self.last = None


# connectivity of one netlist module, with the blocks below it reduced to
# their traced chains
class Level:
    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.errors = []
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.loads = {}
        self.drivers = {}
        for name, direction in module.ports.items():
            for bit in module.expand(name):
                net = self.find(bit)
                if direction == 'input':
                    self.drivers.setdefault(net, []).append(('port', bit))
                else:
                    self.loads.setdefault(net, []).append(('port', bit))

        self.pin_nets = []
        for index, instance in enumerate(module.instances):
            nets = {}
            self.pin_nets.append(nets)
            directions = self.directions(instance)
            if directions is None:
                continue
            for pin, bits in instance.pins.items():
                for pin_bit, bit in self.pin_bits(instance, pin, bits):
                    direction = directions.get(pin_bit)
                    if direction is None:
                        self.errors.append(f'{instance.name}: {instance.master} has no pin {pin_bit}')
                        continue
                    net = self.find(bit)
                    nets[pin_bit] = net
                    if direction == 'input':
                        self.loads.setdefault(net, []).append((index, pin_bit))
                    else:
                        self.drivers.setdefault(net, []).append((index, pin_bit))

        self.parities = {name: cell.unary_parity() for name, cell in cells.items()}
        self.clock_roots = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def directions(self, instance):
        cell = self.cells.get(instance.master)
        if cell is not None:
            directions = {pin: 'input' for pin in cell.inputs}
            directions.update({pin: 'output' for pin in cell.outputs})
            return directions
        block = self.blocks.get(instance.master)
        if block is not None:
            directions = {}
            for name, direction in block.module.ports.items():
                for bit in block.module.expand(name):
                    directions[bit] = direction
            return directions
        if instance.pins:
            self.errors.append(f'{instance.name}: no model of {instance.master}')
        return None

    def pin_bits(self, instance, pin, bits):
        block = self.blocks.get(instance.master)
        if block is None or pin not in block.module.ranges:
            if len(bits) > 1:
                self.errors.append(f'{instance.name}: {len(bits)} bits on pin {pin}')
                return []
            return [(pin, bit) for bit in bits]
        names = block.module.expand(pin)
        if len(names) != len(bits):
            self.errors.append(f'{instance.name}: {len(bits)} bits on the {len(names)}-bit pin {pin}')
            return []
        return list(zip(names, bits))

    def net_name(self, net):
        return net.lstrip('\\')

    # chain ends reachable from a net through buffers and inverters, and
    # the nets on the way that have more than one driver
    def reach(self, net):
        ends = []
        conflicts = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(self.drivers.get(net, [])) > 1:
                conflicts.append(net)
            for load in self.loads.get(net, []):
                if load[0] == 'port':
                    if load[1].startswith('scan_out['):
                        ends.append(('port', load[1], parity))
                    continue
                index, pin = load
                instance = self.module.instances[index]
                cell = self.cells.get(instance.master)
                if cell is not None:
                    if pin == 'SI' and cell.is_scan_flop():
                        ends.append(('flop', index, parity))
                        continue
                    step = self.parities.get(instance.master)
                    if step is not None:
                        output = self.pin_nets[index].get(cell.outputs[0])
                        if output is not None:
                            stack.append((output, parity ^ step))
                    continue
                block = self.blocks.get(instance.master)
                if block is not None:
                    match = re.fullmatch(r'scan_in\[(\d+)\]', pin)
                    if match:
                        ends.append(('block', (index, int(match.group(1))), parity))
        return ends, conflicts

    # clock port that a clock pin's net comes from through buffers, inverters
    # and clock gates, or where that trace stops
    def clock_root(self, net, pin):
        path = []
        root = None
        stop = None
        while True:
            if net is None:
                stop = f'{pin} is open'
                break
            if net in self.clock_roots:
                root, stop = self.clock_roots[net]
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                stop = f'net {self.net_name(net)} has {len(drivers)} drivers'
                break
            driver = drivers[0]
            if driver[0] == 'port':
                root = re.sub(r'\[\d+\]$', '', driver[1])
                break
            index, _ = driver
            instance = self.module.instances[index]
            cell = self.cells.get(instance.master)
            if cell is not None and self.parities.get(instance.master) is not None:
                pin = f'{instance.name} {cell.inputs[0]}'
                net = self.pin_nets[index].get(cell.inputs[0])
            elif cell is not None and cell.is_clock_gate():
                pin = f'{instance.name} CLK'
                net = self.pin_nets[index].get('CLK')
            else:
                stop = f'{instance.name} ({instance.master}) drives net {self.net_name(net)}'
                break
        for visited in path:
            self.clock_roots[visited] = (root, stop)
        return root, stop

    def add_clock(self, chain, net, pin):
        root, stop = self.clock_root(net, pin)
        chain.domains.add(root)
        if root is None and chain.clock_stop is None:
            chain.clock_stop = f'clock of {pin} not traced to a port: {stop}'

    def trace(self, index, claimed):
        chain = Chain(index)
        start = self.find(f'scan_in[{index}]')
        net = start
        while True:
            ends, conflicts = self.reach(net)
            where = f'at scan_in[{index}]' if net == start else f'after {chain.length} flops at net {self.net_name(net)}'
            if conflicts:
                drivers = len(self.drivers[conflicts[0]])
                chain.error = f'{drivers} drivers on net {self.net_name(conflicts[0])} after {chain.length} flops'
                return chain
            if not ends:
                chain.error = f'breaks {where}: no SI pin or scan_out among its loads'
                return chain
            if len(ends) > 1:
                names = ', '.join(self.describe(end) for end in ends[:3])
                chain.error = f'forks {where} to {names}'
                return chain
            kind, target, parity = ends[0]
            chain.parity ^= parity
            if kind == 'port':
                if target != f'scan_out[{index}]':
                    chain.error = f'ends at {target} after {chain.length} flops'
                return chain
            if target in claimed:
                chain.error = f'reaches {self.describe(ends[0])} again, already on chain {claimed[target]}'
                return chain
            claimed[target] = index
            if kind == 'flop':
                instance = self.module.instances[target]
                cell = self.cells[instance.master]
                step = cell.scan_parity()
                if step is None:
                    chain.error = f'{instance.master} does not pass SI to {cell.outputs}'
                    return chain
                chain.parity ^= step
                chain.length += 1
                chain.elements.append(instance.name)
                chain.last = instance.name
                self.add_clock(chain, self.pin_nets[target].get('CLK'), f'{instance.name} CLK')
                net = self.pin_nets[target].get(cell.outputs[0])
            else:
                block_index, block_chain = target
                instance = self.module.instances[block_index]
                block = self.blocks[instance.master]
                inner = block.chains[block_chain]
                if inner.error is not None:
                    chain.error = f'passes through {instance.name} chain {block_chain}, which fails'
                    return chain
                if inner.problems:
                    chain.problems.append(f'passes through {instance.name} chain {block_chain}, which fails')
                chain.parity ^= inner.parity
                chain.length += inner.length
                chain.elements.append(f'{instance.name}/{block_chain} ({inner.length} flops)')
                chain.blocks.append(f'{instance.name}/{block_chain}')
                chain.last = None
                for domain in inner.domains - {None}:
                    self.add_clock(chain, self.pin_nets[block_index].get(domain), f'{instance.name} {domain}')
                net = self.pin_nets[block_index].get(f'scan_out[{block_chain}]')
            if net is None:
                chain.error = f'breaks after {chain.length} flops: {self.describe(ends[0])} has no output net'
                return chain

    def describe(self, end):
        kind, target, _ = end
        if kind == 'port':
            return target
        if kind == 'flop':
            return self.module.instances[target].name
        return f'{self.module.instances[target[0]].name} scan_in[{target[1]}]'

    def scan_flops(self):
        return [index for index, instance in enumerate(self.module.instances)
                if instance.master in self.cells and self.cells[instance.master].is_scan_flop()]

    def block_chains(self):
        return [(index, chain) for index, instance in enumerate(self.module.instances)
                if instance.master in self.blocks
                for chain in range(len(self.blocks[instance.master].chains))]
