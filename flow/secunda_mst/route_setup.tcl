# ===========================================================================
# route_setup.tcl
# Repair settings ahead of global routing
# ===========================================================================

# The router's repair would otherwise buffer every net that runs over a
# partition against crosstalk, which no limit of the specification asks
# for. In the first routed run that took 15,549 buffers, most of them in the
# bus strip, whose global routes then overflowed.
set_signoff_parts -noise_cures 0
