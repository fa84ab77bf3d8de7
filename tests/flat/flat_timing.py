#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py
# Flat setup and hold of both modes at both corners
# ===========================================================================

import argparse
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_inputs as inputs

TAG = "flat-timing"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_session.tcl")
GATE_MASTER = "ICGx2_ASAP7_75t_L"


def read_summary(path):
    summary = {}
    if not os.path.isfile(path):
        return summary
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        summary.setdefault(key, []).append(value)
    return summary


def start(session, args, out, run, lines, netlists, copies, tool):
    """One sta session of a mode at a corner, in a folder of its own."""
    mode, corner, libs, sdc, top_spef, copy_spef = session
    folder = os.path.join(out, "%s_%s" % (mode, corner))
    shutil.rmtree(folder, ignore_errors=True)
    inputs.write_record(os.path.join(folder, "run.txt"), run, lines)
    env = dict(os.environ,
               FLAT_LIBS=" ".join(libs), FLAT_TOP=args.level, FLAT_NETLISTS=" ".join(netlists),
               FLAT_SPEF_TOP=top_spef, FLAT_SPEF_COPY=copy_spef, FLAT_COPIES=" ".join(copies),
               FLAT_SDC=sdc, FLAT_EXTRA_SDC=args.extra_sdc, FLAT_OUT=folder,
               FLAT_MODE=mode, FLAT_CLOCKS="1" if mode == "func" else "0", FLAT_GATE_MASTER=GATE_MASTER)
    command = [tool, "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION]
    with open(os.path.join(folder, "session.log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=inputs.ROOT)
    return mode, corner, folder, process, time.time()


def main():
    parser = argparse.ArgumentParser()
    inputs.add_arguments(parser)
    parser.add_argument("--modes", default=",".join(inputs.MODES))
    parser.add_argument("--corners", default=",".join(inputs.CORNERS))
    parser.add_argument("--extra-sdc", default="", help="SDC read after the mode's own")
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="loaded nets allowed without parasitics")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "flat")
    modes = args.modes.split(",")
    corners = args.corners.split(",")

    # -----------------------------------------------------------------------
    # Inputs
    # -----------------------------------------------------------------------
    try:
        copies = inputs.copies(args.level)
        netlists = inputs.netlists(args)
        # The session script is hashed into the run name with the inputs, so a
        # change to the check gives the run a name of its own.
        files = inputs.netlist_roles(args) + [("sdc_helper", inputs.SDC_HELPER), ("session", SESSION)]
        sessions = []
        for mode in modes:
            sdc = os.path.join(inputs.ROOT, "constraints", "%s_%s.sdc" % (args.level, mode))
            files.append(("sdc_" + mode, sdc))
            for corner in corners:
                libs = inputs.liberty(corner)
                top_spef = inputs.spef(args, args.level, corner)
                copy_spef = inputs.spef(args, inputs.PARTITION, corner) if copies else ""
                sessions.append((mode, corner, libs, sdc, top_spef, copy_spef))
        for corner in corners:
            files.append(("spef_" + corner, inputs.spef(args, args.level, corner)))
            if copies:
                files.append(("spef_copy_" + corner, inputs.spef(args, inputs.PARTITION, corner)))
        for lib in sorted({lib for session in sessions for lib in session[2]}):
            if not os.path.isfile(lib):
                raise inputs.InputError("missing Liberty " + lib)
        for name in ("%s_ports.sdc" % args.level, "common_margins.sdc"):
            files.append(("sdc", os.path.join(inputs.ROOT, "constraints", name)))
        for extra in args.extra_sdc.split():
            files.append(("extra_sdc", extra))
        run, lines = inputs.record(sorted(set(files)))
    except inputs.InputError as error:
        inputs.fail(TAG, error)

    # -----------------------------------------------------------------------
    # Sessions
    # -----------------------------------------------------------------------
    tool = os.environ.get("FLAT_STA", "sta")
    started = time.time()
    running, queue = [], list(sessions)
    exits = {}
    print("%s: run %s, %d sessions of %s, %d at once" % (TAG, run, len(sessions), args.level, args.jobs))
    try:
        while queue or running:
            while queue and len(running) < args.jobs:
                running.append(start(queue.pop(0), args, out, run, lines, netlists, copies, tool))
            time.sleep(2)
            for item in list(running):
                mode, corner, folder, process, begun = item
                if process.poll() is None and time.time() - begun > args.timeout:
                    process.kill()
                    process.wait()
                    with open(os.path.join(folder, "summary.txt"), "a") as handle:
                        handle.write("status timed out after %d s\n" % args.timeout)
                if process.poll() is not None:
                    running.remove(item)
                    exits[mode, corner] = process.returncode
                    print("%s: %s %s done in %.0f s, exit %d" % (TAG, mode, corner, time.time() - started,
                                                                 process.returncode))
    finally:
        # Sessions left behind by an interrupted run are ended here.
        for item in running:
            item[3].kill()

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------
    problems = []
    table = ["%-6s %-3s %10s %11s %8s %10s %11s %8s %12s %10s" % (
        "mode", "", "setup wns", "setup tns", "failing", "hold wns", "hold tns", "failing", "unannotated",
        "unclocked")]
    paths, pairs = [], []
    for mode, corner, *_ in sessions:
        folder = os.path.join(out, "%s_%s" % (mode, corner))
        summary = read_summary(os.path.join(folder, "summary.txt"))
        if summary.get("status", [""])[0] != "complete":
            reason = summary.get("status", ["no summary"])[0]
            problems.append("%s %s did not complete: %s (see %s/session.log)" % (mode, corner, reason, folder))
            continue
        if exits.get((mode, corner)):
            problems.append("%s %s: exit %d after a complete summary (see %s/session.log)" % (
                mode, corner, exits[mode, corner], folder))
        value = lambda key: summary[key][0]
        unannotated = int(value("unannotated_loaded").split()[0])
        partial = int(value("partially_annotated"))
        unclocked = summary.get("unclocked", [""])[0].split()
        if unclocked and unclocked[0].isdigit():
            count = unclocked[0]
            if int(count):
                problems.append("%s %s: %s registers without a clock, first %s (see %s/unclocked.tsv)" % (
                    mode, corner, count, " ".join(unclocked[1:4]), folder))
        else:
            count = "?"
            problems.append("%s %s: no count of registers without a clock in the summary" % (mode, corner))
        table.append("%-6s %-3s %10s %11s %8s %10s %11s %8s %12d %10s" % (
            mode, corner, value("setup_wns"), value("setup_tns"), value("setup_failing"),
            value("hold_wns"), value("hold_tns"), value("hold_failing"), unannotated + partial, count))
        if unannotated + partial > args.max_unannotated:
            problems.append("%s %s: %d loaded nets without parasitics, first %s" % (
                mode, corner, unannotated + partial, " ".join(value("unannotated_loaded").split()[1:4])))
        for check in ("setup", "hold"):
            if float(value(check + "_wns")) < 0:
                problems.append("%s %s %s wns %s ps, %s endpoints" % (
                    mode, corner, check, value(check + "_wns"), value(check + "_failing")))
            for line in summary.get(check + "_path", []):
                paths.append("%-6s %-3s %-5s %s" % (mode, corner, check, line))
            for line in summary.get(check + "_pair", []):
                pair, count, worst, pin = line.split()
                pairs.append("%-6s %-3s %-5s %-22s %6s endpoints, worst %s ps at %s" % (
                    mode, corner, check, pair.replace(">", " > "), count, worst, pin))

    report = ["run %s (%s)" % (run, args.level)] + lines + [""] + table + [""] + \
             ["failing endpoints by launch > capture clock"] + (pairs or ["none"]) + [""] + \
             ["worst paths: mode corner check slack(ps) startpoint endpoint"] + paths
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        for problem in problems:
            handle.write("problem " + problem + "\n")
    print("\n".join(report))
    print("%s: %.0f s for %d sessions, reports in %s" % (TAG, time.time() - started, len(sessions), out))
    if problems:
        for problem in problems:
            print("%s: %s" % (TAG, problem))
        inputs.fail(TAG, "%d problem%s, run %s" % (len(problems), "s" * (len(problems) > 1), run))
    print("%s: PASS (no negative setup or hold slack and every register clocked in %d sessions, run %s)" % (
        TAG, len(sessions), run))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        inputs.fail(TAG, "%s: %s" % (type(error).__name__, error))
