#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_period.py
# Func constraints with core_clk at 900 ps
# ===========================================================================

# fails: sdc-func clock core_clk: period

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_func.sdc", lambda text: spoil.set_period(text, "core_clk", 900.0))
