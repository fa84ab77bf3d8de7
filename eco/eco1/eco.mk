# ===========================================================================
# eco.mk
# ECO 1 of the top: patched copy, synthesis, layout
# ===========================================================================

# The ECO is a level of its own whose module is still secunda_mst. Its RTL
# and tests are a copy of the tree with the patches of this folder applied,
# and its layout starts from the routed top of the base release (1.3).
LEVELS += secunda_mst_eco1

ECO1        := secunda_mst_eco1
ECO1_DIR    := eco/eco1
ECO1_SRC    := $(BUILD)/$(ECO1)/src
ECO1_COPIED := rtl model tb designs tests
ECO1_BASE   := $(BUILD)/secunda_mst

secunda_mst_eco1_TOP          := secunda_mst
secunda_mst_eco1_JSON         := $(ECO1_SRC)/designs/secunda_mst.json
secunda_mst_eco1_RTL          := $(addprefix $(ECO1_SRC)/,$(call json_list,designs/secunda_mst.json,files))
secunda_mst_eco1_SDC          := constraints/secunda_mst_func.sdc
secunda_mst_eco1_SDC_SHIFT    := constraints/secunda_mst_shift.sdc
secunda_mst_eco1_CONFIG       := flow/secunda_mst/config.mk
secunda_mst_eco1_BLACKBOXES   := $(secunda_mst_BLACKBOXES)
secunda_mst_eco1_CLOCKS       := $(secunda_mst_CLOCKS)
secunda_mst_eco1_LEFS         := $(secunda_mst_LEFS)
secunda_mst_eco1_LIBS_SS      := $(secunda_mst_LIBS_SS)
secunda_mst_eco1_LIBS_TT      := $(secunda_mst_LIBS_TT)
secunda_mst_eco1_LIBS_FF      := $(secunda_mst_LIBS_FF)
secunda_mst_eco1_LIBS_SHIFT_SS := $(secunda_mst_LIBS_SHIFT_SS)
secunda_mst_eco1_LIBS_SHIFT_TT := $(secunda_mst_LIBS_SHIFT_TT)
secunda_mst_eco1_LIBS_SHIFT_FF := $(secunda_mst_LIBS_SHIFT_FF)
secunda_mst_eco1_HANDOFF_LEFS := $(secunda_mst_HANDOFF_LEFS)
secunda_mst_eco1_HANDOFF_LIBS := $(secunda_mst_HANDOFF_LIBS)
secunda_mst_eco1_EXTRA_INPUTS := $(secunda_mst_EXTRA_INPUTS) $(ECO1_SRC)/done
secunda_mst_eco1_DEPS         := eco1-source hdmi_port-views
secunda_mst_eco1_GDS_FILES    := $(secunda_mst_GDS_FILES)
secunda_mst_eco1_FINAL_FILES  := $(wildcard flow/secunda_mst/final*)
secunda_mst_eco1_PICTURE      := $(secunda_mst_PICTURE)
secunda_mst_eco1_ABSTRACT_ACCESS := $(secunda_mst_ABSTRACT_ACCESS)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# The copy is made again when a patch or a copied file changes. The design
# file of the copy names its files from the project's root, so that the
# sign-off configuration of the ECO can point at it.
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(wildcard $(ECO1_DIR)/tests.patch)

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/done

$(BUILD)/$(ECO1)/stamps/source.sha: FORCE
	$(call write_stamp,$@,$(ECO1_PATCHES) $(ECO1_DIR)/eco.mk $(shell find $(ECO1_COPIED) -type f),$(ECO1_COPIED))

$(ECO1_SRC)/done: $(BUILD)/$(ECO1)/stamps/source.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  (cd $(ECO1_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["spec"] = "doc/interface.rst"; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO1_SRC)/designs/secunda_mst.json $(ECO1_SRC) $(BUILD)/$(ECO1)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Layout: the ECO script on the base release's routed top
# ---------------------------------------------------------------------------
# The script runs in the stock flow's setting of the top, from a copy of the
# base database, and leaves a routed database that the final stage of the
# top then fills, extracts and streams out as for any level.
ECO1_START = $(call results,secunda_mst)/6_final

$(BUILD)/$(ECO1)/stamps/route.sha: $(ECO1_BASE)/final.gds FORCE
	$(call write_stamp,$@,$(ECO1_START).odb $(ECO1_START).sdc $(ECO1_DIR)/layout.tcl $(ECO_COMMAND_FILES) \
	  $(call layout_files,secunda_mst),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/$(ECO1)/route.def: $(BUILD)/$(ECO1)/stamps/route.sha
	@echo "route-$(ECO1): log in $(call logs,$(ECO1))/eco_layout.log"
	@rm -f $(call results,$(ECO1))/5_route.odb && mkdir -p $(call results,$(ECO1)) $(call logs,$(ECO1))
	cp $(ECO1_START).odb $(call results,$(ECO1))/5_eco_start.odb
	cp $(ECO1_START).sdc $(call results,$(ECO1))/5_eco_start.sdc
	$(call stock_flow,$(ECO1),run RUN_SCRIPT=$(abspath $(ECO1_DIR)/layout.tcl) RUN_LOG_NAME_STEM=eco_layout) \
	  > $(call logs,$(ECO1))/eco_layout.log 2>&1 || { tail -30 $(call logs,$(ECO1))/eco_layout.log; exit 1; }
	@test -f $(call results,$(ECO1))/5_route.odb \
	  || { echo "route-$(ECO1): the script wrote no database"; tail -30 $(call logs,$(ECO1))/eco_layout.log; exit 1; }
	grep -E "^eco:" $(call logs,$(ECO1))/eco_layout.log
	cp $(ECO1_START).sdc $(call results,$(ECO1))/5_route.sdc
	$(call export_stage,$(ECO1),5_route.odb,$@)

ECO_LEVELS += $(ECO1)

# ---------------------------------------------------------------------------
# Four-state reset check of the patched RTL
# ---------------------------------------------------------------------------
.PHONY: xcheck-eco1
xcheck-eco1: eco1-source
	@mkdir -p $(BUILD)/$(ECO1)/xcheck
	@printf '%s\n' $(call xcheck_files,secunda_mst,$(ECO1_SRC)) > $(BUILD)/$(ECO1)/xcheck/files.f
	$(call four_state_run,$(BUILD)/$(ECO1)/xcheck/files.f,secunda_mst_xcheck_tb,$(BUILD)/$(ECO1)/xcheck/run.log)
	@grep "XCHECK" $(BUILD)/$(ECO1)/xcheck/run.log

ECO_OWN_CHECKS += xcheck-eco1 test-handoff-$(ECO1)

# ---------------------------------------------------------------------------
# Error counters from near the top of their range
# ---------------------------------------------------------------------------
# 2^32 errors cannot be simulated, so this bench of the patched tests sets
# the 32-bit counters near the top through the hierarchy before it makes
# real errors. It must pass on the patched RTL and fail on release 1.1's.
# $(1) is the folder of the RTL.
eco1_counters_files = $(addprefix $(1)/,$(call json_list,designs/secunda_mst.json,files)) \
  tests/xcheck/icg_model.sv $(addprefix $(ECO1_SRC)/,model/fakeram_256x64.sv model/hdmi_model_pkg.sv \
  model/mst_model_pkg.sv tb/ring_master.sv tb/secunda_mst_counters_tb.sv)

.PHONY: eco1-counters test-eco1-counters
eco1-counters: eco1-source
	@mkdir -p $(BUILD)/$(ECO1)/counters
	@printf '%s\n' $(call eco1_counters_files,$(ECO1_SRC)) > $(BUILD)/$(ECO1)/counters/files.f
	$(SIM_EXE) sim -f $(BUILD)/$(ECO1)/counters/files.f --top secunda_mst_counters_tb --seed 1 \
	  > $(BUILD)/$(ECO1)/counters/run.log 2>&1 || { tail -5 $(BUILD)/$(ECO1)/counters/run.log; exit 1; }
	@grep "COUNTERS PASS" $(BUILD)/$(ECO1)/counters/run.log

test-eco1-counters: eco1-source
	@mkdir -p $(BUILD)/$(ECO1)/counters_base
	@printf '%s\n' $(call eco1_counters_files,.) > $(BUILD)/$(ECO1)/counters_base/files.f
	@if $(SIM_EXE) sim -f $(BUILD)/$(ECO1)/counters_base/files.f --top secunda_mst_counters_tb --seed 1 \
	    > $(BUILD)/$(ECO1)/counters_base/run.log 2>&1; then \
	  echo "test-eco1-counters: the bench passed release 1.1's wrapping counters"; exit 1; \
	fi
	@grep -q "COUNTERS FAIL" $(BUILD)/$(ECO1)/counters_base/run.log \
	  || { echo "test-eco1-counters: the bench failed otherwise"; tail -3 $(BUILD)/$(ECO1)/counters_base/run.log; exit 1; }
	@echo "test-eco1-counters: fails on release 1.1 as it should: $$(grep -m1 'COUNTERS FAIL' $(BUILD)/$(ECO1)/counters_base/run.log)"

ECO_OWN_CHECKS += eco1-counters test-eco1-counters $(ECO1_OWN_CHECKS)

# ---------------------------------------------------------------------------
# CI: the patched copy's design file and testbench, the counters bench with
# its failing case, and the four-state check
# ---------------------------------------------------------------------------
.PHONY: ci-eco1
ci-eco1: eco1-source xcheck-eco1 eco1-counters test-eco1-counters
	$(SIGNOFF) run signoff/secunda_mst_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(BUILD)/signoff/ci_$(ECO1)

ECO_CI += ci-eco1
