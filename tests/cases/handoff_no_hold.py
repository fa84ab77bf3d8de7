#!/usr/bin/env python3
# ===========================================================================
# handoff_no_hold.py
# TT Liberty without the hold checks of ring_in[0]
# ===========================================================================

# fails: liberty-tt-inputs ring_in\[0\]: no hold check

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_tt.lib", lambda text: spoil.drop_timing(text, "ring_in[0]", ("hold_rising", "hold_falling")))
