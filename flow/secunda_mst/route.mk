# ===========================================================================
# route.mk
# Routing settings of the top level
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/secunda_mst/route_setup.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/secunda_mst/route_closing.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/secunda_mst/final_report.tcl
