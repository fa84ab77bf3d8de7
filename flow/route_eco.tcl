# ===========================================================================
# route_eco.tcl
# Hold, slew and setup repair on the routed database
# ===========================================================================

# The first sign-off of the routed top read hold up to 24 ps short at FF on
# scan links between clock regions, and four nets over their slew limit,
# where the flow's estimate had met both. They are repaired here on the
# extracted wires, with 15 ps of hold in hand, and routed again.
source $::env(PNR_COMMANDS)
layout_repair_routed 15
