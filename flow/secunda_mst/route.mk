# ===========================================================================
# route.mk
# Routing settings of the top level
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/secunda_mst/route_setup.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/secunda_mst/route_closing.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/secunda_mst/final_report.tcl

# On global-route estimates one stage of the packer's tree came out 37 ps
# slower at FF than on placement estimates (67.5 against 30.0 ps), while
# the extracted wires after routing put the packer's region early again.
# The repair at global routing therefore put about 3,000 hold buffers on
# paths into the packer that the routed top does not need. Timing is
# repaired on the extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1
