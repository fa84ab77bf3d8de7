#!/usr/bin/env python3
# ===========================================================================
# flat_ungate_packer.py
# Copy of the top netlist with the packer gate bypassed
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
gate = "\\u_gate_pack.u_cg.u_icg "
text = open(source).read()

# The gate's instance statement and the nets on its CLK and GCLK pins
found = re.search(r"ICGx2_ASAP7_75t_L\s+" + re.escape(gate) + r"\s*\((.*?)\);", text, re.S)
if not found:
    sys.exit("no packer gate in " + source)
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(1)))
trunk, gated = pins["CLK"].strip(), pins["GCLK"].strip()

# Every load of the gated net moves to the trunk, and the gate drives nothing.
head, tail = text[:found.start()], text[found.end():]
pattern = re.compile(r"\(" + re.escape(gated) + r"\)")
statement = found.group(0).replace(".GCLK(%s)" % pins["GCLK"], ".GCLK()")
moved = len(pattern.findall(head)) + len(pattern.findall(tail))
text = pattern.sub("(%s)" % trunk, head) + statement + pattern.sub("(%s)" % trunk, tail)
open(target, "w").write(text)
print("flat_ungate_packer: %d loads of %s moved to %s" % (moved, gated, trunk))
