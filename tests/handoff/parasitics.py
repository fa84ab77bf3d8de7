# ===========================================================================
# parasitics.py
# SPEF of a level against its hand-off netlist
# ===========================================================================

import re

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


class ParasiticsError(Exception):
    pass


class Net:
    def __init__(self, name, capacitance, line):
        self.name = name
        self.capacitance = capacitance
        self.line = line
        self.connections = {}
        self.caps = 0
        self.resistors = 0
        self.parents = {}

    def root(self, node):
        while self.parents.get(node, node) != node:
            self.parents[node] = self.parents.get(self.parents[node], self.parents[node])
            node = self.parents[node]
        return node

    def join(self, first, second):
        self.parents[self.root(first)] = self.root(second)

    def apart(self):
        """Pins of *CONN that the resistors do not join to the first one."""
        pins = sorted(self.connections)
        return [pin for pin in pins[1:] if self.root(pin) != self.root(pins[0])]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def read_spef(path):
    """Name map, ports and nets of a SPEF file. Names are returned with the
    name map resolved, escapes removed and pins written INSTANCE/PIN. A
    statement that is not read here stops the reading."""
    names, ports, nets, unresolved = {}, {}, {}, set()
    delimiter, divider = ":", "/"

    def resolve(token):
        name = token
        if token.startswith("*"):
            index = token.split(delimiter, 1)[0]
            if index not in names:
                unresolved.add(index)
                return None
            name = names[index] + token[len(index):]
        return unescape(name)

    def pin(token):
        name = resolve(token)
        if name is None or delimiter not in name:
            return name
        instance, pin_name = name.rsplit(delimiter, 1)
        return instance + divider + pin_name

    section, net = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            where = "%s line %d" % (path, number)
            if keyword in HEADER:
                if keyword == "*DELIMITER":
                    delimiter = words[1]
                elif keyword == "*DIVIDER":
                    divider = words[1]
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if keyword == "*D_NET":
                if net is not None or len(words) != 3:
                    raise ParasiticsError("%s: '%s' not read" % (where, line.strip()))
                name = resolve(words[1])
                if name in nets:
                    raise ParasiticsError("%s: a second D_NET for %s" % (where, name))
                net = Net(name or words[1], float(words[2]), number)
                nets[net.name] = net
                section = None
                continue
            if keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
                continue
            if keyword == "*END" and net is not None:
                net, section = None, None
                continue

            if section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in DIRECTIONS:
                ports[resolve(keyword)] = DIRECTIONS[words[1]]
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3 and words[2] in DIRECTIONS:
                name = resolve(words[1]) if keyword == "*P" else pin(words[1])
                net.connections[name or words[1]] = DIRECTIONS[words[2]]
            elif section == "*CAP" and len(words) in (3, 4):
                net.caps += 1
            elif section == "*RES" and len(words) == 4:
                net.resistors += 1
                net.join(pin(words[1]) or words[1], pin(words[2]) or words[2])
            else:
                raise ParasiticsError("%s: '%s' not read" % (where, line.strip()))
    if net is not None:
        raise ParasiticsError("%s: D_NET %s has no *END" % (path, net.name))
    return names, ports, nets, unresolved


# ---------------------------------------------------------------------------
# Netlist as the timer linked it
# ---------------------------------------------------------------------------
def read_netlist_nets(path):
    """{net: {pin or port: role}} with role driver or load, and the ports of
    the top with their directions, from the timer's listing."""
    nets, ports, net, count = {}, {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "net":
                net = nets.setdefault(words[1], {})
            elif len(words) == 3 and words[0] in ("port", "pin") and net is not None:
                name, direction = words[1], words[2]
                # An input port and an output pin drive the net.
                if direction == "inout":
                    role = "both"
                elif (words[0] == "port") == (direction == "input"):
                    role = "driver"
                else:
                    role = "load"
                net[name] = role
            elif len(words) == 3 and words[0] == "top":
                ports[words[1]] = words[2]
            elif len(words) == 2 and words[0] == "end":
                count = int(words[1])
            else:
                raise ParasiticsError("%s: '%s' not read" % (path, line.strip()))
    if count is None or count != len(nets):
        raise ParasiticsError("%s: the listing stops early" % path)
    return nets, ports


def read_reader_messages(path):
    messages, ended = [], False
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0] in ("said", "error"):
                messages.append(words[1].strip())
            elif words == ["end"]:
                ended = True
            else:
                raise ParasiticsError("%s: '%s' not read" % (path, line.strip()))
    if not ended:
        raise ParasiticsError("%s: the timer stopped before the end of read_spef" % path)
    return messages


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(spef, netlist, messages):
    names, spef_ports, spef_nets, unresolved = spef
    nets, ports = netlist
    problems = ["the timer's read_spef: %s" % message for message in messages]
    problems += ["%s is not in the name map" % index for index in sorted(unresolved)]

    for name in sorted(set(ports) | set(spef_ports)):
        if name not in spef_ports:
            problems.append("port %s missing in *PORTS" % name)
        elif name not in ports:
            problems.append("*PORTS %s is no port of the netlist" % name)
        elif ports[name] != spef_ports[name]:
            problems.append("port %s is %s in *PORTS, %s in the netlist" % (name, spef_ports[name], ports[name]))

    pins = 0
    for name, net in sorted(spef_nets.items()):
        if name not in nets:
            problems.append("%s: D_NET (line %d) of no net of the netlist" % (name, net.line))
            continue
        expected = nets[name]
        for pin in sorted(set(expected) - set(net.connections)):
            problems.append("%s: %s of the netlist missing in *CONN" % (name, pin))
        for pin in sorted(set(net.connections) - set(expected)):
            problems.append("%s: *CONN %s is not on the net in the netlist" % (name, pin))
        for pin in sorted(set(expected) & set(net.connections)):
            role = expected[pin]
            # *CONN gives a port's direction seen from inside, a pin's from its cell.
            direction = net.connections[pin]
            if "/" not in pin:
                role = {"driver": "load", "load": "driver"}.get(role, role)
            wanted = {"driver": "output", "load": "input", "both": "inout"}[role]
            if direction != wanted:
                problems.append("%s: %s is %s in *CONN, %s in the netlist" % (name, pin, direction, wanted))
        if net.capacitance <= 0 or net.caps == 0:
            problems.append("%s: D_NET without capacitance" % name)
        if len(net.connections) > 1 and net.resistors == 0:
            problems.append("%s: D_NET of %d pins without resistance" % (name, len(net.connections)))
        elif net.apart():
            problems.append("%s: *RES joins no path from %s to %s" % (name, sorted(net.connections)[0],
                                                                   net.apart()[0]))
        pins += len(net.connections)

    loaded = 0
    for name, members in sorted(nets.items()):
        roles = list(members.values())
        drivers = roles.count("driver") + roles.count("both")
        loads = roles.count("load") + roles.count("both")
        if len(roles) < 2 or drivers == 0 or loads == 0:
            continue
        loaded += 1
        if name not in spef_nets:
            problems.append("%s: no D_NET, though it has %d driver and %d load" % (name, drivers, loads))

    others = len(spef_nets) - loaded
    summary = ("%d D_NETs, one for each of the %d netlist nets with a driver and a load and %d for the other %d of "
               "its %d nets, each with capacitance, a *CONN that lists exactly the pins and ports of its net with "
               "their directions (%d in all) and resistors that join them; %d names of the name map resolved, %d "
               "ports in *PORTS; read by the timer without a message" % (len(spef_nets), loaded, others, len(nets) - loaded,
                                                        len(nets), pins, len(names), len(spef_ports)))
    return problems, summary
