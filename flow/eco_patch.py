#!/usr/bin/env python3
import argparse
import random
import re
import sys

VECTORS = 16384
BUFFERS = re.compile(r"sg13g2_(buf|dly)\w*")


# cell views: pin directions, functions of outputs, and storage
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"dir": {}, "func": {}, "seq": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
                if match and cell is not None and pin is None:
                    pin = re.sub(r"\[\d+\]$", "", match.group(2))
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["seq"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        cell["dir"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cell["func"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return ["$const%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: ports, buses and instances with a net for each pin bit."""

    def __init__(self, path):
        self.inputs, self.outputs = [], []
        self.buses = {}
        self.insts = {}
        self.order = []
        stream = list(tokens(open(path).read()))
        position = 0

        def expect(kind, value=None):
            nonlocal position
            token = stream[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise SyntaxError("%s: %s where %s was expected" % (path, token, value or kind))
            position += 1
            return token[1]

        def reference():
            nonlocal position
            kind, value = stream[position]
            if kind == "const":
                position += 1
                return constant_bits(value)
            if kind == "sym" and value == "{":
                position += 1
                bits = []
                while True:
                    bits += reference()
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    expect("sym", "}")
                    return bits
            name = expect("id")
            if stream[position] == ("sym", "["):
                position += 1
                index = expect("num")
                expect("sym", "]")
                return ["%s[%s]" % (name, index)]
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            kind, value = stream[position]
            if value in ("module",):
                while stream[position] != ("sym", ";"):
                    position += 1
                position += 1
            elif value == "endmodule":
                position += 1
            elif value in ("input", "output", "wire"):
                position += 1
                span = None
                if stream[position] == ("sym", "["):
                    high = int(stream[position + 1][1])
                    low = int(stream[position + 3][1])
                    span = (high, low)
                    position += 5
                while True:
                    name = expect("id")
                    if span:
                        self.buses[name] = span
                        step = -1 if span[0] >= span[1] else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(span[0], span[1] + step, step)]
                    else:
                        bits = [name]
                    if value == "input":
                        self.inputs += bits
                    elif value == "output":
                        self.outputs += bits
                    if stream[position] == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ";")
                    break
            elif value == "assign":
                position += 1
                target = reference()
                expect("sym", "=")
                source = reference()
                expect("sym", ";")
                for index, (bit, driver) in enumerate(zip(target, source)):
                    name = "$assign_%d_%d" % (len(self.order), index)
                    self.insts[name] = ("$alias", {"A": driver, "X": bit})
                    self.order.append(name)
            elif kind == "id":
                master = expect("id")
                name = expect("id")
                expect("sym", "(")
                pins = {}
                while stream[position] != ("sym", ")"):
                    expect("sym", ".")
                    pin = expect("id")
                    expect("sym", "(")
                    bits = reference() if stream[position] != ("sym", ")") else []
                    expect("sym", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                    if stream[position] == ("sym", ","):
                        position += 1
                expect("sym", ")")
                expect("sym", ";")
                self.insts[name] = (master, pins)
                self.order.append(name)
            else:
                raise SyntaxError("%s: unexpected %s" % (path, value))


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Graph:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, cells, values):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name in netlist.order:
            master, pins = netlist.insts[name]
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit("no view of cell %s (instance %s)" % (master, name))
            for pin, net in pins.items():
                direction = cell["dir"].get(base_pin(pin))
                if direction is None:
                    raise SystemExit("no direction of %s/%s" % (master, pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = values
        self.memo = {}

    def is_logic(self, name):
        master = self.netlist.insts[name][0]
        cell = self.cells[master]
        return not cell["seq"] and bool(cell["func"])

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.memo[current] = source
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.insts[name]
            waiting = [pins[p] for p in self.cells[master]["dir"]
                       if self.cells[master]["dir"][p] == "input" and p in pins and pins[p] not in self.memo]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit("combinational loop at %s" % current)
                stack += waiting
                continue
            self.memo[current] = evaluate(self.cells[master]["func"][pin],
                                          {p: self.memo[pins[p]] for p in pins if p in self.cells[master]["dir"]
                                           and self.cells[master]["dir"][p] == "input"})
            stack.pop()
        return self.memo[net]

    def source(self, net):
        if net.startswith("$const"):
            return MASK if net == "$const1" else 0
        if net not in self.driver:
            if net in self.netlist.inputs:
                return self.values.key(("port", net))
            return 0
        name, pin = self.driver[net]
        if self.is_logic(name):
            return None
        if pin == "Q_N":
            return MASK ^ self.values.key((name, "Q"))
        return self.values.key((name, pin))


class Values:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}

    def key(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(VECTORS)
        return self.table[key]


MASK = (1 << VECTORS) - 1
COMPILED = {}


def evaluate(function, inputs):
    if function.strip() == "1":
        return MASK
    if function not in COMPILED:
        text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        COMPILED[function] = compile(text.strip(), function, "eval")
    return eval(COMPILED[function], {}, dict(inputs)) & MASK


def endpoints(graph):
    """Inputs of registers, memories and blocks, and the output ports."""
    points = {}
    for name in graph.netlist.order:
        if graph.is_logic(name):
            continue
        master, pins = graph.netlist.insts[name]
        for pin, net in pins.items():
            if graph.cells[master]["dir"].get(base_pin(pin)) != "output":
                points[(name, pin)] = net
    for port in graph.netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    cells["$alias"] = {"dir": {"A": "input", "X": "output"}, "func": {"X": "A"}, "seq": False}
    values = Values(1)
    old = Graph(Netlist(args.old), cells, values)
    new = Graph(Netlist(args.new), cells, values)
    routed = Netlist(args.routed)
    routed_graph = Graph(routed, cells, values)

    # the storage of both netlists must be the same
    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(old_points))[:10]
        raise SystemExit("storage differs: only old %s, only new %s" % (only_old, only_new))

    changed = sorted(point for point in new_points
                     if old.value(old_points[point]) != new.value(new_points[point]))
    for point in changed:
        print("changed endpoint: %s/%s" % point)

    # nets of the old netlist that the routed netlist still gives, by value
    given = {}
    for net in old.driver:
        name, pin = old.driver[net]
        if name not in routed.insts:
            continue
        old_master = old.netlist.insts[name][0]
        routed_master = routed.insts[name][0]
        if cells[old_master]["func"].get(pin) != cells[routed_master]["func"].get(pin):
            continue
        given.setdefault(old.value(net), (name, pin))
    for port in old.netlist.inputs:
        given.setdefault(old.value(port), ("port", port))

    # new logic down to given nets
    added = []
    built = {}
    counter = 0

    def build(net):
        nonlocal counter
        if net in built:
            return built[net]
        value = new.value(net)
        if value in given:
            built[net] = ("given",) + given[value]
            return built[net]
        if net not in new.driver or not new.is_logic(new.driver[net][0]):
            raise SystemExit("no given net for %s of the new netlist" % net)
        name, out_pin = new.driver[net]
        master, pins = new.netlist.insts[name]
        counter += 1
        instance = "%scell_%d" % (args.prefix, counter)
        target = "%snet_%d" % (args.prefix, counter)
        built[net] = ("new", target)
        connections = [(out_pin, ("new", target))]
        for pin, input_net in pins.items():
            if cells[master]["dir"].get(base_pin(pin)) == "input":
                connections.append((pin, build(input_net)))
        added.append((instance, master, connections))
        return built[net]

    rewires = []
    for point in changed:
        source = build(new_points[point])
        if point[0] == "port":
            raise SystemExit("changed output port %s is not handled" % point[1])
        # a chain of buffers that the layout added ahead of the endpoint stays
        name, pin = point
        net = routed.insts[name][1][pin]
        while net in routed_graph.driver:
            driver, driver_pin = routed_graph.driver[net]
            master = routed.insts[driver][0]
            if driver in old.netlist.insts or not BUFFERS.fullmatch(master) or len(routed_graph.loads[net]) != 1:
                break
            name, pin = driver, "A"
            net = routed.insts[driver][1]["A"]
        rewires.append((name, pin, source))

    # what no endpoint reads any more
    loads = {net: list(points) for net, points in routed_graph.loads.items()}
    for name, pin, source in rewires:
        loads[routed.insts[name][1][pin]].remove((name, pin))

    def given_net(source):
        if source[1] == "port":
            return source[2]
        return routed.insts[source[1]][1][source[2]]

    for instance, master, connections in added:
        for pin, source in connections[1:]:
            if source[0] == "given":
                loads.setdefault(given_net(source), []).append((instance, pin))
    for name, pin, source in rewires:
        if source[0] == "given":
            loads.setdefault(given_net(source), []).append((name, pin))
    removed = []
    queue = [routed.insts[name][1][pin] for name, pin, _ in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.outputs or net not in routed_graph.driver:
            continue
        driver, _ = routed_graph.driver[net]
        if driver in removed or not routed_graph.is_logic(driver):
            continue
        master, pins = routed.insts[driver]
        outputs = [p for p in pins if cells[master]["dir"].get(base_pin(p)) == "output"]
        if any(loads.get(pins[p]) for p in outputs):
            continue
        removed.append(driver)
        for pin, input_net in pins.items():
            if cells[master]["dir"].get(base_pin(pin)) == "input":
                loads[input_net].remove((driver, pin))
                queue.append(input_net)
    # a given net that a new cell reads is not removed
    for instance, master, connections in added:
        for pin, source in connections:
            if source[0] == "given" and source[1] in removed:
                raise SystemExit("new cell %s reads removed %s" % (instance, source[1]))
    for name, pin, source in rewires:
        if source[0] == "given" and source[1] in removed:
            raise SystemExit("endpoint %s/%s reads removed %s" % (name, pin, source[1]))

    def tcl(source):
        if source[0] == "new":
            return "{new %s}" % source[1]
        if source[1] == "port":
            return "{port {%s}}" % source[2]
        return "{pin {%s} %s}" % (source[1], source[2])

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_patch.py from %s, %s and %s\n" % (args.old, args.new, args.routed))
        out.write("set eco_added {\n")
        for instance, master, connections in added:
            out.write("  {%s %s {%s}}\n" % (instance, master,
                                            " ".join("{%s %s}" % (pin, tcl(source)) for pin, source in connections)))
        out.write("}\nset eco_rewired {\n")
        for name, pin, source in rewires:
            out.write("  {{%s} %s %s}\n" % (name, pin, tcl(source)))
        out.write("}\nset eco_removed {\n")
        for name in removed:
            out.write("  {%s}\n" % name)
        out.write("}\n")
    print("patch: %d changed endpoints, %d cells added, %d removed, %d pins rewired"
          % (len(changed), len(added), len(removed), len(rewires)))
    # the endpoints that each removed cell fed in the routed netlist
    rewired = {(name, pin): (name, pin) for name, pin, _ in rewires}
    endpoint_of = {(name, pin): point for (name, pin, _), point in zip(rewires, changed)}
    for name in removed:
        reached = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = routed.insts[current]
            for pin, net in pins.items():
                if cells[master]["dir"].get(base_pin(pin)) != "output":
                    continue
                for load in routed_graph.loads.get(net, []):
                    if load in rewired:
                        reached.add(re.sub(r"\$_\w+$", "", endpoint_of[load][0]))
                    elif load[0] in removed:
                        stack.append(load[0])
        print("removed: %s %s feeds %s" % (name, routed.insts[name][0], " ".join(sorted(reached))))
    for instance, master, connections in added:
        print("added: %s %s" % (instance, master))


if __name__ == "__main__":
    sys.exit(main())
