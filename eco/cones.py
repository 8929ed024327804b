#!/usr/bin/env python3
"""Fan-in cones that differ between release 1.2's netlist and a patched one"""
import argparse
import hashlib
import json
import random
import re
import sys


def parse_liberty(paths):
    """Cell name -> (pin directions, combinational)"""
    cells = {}
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            sequential = re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) is not None
            gating = 'clock_gating_integrated_cell' in body
            pad = re.search(r'\bis_pad\s*:\s*true|\bpad_cell\s*:\s*true', body) is not None
            function = re.search(r'\bfunction\s*:', body) is not None
            combinational = function and not (sequential or gating or pad)
            cells[name] = (pins, combinational)
    return cells, functions


IDENT = r'(\\\S+|[A-Za-z_][\w$]*)'


def parse_netlist(path):
    """Instances (name -> (cell, {pin: net})), input and output ports"""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(');') + 2:text.rindex('endmodule')]
    inputs, outputs = [], []
    instances = {}
    statements = body.split(';')
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            rest = statement[len(head):].strip()
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            names = []
            if width:
                high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in [n.strip() for n in rest.split(',')]:
                    names += ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [n.strip() for n in rest.split(',')]
            (inputs if head == 'input' else outputs).extend(names)
            continue
        if head in ('wire', 'assign'):
            if head == 'assign':
                left, right = [side.strip() for side in statement[len('assign'):].split('=', 1)]
                instances['assign %s' % left] = ('assign', {'A': normal(right), 'X': normal(left)})
            continue
        match = re.match(IDENT + r'\s+' + IDENT + r'\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            sys.exit('cones: cannot read the statement: %s' % statement[:120])
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            value = connection.group(2)
            if value.startswith('{'):
                bits = [normal(bit) for bit in value.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (connection.group(1), index)] = bit
            elif value:
                pins[connection.group(1)] = normal(value)
        instances[unescape(name)] = (cell, pins)
    return instances, inputs, outputs


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def normal(net):
    net = net.strip()
    if net.startswith('\\'):
        parts = net.split()
        return parts[0][1:] + ''.join(parts[1:])
    return re.sub(r'\s+', '', net)


def liberty_expression(function):
    """A Liberty function as a Python expression on integers of patterns"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        text = xor_expression()
        while peek() in ('+', '|'):
            take()
            text = '(%s | %s)' % (text, xor_expression())
        return text

    def xor_expression():
        text = and_expression()
        while peek() == '^':
            take()
            text = '(%s ^ %s)' % (text, and_expression())
        return text

    def and_expression():
        text = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            text = '(%s & %s)' % (text, unary())
        return text

    def unary():
        if peek() == '!':
            take()
            return '(MASK ^ %s)' % unary()
        text = primary()
        while peek() == "'":
            take()
            text = '(MASK ^ %s)' % text
        return text

    def primary():
        token = take()
        if token == '(':
            text = or_expression()
            if take() != ')':
                raise ValueError(function)
            return text
        if token == '0':
            return '0'
        if token == '1':
            return 'MASK'
        if not re.fullmatch(r'[A-Za-z_]\w*', token):
            raise ValueError(function)
        return token

    text = or_expression()
    if position != len(tokens):
        raise ValueError(function)
    return text


def cell_family(cell):
    """The cell's logic without its drive strength; delay cells are buffers"""
    family = re.sub(r'_\d+$', '', cell)
    return 'sg13g2_dlygate' if family.startswith('sg13g2_dlygate') else family


class Netlist:
    def __init__(self, path, library):
        self.instances, self.inputs, self.outputs = parse_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            directions = self.directions(cell)
            for pin, net in pins.items():
                if directions.get(pin, 'input') == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.inverted = {}

    def directions(self, cell):
        if cell == 'assign':
            return {'A': 'input', 'X': 'output'}
        return self.library.get(cell, ({}, False))[0]

    def combinational(self, name):
        cell = self.instances[name][0]
        return cell == 'assign' or self.library.get(cell, ({}, False))[1]

    def signature(self, net):
        """Digest of the logic that drives net, back to the boundary"""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            text = None
            if re.fullmatch(r"1'b[01]", current):
                text = 'constant ' + current
            elif current not in self.driver:
                text = ('port ' if current in self.inputs else 'undriven ') + current
            else:
                name, pin = self.driver[current]
                if not self.combinational(name):
                    text = 'boundary %s/%s' % (name, pin)
                else:
                    cell, pins = self.instances[name]
                    inputs = sorted((p, n) for p, n in pins.items() if self.directions(cell).get(p, 'input') != 'output')
                    missing = [n for _, n in inputs if n not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    family = cell_family(cell)
                    if family in ('sg13g2_buf', 'sg13g2_dlygate', 'assign') and len(inputs) == 1:
                        self.memo[current] = self.memo[inputs[0][1]]
                        stack.pop()
                        continue
                    if family == 'sg13g2_inv' and len(inputs) == 1:
                        inner = self.memo[inputs[0][1]]
                        if inner in self.inverted:
                            self.memo[current] = self.inverted[inner]
                            stack.pop()
                            continue
                    text = '%s/%s(%s)' % (family, pin, ','.join('%s=%s' % (p, self.memo[n]) for p, n in inputs))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            if text.startswith('sg13g2_inv/'):
                self.inverted[self.memo[current]] = self.memo[self.instances[self.driver[current][0]][1]['A']]
            stack.pop()
        return self.memo[net]

    def simulate(self, functions, width, seed):
        """Values of every net over width random patterns, one bit each"""
        mask = (1 << width) - 1
        values = {}
        compiled = {}
        def boundary(name):
            digest = hashlib.sha256(('%d %s' % (seed, name)).encode()).digest()
            return random.Random(digest).getrandbits(width)
        stack = []
        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if re.fullmatch(r"1'b[01]", current):
                    values[current] = mask if current.endswith('1') else 0
                elif current not in self.driver:
                    values[current] = boundary(current)
                else:
                    name, pin = self.driver[current]
                    if not self.combinational(name):
                        values[current] = boundary('%s/%s' % (name, pin))
                    else:
                        cell, pins = self.instances[name]
                        inputs = {p: n for p, n in pins.items() if self.directions(cell).get(p, 'input') != 'output'}
                        missing = [n for n in inputs.values() if n not in values]
                        if missing:
                            stack.extend(missing)
                            continue
                        if cell == 'assign':
                            values[current] = values[inputs['A']]
                        else:
                            key = (cell, pin)
                            if key not in compiled:
                                if pin not in functions.get(cell, {}):
                                    sys.exit('cones: no function for %s/%s' % key)
                                compiled[key] = compile(liberty_expression(functions[cell][pin]), key[0], 'eval')
                            scope = {p: values[n] for p, n in inputs.items()}
                            scope['MASK'] = mask
                            values[current] = eval(compiled[key], {}, scope) & mask
                stack.pop()
        return values

    def endpoints(self):
        """(instance, pin) -> net, for every input of a boundary cell and every output port"""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if self.combinational(name):
                continue
            directions = self.directions(cell)
            for pin, net in pins.items():
                if directions.get(pin, 'input') != 'output':
                    result[(name, pin)] = net
        for port in self.outputs:
            result[('port', port)] = port
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library, functions = parse_liberty(arguments.lib)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()
    if set(base_endpoints) != set(new_endpoints):
        only_base = sorted(set(base_endpoints) - set(new_endpoints))[:10]
        only_new = sorted(set(new_endpoints) - set(base_endpoints))[:10]
        sys.exit('cones: the netlists differ in their boundary: %s / %s' % (only_base, only_new))

    # Logic that the layout already has, by signature: the net and its driver
    # there, taken ahead of buffers and delay cells where the logic has both
    layout = Netlist(arguments.layout, library)
    base_nets = {}
    for net in layout.driver:
        signature = layout.signature(net)
        driver = layout.driver[net]
        cell = layout.instances[driver[0]][0]
        buffered = cell_family(cell) in ('sg13g2_buf', 'sg13g2_dlygate')
        if signature not in base_nets or (base_nets[signature][2] and not buffered):
            base_nets[signature] = (net, driver, buffered)

    # Changed endpoints: those whose values differ over random patterns of
    # the boundary, which both netlists name alike. A difference that the
    # patterns miss is caught by the equivalence of the result with the new
    # netlist.
    base_values = base.simulate(functions, arguments.patterns, 1)
    new_values = new.simulate(functions, arguments.patterns, 1)
    changed = sorted(key for key, net in new_endpoints.items()
                     if new.signature(net) != base.signature(base_endpoints[key])
                     and new_values[net] != base_values[base_endpoints[key]])

    # New cells, from each changed endpoint back to logic that the base has
    cells = {}
    nets = {}
    def reference(net):
        signature = new.signature(net)
        if re.fullmatch(r"1'b[01]", net):
            return {'constant': int(net[-1])}
        if signature in base_nets:
            base_net, (driver, pin), _ = base_nets[signature]
            if re.fullmatch(r"1'b[01]", base_net):
                return {'constant': int(base_net[-1])}
            return {'driver': driver, 'pin': pin, 'base_net': base_net}
        if net not in new.driver:
            sys.exit('cones: the new cone reads %s, which has no driver and no match in the base' % net)
        name, pin = new.driver[net]
        if not new.combinational(name):
            sys.exit('cones: boundary %s/%s of the new netlist is not in the base' % (name, pin))
        if name not in cells:
            cell, pins = new.instances[name]
            cells[name] = None
            cells[name] = {'cell': cell, 'pins': {p: reference(n) if new.directions(cell).get(p, 'input') != 'output'
                                                   else {'new': n} for p, n in sorted(pins.items())}}
        nets[net] = True
        return {'new': net}

    if not changed:
        sys.exit('cones: no endpoint differs between the netlists')

    endpoints = []
    for key in changed:
        net = new_endpoints[key]
        endpoints.append({'instance': key[0], 'pin': key[1], 'base_net': base_endpoints[key], 'net': reference(net)})

    # Base cells that only the changed cones read, which the ECO sweeps
    read = {}
    for key in changed:
        stack = [base_endpoints[key]]
        while stack:
            net = stack.pop()
            if net not in base.driver:
                continue
            name, _ = base.driver[net]
            if not base.combinational(name) or name in read:
                continue
            read[name] = True
            cell, pins = base.instances[name]
            stack += [n for p, n in pins.items() if base.directions(cell).get(p, 'input') != 'output']

    summary = {'changed_endpoints': ['%s/%s' % key for key in changed],
               'new_cells': len(cells), 'base_cone_cells': len(read),
               'endpoints': endpoints, 'cells': cells}
    json.dump(summary, open(arguments.out, 'w'), indent=1, sort_keys=True)

    # The same for the layout session, as Tcl lists
    def tcl_reference(ref):
        if 'constant' in ref:
            return '{constant %d}' % ref['constant']
        if 'driver' in ref:
            return '{driver {%s} {%s}}' % (ref['driver'], ref['pin'])
        return '{new {%s}}' % ref['new']
    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# Written by eco/cones.py from %s against %s\n' % (arguments.new, arguments.base))
        tcl.write('set cone_endpoints {\n')
        for endpoint in endpoints:
            tcl.write('  {{%s} {%s} %s}\n' % (endpoint['instance'], endpoint['pin'], tcl_reference(endpoint['net'])))
        tcl.write('}\nset cone_cells {\n')
        for name, cell in sorted(cells.items()):
            pins = ' '.join('{{%s} %s}' % (pin, tcl_reference(ref)) for pin, ref in sorted(cell['pins'].items()))
            tcl.write('  {{%s} %s {%s}}\n' % (name, cell['cell'], pins))
        tcl.write('}\n')
    print('cones: %d changed endpoints, %d new cells, %d cells in the base cones' % (len(changed), len(cells), len(read)))
    for key in changed:
        print('cones: changed %s/%s' % key)


if __name__ == '__main__':
    main()
