#!/usr/bin/env python3
"""Plans a functional ECO on a routed database.

Compares the fan-in cones of every endpoint in the released and the patched synthesized
netlists, copies the cones that changed into the database, sweeps the cells that the change
leaves without a functional load, and closes the scan chains around the removed flops.
Writes the edit as a Tcl script of database commands and a report.

usage: plan.py OLD_SYNTH NEW_SYNTH DB_DUMP MASTERS OUT_TCL OUT_REPORT LIBERTY...
"""

import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram)')
TIE = re.compile(r'^TIE(HI|LO)')
SCAN_PINS = {'SI', 'SE'}
SCAN_OUT = re.compile(r'^scan_out')


def read_masters(path):
    """master -> {pin: direction}, and the set of block masters"""
    pins = defaultdict(dict)
    blocks = set()
    for line in open(path):
        fields = line.split()
        if fields[0] == 'M':
            if fields[2] == 'BLOCK':
                blocks.add(fields[1])
        else:
            pins[fields[1]][fields[2]] = fields[3]
    return pins, blocks


def split_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',')]
    return [text]


def read_verilog(path):
    """instances as {name: (master, {pin: [nets]})} and ports as {name: direction}"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    identifier = r'(\\\S+|[A-Za-z_][\w$]*)'
    for match in re.finditer(r'^\s*([A-Za-z_]\w*)\s+' + identifier + r'\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', body):
            bits = [net.strip() for net in split_bits(nets)]
            connections[pin] = [net[1:] if net.startswith('\\') else net for net in bits]
        instances[name] = (master, connections)
    return instances, ports


def expand_pins(pin, nets):
    """(pin bit name, net) pairs: a bus pin's bits are given high first"""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f'{pin}[{len(nets) - 1 - index}]', net) for index, net in enumerate(nets)]


class Netlist:
    """a flat netlist with a driver and loads for each net"""

    def __init__(self, master_pins, blocks):
        self.master_pins = master_pins
        self.blocks = blocks
        self.cells = {}                  # name -> master
        self.pins = defaultdict(dict)    # cell -> {pin: net}
        self.driver = {}                 # net -> (cell, pin) or ('PORT', name)
        self.loads = defaultdict(set)    # net -> {(cell, pin)} or ('PORT', name)
        self.ports = {}                  # name -> (direction, net)
        self.raw_names = {}              # plain name -> the database's name

    def add_cell(self, name, master):
        self.cells[name] = master

    def direction(self, master, pin):
        pins = self.master_pins.get(master)
        if pins is None:
            raise SystemExit(f'eco plan: no pins known for master {master}')
        base = pin.split('[')[0]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise SystemExit(f'eco plan: master {master} has no pin {pin}')

    def connect(self, cell, pin, net):
        direction = self.direction(self.cells[cell], pin)
        if direction in ('POWER', 'GROUND'):
            return
        self.pins[cell][pin] = net
        if direction == 'OUTPUT':
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].add((cell, pin))

    def disconnect(self, cell, pin):
        net = self.pins[cell].pop(pin)
        if self.driver.get(net) == (cell, pin):
            del self.driver[net]
        self.loads[net].discard((cell, pin))

    def add_port(self, name, direction, net):
        self.ports[name] = (direction, net)
        if direction == 'INPUT':
            self.driver[net] = ('PORT', name)
        else:
            self.loads[net].add(('PORT', name))

    def is_sequential(self, cell):
        master = self.cells[cell]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def inputs(self, cell):
        master = self.cells[cell]
        return [(pin, net) for pin, net in self.pins[cell].items()
                if self.direction(master, pin) != 'OUTPUT']

    def outputs(self, cell):
        master = self.cells[cell]
        return [(pin, net) for pin, net in self.pins[cell].items()
                if self.direction(master, pin) == 'OUTPUT']

    def endpoints(self):
        """the data inputs of sequential cells and blocks, and the output ports"""
        points = []
        for cell in self.cells:
            if self.is_sequential(cell):
                for pin, net in self.inputs(cell):
                    if pin not in SCAN_PINS and pin != 'CLK' and not pin.startswith('clk'):
                        points.append(((cell, pin), net))
        for name, (direction, net) in self.ports.items():
            if direction == 'OUTPUT' and not SCAN_OUT.match(name):
                points.append((('PORT', name), net))
        return points


def netlist_from_verilog(path, master_pins, blocks):
    instances, ports = read_verilog(path)
    netlist = Netlist(master_pins, blocks)
    for name, (master, _) in instances.items():
        netlist.add_cell(name, master)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for bit_pin, net in expand_pins(pin, nets):
                netlist.connect(name, bit_pin, net)
    for name, direction in ports.items():
        netlist.add_port(name, direction.upper(), name)
    return netlist


def plain(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def netlist_from_dump(path, master_pins, blocks):
    """the database's netlist under plain names; raw_names gives the database's own"""
    netlist = Netlist(master_pins, blocks)
    status = {}
    rows = []
    for line in open(path):
        row = line.rstrip('\n').split('\t')
        for index in {'I': [1], 'P': [1, 3], 'T': [3]}[row[0]]:
            plain_name = plain(row[index])
            if plain_name != row[index]:
                netlist.raw_names[plain_name] = row[index]
            row[index] = plain_name
        rows.append(row)
    for row in rows:
        if row[0] == 'I':
            netlist.add_cell(row[1], row[2])
            status[row[1]] = (row[3], row[4] == '1')
    for row in rows:
        if row[0] == 'P':
            netlist.connect(row[1], row[2], row[3])
        elif row[0] == 'T':
            netlist.add_port(row[1], row[2], row[3])
    return netlist, status


def read_functions(paths):
    """master -> {output pin: function}, from Liberty"""
    import gzip
    functions = defaultdict(dict)
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                    functions[cell][pin] = compile(expression.strip(), f'{cell}/{pin}', 'eval')
    return functions


class RandomValues:
    """each net's values over a set of random patterns, with leaves named alike in both
    netlists taking the same patterns"""

    def __init__(self, netlist, functions, width):
        import random
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.random = random

    def leaf_value(self, key):
        generator = self.random.Random(repr(key))
        return generator.getrandbits(self.width)

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        if driver[0] == 'PORT':
            return self.leaf_value(('port', driver[1]))
        master = self.netlist.cells[driver[0]]
        if self.netlist.is_sequential(driver[0]):
            return self.leaf_value(('reg', driver[0], driver[1]))
        if master.startswith('TIEHI'):
            return self.mask
        if master.startswith('TIELO'):
            return 0
        return None

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(cell)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f'eco plan: no function for {master}/{pin}')
            values = {name: self.memo[n] for name, n in inputs}
            self.memo[current] = eval(function, {}, values) & self.mask
            stack.pop()
        return self.memo[net]


def live_cells(netlist):
    """cells with a functional path to an output port or a block input, scan pins left out"""
    live = set()
    queue = deque()
    for name, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT' and not SCAN_OUT.match(name):
            queue.append(net)
    for cell in netlist.cells:
        if netlist.cells[cell] in netlist.blocks:
            live.add(cell)
            for pin, net in netlist.inputs(cell):
                queue.append(net)
    seen_nets = set()
    while queue:
        net = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'PORT' or driver[0] in live:
            continue
        live.add(driver[0])
        for pin, input_net in netlist.inputs(driver[0]):
            if pin in SCAN_PINS and netlist.is_sequential(driver[0]):
                continue
            queue.append(input_net)
    return live


def tcl_name(netlist, name):
    return '{' + netlist.raw_names.get(name, name) + '}'


def main():
    old_path, new_path, dump_path, masters_path, tcl_path, report_path = sys.argv[1:7]
    libraries = sys.argv[7:]
    master_pins, blocks = read_masters(masters_path)
    old = netlist_from_verilog(old_path, master_pins, blocks)
    new = netlist_from_verilog(new_path, master_pins, blocks)
    db, status = netlist_from_dump(dump_path, master_pins, blocks)
    report = []

    # endpoints whose function changed, found by random patterns on both netlists
    # Synthesis restructures most cones when any of the RTL changes, so cones are compared by
    # their values over 4,096 random patterns, with registers, blocks and ports of one name
    # given the same patterns in both. A difference that no pattern shows is left to the
    # equivalence of the final netlist with the patched one.
    functions = read_functions(libraries)
    old_values, new_values = RandomValues(old, functions, 4096), RandomValues(new, functions, 4096)
    old_points = {point: old_values.net(net) for point, net in old.endpoints()}
    new_points = {point: (new_values.net(net), net) for point, net in new.endpoints()}
    old_registers = {c for c in old.cells if old.is_sequential(c)}
    new_registers = {c for c in new.cells if new.is_sequential(c)}
    removed_registers = sorted(old_registers - new_registers)
    added_registers = sorted(new_registers - old_registers)
    changed = sorted(point for point, (key, _) in new_points.items()
                     if point in old_points and old_points[point] != key
                     and point[0] in old_registers)
    changed_ports = sorted(point for point, (key, _) in new_points.items()
                           if point[0] == 'PORT' and old_points.get(point) != key)
    report.append(f'synthesized cells: {len(old.cells)} released, {len(new.cells)} patched')
    report.append(f'registers removed by the patch: {len(removed_registers)}')
    report += [f'  {name}' for name in removed_registers]
    report.append(f'registers added by the patch: {len(added_registers)}')
    report += [f'  {name}' for name in added_registers]
    report.append(f'endpoints whose cone changed: {len(changed) + len(changed_ports)}')
    report += [f'  {cell}/{pin}' for cell, pin in changed + changed_ports]
    if added_registers:
        raise SystemExit('eco plan: the patch adds registers, which this stage does not place')
    if changed_ports:
        raise SystemExit('eco plan: an output port cone changed, which this stage does not copy')

    # The new cones, copied up to registers, blocks and ports, or up to any net of the
    # released layout that shows the same values on every pattern, which is taken as it is.
    live_before = live_cells(db)
    db_values = RandomValues(db, functions, 4096)
    known = {}
    for net, driver in db.driver.items():
        if driver[0] != 'PORT' and driver[0] in live_before and not db.is_sequential(driver[0]):
            value = db_values.net(net)
            if value not in (0, db_values.mask):
                known.setdefault(value, net)
    commands = []
    cone_cells = []
    nets = {}
    reused = 0

    def leaf_net(net):
        driver = new.driver[net]
        if driver[0] == 'PORT':
            port_net = db.ports[driver[1]][1]
            loads = [cell for cell, _ in db.loads[port_net] if cell != 'PORT']
            # an input port feeds its buffer, whose output the logic uses
            if len(loads) == 1 and db.cells[loads[0]].startswith('BUF'):
                return db.outputs(loads[0])[0][1]
            return port_net
        if driver[0] not in db.cells:
            raise SystemExit(f'eco plan: leaf {driver[0]} is not in the database')
        result = db.pins[driver[0]].get(driver[1])
        if result is None:
            raise SystemExit(f'eco plan: {driver[0]}/{driver[1]} is open in the database')
        return result

    for point in changed:
        queue = deque([new_points[point][1]])
        while queue:
            net = queue.popleft()
            if net in nets:
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f'eco plan: net {net} of the patched netlist has no driver')
            if driver[0] == 'PORT' or new.is_sequential(driver[0]):
                nets[net] = leaf_net(net)
                continue
            value = new_values.net(net)
            if value in known:
                nets[net] = known[value]
                reused += 1
                continue
            nets[net] = f'eco_net_{len(cone_cells)}'
            cone_cells.append(driver[0])
            for _, input_net in new.inputs(driver[0]):
                queue.append(input_net)
    names = {cell: f'eco_cell_{index}' for index, cell in enumerate(cone_cells)}
    report.append(f'nets of the released layout taken into the new cones: {reused}')

    for cell in cone_cells:
        for pin, net in new.outputs(cell):
            if nets.get(net, '').startswith('eco_net_'):
                commands.append(f'eco_net {nets[net]}')
    for cell in cone_cells:
        master = new.cells[cell]
        commands.append(f'eco_cell {names[cell]} {master}')
        db.add_cell(names[cell], master)
        for pin, net in sorted(new.pins[cell].items()):
            target = nets[net]
            commands.append(f'eco_connect {names[cell]} {pin} {tcl_name(db, target)}')
            db.connect(names[cell], pin, target)

    # each changed register takes its new cone
    for cell, pin in changed:
        target = nets[new_points[(cell, pin)][1]]
        commands.append(f'eco_disconnect {tcl_name(db, cell)} {pin}')
        db.disconnect(cell, pin)
        commands.append(f'eco_connect {tcl_name(db, cell)} {pin} {tcl_name(db, target)}')
        db.connect(cell, pin, target)

    # cells that had a functional load and have none now; the clock tree keeps its cells
    live_after = live_cells(db)
    dead = sorted(c for c in live_before - live_after if c in db.cells)
    clock_cells = [c for c in dead if c.startswith(('clkbuf', 'clkload')) or db.cells[c].startswith('ICG')]
    if clock_cells:
        raise SystemExit(f'eco plan: the sweep reaches clock cells {clock_cells}')
    kept_untouched = [c for c in dead if status.get(c, ('', False))[1]]
    if kept_untouched:
        raise SystemExit(f'eco plan: the sweep reaches dont_touch cells {kept_untouched}')
    dead_set = set(dead)
    unremoved = [r for r in removed_registers if r not in dead_set]
    if unremoved:
        raise SystemExit(f'eco plan: registers that the patch removes are still live: {unremoved}')
    extra = [c for c in dead if db.is_sequential(c) and c not in removed_registers]
    if extra:
        raise SystemExit(f'eco plan: the sweep removes registers that the patch keeps: {extra}')

    # scan inputs and outputs fed through removed cells are joined to the chain ahead of them
    def chain_source(net):
        inverted = 0
        while True:
            driver = db.driver.get(net)
            if driver is None or driver[0] == 'PORT' or driver[0] not in dead_set:
                return net, inverted
            pins = dict(db.inputs(driver[0]))
            if db.is_sequential(driver[0]):
                if 'SI' not in pins:
                    raise SystemExit(f'eco plan: removed register {driver[0]} has no scan input')
                net = pins['SI']
            elif len(pins) == 1:
                master = db.cells[driver[0]]
                inverted ^= master.startswith('INV')
                net = next(iter(pins.values()))
            else:
                raise SystemExit(f'eco plan: scan path runs through removed gate {driver[0]}')

    restitched = []
    for cell in dead:
        for pin, net in db.outputs(cell):
            for load in sorted(db.loads[net]):
                # scan pins, and buffers on the scan path, which have no functional load
                if load[0] == 'PORT' or load[0] not in dead_set:
                    if load[0] == 'PORT' or load[1] in SCAN_PINS or load[0] not in live_after:
                        restitched.append((load, net))
                    else:
                        raise SystemExit(f'eco plan: live load {load} on removed cell {cell}')
    restitch_commands = []
    for load, net in restitched:
        source, inverted = chain_source(net)
        if inverted:
            raise SystemExit(f'eco plan: the scan path to {load} runs through a removed inverter')
        if load[0] == 'PORT':
            raise SystemExit(f'eco plan: {load[1]} is fed by a removed cell')
        restitch_commands.append(f'eco_disconnect {tcl_name(db, load[0])} {load[1]}')
        restitch_commands.append(f'eco_connect {tcl_name(db, load[0])} {load[1]} {tcl_name(db, source)}')
        report.append(f'scan: {load[0]}/{load[1]} now from {source}')

    for cell in dead:
        commands.append(f'eco_remove {tcl_name(db, cell)}')
    commands += restitch_commands

    report.append(f'cells added: {len(cone_cells)}')
    report += [f'  {names[c]} {new.cells[c]} (synthesized as {c})' for c in cone_cells]
    report.append(f'cells removed: {len(dead)}')
    report += [f'  {c} {db.cells[c]}' for c in dead]
    report.append(f'scan inputs joined again: {len(restitched)}')

    with open(tcl_path, 'w') as out:
        out.write('\n'.join(commands) + '\n')
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print(f'eco plan: {len(changed)} changed registers, {len(cone_cells)} cells added, '
          f'{len(dead)} removed, {len(restitched)} scan inputs joined again')


if __name__ == '__main__':
    main()
