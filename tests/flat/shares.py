#!/usr/bin/env python3
# ===========================================================================
# shares.py
# Gated core flop share and SLVT cell share
# ===========================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_inputs as inputs
import netlist

TAG = "shares"
CLOCK = "core_clk"
GATE_MASTER = "ICGx2_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def trace(flat, clock):
    """Sinks of a clock port: {leaf index: (gate path or '', kind)}, and pins that are no sink."""
    loads = flat.loads()
    sinks, other = {}, []
    queue = [(flat.find(clock), "")]
    seen = set()
    while queue:
        net, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in loads.get(net, []):
            path, master, connections = flat.leaves[index]
            cell = flat.cells[master]
            if master == GATE_MASTER and pin in cell.clocks:
                if "GCLK" in connections:
                    queue.append((flat.find(connections["GCLK"]), path))
            elif cell.kind() in ("buffer", "inverter"):
                for output, way in cell.pins.items():
                    if way == "output" and output in connections:
                        queue.append((flat.find(connections[output]), gate))
            elif pin in cell.clocks and (cell.sequential or cell.memory):
                sinks[index] = (gate, "sram" if cell.memory else "flop")
            else:
                other.append("%s/%s" % (path, pin))
    return sinks, other


def main():
    parser = argparse.ArgumentParser()
    inputs.add_arguments(parser)
    parser.add_argument("--limits", help="file of NAME VALUE lines in place of the limits below")
    parser.add_argument("--gates", type=int, default=13, help="regional gates expected at the top")
    args = parser.parse_args()
    limits = {"gated_min_percent": 80.0, "slvt_max_percent": 32.0}
    out = args.out or os.path.join(args.build, "flat")

    # -----------------------------------------------------------------------
    # Netlists and cells
    # -----------------------------------------------------------------------
    try:
        limits = inputs.read_limits(args.limits, limits)
        files = inputs.netlists(args)
        run, lines = inputs.record(inputs.netlist_roles(args))
        cells = netlist.read_liberty(inputs.liberty("SS"))
        flat = netlist.Flat(netlist.read_verilog(files), args.level, cells)
    except inputs.InputError as error:
        inputs.fail(TAG, error)
    if flat.unknown:
        inputs.fail(TAG, "%d instances of no module or Liberty cell, first %s" % (len(flat.unknown), flat.unknown[0]))
    if CLOCK not in flat.ports:
        inputs.fail(TAG, "no %s port on %s" % (CLOCK, args.level))

    # -----------------------------------------------------------------------
    # Gated share of core_clk flops
    # -----------------------------------------------------------------------
    sinks, other = trace(flat, CLOCK)
    gates = sorted(path for path, master, _ in flat.leaves if master == GATE_MASTER)
    flops = [gate for gate, kind in sinks.values() if kind == "flop"]
    behind = {}
    for gate in flops:
        behind[gate or "ungated"] = behind.get(gate or "ungated", 0) + 1
    gated = len(flops) - behind.get("ungated", 0)
    gated_share = 100.0 * gated / len(flops) if flops else 0.0

    # -----------------------------------------------------------------------
    # SLVT share of cells
    # -----------------------------------------------------------------------
    excluded = {}
    counted = slvt = 0
    for path, master, _ in flat.leaves:
        if PHYSICAL.match(master):
            excluded[master] = excluded.get(master, 0) + 1
            continue
        counted += 1
        slvt += master.endswith("_SL")
    slvt_share = 100.0 * slvt / counted if counted else 100.0

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    report = ["run %s (%s, netlists only)" % (run, args.level)] + lines + [""]
    report.append("cells %d, of which %d from partition copies" % (
        len(flat.leaves), sum(1 for path, _, _ in flat.leaves if "/" in path)))
    report.append("gates %d (%s master)" % (len(gates), GATE_MASTER))
    report.append("core_clk flops %d, gated %d, ungated %d, SRAM clock pins %d" % (
        len(flops), gated, behind.get("ungated", 0), sum(1 for _, kind in sinks.values() if kind == "sram")))
    for gate in gates:
        report.append("  behind %-40s %6d flops" % (gate, behind.get(gate, 0)))
    report.append("core_clk pins that are no register clock: %d %s" % (len(other), " ".join(other[:5])))
    report.append("excluded from the cell count (fill, decap and tap masters): %d %s" % (
        sum(excluded.values()), " ".join("%s=%d" % item for item in sorted(excluded.items()))))
    report.append("cells counted %d (SRAM macros included), SLVT %d" % (counted, slvt))
    report.append("gated_share %.2f %% limit >= %.2f" % (gated_share, limits["gated_min_percent"]))
    report.append("slvt_share %.2f %% limit <= %.2f" % (slvt_share, limits["slvt_max_percent"]))
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "shares.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    verdicts = []
    if args.level == inputs.TOP and len(gates) != args.gates:
        verdicts.append("FAIL gates: %d %s instances, expected %d" % (len(gates), GATE_MASTER, args.gates))
    verdicts.append("%s gated share: %.2f%% of %d core_clk flops behind a regional gate (limit at least %g%%)" % (
        "PASS" if gated_share >= limits["gated_min_percent"] else "FAIL", gated_share, len(flops),
        limits["gated_min_percent"]))
    verdicts.append("%s SLVT share: %.2f%% of %d cells (limit at most %g%%)" % (
        "PASS" if slvt_share <= limits["slvt_max_percent"] else "FAIL", slvt_share, counted,
        limits["slvt_max_percent"]))
    for verdict in verdicts:
        print("%s: %s" % (TAG, verdict))
    failed = [verdict for verdict in verdicts if verdict.startswith("FAIL")]
    if failed:
        inputs.fail(TAG, "%d of %d checks, run %s" % (len(failed), len(verdicts), run))
    print("%s: PASS (gated %.2f%%, SLVT %.2f%%, run %s)" % (TAG, gated_share, slvt_share, run))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        inputs.fail(TAG, "%s: %s" % (type(error).__name__, error))
