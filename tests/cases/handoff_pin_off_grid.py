#!/usr/bin/env python3
# ===========================================================================
# handoff_pin_off_grid.py
# LEF with core_clk moved 0.018 um off its track
# ===========================================================================

# fails: route-pin-grid core_clk

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.move_pin_along_edge(text, "core_clk", 0.018))
