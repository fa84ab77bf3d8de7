#!/usr/bin/env python3
# ===========================================================================
# handoff_pin_buried.py
# LEF with ring_in[0] moved 5 um into the block
# ===========================================================================

# fails: route-signal ring_in\[0\]

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.move_pin_inward(text, "ring_in[0]", 5.0))
