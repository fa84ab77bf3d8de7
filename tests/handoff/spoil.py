# ===========================================================================
# spoil.py
# Spoiled copies of hand-off views for the read-back cases
# ===========================================================================

import os
import re

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class SpoilError(Exception):
    pass


def copy_views(views, out):
    """Links to every view, so that only the spoiled one is a real copy."""
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(out, name))


def rewrite(out, name, change):
    path = os.path.join(out, name)
    text = open(path).read()
    spoiled = change(text)
    if spoiled == text:
        raise SpoilError("%s is unchanged" % name)
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(spoiled)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def lef_pin(text, pin):
    """Start and end of a PIN block."""
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not match:
        raise SpoilError("no PIN %s" % pin)
    return match.start(), match.end()


def lef_size(text):
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    return float(match.group(1)), float(match.group(2))


def pin_rects(block):
    return [tuple(float(value) for value in match) for match in
            re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", block)]


def inward(rect, size):
    """Unit step from the block's edge that the pin stands on into the block."""
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0:
        return 1, 0
    if x1 >= width:
        return -1, 0
    if y0 <= 0:
        return 0, 1
    if y1 >= height:
        return 0, -1
    raise SpoilError("pin at %s stands on no edge" % (rect,))


def drop_pin(text, pin):
    start, end = lef_pin(text, pin)
    return text[:start] + text[end:]


def widen(text, distance):
    width = lef_size(text)[0]
    return re.sub(r"SIZE [\d.]+ BY", "SIZE %.3f BY" % (width + distance), text, count=1)


def cover_supply(text):
    """An obstruction over the whole outline on the routing layer above the
    supply pins, as if the block drew metal there."""
    start, end = lef_pin(text, "VDD")
    layer = re.search(r"LAYER (\S+) ;", text[start:end]).group(1)
    above = ROUTING_LAYERS[ROUTING_LAYERS.index(layer) + 1]
    width, height = lef_size(text)
    return text.replace("  OBS\n", "  OBS\n    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n" % (above, width, height), 1)


def drop_obstruction(text, layer):
    start = text.index("  OBS\n")
    match = re.compile(r"^    LAYER %s ;\n(     RECT .*\n)+" % re.escape(layer), re.M).search(text, start)
    if not match:
        raise SpoilError("no obstruction on %s" % layer)
    return text[:match.start()] + text[match.end():]


def move_pin(text, pin, dx, dy):
    start, end = lef_pin(text, pin)

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return "RECT  %.3f %.3f %.3f %.3f ;" % (x0 + dx, y0 + dy, x1 + dx, y1 + dy)

    block = re.sub(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", shifted, text[start:end])
    return text[:start] + block + text[end:]


def move_pin_inward(text, pin, distance):
    start, end = lef_pin(text, pin)
    dx, dy = inward(pin_rects(text[start:end])[0], lef_size(text))
    return move_pin(text, pin, dx * distance, dy * distance)


def move_pin_along_edge(text, pin, distance):
    start, end = lef_pin(text, pin)
    dx, dy = inward(pin_rects(text[start:end])[0], lef_size(text))
    return move_pin(text, pin, abs(dy) * distance, abs(dx) * distance)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def liberty_group(text, header, start=0, end=None):
    """Span of the first group that opens with the header, braces included."""
    end = len(text) if end is None else end
    found = text.find(header, start, end)
    if found < 0:
        raise SpoilError("no group %s" % header)
    depth = 0
    for position in range(text.index("{", found), end):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return found, position + 1
    raise SpoilError("group %s does not close" % header)


def drop_timing(text, pin, timing_types=None):
    """The pin's timing groups of the given types gone, or all of them."""
    start, end = liberty_group(text, 'pin("%s")' % pin)
    body = text[start:end]
    kept, position = [], 0
    while True:
        try:
            group_start, group_end = liberty_group(body, "timing()", position)
        except SpoilError:
            break
        group = body[group_start:group_end]
        kind = re.search(r"timing_type : (\w+)", group)
        if timing_types is None or (kind and kind.group(1) in timing_types):
            kept.append(body[position:group_start])
        else:
            kept.append(body[position:group_end])
        position = group_end
    kept.append(body[position:])
    return text[:start] + "".join(kept) + text[end:]


def unclock(text, pin):
    start, end = liberty_group(text, 'pin("%s")' % pin)
    body, count = re.subn(r"\n\s*clock : true\s*;", "", text[start:end])
    if count != 1:
        raise SpoilError("pin %s has %d clock attributes" % (pin, count))
    return text[:start] + body + text[end:]


def rename_pin(text, pin, name):
    start = liberty_group(text, 'pin("%s")' % pin)[0]
    return text[:start] + 'pin("%s")' % name + text[start + len('pin("%s")' % pin):]


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def port_net(text, port):
    """Start and end of the D_NET of the net on a port, with its blank line."""
    for match in re.finditer(r"^\*D_NET .*?^\*END\n\n?", text, re.M | re.S):
        if re.search(r"^\*P %s [IOB]" % re.escape(port), match.group(0), re.M):
            return match.start(), match.end()
    raise SpoilError("no D_NET on port %s" % port)


def drop_port_net(text, port):
    start, end = port_net(text, port)
    return text[:start] + text[end:]


def drop_port_resistor(text, port):
    """The first resistor of the net on a port gone."""
    start, end = port_net(text, port)
    match = re.compile(r"^\*RES\n(.*\n)", re.M).search(text, start, end)
    if not match:
        raise SpoilError("the D_NET on port %s has no resistor" % port)
    return text[:match.start(1)] + text[match.end(1):]


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------
def set_period(text, clock, period):
    pattern = r"^(create_clock -name %s -period )[\d.]+" % re.escape(clock)
    if not re.search(pattern, text, re.M):
        raise SpoilError("no clock %s" % clock)
    return re.sub(pattern, r"\g<1>%.4f" % period, text, count=1, flags=re.M)


def drop_line(text, line):
    if "\n%s\n" % line not in text:
        raise SpoilError("no line '%s'" % line)
    return text.replace("\n%s\n" % line, "\n", 1)


def rename_port(text, port, name):
    """The first reference to a port names another, which no netlist has."""
    old = "[get_ports {%s}]" % port
    if old not in text:
        raise SpoilError("no reference to port %s" % port)
    return text.replace(old, "[get_ports {%s}]" % name, 1)
