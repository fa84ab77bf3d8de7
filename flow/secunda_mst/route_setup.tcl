# ===========================================================================
# route_setup.tcl
# Repair settings ahead of global routing
# ===========================================================================

# The router's repair would otherwise buffer every net that runs over a
# partition against crosstalk, which no limit of the specification asks
# for. In the first routed run that took 15,549 buffers, most of them in the
# bus strip, whose global routes then overflowed.
source $::env(PNR_COMMANDS)
layout_repair_settings

# The platform holds back a quarter of every layer from global routing. The
# detailed router cleared the strip's 420 tracks of global overflow on M4 to
# M7 with that reserve in place, so these layers keep a tenth back instead.
set_global_routing_layer_adjustment M4-M7 0.10
