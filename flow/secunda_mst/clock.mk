# ===========================================================================
# clock.mk
# Clock tree settings of the top level
# ===========================================================================

# The trunk is built by hand, and the tree builder then works on the nets
# below the taps and on the other clocks, which clock_trunk.tcl lists.
export PRE_CTS_TCL            = $(FLOW_DIR)/secunda_mst/clock_trunk.tcl
export CTS_EXTRA_ARGS         = -max_skew 40 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export LEVEL_SDC              = $(FLOW_DIR)/../constraints/secunda_mst_func.sdc
