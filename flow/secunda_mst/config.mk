# ===========================================================================
# config.mk
# Flow settings of the top level
# ===========================================================================

FLOW_DIR        := $(abspath $(dir $(DESIGN_CONFIG))/..)
PARTITION_VIEWS ?= $(FLOW_DIR)/../build/hdmi_port/abstract

export PLATFORM        = asap7
export DESIGN_NAME     = secunda_mst
export DESIGN_NICKNAME = secunda_mst

# ---------------------------------------------------------------------------
# Netlist and libraries
# ---------------------------------------------------------------------------
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export SDC_FILE        = $(FLOW_DIR)/../constraints/secunda_mst_func.sdc
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/hdmi_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/hdmi_port_ss.lib
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/../final.gds

# The SRAM model has a LEF and Liberty but no layout.
export GDS_ALLOW_EMPTY = fakeram_256x64

# Repairs see both corners, each with the partition's view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PARTITION_VIEWS)/hdmi_port_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PARTITION_VIEWS)/hdmi_port_ff.lib
export HOLD_SLACK_MARGIN = 10

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export CLOCK_WIRE_LAYERS     = M6 M7
export SKIP_REPORT_METRICS   = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is derived from the partition's abstract in outline.tcl, and
# macros, keep-outs and pins are placed by floorplan.tcl.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/secunda_mst/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/secunda_mst/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Rows stop 1 um from a macro rather than 2, so the 14 um channels between
# facing SRAMs keep rows wide enough for their pair gate and hold buffers.
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

export PDN_TCL            = $(FLOW_DIR)/secunda_mst/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/secunda_mst/pdn_band.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_FLOP_CELL   = SDFHx1_ASAP7_75t_L
export SCAN_SWAP_CELLS  = DFFHQNx*
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = core_clk:32,33,34,35 link_clk:36 ring_clk:37
export SCAN_SYNC_FIRST  = *.meta*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The regional gates and their enable flops are fixed at their trunk taps
# before the first placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/top_trunk.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spare groups go in after global placement, so that the legalizer, the
# tree builder and the scan restitch see them (design specification,
# section 8).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PLAN            = $(FLOW_DIR)/secunda_mst/spares.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/secunda_mst/clock.mk
-include $(FLOW_DIR)/secunda_mst/route.mk
