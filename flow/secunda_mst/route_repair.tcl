# ===========================================================================
# route_repair.tcl
# Hold, slew and setup repair of the routed top
# ===========================================================================

# The stock routing step loads no dont-use list, so the repair would take
# the platform's barred cells.
set_dont_use $::env(DONT_USE_CELLS)

# Scan steps between clock regions pass lockup latches, so the routed
# repair keeps the 10 ps hold margin of the repair behind the tree.
source $::env(PNR_COMMANDS)
layout_repair_routed 10
