#!/usr/bin/env python3
# ===========================================================================
# handoff_shift_output_no_arc.py
# Shift FF Liberty without the arcs of scan_out[0]
# ===========================================================================

# fails: liberty-shift-ff-outputs scan_out\[0\]: no arc

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_shift_ff.lib", lambda text: spoil.drop_timing(text, "scan_out[0]"))
