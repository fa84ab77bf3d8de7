# ===========================================================================
# level.mk
# Top level's entry in the root Makefile
# ===========================================================================

LEVELS += secunda_mst

PARTITION_ABSTRACT := $(BUILD)/hdmi_port/abstract

# The layout flow of the top reads the partition's views from here.
export PARTITION_VIEWS := $(abspath $(PARTITION_ABSTRACT))

secunda_mst_BLACKBOXES := hdmi_port
secunda_mst_DEPS       := hdmi_port-views
secunda_mst_CLOCKS     := core_clk link_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 \
                          rx_clk4 rx_clk5 rx_clk6 rx_clk7
secunda_mst_LEFS       := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_ABSTRACT)/hdmi_port.lef
secunda_mst_LIBS_SS    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_ss.lib
secunda_mst_LIBS_TT    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_tt.lib
secunda_mst_LIBS_FF    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_ff.lib
secunda_mst_EXTRA_INPUTS := $(PARTITION_ABSTRACT)/hdmi_port.lef $(PARTITION_ABSTRACT)/hdmi_port_ss.lib

# Shift views of the top rest on the partition's shift views
secunda_mst_LIBS_SHIFT_SS := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_shift_ss.lib
secunda_mst_LIBS_SHIFT_TT := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_shift_tt.lib
secunda_mst_LIBS_SHIFT_FF := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_ABSTRACT)/hdmi_port_shift_ff.lib

# The read-back of the top's hand-off views links the SRAMs by the kit's
# views and the partitions by their own hand-off views at SS.
secunda_mst_HANDOFF_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/hdmi_port/handoff/hdmi_port.lef
secunda_mst_HANDOFF_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/hdmi_port/handoff/hdmi_port_ss.lib

# The partition's views come from a make of their own, because the pattern
# rules that build them are already in use for the top's own chain.
.PHONY: hdmi_port-views
hdmi_port-views:
	$(MAKE) --no-print-directory abstract-hdmi_port

secunda_mst_GDS_FILES := $(BUILD)/hdmi_port/final.gds

# The trunk script fixes the gates at placement and builds the trunk ahead
# of the tree, so it is an input of both stages. The chains are stitched
# again by region behind the tree.
secunda_mst_HOOKS := flow/top_trunk.tcl flow/scan_restitch.tcl

# A chip reaches the notch pins, which stand 0.1 um inside the L, across
# the abstract's obstruction. Each signal pin's layer is opened round the
# pin by the kit's spacing to wide metal on M4 and M5 (0.072 um).
secunda_mst_ABSTRACT_ACCESS := --pin-margin 0.072

# The scan check of the top also writes the chain table of the integration
# notes.
secunda_mst_SCAN_ARGS := --macro $(BUILD)/hdmi_port/final.v --model model/fakeram_256x64.sv \
                         --table doc/scan_chains.rst
