#!/usr/bin/env python3
# ===========================================================================
# clock_table.py
# Clock insertion, skew and gate enable slack
# ===========================================================================

import argparse
import math
import os
import re
import sys
import textwrap
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_inputs as inputs

TAG = "clock-table"
CORNERS = ("SS", "FF")
TOP_CLOCKS = ["core_clk", "link_clk"] + ["rx_clk%d" % port for port in range(8)]
KINDS = ("flop", "macro", "latch")
KIND_TEXT = {"flop": "flops", "macro": "SRAMs", "latch": "latches"}


def read_table(path):
    if not os.path.isfile(path):
        raise inputs.InputError("missing " + path)
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_session(folder):
    summary = {}
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise inputs.InputError("missing %s: run tests/flat/flat_timing.py first" % path)
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        summary[key] = value
    if summary.get("status") != "complete":
        raise inputs.InputError("%s did not complete: %s" % (folder, summary.get("status", "no status")))
    run, lines = inputs.read_record(os.path.join(folder, "run.txt"))
    sinks = read_table(os.path.join(folder, "sinks.tsv"))
    gates = read_table(os.path.join(folder, "gates.tsv"))
    for row in sinks:
        row["late"], row["early"] = float(row["late_ps"]), float(row["early_ps"])
    return {"summary": summary, "run": run, "inputs": lines, "sinks": sinks, "gates": gates}


def signoff_name(lines):
    """Sign-off folder that the sessions' netlist came from, None for other netlists."""
    for line in lines:
        role, path = line.split()[:2]
        parts = path.split("/")
        if role == "netlist" and parts[-4:-3] == ["signoff"] and parts[-2:] == ["layout", "final.v"]:
            return parts[-3]
    return None


def region_name(gate):
    found = re.search(r"u_gate_(\w+?)[./]", gate)
    return found.group(1) if found else gate


def region_text(name):
    if re.fullmatch(r"port\d", name):
        return "partition copy u_%s" % name
    found = re.fullmatch(r"rb(\d)(\d)", name)
    if found:
        return "rate buffers %s and %s with controllers" % found.groups()
    if name == "pack":
        return "packer"
    if name == "leaf":
        return "ungated remainder"
    return name


def region_rank(name):
    """Ports, then rate-buffer pairs, then the packer, as the gates are numbered."""
    prefixes = [index for index, prefix in enumerate(("port", "rb", "pack")) if name.startswith(prefix)]
    return (prefixes or [3])[0], name


def spread(rows):
    """Number, min and max late arrival and their difference; nan when a pin has no arrival."""
    times = [row["late"] for row in rows]
    if not times or any(math.isnan(time) for time in times):
        return len(times), math.nan, math.nan, math.nan
    return len(times), min(times), max(times), max(times) - min(times)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(inputs.ROOT, "build"))
    parser.add_argument("--out", default=None, help="folder of the flat sessions, build/flat by default")
    parser.add_argument("--doc", default=None, help="table file, doc/clock_table.rst for the whole block")
    parser.add_argument("--text", default=None, help="figures file, clock_table.txt beside the sessions")
    parser.add_argument("--limits", help="file of NAME VALUE lines in place of the limits below")
    parser.add_argument("--gates", type=int, default=13, help="regional gates expected at the top")
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "flat")
    text_file = args.text or os.path.join(out, "clock_table.txt")
    limits = {"core_insertion": 595.0, "core_skew": 100.0, "io_insertion": 350.0, "io_skew": 80.0,
              "enable_slack": 0.0}

    try:
        limits = inputs.read_limits(args.limits, limits)
        sessions = {corner: read_session(os.path.join(out, "func_" + corner)) for corner in CORNERS}
    except inputs.InputError as error:
        inputs.fail(TAG, error)
    runs = {session["run"] for session in sessions.values()}
    if len(runs) != 1:
        inputs.fail(TAG, "the SS and FF sessions come from different runs: %s" % " ".join(sorted(runs)))
    run = runs.pop()
    changed = inputs.stale(sessions["SS"]["inputs"])
    if changed:
        inputs.fail(TAG, "inputs of run %s changed since: %s; run tests/flat/flat_timing.py again" % (
            run, " ".join(changed)))
    level = sessions["SS"]["summary"].get("top")
    if level not in (inputs.TOP, inputs.PARTITION):
        inputs.fail(TAG, "the sessions name no level (%s)" % level)
    # The table of sessions from another sign-off folder, such as an ECO's,
    # goes beside the sessions to avoid overwriting the release's table.
    own = signoff_name(sessions["SS"]["inputs"]) in (None, level)
    doc = args.doc or (os.path.join(inputs.ROOT, "doc", "clock_table.rst") if level == inputs.TOP and own
                       else os.path.join(out, "clock_table_%s.rst" % level))

    rows = []       # (figure, value, limit text, verdict, where)
    problems = []

    def judge(figure, value, limit, larger_fails, where):
        bad = math.isnan(value) or (value > limit if larger_fails else value < limit)
        rows.append((figure, value, ("<= %g" if larger_fails else ">= %g") % limit,
                     "FAIL" if bad else "PASS", where))
        if bad:
            problems.append("%s %.1f ps against %s%g ps (%s)" % (
                figure, value, "<= " if larger_fails else ">= ", limit, where))

    # -----------------------------------------------------------------------
    # Clocks present
    # -----------------------------------------------------------------------
    clocks = sorted({row["clock"] for row in sessions["SS"]["sinks"]})
    if level == inputs.TOP:
        missing = [clock for clock in TOP_CLOCKS if clock not in clocks]
        if missing:
            problems.append("no sinks found for %s" % " ".join(missing))

    # -----------------------------------------------------------------------
    # core_clk by region
    # -----------------------------------------------------------------------
    regions = {}
    for corner in CORNERS:
        for row in sessions[corner]["sinks"]:
            if row["clock"] != "core_clk" or row["kind"] == "other":
                continue
            name = "leaf" if row["region"] == "leaf" else region_name(row["region"])
            regions.setdefault(name, {}).setdefault(corner, []).append(row)
    gates = {region_name(row["gate"]): row for row in sessions["SS"]["gates"] if row["clock"] == "core_clk"}
    gates_ff = {region_name(row["gate"]): row for row in sessions["FF"]["gates"] if row["clock"] == "core_clk"}
    if level == inputs.TOP and len(gates) != args.gates:
        problems.append("%d regional gates found on core_clk, expected %d" % (len(gates), args.gates))

    region_rows = []
    order = sorted((name for name in regions if name != "leaf"), key=region_rank) + (["leaf"] if "leaf" in regions else [])
    # Flops, SRAMs and latches of a region are listed apart, since a latch is
    # timed at its opening edge and would otherwise set the region's spread.
    for name in order:
        for kind in KINDS:
            rows_of = {corner: [row for row in regions[name].get(corner, []) if row["kind"] == kind]
                       for corner in CORNERS}
            if rows_of["SS"]:
                region_rows.append((name, kind, [spread(rows_of[corner]) for corner in CORNERS]))
    core = {corner: [row for name in regions for row in regions[name].get(corner, [])] for corner in CORNERS}
    core_figures = {corner: spread(core[corner]) for corner in CORNERS}
    if core_figures["SS"][0] == 0:
        problems.append("no core_clk sinks")
    else:
        judge("core_clk insertion", max(core_figures[corner][2] for corner in CORNERS),
              limits["core_insertion"], True, "every sink, worst corner")
        worst = max(CORNERS, key=lambda corner: core_figures[corner][3])
        judge("core_clk skew", core_figures[worst][3], limits["core_skew"], True, "whole domain, %s" % worst)
    stray = sum(1 for row in sessions["SS"]["sinks"] if row["clock"] == "core_clk" and row["kind"] == "other")

    # -----------------------------------------------------------------------
    # rx_clk and link_clk
    # -----------------------------------------------------------------------
    io_rows = []
    for clock in clocks:
        if clock == "core_clk":
            continue
        figures = {}
        for corner in CORNERS:
            pins = [row for row in sessions[corner]["sinks"] if row["clock"] == clock and row["kind"] != "other"]
            figures[corner] = spread(pins)
        outside = ""
        port = re.fullmatch(r"rx_clk(\d)", clock)
        if port and level == inputs.TOP:
            outside = sum(1 for row in sessions["SS"]["sinks"] if row["clock"] == clock and row["kind"] != "other"
                          and not row["pin"].startswith("u_port%s/" % port.group(1)))
        io_rows.append((clock, figures, outside))
        if re.fullmatch(r"rx_clk\d*|link_clk", clock):
            judge("%s insertion" % clock, max(figures[corner][2] for corner in CORNERS),
                  limits["io_insertion"], True, "worst corner")
            worst = max(CORNERS, key=lambda corner: figures[corner][3])
            judge("%s skew" % clock, figures[worst][3], limits["io_skew"], True, worst)
            if outside:
                problems.append("%d sinks of %s outside u_port%s" % (outside, clock, port.group(1)))

    # -----------------------------------------------------------------------
    # Gate enables
    # -----------------------------------------------------------------------
    for name in sorted(gates, key=region_rank):
        judge("%s enable setup slack" % name, float(gates[name]["ena_setup_ps"]), limits["enable_slack"], False,
              "ENA of %s, SS" % gates[name]["gate"])

    # -----------------------------------------------------------------------
    # Text file
    # -----------------------------------------------------------------------
    text = ["run %s (%s), sessions func_SS and func_FF in %s" % (run, level, os.path.relpath(out, inputs.ROOT))]
    text += ["input " + line for line in sessions["SS"]["inputs"]]
    for figure, value, limit, verdict, where in rows:
        text.append("check %-32s %8.1f ps  %-8s %s  %s" % (figure.replace(" ", "_"), value, limit, verdict, where))
    for name, kind, figures in region_rows:
        text.append("region %-6s %-7s %5d  SS %6.1f %6.1f %6.1f  FF %6.1f %6.1f %6.1f" % (
            name, KIND_TEXT[kind], figures[0][0], *figures[0][1:], *figures[1][1:]))
    for clock, figures, outside in io_rows:
        text.append("clock %-8s sinks %5d  SS %6.1f %6.1f %6.1f  FF %6.1f %6.1f %6.1f%s" % (
            clock, figures["SS"][0], *figures["SS"][1:], *figures["FF"][1:],
            "  outside_copy %d" % outside if outside != "" else ""))
    text.append("core_clk pins that are no register clock: %d" % stray)
    for problem in problems:
        text.append("problem " + problem)
    os.makedirs(os.path.dirname(os.path.abspath(text_file)), exist_ok=True)
    with open(text_file, "w") as handle:
        handle.write("\n".join(text) + "\n")

    # -----------------------------------------------------------------------
    # Table document
    # -----------------------------------------------------------------------
    write_doc(doc, run, level, sessions, rows, region_rows, io_rows, gates, gates_ff, stray)

    print("\n".join(text))
    print("%s: wrote %s and %s" % (TAG, os.path.relpath(doc, inputs.ROOT), os.path.relpath(text_file, inputs.ROOT)))
    if problems:
        for problem in problems:
            print("%s: %s" % (TAG, problem))
        inputs.fail(TAG, "%d problem%s, run %s" % (len(problems), "s" * (len(problems) > 1), run))
    print("%s: PASS (%d checks, run %s)" % (TAG, len(rows), run))


def grid(header, body):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def number(value):
    return "n/a" if math.isnan(value) else "%.1f" % value


def write_doc(path, run, level, sessions, rows, region_rows, io_rows, gates, gates_ff, stray):
    name = os.path.basename(path)
    title = "Secunda-MST clock figures" if level == inputs.TOP else "%s clock figures" % level
    lines = [
        ".. " + "=" * 75,
        ".. " + name,
        ".. Clock insertion, skew and gate enable slack",
        ".. " + "=" * 75,
        "",
        ".. Generated by tests/flat/clock_table.py from run %s (flat sessions" % run,
        "   func_SS and func_FF of tests/flat/flat_timing.py); do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Run",
        "=====",
        "",
    ]
    lines += textwrap.wrap(
        "Every figure below comes from run %s, a flat timing session of %s in functional mode with "
        "propagated clocks, one at the SS corner and one at the FF corner. Insertion is the late arrival "
        "of the active clock edge at a sink's clock pin, measured from the clock port with no source "
        "latency, and skew is the largest minus the smallest insertion at the same corner. The late "
        "arrivals carry the late derates of the mode's constraints. The sinks are the flops, latches and "
        "SRAM clock pins that the tree reaches through buffers, inverters and regional gates. The "
        "session read these inputs." % (run, level), 78) + [""]
    entries = [line.split() for line in sessions["SS"]["inputs"]]
    lines += grid(("Role", "File", "sha256", "Date"),
                  [(entry[0], "``%s``" % entry[1], entry[2], " ".join(entry[3:])) for entry in entries])
    lines += ["", "Generated %s." % time.strftime("%Y-%m-%d %H:%M"), "",
              "2 Checks", "========", "",
              "The checks against the limits of the specification are listed below.", ""]
    lines += grid(("Figure", "Value (ps)", "Limit (ps)", "Result", "Where", "Run"),
                  [(figure, number(value), limit, verdict, where, run) for figure, value, limit, verdict, where in rows])
    lines += ["", "3 core_clk by region", "====================", ""]
    lines += textwrap.wrap(
        "Each regional gate drives one region, and the ungated remainder is the trunk's own load (gate "
        "enable flops, core registers and the rest). The flops and SRAMs of a region are timed at the "
        "rising edge. The scan lockup latches open at the falling edge and are listed apart at that "
        "edge. Times are in picoseconds, from run %s." % run, 78) + [""]
    body = []
    for region, kind, figures in region_rows:
        gate = gates.get(region, {}).get("gate", "")
        body.append((region, region_text(region), "``%s``" % gate if gate else "", KIND_TEXT[kind], figures[0][0],
                     *[number(value) for value in figures[0][1:]], *[number(value) for value in figures[1][1:]]))
    lines += grid(("Region", "Content", "Gate", "Sinks", "Count", "SS min", "SS max", "SS skew",
                   "FF min", "FF max", "FF skew"), body)
    if stray:
        lines += ["", "Note that %d core_clk pins reached by the tree are no register clock pin." % stray]
    lines += ["", "4 Other clocks", "==============", ""]
    sentence = "The port clocks are listed below, from run %s." % run
    if level == inputs.TOP:
        sentence += " Every sink of rx_clkN must lie inside partition copy N, which the checks confirm."
    lines += textwrap.wrap(sentence + " ring_clk has no limit.", 78) + [""]
    lines += grid(("Clock", "Sinks", "SS min", "SS max", "SS skew", "FF min", "FF max", "FF skew"),
                  [(clock, figures["SS"][0], *[number(value) for value in figures["SS"][1:]],
                    *[number(value) for value in figures["FF"][1:]]) for clock, figures, _ in io_rows])
    lines += ["", "5 Gate enables", "==============", "",
              "The clock gating setup check at each gate's enable pin (ENA) is listed",
              "below with the arrival of core_clk at the gate, from run %s." % run, ""]
    if not gates:
        lines += ["No regional gate was found in %s." % level]
    else:
        lines += grid(("Region", "Gate", "CLK arrival SS", "ENA setup SS", "ENA setup FF"),
                      [(region, "``%s``" % gates[region]["gate"], gates[region]["clk_late_ps"],
                        gates[region]["ena_setup_ps"], gates_ff.get(region, {}).get("ena_setup_ps", "n/a"))
                       for region in sorted(gates, key=region_rank)])
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        inputs.fail(TAG, "%s: %s" % (type(error).__name__, error))
