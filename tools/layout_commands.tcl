# ===========================================================================
# layout_commands.tcl
# Layout tool's own commands behind the flow's hooks
# ===========================================================================

# Routed repair of hold, slew and setup on extracted wires
proc layout_repair_routed {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin 0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# Router markers mended on the routed database; the count left
proc layout_finish_route {} {
  finish_route
}

# Layers of a net for the global and detailed router
proc layout_route_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# No crosstalk buffering in the repairs
proc layout_repair_settings {} {
  set_signoff_parts -noise_cures 0
}
