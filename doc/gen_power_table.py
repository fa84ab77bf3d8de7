#!/usr/bin/env python3
# ===========================================================================
# gen_power_table.py
# Power of each level by group and clock tree
# ===========================================================================
"""Writes the power baseline from sign-off runs.

Usage: gen_power_table.py OUT.rst RUN LEVEL SIGNOFF_FOLDER NETLIST DESIGN_JSON [LEVEL ...]

The groups are the sign-off command's figures. A clock tree's power is the
sum of the per-instance power that the same run wrote for the buffers,
inverters and clock gates found by tracing the routed netlist from the
clock port to the first cell of any other kind.
"""

import json
import re
import sys
import textwrap
from collections import defaultdict

GROUPS = (
    ("Clock network", "clock_power_mw"),
    ("Sequential", "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("Macros", "macro_power_mw"),
    ("Pads", "pad_power_mw"),
    ("Total", "power_mw"),
)
TREE_CELL = re.compile(r"^(BUF|INV|ICG|HB)")
TREE_OUTPUT = {"Y", "GCLK"}


class TableError(Exception):
    pass


def read_netlist(path):
    """Instances with their master and pin nets, and net aliases."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    aliases = defaultdict(set)
    statement = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S)
    body = text[text.index(");") + 2:] if ");" in text else text
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        left, right = (name.lstrip("\\") for name in match.groups())
        aliases[left].add(right)
        aliases[right].add(left)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(
            (pin, net.strip().lstrip("\\").strip())
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins))
        instances[name.lstrip("\\")] = (master, connections)
    if not instances:
        raise TableError("%s: no instances read" % path)
    return instances, aliases


def clock_trees(instances, aliases, ports):
    """Tree cells of each clock port, by the clock gate that they sit under."""
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in TREE_OUTPUT:
                loads[net].append(name)
    trees = {}
    for port in ports:
        cells, seen, pending = {}, set(), [(port, "")]
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend((alias, gate) for alias in aliases.get(net, ()))
            for name in loads.get(net, ()):
                master, connections = instances[name]
                if TREE_CELL.match(master) and name not in cells:
                    below = name if master.startswith("ICG") else gate
                    cells[name] = below
                    pending.extend((net, below) for pin, net in connections.items() if pin in TREE_OUTPUT)
        trees[port] = cells
    return trees


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise TableError("%s: unexpected header %s" % (path, header))
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError("%s: unparsed line %r" % (path, line[:80]))
            power[fields[0]] = float(fields[-1])
    return power


def level_section(level, folder, netlist, design):
    report = json.load(open("%s/report.json" % folder))
    check = report["checks"].get("power")
    if not check or check.get("status") != "pass":
        raise TableError("%s: the power check did not pass in %s" % (level, folder))
    figures = check["figures"]
    total_item = [item["text"] for item in check["items"] if item["name"] == "total"]
    if not total_item:
        raise TableError("%s: no total item in the power check" % level)
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_item[0])
    if not run:
        raise TableError("%s: unparsed total item %r" % (level, total_item[0]))
    workload, mode, corner = run.groups()

    instances, aliases = read_netlist(netlist)
    ports = [clock["port"] if isinstance(clock, dict) else clock for clock in json.load(open(design))["clocks"]]
    power = read_power("%s/power/instances.tsv" % folder)
    trees = clock_trees(instances, aliases, ports)
    missing = [name for cells in trees.values() for name in cells if name not in power]
    if missing:
        raise TableError("%s: %d tree cells without power, such as %s" % (level, len(missing), missing[0]))

    clock_mw = figures["clock_power_mw"]["value"]
    total_mw = figures["power_mw"]["value"]
    lines = ["The power of %s, from the bench run ``%s`` in mode %s at %s, is listed below by group."
             % (level, workload.split("=")[-1], mode, corner), ""]
    rows = [(label, "%.2f" % figures[key]["value"], "%.1f%%" % (100 * figures[key]["value"] / total_mw))
            for label, key in GROUPS]
    rows.insert(-1, ("Leakage, in the groups above", "%.2f" % figures["leakage_power_mw"]["value"],
                     "%.1f%%" % (100 * figures["leakage_power_mw"]["value"] / total_mw)))
    lines += table(("Group", "Power (mW)", "Share"), rows)
    lines += ["", "The clock trees of %s are listed below, with each tree's share of the clock network." % level, ""]
    rows = []
    traced = 0.0
    for port in ports:
        tree_mw = 1000 * sum(power[name] for name in trees[port])
        traced += tree_mw
        rows.append((port, str(len(trees[port])), "%.3f" % tree_mw, "%.1f%%" % (100 * tree_mw / clock_mw)))
        gates = sorted(set(trees[port].values()) - {""})
        if not gates:
            continue
        for gate in [""] + gates:
            cells = [name for name, below in trees[port].items() if below == gate]
            gate_mw = 1000 * sum(power[name] for name in cells)
            label = "  behind %s" % gate.split(".")[0] if gate else "  trunk and ungated leaves"
            rows.append((label, str(len(cells)), "%.3f" % gate_mw, "%.1f%%" % (100 * gate_mw / clock_mw)))
    rows.append(("All traced trees", str(sum(len(cells) for cells in trees.values())), "%.3f" % traced,
                 "%.1f%%" % (100 * traced / clock_mw)))
    lines += table(("Clock", "Tree cells", "Power (mW)", "Share of clock network"), rows)
    return lines


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    form = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


def main(argv):
    if len(argv) < 7 or (len(argv) - 3) % 4:
        print(__doc__)
        return 2
    out, run = argv[1], argv[2]
    title = "Secunda-MST power baseline"
    lines = ["..", "   Generated by doc/gen_power_table.py from the sign-off runs of %s." % run,
             "   Do not edit by hand.", "", "=" * len(title), title, "=" * len(title), "",
             "The figures are the power check of the sign-off runs of %s, with extracted "
             "parasitics and the activity of the workload run on the routed netlist. Glitches are "
             "not counted. The macro group of the top holds the eight partitions at their own run's "
             "power and the SRAMs at their Liberty power plus the specification's 4 mW each. A clock "
             "tree's power is that of its buffers, inverters and clock gates, traced in the routed "
             "netlist from the clock port, and the clock pins of the registers count as sequential." % run, ""]
    try:
        for index in range(3, len(argv), 4):
            level, folder, netlist, design = argv[index:index + 4]
            section = "%d %s" % ((index - 3) // 4 + 1, level)
            lines += [section, "=" * len(section), ""] + level_section(level, folder, netlist, design) + [""]
    except (TableError, KeyError, OSError, ValueError) as error:
        print("power table: %s" % error)
        return 1
    wrapped = []
    for line in lines:
        wrapped.extend(textwrap.wrap(line, 76) if len(line) > 76 and not line.startswith(("=", " ")) else [line])
    with open(out, "w") as stream:
        stream.write("\n".join(wrapped))
    print("power table: %s written" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
