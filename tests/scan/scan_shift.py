#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Scan shift simulation of every chain of a netlist
# ===========================================================================
"""Shifts a random pattern through every scan chain of a netlist."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
ICG_MODEL = "tests/xcheck/icg_model.sv"
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
MARGIN = 64


class Unresolved(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb)
        self.widths = {}     # bus name -> (msb, lsb)
        self.cells = {}      # instance -> (type, {pin bit: net bit})
        self.drivers = {}    # net bit -> (instance, pin bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression_bits(module, tokens):
    """Net bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        parts, depth, start = [], 0, 1
        for i, token in enumerate(tokens):
            depth += token == "{"
            depth -= token == "}"
            if (token == "," and depth == 1) or depth == 0:
                parts.append(tokens[start:i])
                start = i + 1
                if depth == 0:
                    break
        return [bit for part in parts for bit in expression_bits(module, part)]
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]
    name = tokens[0]
    if len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6:
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return module.bits(name)


def parse_netlist(text, library):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = [TOKEN.findall(s + " ") for s in body.split(";")]
        module = Module(statements[0][0])
        modules[module.name] = module
        for tokens in statements[1:]:
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                ranged = tokens[1] == "["
                msb, lsb = (int(tokens[2]), int(tokens[4])) if ranged else (None, None)
                for name in tokens[6 if ranged else 1:]:
                    if name == ",":
                        continue
                    if ranged:
                        module.widths[name] = (msb, lsb)
                    if tokens[0] != "wire":
                        module.ports[name] = (tokens[0], msb, lsb)
            elif tokens[0] == "assign":
                split = tokens.index("=")
                for left, right in zip(expression_bits(module, tokens[1:split]),
                                       expression_bits(module, tokens[split + 1:])):
                    module.cells["assign " + left] = ("assign", {"A": right, "Y": left})
                    module.drivers[left] = ("assign " + left, "Y")
            else:
                parse_instance(module, tokens, library)
    return modules


def parse_instance(module, tokens, library):
    cell_type, name = tokens[0], tokens[1]
    pins, i = {}, tokens.index("(", 2) + 1
    while i < len(tokens) and tokens[i] == ".":
        pin, depth, j = tokens[i + 1], 1, i + 3
        while depth:
            depth += (tokens[j] == "(") - (tokens[j] == ")")
            j += 1
        pins[pin] = expression_bits(module, tokens[i + 3:j - 1])
        i = j + 1 if j < len(tokens) and tokens[j] == "," else j
    connections = {}
    for pin, bits in pins.items():
        macro = library.get(cell_type)
        if macro and pin in macro.widths:
            names = macro.bits(pin)
        else:
            names = [pin] if len(bits) == 1 else [f"{pin}[{k}]" for k in range(len(bits) - 1, -1, -1)]
        for pin_bit, net in zip(names, bits):
            connections[pin_bit] = net
            base = pin_bit.split("[")[0]
            output = macro.ports[base][0] == "output" if macro else pin in OUTPUT_PINS
            if output:
                module.drivers[net] = (name, pin_bit)
    module.cells[name] = (cell_type, connections)


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def clock_root(module, net):
    """Input port behind a clock pin, through buffers, inverters and gates."""
    inverted = False
    for _ in range(256):
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            return net, inverted
        if net not in module.drivers:
            raise Unresolved(f"clock net {net} has no driver")
        cell_type, pins = module.cells[module.drivers[net][0]]
        if cell_type.startswith("ICG"):
            net = pins["CLK"]
        elif cell_type.startswith(("BUF", "HB", "assign")):
            net = pins["A"]
        elif cell_type.startswith("INV"):
            net, inverted = pins["A"], not inverted
        else:
            raise Unresolved(f"clock net {net} is driven by {cell_type}")
    raise Unresolved(f"clock net {net} is too deep")


def trace_chain(module, scan_out, library, macro_chains):
    """Stages from scan_in to scan_out, inversion count, scan_in, clocks,
    lockup latches and the macro chains passed."""
    stages, inversions, clocks, latches, passed, net = [], 0, set(), 0, [], scan_out
    for _ in range(len(module.cells) + 2):
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            return {"stages": stages[::-1], "inversions": inversions, "scan_in": net, "clocks": clocks,
                    "latches": latches, "passed": passed[::-1]}
        if net not in module.drivers:
            raise Unresolved(f"{scan_out}: net {net} has no driver")
        instance, pin = module.drivers[net]
        cell_type, pins = module.cells[instance]
        if cell_type.startswith("SDF"):
            stages.append(instance)
            inversions += pin == "QN"
            clocks.add(clock_root(module, pins["CLK"]))
            net = pins["SI"]
        elif cell_type.startswith(("BUF", "HB", "assign")):
            net = pins["A"]
        elif cell_type.startswith("DLL"):
            latches += 1
            net = pins["D"]
        elif cell_type.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif cell_type in macro_chains and pin in macro_chains[cell_type]:
            inner = macro_chains[cell_type][pin]
            stages += [f"{instance}/{stage}" for stage in inner["stages"][::-1]]
            inversions += inner["inversions"]
            latches += inner["latches"]
            passed.append(f"{instance} chain {bit_index(pin)}")
            for port, inverted in inner["clocks"]:
                root, outer = clock_root(module, pins[port])
                clocks.add((root, inverted != outer))
            net = pins[inner["scan_in"]]
        else:
            raise Unresolved(f"{scan_out}: net {net} is driven by {cell_type} {instance}")
    raise Unresolved(f"{scan_out}: chain loops")


def trace_all(module, library, macro_chains):
    chains = {}
    for bit in module.bits("scan_out"):
        chains[bit] = trace_chain(module, bit, library, macro_chains)
    return chains


def bit_index(bit):
    return int(bit.split("[")[1][:-1]) if bit.endswith("]") else -1


def chain_clock(chain):
    names = sorted(("~" if inverted else "") + root for root, inverted in chain["clocks"])
    return ",".join(names) or "-"


# ---------------------------------------------------------------------------
# Chain table
# ---------------------------------------------------------------------------
def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]


def chain_path(chain):
    """Macro chains that a chain passes through, and whether it has flops of
    its own level."""
    own = ["own flops"] if any("/" not in stage for stage in chain["stages"]) else []
    return ", ".join(chain["passed"] + own) or "none"


def write_table(path, level, netlist, macros, chains):
    sources = [f"``{shown_path(netlist)}`` (sha256 {digest(netlist)})"]
    sources += [f"``{shown_path(macro)}`` (sha256 {digest(macro)})" for macro in macros]
    rows = []
    for bit in sorted(chains, key=bit_index):
        chain = chains[bit]
        rows.append((str(bit_index(bit)), chain_clock(chain), f"{len(chain['stages']):,}",
                     str(chain["latches"]), "yes" if chain["inversions"] % 2 else "no", chain_path(chain)))
    header = ("Chain", "Clock", "Flops", "Lockup latches", "Inverted", "Flops of")
    widths = [max(len(cells[k]) for cells in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    flops = sum(len(chain["stages"]) for chain in chains.values())
    latches = sum(chain["latches"] for chain in chains.values())
    lines = [
        ".. " + "=" * 75,
        ".. " + os.path.basename(path),
        f".. Scan chains of {level}, traced from its netlist",
        ".. " + "=" * 75,
        "",
        *textwrap.wrap(f"Generated by tests/scan/scan_shift.py from the {level} netlist "
                       + " and the macro netlist ".join(sources) + "; do not edit. Every chain below passed the scan shift "
                       "simulation of the same run.", 76, initial_indent=".. ", subsequent_indent="   "),
        "",
        rule, line(header), rule, *[line(cells) for cells in rows], rule,
        "",
        f"The {len(chains)} chains hold {flops:,} scan flops and {latches} lockup latches.",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
def apply_case(text, case_file, chains):
    """Rewrites one pin of a chain flop per 'edit CHAIN STAGE PIN NET' line."""
    for line in open(case_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "edit" or len(words) != 5:
            raise Unresolved(f"{case_file}: cannot read '{line.strip()}'")
        chain, stage, pin, net = f"scan_out[{words[1]}]", int(words[2]), words[3], words[4]
        instance = chains[chain]["stages"][stage - 1]
        if "/" in instance:
            raise Unresolved(f"{case_file}: stage {stage} of {chain} is inside a macro")
        found = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\([^;]*;", text, re.M)
        statement = found.group(0) if found else ""
        edited = re.sub(r"\.%s\s*\([^)]*\)" % pin, f".{pin}({net})", statement, count=1)
        if edited == statement:
            raise Unresolved(f"{case_file}: pin {pin} of {instance} not found")
        text = text[:found.start()] + edited + text[found.end():]
        print(f"case: {chain} stage {stage} {instance} pin {pin} -> {net}")
    return text


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def write_testbench(path, module, design, chains):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = [design["reset"]] + (design.get("more_resets") or [])
    levels = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets}
    order = sorted(chains, key=bit_index)
    lengths = [len(chains[bit]["stages"]) for bit in order]
    sources = [bit_index(chains[bit]["scan_in"]) if chains[bit]["scan_in"].startswith("scan_in[")
               else bit_index(bit) for bit in order]
    inverts = [chains[bit]["inversions"] % 2 for bit in order]
    msb, lsb = module.ports["scan_out"][1:]
    connections = []
    for port, (direction, _, _) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            continue
        elif port in clocks:
            value = "clock"
        elif port in levels:
            value = levels[port]
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f".{port}({value})")
    cycles = max(lengths) + MARGIN
    bus = f"[{msb}:{lsb}]"
    open(path, "w").write(f"""\
// ===========================================================================
// {os.path.basename(path)}
// Generated scan shift testbench of {module.name}
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int LENGTH {bus} = '{{{", ".join(map(str, lengths[::-1]))}}};
  localparam bit INVERT {bus} = '{{{", ".join(map(str, inverts[::-1]))}}};
  localparam int SOURCE {bus} = '{{{", ".join(map(str, sources[::-1]))}}};

  logic {" " * len(bus)} clock = 1'b0;
  logic {bus} scan_in;
  wire  {bus} scan_out;
  logic {bus} sent [CYCLES];
  int   checked {bus};
  int   mismatches {bus};
  int   first_bad {bus};
  int   failed;

  always #5 clock = ~clock;

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Input changes at the falling edge and output is read 1 ns before the
  // rising edge, so the bit read in cycle k entered LENGTH cycles earlier
  // at the chain's SOURCE input.
  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      if (k > 0) @(negedge clock);
      sent[k] = {{$urandom, $urandom}};
      scan_in = sent[k];
      #4;
      for (int c = {lsb}; c <= {msb}; c++) begin
        if (k >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[k - LENGTH[c]][SOURCE[c]] ^ INVERT[c])) begin
            if (mismatches[c] == 0) first_bad[c] = k;
            mismatches[c]++;
          end
        end
      end
    end
    for (int c = {lsb}; c <= {msb}; c++) begin
      $display("SCAN CHAIN %0d checked %0d mismatches %0d first %0d", c, checked[c], mismatches[c],
               mismatches[c] ? first_bad[c] : -1);
      failed += mismatches[c];
    end
    $display("SCAN DONE");
    if (failed) $error("SCAN MISMATCH %0d", failed);
    $finish;
  end

endmodule
""")


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def simulation_copy(text, macros):
    """Netlist with physical-only cells and macro stubs dropped, and the kit's
    model names."""
    text = PHYSICAL_ONLY.sub("", text)
    for name in macros:
        text = re.sub(r"\bmodule\s+%s\b.*?\bendmodule\b" % name, "", text, flags=re.S)
    return re.sub(r"\b((?!ICG)\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], help="netlist of a macro")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--case", help="edits to apply to a copy of the netlist")
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--table", help="reStructuredText chain table, written when the check passes")
    args = parser.parse_args()
    started = time.time()
    out = args.out or os.path.join(os.environ.get("BUILD", "build"), "scan", args.level)
    os.makedirs(out, exist_ok=True)
    design = json.load(open(f"designs/{args.level}.json"))

    # Macro chains
    library, macro_chains, texts = {}, {}, {}
    for path in args.macro:
        texts[path] = open(path).read()
        for name, module in parse_netlist(texts[path], {}).items():
            library[name] = module
            macro_chains[name] = trace_all(module, {}, {})

    # Own chains, before and after the bad-input edits
    text = open(args.netlist).read()
    module = parse_netlist(text, library)[design["top"]]
    chains = trace_all(module, library, macro_chains)
    if args.case:
        text = apply_case(text, args.case, chains)
        module = parse_netlist(text, library)[design["top"]]
        chains = trace_all(module, library, macro_chains)

    # Coverage of scan flops
    flops = sum(cell_type.startswith("SDF") for cell_type, _ in module.cells.values())
    for cell_type, _ in module.cells.values():
        if cell_type in library:
            flops += sum(t.startswith("SDF") for t, _ in library[cell_type].cells.values())
    stitched = sum(len(chain["stages"]) for chain in chains.values())

    # Simulation files
    kit = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)))
    if not kit:
        raise Unresolved("no cell models found in the kit")
    files = kit + [os.path.abspath(ICG_MODEL)] + [os.path.abspath(path) for path in args.model]
    copies = []
    for path, source, macros in [(args.netlist, text, library)] + [(p, t, {}) for p, t in texts.items()]:
        copy = os.path.join(out, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
        open(copy, "w").write(simulation_copy(source, macros))
        copies.append(os.path.abspath(copy))
    files += copies
    modeled = set(re.findall(r"^\s*module\s+(\w+)", "".join(open(f).read() for f in files), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", "".join(open(f).read() for f in copies), re.M))
    missing = sorted(used - modeled - {"module"})
    if missing:
        raise Unresolved("no model for " + " ".join(missing))
    write_testbench(os.path.join(out, "scan_shift_tb.sv"), module, design, chains)
    files.append(os.path.abspath(os.path.join(out, "scan_shift_tb.sv")))
    file_list = os.path.join(out, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")

    # Simulation
    template = os.environ.get("SCAN_SIM", "")
    if "{files}" not in template or "{top}" not in template:
        raise Unresolved("SCAN_SIM must hold the simulator command with {files} and {top}")
    command = template.format(files=file_list, top="scan_shift_tb")
    with open(os.path.join(out, "sim.log"), "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = open(os.path.join(out, "sim.log")).read()
    results = {f"scan_out[{c}]": (int(n), int(m), int(f)) for c, n, m, f in
               re.findall(r"SCAN CHAIN (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", log_text)}

    # Report
    passed = status == 0 and "SCAN DONE" in log_text and len(results) == len(chains)
    print(f"{'chain':<14}{'clock':<12}{'length':>8}{'inversions':>12}{'checked':>9}  result")
    for bit in sorted(chains, key=bit_index):
        chain = chains[bit]
        checked, mismatches, first = results.get(bit, (0, 0, -1))
        problems = []
        if chain["scan_in"] != bit.replace("scan_out", "scan_in"):
            problems.append(f"starts at {chain['scan_in']}")
        if len(chain["clocks"]) != 1:
            problems.append("not one clock")
        if checked < MARGIN:
            problems.append(f"{checked} bits checked")
        if mismatches:
            problems.append(f"{mismatches} bad, first in cycle {first}")
        passed &= not problems
        verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "PASS"
        print(f"{bit:<14}{chain_clock(chain):<12}{len(chain['stages']):>8}{chain['inversions']:>12}"
              f"{checked:>9}  {verdict}")
    passed &= stitched == flops
    print(f"scan flops on chains: {stitched} of {flops}")
    if "SCAN DONE" not in log_text:
        print(f"simulator exit {status}, see {os.path.join(out, 'sim.log')}")
    print(f"run time {time.time() - started:.1f} s")
    if args.table and passed:
        write_table(args.table, args.level, args.netlist, args.macro, chains)
        print(f"chain table: {args.table}")
    elif args.table:
        print(f"chain table: {args.table} not written, the check failed")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unresolved, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan_shift: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(2)
