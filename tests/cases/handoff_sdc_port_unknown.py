#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_port_unknown.py
# Func constraints that name a port of no netlist
# ===========================================================================

# fails: sdc-func the timer said .*port 'ring_in_spoiled' not found

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_func.sdc", lambda text: spoil.rename_port(text, "ring_in[0]", "ring_in_spoiled"))
