#!/usr/bin/env python3
# ===========================================================================
# handoff_pin_inset.py
# LEF with ring_out[0] set 0.1 um back from the edge
# ===========================================================================

# fails: route-obstruction ring_out\[0\]

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.move_pin_inward(text, "ring_out[0]", 0.1))
