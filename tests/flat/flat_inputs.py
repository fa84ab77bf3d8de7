# ===========================================================================
# flat_inputs.py
# Input files and run record of the flat checks
# ===========================================================================

import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARTITION = "hdmi_port"
SDC_HELPER = "/opt/signoff/sdc.tcl"
TOP = "secunda_mst"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")


class InputError(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--level", default=TOP, choices=(TOP, PARTITION),
                        help="whole block, or the partition by itself")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--from-flow", action="store_true",
                       help="read build/LEVEL/final.v and final.spef in place of the sign-off outputs")
    source.add_argument("--signoff", metavar="NAME",
                       help="sign-off outputs of the level in build/signoff/NAME, by default the level's own")
    parser.add_argument("--top-netlist", help="netlist of the level in place of the default")
    parser.add_argument("--copy-netlist", help="netlist of the partition copies in place of the default")
    parser.add_argument("--top-spef", help="parasitics of the level at every corner in place of the default")
    parser.add_argument("--out", default=None, help="output folder, build/flat by default")


def copies(level):
    """Instance names of the partition copies, from the top's RTL."""
    if level == PARTITION:
        return []
    text = open(os.path.join(ROOT, "rtl", "top", TOP + ".sv")).read()
    names = re.findall(r"^\s*" + PARTITION + r"\s+(\w+)\s*\(", text, re.M)
    if len(names) != 8:
        raise InputError("expected 8 %s copies in rtl/top/%s.sv, found %d" % (PARTITION, TOP, len(names)))
    return names


def netlist_roles(args):
    return list(zip(("netlist", "netlist_copy"), netlists(args)))


def signoff_folder(args, level):
    """Sign-off output folder of a level. The copies read the partition's own."""
    name = args.signoff if level == args.level and args.signoff else level
    return os.path.join(args.build, "signoff", name)


def netlists(args):
    """Netlist of the level, then the partition's when the level holds copies."""
    def default(level):
        if args.from_flow:
            return os.path.join(args.build, level, "final.v")
        return os.path.join(signoff_folder(args, level), "layout", "final.v")
    files = [args.top_netlist or default(args.level)]
    if args.level == TOP:
        files.append(args.copy_netlist or default(PARTITION))
    return files


def spef(args, level, corner):
    if level == args.level and args.top_spef:
        return args.top_spef
    if args.from_flow:
        return os.path.join(args.build, level, "final.spef")
    return os.path.join(signoff_folder(args, level), "parasitics", corner + ".spef")


def make_variable(name):
    """A variable of the root Makefile, printed by make without running a target."""
    command = ["make", "-s", "--no-print-directory", "-C", ROOT,
               "--eval", "flat-print-%: ; @echo $($*)", "flat-print-" + name]
    result = subprocess.run(command, capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode or not value:
        raise InputError("cannot read %s from the Makefile: %s" % (name, result.stderr.strip()[-200:]))
    return value.split()


def liberty(corner):
    """Kit Liberty of a corner (LVT and SLVT) and the SRAM's view."""
    value = os.environ.get("FLAT_LIBS_" + corner)
    libs = value.split() if value else make_variable("LIBS_" + corner)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram = os.environ.get("FLAT_SRAM_LIB",
                          os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeram_256x64.lib"))
    return libs + [sram]


def digest(path):
    if not os.path.isfile(path):
        raise InputError("missing input " + path)
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shown(path):
    """A path relative to the repository when it lies inside it."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def record(files):
    """Lines naming each input with its sha256 and date, and a run name made from them."""
    lines, hashes = [], []
    for role, path in files:
        value = digest(path)
        hashes.append(value)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        lines.append("%-12s %s  %s  %s" % (role, shown(path), value[:12], stamp))
    run = "flat-" + hashlib.sha256("".join(hashes).encode()).hexdigest()[:8]
    return run, lines


def read_record(path):
    """Run name and input lines of a record written by write_record."""
    if not os.path.isfile(path):
        raise InputError("missing run record " + path)
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("run "):
        raise InputError("no run line in " + path)
    return lines[0].split()[1], lines[1:]


def stale(lines):
    """Inputs of a record whose content has changed since the run."""
    changed = []
    for line in lines:
        role, path, value = line.split()[:3]
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full) or digest(full)[:12] != value:
            changed.append(path)
    return changed


def write_record(path, run, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("run %s\n" % run)
        for line in lines:
            handle.write(line + "\n")


def read_limits(path, limits):
    """Limits as NAME VALUE lines; names not already known are refused."""
    if not path:
        return limits
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in limits:
            raise InputError("%s:%d: expected one of %s and a value" % (path, number, ", ".join(limits)))
        limits[words[0]] = float(words[1])
    return limits


def fail(tag, message):
    print("%s: FAIL (%s)" % (tag, message))
    sys.exit(1)
