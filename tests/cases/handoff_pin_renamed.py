#!/usr/bin/env python3
# ===========================================================================
# handoff_pin_renamed.py
# SS Liberty with test_mode renamed
# ===========================================================================

# fails: liberty-ss-link test_mode: no Liberty pin

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_ss.lib", lambda text: spoil.rename_pin(text, "test_mode", "test_mode_n"))
