#!/usr/bin/env python3
# ===========================================================================
# handoff_pin_missing.py
# LEF without the pin scan_out[0]
# ===========================================================================

# fails: ports scan_out\[0\] missing in LEF

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.drop_pin(text, "scan_out[0]"))
