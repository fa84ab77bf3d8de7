# ===========================================================================
# netlist.py
# Liberty pins and flattened structural Verilog
# ===========================================================================

import gzip
import re

from flat_inputs import InputError


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}         # pin or bus name: direction
        self.functions = {}    # output pin: function
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.memory = False

    def direction(self, pin):
        return self.pins.get(pin.split("[")[0], "")

    def kind(self):
        inputs = [pin for pin, way in self.pins.items() if way == "input"]
        outputs = [pin for pin, way in self.pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not self.sequential:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return ""


def read_liberty(paths):
    """Cells by name with their pin directions, clock pins, functions and kind."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
            lines = handle.read().splitlines()
        except OSError as error:
            raise InputError("cannot read Liberty %s: %s" % (path, error))
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in lines:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell, cell_depth = cells.setdefault(name, Cell(name)), depth
                elif cell and kind in ("pin", "bus") and pin is None:
                    pin, pin_depth = name, depth
                elif cell and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell and kind == "memory":
                    cell.memory = True
            elif cell:
                value = attribute.match(line)
                if value:
                    key, text = value.group(1), value.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.gate = True
                    elif pin and key == "direction" and pin not in cell.pins:
                        cell.pins[pin] = text
                    elif pin and key == "function":
                        cell.functions[pin] = text
                    elif pin and key == "clock" and text == "true":
                        cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# ---------------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # port names in declared order
        self.widths = {}       # name: (msb, lsb) of every vector port or wire
        self.directions = {}
        self.instances = []    # (master, instance, {pin: [net bits]})
        self.assigns = []      # (left bits, right bits)


def bits(module, name):
    """The bits of a net or port named without a select, most significant first."""
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError("cannot read netlist %s: %s" % (path, error))
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_module(tokens, position, path):
    module = Module(name_of(tokens[position]))
    position += 1
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "endmodule":
            return module, position
        if token != ";":
            statement.append(token)
            continue
        if statement:
            parse_statement(module, statement, path)
        statement = []
    raise InputError("%s: module %s has no endmodule" % (path, module.name))


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        return (int(words[at + 1]), int(words[at + 3])), at + 5
    return None, at


def parse_statement(module, words, path):
    head = words[0]
    if head == "(":
        # Port list of the module header
        module.ports = [name_of(word) for word in words if word not in ("(", ")", ",")]
        return
    if head in ("input", "output", "inout", "wire"):
        width, at = parse_range(words, 1)
        for word in words[at:]:
            if word == ",":
                continue
            name = name_of(word)
            if width:
                module.widths[name] = width
            if head != "wire":
                module.directions[name] = head
        return
    if head == "assign":
        equal = words.index("=")
        module.assigns.append((expression(module, words[1:equal]), expression(module, words[equal + 1:])))
        return
    if len(words) < 3 or words[2] != "(":
        raise InputError("%s: module %s: cannot read statement %s" % (path, module.name, " ".join(words[:6])))
    master, instance = name_of(words[0]), name_of(words[1])
    pins = {}
    at = 3
    while at < len(words) and words[at] != ")":
        if words[at] == ",":
            at += 1
            continue
        if words[at] != ".":
            raise InputError("%s: instance %s: connections by order are not read" % (path, instance))
        pin = name_of(words[at + 1])
        depth, start = 0, at + 2
        at = start
        while True:
            depth += {"(": 1, ")": -1}.get(words[at], 0)
            at += 1
            if depth == 0:
                break
        pins[pin] = expression(module, words[start + 1:at - 1])
    module.instances.append((master, instance, pins))


def expression(module, words):
    """Net bits of a connection, most significant first; constants as None."""
    words = [word for word in words if word not in ("{", "}")]
    found, at = [], 0
    while at < len(words):
        word = words[at]
        if word == ",":
            at += 1
            continue
        if "'" in word or word.isdigit():
            if "'" in word:
                size = int(word.split("'")[0] or 1)
                found.extend([None] * size)
            at += 1
            continue
        name = name_of(word)
        if at + 1 < len(words) and words[at + 1] == "[":
            if words[at + 3] == ":":
                msb, lsb = int(words[at + 2]), int(words[at + 4])
                step = -1 if msb >= lsb else 1
                found.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
                at += 6
            else:
                found.append("%s[%s]" % (name, words[at + 2]))
                at += 4
        else:
            found.extend(bits(module, name))
            at += 1
    return found


# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------
class Flat:
    """Leaf cells and nets of a design, every module instance expanded."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise InputError("no module %s in the netlists" % top)
        self.cells = cells
        self.parent = {}
        self.leaves = []       # (path, master, {pin: net})
        self.unknown = []
        self.ports = {}
        module = modules[top]
        for port in module.ports:
            for bit in bits(module, port):
                self.ports[bit] = module.directions.get(port, "")
        self.expand(modules, module, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def expand(self, modules, module, prefix, outside):
        local = lambda bit: outside.get(bit, prefix + bit)
        for left, right in module.assigns:
            for one, two in zip(left, right):
                if one and two:
                    self.join(local(one), local(two))
        for master, instance, pins in module.instances:
            path = prefix + instance
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, nets in pins.items():
                    for bit, net in zip(bits(child, pin), nets):
                        if net is not None:
                            mapping[bit] = local(net)
                self.expand(modules, child, path + "/", mapping)
            elif master in self.cells:
                connections = {}
                cell = self.cells[master]
                for pin, nets in pins.items():
                    names = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, len(nets) - 1 - index)
                                                           for index in range(len(nets))]
                    for name, net in zip(names, nets):
                        if net is not None:
                            connections[name] = local(net)
                self.leaves.append((path, master, connections))
            else:
                self.unknown.append("%s (%s)" % (path, master))

    def loads(self):
        """Input pins on every net root: {net: [(leaf index, pin)]}."""
        found = {}
        for index, (path, master, connections) in enumerate(self.leaves):
            cell = self.cells[master]
            for pin, net in connections.items():
                if cell.direction(pin) == "input":
                    found.setdefault(self.find(net), []).append((index, pin))
        return found
