#!/usr/bin/env python3
# ===========================================================================
# handoff_supply_covered.py
# LEF with the layer above its supply pins obstructed
# ===========================================================================

# fails: route-supply under the block's obstruction

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".lef", spoil.cover_supply)
