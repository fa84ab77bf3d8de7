#!/usr/bin/env python3
# ===========================================================================
# handoff_obstruction_dropped.py
# LEF without its obstruction on M1
# ===========================================================================

# fails: obstructions M1: [0-9]+ shapes of the GDS outside

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.drop_obstruction(text, "M1"))
