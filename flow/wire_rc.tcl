# ===========================================================================
# wire_rc.tcl
# Wire values for estimates, clock nets on their own layer
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which is no routing layer.
# Clock nets run on the layer named here, so their estimate takes its values.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
