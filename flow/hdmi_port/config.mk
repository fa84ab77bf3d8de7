# ===========================================================================
# config.mk
# Flow settings of the port partition
# ===========================================================================

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = hdmi_port
export DESIGN_NICKNAME = hdmi_port

# ---------------------------------------------------------------------------
# Netlist and libraries
# ---------------------------------------------------------------------------
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(FLOW_DIR)/../constraints/hdmi_port_func.sdc
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT

# Repairs see both corners: setup at SS, hold at FF as well.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Hold inside the partition reads a few ps worse in flat timing at the top,
# so repair leaves 15 ps in hand.
export HOLD_SLACK_MARGIN = 15

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export CLOCK_WIRE_LAYERS     = M5
export SKIP_REPORT_METRICS   = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline from the synthesis with 24 crossing FIFO entries at 58%, taller
# than wide so that the stream runs north: 882 sites by 340 rows inside a
# 1.08 um margin.
export DIE_AREA  = 0 0 49.788 93.96
export CORE_AREA = 1.08 1.08 48.708 92.88

export FOOTPRINT_TCL      = $(FLOW_DIR)/hdmi_port/pins.tcl
export PDN_TCL            = $(FLOW_DIR)/hdmi_port/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
export POST_FLOORPLAN_TCL             = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_FLOP_CELL   = SDFHx1_ASAP7_75t_L
export SCAN_SWAP_CELLS  = DFFHQNx*
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = rx_clk:0,1 core_clk:2 ring_clk:3
export SCAN_SYNC_FIRST  = *.meta*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.68

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spare groups go in after global placement, so that the legalizer, the
# tree builder and the scan restitch see them (design specification,
# section 8). The same step buffers the ports that port buffering left out.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hdmi_port/post_global_place.tcl
export SPARE_PLAN            = $(FLOW_DIR)/hdmi_port/spares.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/hdmi_port/clock.mk
include $(FLOW_DIR)/hdmi_port/route.mk
