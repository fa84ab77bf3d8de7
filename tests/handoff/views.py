#!/usr/bin/env python3
# ===========================================================================
# views.py
# Read-back of a level's hand-off views, step by step
# ===========================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import constraints
import parasitics

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
ROUTE_CHECKS = ("route-pin-grid", "route-supply", "route-signal", "route-obstruction")
LIBERTY_CHECKS = ("link", "inputs", "outputs", "clocks")
VIEW_CHECKS = ("ports", "pin-shapes", "outline", "obstructions")

# Timing views by the name of their checks: ss for func at SS, as before the
# shift views, and shift-ss for shift at SS
TIMING_VIEWS = tuple(corner if mode == "func" else "%s-%s" % (mode, corner) for mode in MODES for corner in CORNERS)


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


def lef_tokens(path):
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            yield token, number


def read_lef(path, name):
    """The named macro of a LEF file. Any statement that is not read here
    stops the reading, so that nothing of the view goes unchecked."""
    tokens = list(lef_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("%s: ends early" % path)
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            token, _ = take()
            if token == ";":
                return words
            words.append(token)

    def fail(token, number, where):
        raise ViewError("%s line %d: '%s' not read in %s" % (path, number, token, where))

    def shapes(where):
        found = []
        layer = None
        while True:
            token, number = take()
            if token == "LAYER":
                layer = statement()[0]
            elif token == "RECT" and layer:
                words = statement()
                if len(words) != 4:
                    fail("RECT " + " ".join(words), number, where)
                found.append((layer,) + tuple(float(word) for word in words))
            elif token == "END":
                return found
            else:
                fail(token, number, where)

    macros = {}
    while position < len(tokens):
        token, number = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif token == "UNITS":
            while take()[0] != "UNITS":
                pass
        elif token == "END":
            word, number = take()
            if word != "LIBRARY":
                fail("END " + word, number, "the library")
        elif token == "MACRO":
            macro = Macro(take()[0])
            macros[macro.name] = macro
            while True:
                token, number = take()
                if token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                    statement()
                elif token == "ORIGIN":
                    macro.origin = tuple(float(word) for word in statement())
                elif token == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        fail("SIZE " + " ".join(words), number, "MACRO " + macro.name)
                    macro.size = (float(words[0]), float(words[2]))
                elif token == "PIN":
                    pin = {"name": take()[0], "direction": "", "use": "SIGNAL", "shapes": []}
                    if pin["name"] in macro.pins:
                        fail("PIN " + pin["name"], number, "MACRO %s, a second time" % macro.name)
                    macro.pins[pin["name"]] = pin
                    while True:
                        token, number = take()
                        if token == "DIRECTION":
                            pin["direction"] = statement()[0].lower()
                        elif token == "USE":
                            pin["use"] = statement()[0].upper()
                        elif token == "SHAPE":
                            statement()
                        elif token == "PORT":
                            pin["shapes"] += shapes("PIN " + pin["name"])
                        elif token == "END":
                            if take()[0] != pin["name"]:
                                fail("END", number, "PIN " + pin["name"])
                            break
                        else:
                            fail(token, number, "PIN " + pin["name"])
                elif token == "OBS":
                    macro.obstructions += shapes("OBS")
                elif token == "END":
                    if take()[0] != macro.name:
                        fail("END", number, "MACRO " + macro.name)
                    break
                else:
                    fail(token, number, "MACRO " + macro.name)
        else:
            fail(token, number, "the library")
    if name not in macros:
        raise ViewError("%s: no MACRO %s" % (path, name))
    if macros[name].size is None:
        raise ViewError("%s: MACRO %s has no SIZE" % (path, name))
    return macros[name]


# ---------------------------------------------------------------------------
# Netlist and Liberty port lists
# ---------------------------------------------------------------------------
def read_netlist_ports(path, top):
    """Ports of the top module in header order, their declarations, and its
    bit ports as {name: direction}."""
    with open(path) as stream:
        lines = iter(stream)
        header = next((line for line in lines if re.match(r"\s*module\s+%s\b" % re.escape(top), line)), None)
        if header is None:
            raise ViewError("%s: no module %s" % (path, top))
        while ");" not in header:
            header += next(lines, ");")
        declarations = []
        for line in lines:
            if re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif line.strip() or declarations:
                break
    match = re.match(r"\s*module\s+\S+\s*\((.*?)\);\s*$", header, re.S)
    if not match:
        raise ViewError("%s: the header of %s is not read" % (path, top))
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for line in declarations:
        match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;$", line)
        if not match:
            raise ViewError("%s: '%s' is not read" % (path, line))
        direction, high, low, name = match.groups()
        declared[name] = (direction, high, low)
    ports = {}
    for name in order:
        if name not in declared:
            raise ViewError("%s: port %s has no declaration" % (path, name))
        direction, high, low = declared[name]
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(high), int(low) - step, -step):
                ports["%s[%d]" % (name, bit)] = direction
    return order, declared, ports


def read_liberty_ports(path):
    """Port list written by the timing session: {name: (direction, clock)}
    and the supply pins."""
    ports, supplies = {}, set()
    if not os.path.isfile(path):
        raise ViewError("%s is missing, so the timing session did not run" % path)
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "port":
            ports[words[1]] = (words[2], words[3] == "1")
        elif len(words) == 2 and words[0] == "pg":
            supplies.add(words[1])
        else:
            raise ViewError("%s: '%s' is not read" % (path, line.strip()))
    return ports, supplies


def write_wrapper(path, top, order, declared):
    """One instance of the level, every port of its netlist wired to a port
    of the same name."""
    lines = ["module %s_one_instance (%s);" % (top, ", ".join(order))]
    for name in order:
        direction, high, low = declared[name]
        width = "" if high is None else "[%s:%s] " % (high, low)
        lines.append("  %s %s%s;" % (direction, width, name))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in order)
    lines += ["", "  %s u_block (\n%s\n  );" % (top, connections), "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def read_layer_map(path):
    """Drawing, pin, label and die area layers of the kit's KLayout
    technology, for the layers that carry pins."""
    text = open(path).read()
    pins, labels, drawn = {}, {}, {}
    for name, kind, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if kind == "PIN" else labels)[name] = (int(layer), int(datatype))
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if name in pins:
            drawn[name] = (int(layer), int(datatype))
    die = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not pins or not die or set(drawn) != set(pins):
        raise ViewError("%s: no drawing, pin or die area layers in its layer map" % path)
    return pins, labels, (int(die.group(1)), int(die.group(2))), drawn


def read_gds(path, top, layer_map):
    """Pin shapes of the top cell by label and layer, stray labels, the die
    area and the pin shapes without a label."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ViewError("%s: no cell %s" % (path, top))
    pins, labels, die_layer, drawn = layer_map
    regions, problems, unlabelled = {}, [], []
    for layer_name, pin_layer in pins.items():
        pin_index = layout.find_layer(*pin_layer)
        label_index = layout.find_layer(*labels.get(layer_name, (-1, -1)))
        if pin_index is None:
            continue
        shapes = [shape.polygon for shape in cell.shapes(pin_index).each() if shape.is_box() or shape.is_polygon()
                  or shape.is_path()]
        texts = []
        if label_index is not None:
            texts = [shape.text for shape in cell.shapes(label_index).each(db.Shapes.STexts)]
        owners = [[] for _ in shapes]
        for text in texts:
            point = text.trans.disp
            hits = [index for index, polygon in enumerate(shapes) if polygon.inside(db.Point(point.x, point.y))]
            if not hits:
                problems.append("label %s on %s lies on no pin shape" % (text.string, layer_name))
            for index in hits:
                owners[index].append(text.string)
        for polygon, names in zip(shapes, owners):
            box = polygon.bbox()
            where = "(%.3f, %.3f)" % (box.left * layout.dbu, box.bottom * layout.dbu)
            if not names:
                unlabelled.append((layer_name, polygon))
            elif len(set(names)) > 1:
                problems.append("pin shape on %s at %s has labels %s" % (layer_name, where, " ".join(sorted(set(names)))))
            else:
                regions.setdefault(names[0], {}).setdefault(layer_name, db.Region()).insert(polygon)
    die_index = layout.find_layer(*die_layer)
    if die_index is None:
        raise ViewError("%s: no die area layer %d/%d" % (path, die_layer[0], die_layer[1]))
    die = db.Region(cell.shapes(die_index))
    metal = {name: layout.find_layer(*number) for name, number in drawn.items()}
    return layout.dbu, regions, problems, die, unlabelled, (layout, cell, metal)


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
def check_line(name, problems, summary):
    if not problems:
        return "check %s: PASS %s" % (name, summary)
    shown = problems[:10]
    if len(problems) > 10:
        shown.append("%d more" % (len(problems) - 10))
    return "check %s: FAIL %s" % (name, "; ".join(shown))


def step_netlist(args):
    order, declared, ports = read_netlist_ports(os.path.join(args.views, args.level + ".v"), args.level)
    with open(os.path.join(args.out, "netlist_ports.txt"), "w") as stream:
        for name, direction in ports.items():
            stream.write("%s %s\n" % (name, direction))
    write_wrapper(os.path.join(args.out, "one_instance.v"), args.level, order, declared)
    print("netlist: %d ports, %d bits" % (len(order), len(ports)))


def compare_ports(macro, netlist, liberty, gds_names):
    problems = []
    lef_signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = set(lef_signals) | set(netlist)
    for ports, _ in liberty.values():
        signals |= set(ports)
    views = {"LEF": set(lef_signals), "netlist": set(netlist), "GDS": set(gds_names) & signals}
    for corner, (ports, _) in liberty.items():
        views["Liberty " + corner] = set(ports)
    for name in sorted(signals):
        missing = [view for view, names in views.items() if name not in names]
        if missing:
            problems.append("%s missing in %s" % (name, ", ".join(missing)))
    for name in sorted(set(lef_signals) & set(netlist)):
        directions = {"LEF": lef_signals[name]["direction"], "netlist": netlist[name]}
        for corner, (ports, _) in liberty.items():
            if name in ports:
                directions["Liberty " + corner] = ports[name][0]
        if len(set(directions.values())) > 1:
            problems.append("%s is %s" % (name, ", ".join("%s in %s" % (value, view)
                                                         for view, value in directions.items())))

    # The netlist has no supply ports, and a GDS label that names no signal
    # must be a supply pin of the LEF and the Liberty.
    supply_views = {"LEF": lef_supplies, "GDS": set(gds_names) - signals}
    for corner, (_, supplies) in liberty.items():
        supply_views["Liberty " + corner] = supplies
    for name in sorted(set().union(*supply_views.values())):
        missing = [view for view, names in supply_views.items() if name not in names]
        if missing:
            problems.append("supply %s missing in %s" % (name, ", ".join(missing)))
    summary = "%d signal and %d supply pins alike in LEF, netlist, Liberty %s and GDS" % (
        len(lef_signals), len(lef_supplies), "/".join(liberty))
    return problems, summary, []


def compare_shapes(macro, dbu, regions, gds_problems, unlabelled):
    import klayout.db as db

    problems = list(gds_problems)
    lef_boxes = {}
    for name, pin in macro.pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            lef_boxes.setdefault(name, {}).setdefault(layer, []).append(box)

    # A pin shape without a label counts for a pin only where it is exactly
    # one of that pin's LEF rectangles and the pin has a label on the layer.
    adopted = {}
    for layer, polygon in unlabelled:
        owners = [name for name, layers in lef_boxes.items()
                  if polygon.is_box() and polygon.bbox() in layers.get(layer, []) and layer in regions.get(name, {})]
        box = polygon.bbox()
        if len(owners) != 1:
            problems.append("pin shape on %s at (%.3f, %.3f) has no label" % (layer, box.left * dbu, box.bottom * dbu))
            continue
        regions[owners[0]][layer].insert(polygon)
        adopted[(owners[0], layer)] = adopted.get((owners[0], layer), 0) + 1
    notes = ["%d %s shapes on %s have no label in the GDS and match its LEF rectangles" % (count, name, layer)
             for (name, layer), count in sorted(adopted.items())]

    compared = 0
    for name, pin in sorted(macro.pins.items()):
        lef = {layer: db.Region(boxes) for layer, boxes in lef_boxes.get(name, {}).items()}
        gds = regions.get(name, {})
        for layer in sorted(set(lef) | set(gds)):
            compared += 1
            if layer not in gds:
                problems.append("%s on %s: in the LEF, not in the GDS" % (name, layer))
            elif layer not in lef:
                problems.append("%s on %s: in the GDS, not in the LEF" % (name, layer))
            else:
                difference = lef[layer] ^ gds[layer]
                if not difference.is_empty():
                    box = difference.bbox()
                    problems.append("%s on %s: LEF and GDS differ over (%.3f, %.3f) to (%.3f, %.3f)" % (
                        name, layer, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return problems, "%d pin layers of %d pins alike in LEF and GDS" % (compared, len(macro.pins)), notes


def compare_outline(macro, dbu, die):
    import klayout.db as db

    problems = []
    if macro.origin != (0.0, 0.0):
        problems.append("LEF ORIGIN is %g %g" % macro.origin)
    if die.is_empty():
        return ["the GDS has no die area"], "", []
    box = die.bbox()
    width, height = box.width() * dbu, box.height() * dbu
    if (round(macro.size[0] / dbu), round(macro.size[1] / dbu)) != (box.width(), box.height()) \
            or (box.left, box.bottom) != (0, 0):
        problems.append("LEF SIZE %g BY %g, GDS die area %.3f by %.3f from (%.3f, %.3f)" % (
            macro.size[0], macro.size[1], width, height, box.left * dbu, box.bottom * dbu))
    layers = {}
    for layer, x0, y0, x1, y1 in macro.obstructions:
        layers.setdefault(layer, db.Region()).insert(
            db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    for layer, region in layers.items():
        outside = region - die
        if not outside.is_empty():
            spill = outside.bbox()
            problems.append("obstruction on %s outside the die area over (%.3f, %.3f) to (%.3f, %.3f)" % (
                layer, spill.left * dbu, spill.bottom * dbu, spill.right * dbu, spill.top * dbu))
    summary = "SIZE %g BY %g is the GDS die area's box, and the obstructions of %d layers stay inside its %.1f um2" % (
        macro.size[0], macro.size[1], len(layers), die.area() * dbu * dbu)
    return problems, summary, []


def uncovered(layout, cell, layer, cover):
    """Metal of a cell on one layer outside the cover. Only the shapes that
    reach outside it are read, which passes over the cells inside."""
    import klayout.db as db

    outside = db.Region(cell.bbox().enlarged(1000, 1000)) - cover
    shapes = db.RecursiveShapeIterator(layout, cell, layer, outside, True)
    return db.Region(shapes) - cover


def compare_obstructions(macro, dbu, metal):
    """Every metal shape of the layout on a pin layer under the LEF's
    obstructions or pin shapes of that layer."""
    import klayout.db as db

    layout, cell, layers = metal
    problems, checked = [], []
    for name, layer in sorted(layers.items()):
        if layer is None or cell.bbox_per_layer(layer).empty():
            continue
        checked.append(name)
        rects = [db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
                 for obstruction, x0, y0, x1, y1 in macro.obstructions if obstruction == name]
        rects += [db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
                  for pin in macro.pins.values() for shape_layer, x0, y0, x1, y1 in pin["shapes"]
                  if shape_layer == name]
        left = uncovered(layout, cell, layer, db.Region(rects))
        if not left.is_empty():
            box = left.bbox()
            problems.append("%s: %d shapes of the GDS outside the LEF's obstructions and pins, within (%.3f, %.3f)"
                            " to (%.3f, %.3f)" % (name, left.count(), box.left * dbu, box.bottom * dbu,
                                                  box.right * dbu, box.top * dbu))
    summary = "all metal of the GDS on %s under the LEF's obstructions and pins" % " ".join(checked)
    return problems, summary, []


def step_compare(args):
    inputs, errors = {}, {}

    def load(name, action):
        try:
            inputs[name] = action()
        except ViewError as error:
            errors[name] = str(error)

    views = lambda suffix: os.path.join(args.views, args.level + suffix)
    load("lef", lambda: read_lef(views(".lef"), args.level))
    load("gds", lambda: read_gds(views(".gds"), args.level, read_layer_map(args.layer_map)))
    load("netlist", lambda: read_netlist_ports(views(".v"), args.level)[2])
    load("liberty", lambda: {view: read_liberty_ports(os.path.join(args.out, "liberty_%s_ports.txt" %
                                                                  view.replace("-", "_")))
                             for view in TIMING_VIEWS})

    lines = []

    def run(name, needs, action):
        missing = [errors[need] for need in needs if need in errors]
        if missing:
            lines.append(check_line(name, missing, ""))
            return
        try:
            problems, summary, notes = action()
        except Exception as error:
            problems, summary, notes = ["stopped on %s: %s" % (type(error).__name__, error)], "", []
        lines.extend("note " + note for note in notes)
        lines.append(check_line(name, problems, summary))

    run("ports", ("lef", "gds", "netlist", "liberty"),
        lambda: compare_ports(inputs["lef"], inputs["netlist"], inputs["liberty"], inputs["gds"][1]))
    run("pin-shapes", ("lef", "gds"),
        lambda: compare_shapes(inputs["lef"], inputs["gds"][0], inputs["gds"][1], inputs["gds"][2], inputs["gds"][4]))
    run("outline", ("lef", "gds"),
        lambda: compare_outline(inputs["lef"], inputs["gds"][0], inputs["gds"][3]))
    run("obstructions", ("lef", "gds"),
        lambda: compare_obstructions(inputs["lef"], inputs["gds"][0], inputs["gds"][5]))
    with open(os.path.join(args.out, "compare.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def step_spef(args):
    def action():
        spef = parasitics.read_spef(os.path.join(args.views, args.level + ".spef"))
        netlist = parasitics.read_netlist_nets(os.path.join(args.out, "spef_netlist.txt"))
        messages = parasitics.read_reader_messages(os.path.join(args.out, "spef_reader.txt"))
        return parasitics.compare(spef, netlist, messages)

    write_check(args, "spef", "spef.txt", action)


def step_sdc(args):
    def action():
        load = constraints.read_lines(os.path.join(args.out, "sdc_%s_load.txt" % args.mode), ("said", "error"))
        if any(kind == "error" for kind, _ in load):
            return ["the timer stopped reading the hand-off SDC: %s" % text for kind, text in load
                    if kind == "error"], ""
        if not os.path.isfile(args.reference):
            return ["no reference (%s): the session of the committed SDC did not finish" % args.reference], ""
        handoff = constraints.read_sdc(os.path.join(args.out, "sdc_%s_handoff.sdc" % args.mode))
        reference = constraints.read_sdc(args.reference)
        arrivals = constraints.read_arrivals(os.path.join(args.out, "sdc_%s_arrivals.txt" % args.mode))
        return constraints.compare(handoff, reference, arrivals, [text for kind, text in load])

    write_check(args, "sdc-" + args.mode, "sdc_%s.txt" % args.mode, action)


def write_check(args, name, file_name, action):
    """One check's line in its own file. A check that stops on any error
    fails with the error."""
    try:
        problems, summary = action()
    except Exception as error:
        problems, summary = ["stopped on %s: %s" % (type(error).__name__, error)], ""
    line = check_line(name, problems, summary)
    with open(os.path.join(args.out, file_name), "w") as stream:
        stream.write(line + "\n")
    print(line)


def step_verdict(args):
    # Each check is taken only from its own file, and a file with a line
    # that is neither a check nor a note fails every check that it holds.
    sources = {name: "compare.txt" for name in VIEW_CHECKS}
    for view in TIMING_VIEWS:
        for check in LIBERTY_CHECKS:
            sources["liberty-%s-%s" % (view, check)] = "liberty_%s.txt" % view.replace("-", "_")
    sources.update({name: "route.txt" for name in ROUTE_CHECKS})
    sources["spef"] = "spef.txt"
    sources.update({"sdc-%s" % mode: "sdc_%s.txt" % mode for mode in MODES})

    found, stray = {}, {}
    for name in sorted(set(sources.values())):
        path = os.path.join(args.out, name)
        if not os.path.isfile(path):
            continue
        for line in open(path):
            match = re.match(r"check (\S+): (PASS|FAIL)( |$)", line)
            if match and sources.get(match.group(1)) == name:
                if match.group(1) in found:
                    stray.setdefault(name, "check %s twice" % match.group(1))
                found[match.group(1)] = line.rstrip("\n")
            elif line.strip() and not line.startswith("note "):
                stray.setdefault(name, line.strip()[:120])
    lines = []
    for name, source in sources.items():
        if source in stray:
            lines.append("check %s: FAIL %s has a line that is not read: %s" % (name, source, stray[source]))
        else:
            lines.append(found.get(name, "check %s: FAIL did not run to its end (see the logs in %s)" % (
                name, args.out)))
    failed = sum(": FAIL" in line for line in lines)
    lines.append("handoff %s: %d passed, %d failed" % (args.level, len(lines) - failed, failed))
    with open(os.path.join(args.out, "checks.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("netlist", "compare", "spef", "sdc", "verdict"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder of this check's files")
    parser.add_argument("--layer-map", help="the kit's KLayout technology file")
    parser.add_argument("--mode", choices=MODES, help="mode of the sdc step")
    parser.add_argument("--reference", help="the committed SDC of the mode as written by the reference session")
    args = parser.parse_args()
    try:
        if args.step == "netlist":
            step_netlist(args)
        elif args.step == "compare":
            step_compare(args)
        elif args.step == "spef":
            step_spef(args)
        elif args.step == "sdc":
            step_sdc(args)
        else:
            return step_verdict(args)
    except ViewError as error:
        print("views: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
