# ===========================================================================
# clock.mk
# Clock tree settings of the top level
# ===========================================================================

# The trunk is built by hand, and the tree builder then works on the nets
# below the taps and on the other clocks, which clock_trunk.tcl lists. The
# trees take SLVT buffers because the packer's tree alone spans the leg and
# took 370 ps in LVT against 290 in SLVT.
export PRE_CTS_TCL            = $(FLOW_DIR)/secunda_mst/clock_trunk.tcl
export CTS_EXTRA_ARGS         = -max_skew 40 -no_gate_clones -root_buf BUFx16f_ASAP7_75t_SL \
                                -tree_buf BUFx12f_ASAP7_75t_SL \
                                -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/secunda_mst/clock_regions.tcl
export LEVEL_SDC              = $(FLOW_DIR)/../constraints/secunda_mst_func.sdc
