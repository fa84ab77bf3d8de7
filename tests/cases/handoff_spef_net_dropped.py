#!/usr/bin/env python3
# ===========================================================================
# handoff_spef_net_dropped.py
# SPEF without the parasitics of the net on ring_in[0]
# ===========================================================================

# fails: spef [^ ]+: no D_NET, though it has 1 driver

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + ".spef", lambda text: spoil.drop_port_net(text, "ring_in[0]"))
