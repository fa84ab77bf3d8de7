# ===========================================================================
# clock.mk
# Clock tree settings of the port partition
# ===========================================================================

# The tree is bounded to 40 ps of skew inside the partition, so that the top
# can balance its leaves against its own within the domain's 100 ps.
export CTS_ARGS               = -max_skew 40 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export LEVEL_SDC              = $(FLOW_DIR)/../constraints/hdmi_port_func.sdc
