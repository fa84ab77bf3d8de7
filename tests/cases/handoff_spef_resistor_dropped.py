#!/usr/bin/env python3
# ===========================================================================
# handoff_spef_resistor_dropped.py
# SPEF with the net on ring_in[0] cut by one resistor
# ===========================================================================

# fails: spef ring_in\[0\]: \*RES joins no path

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".spef", lambda text: spoil.drop_port_resistor(text, "ring_in[0]"))
