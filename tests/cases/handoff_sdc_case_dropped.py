#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_case_dropped.py
# Shift constraints without the case analysis of scan_en
# ===========================================================================

# fails: sdc-shift set_case_analysis 1 scan_en: missing in the hand-off

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)
spoil.rewrite(out, level + "_shift.sdc", lambda text: spoil.drop_line(text, "set_case_analysis 1 [get_ports {scan_en}]"))
