# ===========================================================================
# eco.mk
# ECO 2 of the top: patched copy, synthesis, metal-only layout
# ===========================================================================

# Revision 3 is revision 2 with the new slot-table interrupt and ID. Its
# copy takes ECO 1's patches and then its own, and its layout starts from
# revision 2's routed top of release 1.3.
LEVELS += secunda_mst_eco2

ECO2        := secunda_mst_eco2
ECO2_DIR    := eco/eco2
ECO2_SRC    := $(BUILD)/$(ECO2)/src
ECO2_COPIED := $(ECO1_COPIED)
ECO2_BASE   := $(BUILD)/$(ECO1)

secunda_mst_eco2_TOP          := secunda_mst
secunda_mst_eco2_JSON         := $(ECO2_SRC)/designs/secunda_mst.json
secunda_mst_eco2_RTL          := $(addprefix $(ECO2_SRC)/,$(call json_list,designs/secunda_mst.json,files))
secunda_mst_eco2_SDC          := constraints/secunda_mst_func.sdc
secunda_mst_eco2_SDC_SHIFT    := constraints/secunda_mst_shift.sdc
secunda_mst_eco2_CONFIG       := flow/secunda_mst/config.mk
secunda_mst_eco2_BLACKBOXES   := $(secunda_mst_BLACKBOXES)
secunda_mst_eco2_CLOCKS       := $(secunda_mst_CLOCKS)
secunda_mst_eco2_LEFS         := $(secunda_mst_LEFS)
secunda_mst_eco2_LIBS_SS      := $(secunda_mst_LIBS_SS)
secunda_mst_eco2_LIBS_TT      := $(secunda_mst_LIBS_TT)
secunda_mst_eco2_LIBS_FF      := $(secunda_mst_LIBS_FF)
secunda_mst_eco2_LIBS_SHIFT_SS := $(secunda_mst_LIBS_SHIFT_SS)
secunda_mst_eco2_LIBS_SHIFT_TT := $(secunda_mst_LIBS_SHIFT_TT)
secunda_mst_eco2_LIBS_SHIFT_FF := $(secunda_mst_LIBS_SHIFT_FF)
secunda_mst_eco2_HANDOFF_LEFS := $(secunda_mst_HANDOFF_LEFS)
secunda_mst_eco2_HANDOFF_LIBS := $(secunda_mst_HANDOFF_LIBS)
secunda_mst_eco2_EXTRA_INPUTS := $(secunda_mst_EXTRA_INPUTS) $(ECO2_SRC)/done
secunda_mst_eco2_DEPS         := eco2-source hdmi_port-views
secunda_mst_eco2_GDS_FILES    := $(secunda_mst_GDS_FILES)
secunda_mst_eco2_FINAL_FILES  := $(wildcard flow/secunda_mst/final*)
secunda_mst_eco2_PICTURE      := $(secunda_mst_PICTURE)
secunda_mst_eco2_ABSTRACT_ACCESS := $(secunda_mst_ABSTRACT_ACCESS)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
ECO2_PATCHES := $(ECO1_PATCHES) $(ECO2_DIR)/rtl.patch $(wildcard $(ECO2_DIR)/tests.patch)

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/done

$(BUILD)/$(ECO2)/stamps/source.sha: FORCE
	$(call write_stamp,$@,$(ECO2_PATCHES) $(ECO2_DIR)/eco.mk $(shell find $(ECO2_COPIED) -type f),$(ECO2_COPIED))

$(ECO2_SRC)/done: $(BUILD)/$(ECO2)/stamps/source.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  (cd $(ECO2_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["spec"] = "doc/interface.rst"; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO2_SRC)/designs/secunda_mst.json $(ECO2_SRC) $(BUILD)/$(ECO2)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Layout: the ECO script on revision 2's routed top
# ---------------------------------------------------------------------------
# The script reconnects spares and base cells in a copy of revision 2's final
# database, and the top's final stage then extracts and streams it out.
ECO2_START = $(call results,$(ECO1))/6_final

$(BUILD)/$(ECO2)/stamps/route.sha: $(ECO2_BASE)/final.gds FORCE
	$(call write_stamp,$@,$(ECO2_START).odb $(ECO2_START).sdc $(ECO2_DIR)/layout.tcl $(ECO_COMMAND_FILES) \
	  $(call layout_files,secunda_mst),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/$(ECO2)/route.def: $(BUILD)/$(ECO2)/stamps/route.sha
	@echo "route-$(ECO2): log in $(call logs,$(ECO2))/eco_layout.log"
	@rm -f $(call results,$(ECO2))/5_route.odb && mkdir -p $(call results,$(ECO2)) $(call logs,$(ECO2))
	cp $(ECO2_START).odb $(call results,$(ECO2))/5_eco_start.odb
	cp $(ECO2_START).sdc $(call results,$(ECO2))/5_eco_start.sdc
	$(call stock_flow,$(ECO2),run RUN_SCRIPT=$(abspath $(ECO2_DIR)/layout.tcl) RUN_LOG_NAME_STEM=eco_layout) \
	  > $(call logs,$(ECO2))/eco_layout.log 2>&1 || { tail -30 $(call logs,$(ECO2))/eco_layout.log; exit 1; }
	@test -f $(call results,$(ECO2))/5_route.odb \
	  || { echo "route-$(ECO2): the script wrote no database"; tail -30 $(call logs,$(ECO2))/eco_layout.log; exit 1; }
	grep -E "^eco:" $(call logs,$(ECO2))/eco_layout.log
	cp $(ECO2_START).sdc $(call results,$(ECO2))/5_route.sdc
	$(call export_stage,$(ECO2),5_route.odb,$@)

ECO_LEVELS += $(ECO2)

# ---------------------------------------------------------------------------
# Four-state reset check of the patched RTL
# ---------------------------------------------------------------------------
.PHONY: xcheck-eco2
xcheck-eco2: eco2-source
	@mkdir -p $(BUILD)/$(ECO2)/xcheck
	@printf '%s\n' $(call xcheck_files,secunda_mst,$(ECO2_SRC)) > $(BUILD)/$(ECO2)/xcheck/files.f
	$(call four_state_run,$(BUILD)/$(ECO2)/xcheck/files.f,secunda_mst_xcheck_tb,$(BUILD)/$(ECO2)/xcheck/run.log)
	@grep "XCHECK" $(BUILD)/$(ECO2)/xcheck/run.log

ECO_OWN_CHECKS += xcheck-eco2 test-handoff-$(ECO2)

# ---------------------------------------------------------------------------
# Error counters of revision 3
# ---------------------------------------------------------------------------
# ECO 1's counter bench, with revision 3's ID, on the patched RTL.
.PHONY: eco2-counters
eco2-counters: eco2-source
	@mkdir -p $(BUILD)/$(ECO2)/counters
	@printf '%s\n' $(addprefix $(ECO2_SRC)/,$(call json_list,designs/secunda_mst.json,files)) \
	  tests/xcheck/icg_model.sv $(addprefix $(ECO2_SRC)/,model/fakeram_256x64.sv model/hdmi_model_pkg.sv \
	  model/mst_model_pkg.sv tb/ring_master.sv tb/secunda_mst_counters_tb.sv) > $(BUILD)/$(ECO2)/counters/files.f
	$(SIM_EXE) sim -f $(BUILD)/$(ECO2)/counters/files.f --top secunda_mst_counters_tb --seed 1 \
	  > $(BUILD)/$(ECO2)/counters/run.log 2>&1 || { tail -5 $(BUILD)/$(ECO2)/counters/run.log; exit 1; }
	@grep "COUNTERS PASS" $(BUILD)/$(ECO2)/counters/run.log

# ---------------------------------------------------------------------------
# Slot-table interrupt on revision 3, and on revision 2 where it must fail
# ---------------------------------------------------------------------------
# The test also runs at the end of config_closed, in the sign-off's bench.
# $(1) is the copy whose RTL is simulated.
eco2_table_irq_files = tests/xcheck/icg_model.sv $(addprefix $(1)/,$(call json_list,designs/secunda_mst.json,files)) \
  $(addprefix $(ECO2_SRC)/,model/fakeram_256x64.sv model/hdmi_model_pkg.sv model/mst_model_pkg.sv \
  tb/ring_master.sv tb/secunda_mst_tb.sv)

.PHONY: eco2-table-irq test-eco2-table-irq
eco2-table-irq: eco2-source
	@mkdir -p $(BUILD)/$(ECO2)/table_irq
	@printf '%s\n' $(call eco2_table_irq_files,$(ECO2_SRC)) > $(BUILD)/$(ECO2)/table_irq/files.f
	$(SIM_EXE) sim -f $(BUILD)/$(ECO2)/table_irq/files.f --top secunda_mst_tb --seed 1 +test=table_irq \
	  > $(BUILD)/$(ECO2)/table_irq/run.log 2>&1 || { tail -5 $(BUILD)/$(ECO2)/table_irq/run.log; exit 1; }
	@grep -q "BENCH PASS" $(BUILD)/$(ECO2)/table_irq/run.log \
	  || { echo "eco2-table-irq: no BENCH PASS"; tail -5 $(BUILD)/$(ECO2)/table_irq/run.log; exit 1; }
	@echo "eco2-table-irq: $$(grep -m1 'BENCH PASS' $(BUILD)/$(ECO2)/table_irq/run.log)"

test-eco2-table-irq: eco1-source eco2-source
	@mkdir -p $(BUILD)/$(ECO2)/table_irq_revision2
	@printf '%s\n' $(call eco2_table_irq_files,$(ECO1_SRC)) > $(BUILD)/$(ECO2)/table_irq_revision2/files.f
	@if $(SIM_EXE) sim -f $(BUILD)/$(ECO2)/table_irq_revision2/files.f --top secunda_mst_tb --seed 1 +test=table_irq \
	    > $(BUILD)/$(ECO2)/table_irq_revision2/run.log 2>&1 \
	    && grep -q "BENCH PASS" $(BUILD)/$(ECO2)/table_irq_revision2/run.log; then \
	  echo "test-eco2-table-irq: the test passed revision 2"; exit 1; \
	fi
	@grep -q "MISMATCH" $(BUILD)/$(ECO2)/table_irq_revision2/run.log \
	  || { echo "test-eco2-table-irq: the test failed otherwise"; tail -3 $(BUILD)/$(ECO2)/table_irq_revision2/run.log; exit 1; }
	@echo "test-eco2-table-irq: fails on revision 2 as it should: \
	  $$(grep -m1 'MISMATCH' $(BUILD)/$(ECO2)/table_irq_revision2/run.log)"

ECO_OWN_CHECKS += eco2-counters eco2-table-irq test-eco2-table-irq $(ECO2_OWN_CHECKS)

# ---------------------------------------------------------------------------
# CI: the patched copy's design file and testbench, the counters bench, the
# slot-table interrupt on both revisions and the four-state check
# ---------------------------------------------------------------------------
.PHONY: ci-eco2
ci-eco2: eco2-source xcheck-eco2 eco2-counters eco2-table-irq test-eco2-table-irq
	$(SIGNOFF) run signoff/secunda_mst_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(BUILD)/signoff/ci_$(ECO2)

ECO_CI += ci-eco2
