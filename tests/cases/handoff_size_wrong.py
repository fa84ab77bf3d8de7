#!/usr/bin/env python3
# ===========================================================================
# handoff_size_wrong.py
# LEF one site wider than the layout
# ===========================================================================

# fails: outline LEF SIZE

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", lambda text: spoil.widen(text, 0.054))
