#!/usr/bin/env python3
# ===========================================================================
# handoff_shift_no_checks.py
# Shift SS Liberty without the checks of scan_in[0]
# ===========================================================================

# fails: liberty-shift-ss-inputs scan_in\[0\]: no setup or hold check

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_shift_ss.lib", lambda text: spoil.drop_timing(text, "scan_in[0]"))
