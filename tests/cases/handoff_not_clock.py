#!/usr/bin/env python3
# ===========================================================================
# handoff_not_clock.py
# FF Liberty with core_clk no longer a clock
# ===========================================================================

# fails: liberty-ff-clocks core_clk: not a clock

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_ff.lib", lambda text: spoil.unclock(text, "core_clk"))
