# ===========================================================================
# Makefile
# Builds each level from RTL to placed layout
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := ci-flow

BUILD           ?= build
NUM_CORES       ?= 8
PYTHON          ?= python3
FLOW_HOME       ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
WIRE_RC      := $(PLATFORM_DIR)/setRC.tcl

# $(call kit_libs,CORNER): LVT first, then SLVT
kit_libs = $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
LIBS_SS := $(strip $(call kit_libs,SS))
LIBS_TT := $(strip $(call kit_libs,TT))
LIBS_FF := $(strip $(call kit_libs,FF))

# DFFHQx4 has no scan twin, so it is barred beside the platform's list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
LEVELS := hdmi_port
-include $(wildcard flow/*/level.mk)
include tools/flow.mk

# Picture script and spoiled cases of the top
secunda_mst_PICTURE     ?= flow/top_picture.tcl
secunda_mst_CHECK_CASES ?= $(wildcard tests/cases/top_floorplan_*.tcl)

# $(call json_list,FILE,KEY): a list from a design file; for a list of
# objects, their "port" fields
json_list = $(shell test -f $(1) && $(PYTHON) -c 'import json, sys; \
  items = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(item["port"] if isinstance(item, dict) else item for item in items))' $(1) $(2))

# $(call json_resets,FILE): every reset port of a design file with its active
# level, as NAME:LEVEL words
json_resets = $(shell test -f $(1) && $(PYTHON) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  resets = [design["reset"]] + (design.get("more_resets") or []); \
  print(" ".join(r["port"] + ":" + ("0" if r["active"] == "low" else "1") for r in resets))' $(1))

define level_defaults
$(1)_TOP          ?= $(1)
$(1)_JSON         ?= designs/$(1).json
$(1)_RTL          ?= $$(call json_list,$$($(1)_JSON),files)
$(1)_INCLUDE      ?= $$(call json_list,$$($(1)_JSON),inc)
$(1)_CLOCKS       ?= $$(call json_list,$$($(1)_JSON),clocks)
$(1)_RESETS       ?= $$(call json_resets,$$($(1)_JSON))
$(1)_SDC          ?= constraints/$(1)_func.sdc
$(1)_SDC_SHIFT    ?= constraints/$(1)_shift.sdc
$(1)_CONFIG       ?= flow/$(1)/config.mk
$(1)_TARGETS      ?= flow/$(1)/floorplan_targets.tcl
$(1)_CLOCK_FILES  ?= $$(wildcard flow/$(1)/clock*)
$(1)_ROUTE_FILES  ?= $$(wildcard flow/$(1)/route*)
$(1)_FINAL_FILES  ?= $$(wildcard flow/$(1)/final*)
$(1)_LAYOUT_FILES ?= $$(filter-out $$($(1)_TARGETS) $$($(1)_CONFIG) $$($(1)_CLOCK_FILES) $$($(1)_ROUTE_FILES) \
                       $$($(1)_FINAL_FILES), \
                       $$(wildcard flow/$(1)/*))
$(1)_SCAN_OUT     ?= scan_out
$(1)_SCAN_EN      ?= scan_en
$(1)_BLACKBOXES   ?=
$(1)_LEFS         ?=
$(1)_LIBS_SS      ?=
$(1)_LIBS_TT      ?=
$(1)_LIBS_FF      ?=
$(1)_LIBS_SHIFT_SS ?=
$(1)_LIBS_SHIFT_TT ?=
$(1)_LIBS_SHIFT_FF ?=
$(1)_HANDOFF_LEFS ?=
$(1)_HANDOFF_LIBS ?=
$(1)_PICTURE      ?= flow/picture.tcl
$(1)_CHECK_CASES  ?= $$(wildcard tests/cases/floorplan_*.tcl)
$(1)_DEPS         ?=
$(1)_EXTRA_INPUTS ?=
endef

$(foreach level,$(LEVELS),$(eval $(call level_defaults,$(level))))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when that changes, so make's date check follows content.
hash_of = { printf '%s\n' "$(strip $(2))"; sha256sum $(sort $(1)) | cut -c1-64; } \
  | sha256sum | cut -c1-64

define write_stamp
@mkdir -p $(dir $(1))
@new=$$($(call hash_of,$(2),$(3))); \
  if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$new" ]; then \
    echo "$$new" > $(1); echo "$(notdir $(basename $(1))): inputs changed"; \
  fi
endef

# Inputs shared by several stages. The views of the macros are hashed by
# content, so a new partition abstract redoes the top's layout even when the
# top's netlist is unchanged.
sdc_files    = $(wildcard constraints/$($(1)_TOP)_*.sdc) constraints/common_margins.sdc
views        = $($(1)_LEFS) $($(1)_LIBS_SS)
layout_files = $($(1)_CONFIG) $($(1)_LAYOUT_FILES) $($(1)_HOOKS) $(LAYOUT_HOOKS) $(PNR_COMMAND_FILES) \
               $(call sdc_files,$(1)) $(call views,$(1))
level_lefs   = $(TECH_LEF) $(CELL_LEFS) $($(1)_LEFS)
LAYOUT_HOOKS = flow/scan_trace.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/port_buffers.tcl flow/export_stage.tcl \
               flow/wire_rc.tcl
clock_files  = $($(1)_CLOCK_FILES) $($(1)_HOOKS) $(CLOCK_HOOKS) $(PNR_COMMAND_FILES) $(call sdc_files,$(1)) \
               $(call views,$(1))
route_files  = $($(1)_ROUTE_FILES) $(ROUTE_HOOKS) $(PNR_COMMAND_FILES) $(call sdc_files,$(1)) $(call views,$(1))
CLOCK_HOOKS  = flow/post_cts.tcl
ROUTE_HOOKS  = flow/route_finish.tcl flow/route_eco.tcl
results      = $(abspath $(BUILD)/$(1)/orfs/results/asap7/$($(1)_TOP)/base)
logs         = $(BUILD)/$(1)/logs

# ---------------------------------------------------------------------------
# Stock flow on a level
# ---------------------------------------------------------------------------
# $(call stock_flow,LEVEL,TARGETS). The do- targets run their steps without
# date checks; the stamps have decided already.
stock_flow = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PNR_VARS) \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/netlist.v) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc $(2)

# $(call export_stage,LEVEL,ODB,DEF[,NETLIST,CHECK_NETLIST])
export_stage = EXPORT_ODB=$(call results,$(1))/$(2) EXPORT_DEF=$(3) \
  $(if $(4),EXPORT_NETLIST=$(4) EXPORT_REMOVE_CELLS='TAPCELL*') \
  $(if $(5),EXPORT_CHECK_NETLIST=$(5) EXPORT_DROP_PORT=$($(1)_SCAN_OUT)) \
  $(PNR_RUN) flow/export_stage.tcl > $(call logs,$(1))/export_$(basename $(notdir $(3))).log 2>&1

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth-%: $(BUILD)/%/synth/netlist.v ;

$(BUILD)/%/stamps/synth.sha: FORCE $$($$*_DEPS)
	$(call write_stamp,$@,$($*_RTL) $(call sdc_files,$*) $(SYNTH_INPUTS) $($*_LIBS_SS) $($*_EXTRA_INPUTS), \
	  $($*_TOP) $($*_INCLUDE) $($*_BLACKBOXES) $(DONT_USE) $(LIBS_SS) $($*_LIBS_SS))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/stamps/synth.sha
	@echo "synth-$*: $(words $($*_RTL)) RTL files"
	@test -n "$($*_RTL)" || { echo "synth-$*: no RTL (designs/$*.json or $*_RTL=)"; exit 1; }
	$(call synth_run,$*,$(BUILD)/$*/synth)
	cp $(BUILD)/$*/synth/$($*_TOP).v $@

# ---------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, taps, grid
# ---------------------------------------------------------------------------
floorplan-%: $(BUILD)/%/floorplan.def ;

$(BUILD)/%/stamps/floorplan.sha: $(BUILD)/%/synth/netlist.v FORCE
	$(call write_stamp,$@,$< $(call layout_files,$*),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/%/floorplan.def: $(BUILD)/%/stamps/floorplan.sha
	@echo "floorplan-$*: log in $(call logs,$*)/floorplan.log"
	@mkdir -p $(call results,$*) $(call logs,$*)
	cp $(BUILD)/$*/synth/netlist.v $(call results,$*)/1_2_yosys.v
	echo "source $(abspath $($*_SDC))" > $(call results,$*)/1_2_yosys.sdc
	$(call stock_flow,$*,do-1_synth do-floorplan) > $(call logs,$*)/floorplan.log 2>&1 \
	  || { tail -30 $(call logs,$*)/floorplan.log; exit 1; }
	grep -E "^scan swap" $(call logs,$*)/floorplan.log || true
	$(call export_stage,$*,2_floorplan.odb,$@)

# ---------------------------------------------------------------------------
# Placement: first placement, scan stitch, placement, repair, legalization
# ---------------------------------------------------------------------------
place-%: $(BUILD)/%/place.def ;

$(BUILD)/%/stamps/place.sha: $(BUILD)/%/floorplan.def FORCE
	$(call write_stamp,$@,$< $(call layout_files,$*),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/%/place.def: $(BUILD)/%/stamps/place.sha
	@echo "place-$*: log in $(call logs,$*)/place.log"
	$(call stock_flow,$*,do-place) > $(call logs,$*)/place.log 2>&1 \
	  || { tail -30 $(call logs,$*)/place.log; exit 1; }
	grep -E "^scan stitch" $(call logs,$*)/place.log || true
	$(call export_stage,$*,3_place.odb,$@,$(BUILD)/$*/place.v,$(BUILD)/$*/place_check.v)

# ---------------------------------------------------------------------------
# Clock tree: tree, constraints again, timing repair
# ---------------------------------------------------------------------------
cts-%: $(BUILD)/%/cts.def ;

$(BUILD)/%/stamps/cts.sha: $(BUILD)/%/place.def FORCE
	$(call write_stamp,$@,$< $(call clock_files,$*),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/%/cts.def: $(BUILD)/%/stamps/cts.sha
	@echo "cts-$*: log in $(call logs,$*)/cts.log"
	$(call stock_flow,$*,do-cts) > $(call logs,$*)/cts.log 2>&1 \
	  || { tail -30 $(call logs,$*)/cts.log; exit 1; }
	$(call export_stage,$*,4_cts.odb,$@)

# ---------------------------------------------------------------------------
# Routing: global route with repair, detailed route, fillers
# ---------------------------------------------------------------------------
route-%: $(BUILD)/%/route.def ;

$(BUILD)/%/stamps/route.sha: $(BUILD)/%/cts.def FORCE
	$(call write_stamp,$@,$< $(call route_files,$*),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(BUILD)/%/route.def: $(BUILD)/%/stamps/route.sha
	@echo "route-$*: log in $(call logs,$*)/route.log"
	$(call stock_flow,$*,do-route) > $(call logs,$*)/route.log 2>&1 \
	  || { tail -30 $(call logs,$*)/route.log; exit 1; }
	$(call export_stage,$*,5_route.odb,$@)

# ---------------------------------------------------------------------------
# Final: database, DEF, netlist and parasitics, then the merged GDS
# ---------------------------------------------------------------------------
final-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/stamps/final.sha: $(BUILD)/%/route.def FORCE
	$(call write_stamp,$@,$< $($*_GDS_FILES) $($*_FINAL_FILES),$(FLOW_HOME))

$(BUILD)/%/final.gds: $(BUILD)/%/stamps/final.sha
	@echo "final-$*: log in $(call logs,$*)/final.log"
	$(call stock_flow,$*,do-finish do-gds) > $(call logs,$*)/final.log 2>&1 \
	  || { tail -30 $(call logs,$*)/final.log; exit 1; }
	for kind in def v spef; do cp $(call results,$*)/6_final.$$kind $(BUILD)/$*/final.$$kind; done
	cp $(call results,$*)/6_final.gds $@

# ---------------------------------------------------------------------------
# Placed timing at SS, functional mode
# ---------------------------------------------------------------------------
timing-%: $(BUILD)/%/reports/timing_func_ss.rpt
	@grep -E "^(wns|tns|cells|slvt)" $<

$(BUILD)/%/stamps/timing.sha: $(BUILD)/%/place.def FORCE
	$(call write_stamp,$@,$< flow/report_timing.tcl $(call sdc_files,$*) $($*_LIBS_SS),$(LIBS_SS))

$(BUILD)/%/reports/timing_func_ss.rpt: $(BUILD)/%/stamps/timing.sha
	@mkdir -p $(dir $@)
	REPORT_ODB=$(call results,$*)/3_place.odb REPORT_SDC=$(abspath $($*_SDC)) \
	  REPORT_LIBS='$(LIBS_SS) $($*_LIBS_SS)' REPORT_WIRE_RC=$(WIRE_RC) REPORT_FILE=$@ \
	  $(PNR_RUN) flow/report_timing.tcl > $(call logs,$*)/timing.log 2>&1 \
	  || { tail -30 $(call logs,$*)/timing.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks of the placed level
# ---------------------------------------------------------------------------
# Constraints in both modes (unconstrained endpoints, patterns that match
# nothing), supplies and macros, then floorplan and scan targets.
check-%: $(BUILD)/%/reports/checks.txt
	@cat $<

$(BUILD)/%/stamps/check.sha: $(BUILD)/%/place.def FORCE
	$(call write_stamp,$@,$< flow/check_constraints.tcl flow/check_floorplan.tcl flow/scan_trace.tcl \
	  $($*_TARGETS) $($*_CONFIG) $(call sdc_files,$*) $(call views,$*),$(LIBS_SS))

$(BUILD)/%/reports/checks.txt: $(BUILD)/%/stamps/check.sha
	@mkdir -p $(dir $@)
	@rm -f $@.tmp
	for mode_sdc in $($*_SDC) $($*_SDC_SHIFT); do \
	  CHECK_ODB=$(call results,$*)/3_place.odb CHECK_SDC=$(abspath $$mode_sdc) \
	    CHECK_LIBS='$(LIBS_SS) $($*_LIBS_SS)' CHECK_WIRE_RC=$(WIRE_RC) CHECK_REPORT=$(abspath $@.tmp) \
	    $(PNR_RUN) flow/check_constraints.tcl > $(call logs,$*)/check_$$(basename $$mode_sdc .sdc).log 2>&1 \
	    || { cat $@.tmp; tail -5 $(call logs,$*)/check_$$(basename $$mode_sdc .sdc).log; exit 1; }; \
	done
	$(call check_floorplan,$*,$(BUILD)/$*/place.def) >> $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# $(call check_floorplan,LEVEL,DEF)
check_floorplan = CHECK_DEF=$(2) CHECK_TARGETS=$($(1)_TARGETS) CHECK_CONFIG=$($(1)_CONFIG) \
  CHECK_LEFS='$(call level_lefs,$(1))' \
  openroad -exit -no_init -no_splash flow/check_floorplan.tcl 2>&1 | grep -E "^(check|FAIL|pass)"

# Each case of a level (LEVEL_CHECK_CASES) spoils the placed DEF in one way,
# and the check must fail on it, at the check that its "fails:" line names.
test-check-floorplan-%: $(BUILD)/%/place.def
	@mkdir -p $(BUILD)/$*/cases
	@test -n "$($*_CHECK_CASES)" || { echo "test-check-floorplan-$*: no cases"; exit 1; }
	@for case in $($*_CHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  CASE_IN=$< CASE_OUT=$(BUILD)/$*/cases/$$name.def CASE_LEFS='$(call level_lefs,$*)' \
	    openroad -exit -no_init -no_splash $$case > $(BUILD)/$*/cases/$$name.log 2>&1; \
	  if $(call check_floorplan,$*,$(BUILD)/$*/cases/$$name.def) > $(BUILD)/$*/cases/$$name.txt; then \
	    echo "$$name: the check passed a spoiled layout"; exit 1; \
	  elif ! grep -q "^check $$expected: FAIL" $(BUILD)/$*/cases/$$name.txt; then \
	    echo "$$name: failed, but not at $$expected"; cat $(BUILD)/$*/cases/$$name.txt; exit 1; \
	  else \
	    echo "$$name: $$(grep "^check $$expected: FAIL" $(BUILD)/$*/cases/$$name.txt)"; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------
equiv-%: $(BUILD)/%/equivalence/result.txt
	@cat $<

$(BUILD)/%/stamps/equivalence.sha: $(BUILD)/%/place.def FORCE
	$(call write_stamp,$@,$(BUILD)/$*/place_check.v $($*_RTL) $(EQUIVALENCE_INPUTS) $($*_LIBS_SS), \
	  $($*_CLOCKS) $($*_RESETS) $($*_SCAN_EN) $($*_SCAN_OUT) $(LIBS_SS) $($*_LIBS_SS))

$(BUILD)/%/equivalence/result.txt: $(BUILD)/%/stamps/equivalence.sha
	$(call equivalence_run,$*,$(BUILD)/$*/place_check.v,$(BUILD)/$*/equivalence)

# ---------------------------------------------------------------------------
# Picture of the routed layout
# ---------------------------------------------------------------------------
picture-%: $(BUILD)/%/final.png ;

$(BUILD)/%/stamps/picture.sha: $(BUILD)/%/final.gds FORCE
	$(call write_stamp,$@,$(BUILD)/$*/final.def $($*_PICTURE) $($*_LEFS),$(CELL_LEFS))

$(BUILD)/%/final.png: $(BUILD)/%/stamps/picture.sha
	PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_LEFS='$(call level_lefs,$*)' PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $($*_PICTURE) \
  > $(call logs,$*)/picture.log 2>&1 || { tail -20 $(call logs,$*)/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Abstract of a routed level: LEF and one Liberty view per mode and corner
# ---------------------------------------------------------------------------
# Each view is written in a session of its own, from constraints without
# driving cells, which would otherwise be counted into every arc. The func
# views are named LEVEL_CORNER.lib and the shift views LEVEL_shift_CORNER.lib.
# A level with macros times each mode on the macros' views of that mode.
abstract-%: $(BUILD)/%/abstract/done ;

$(BUILD)/%/stamps/abstract.sha: $(BUILD)/%/final.gds FORCE
	$(call write_stamp,$@,$< $(BUILD)/$*/final.spef flow/write_abstract.tcl flow/abstract_access.py $(call sdc_files,$*) \
	  $($*_LIBS_SS) $($*_LIBS_TT) $($*_LIBS_FF) $($*_LIBS_SHIFT_SS) $($*_LIBS_SHIFT_TT) $($*_LIBS_SHIFT_FF), \
	  $(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(BUILD)/%/abstract/done: $(BUILD)/%/stamps/abstract.sha
	@rm -rf $(dir $@) && mkdir -p $(dir $@)sdc
	for file in $(call sdc_files,$*); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(dir $@)sdc/$$(basename $$file); \
	done
	$(call write_view,$*,func,SS,$(LIBS_SS))
	$(PYTHON) flow/abstract_access.py $(BUILD)/$*/abstract/$($*_TOP).lef $($*_ABSTRACT_ACCESS)
	$(call write_view,$*,func,TT,$(LIBS_TT))
	$(call write_view,$*,func,FF,$(LIBS_FF))
	$(call write_view,$*,shift,SS,$(LIBS_SS))
	$(call write_view,$*,shift,TT,$(LIBS_TT))
	$(call write_view,$*,shift,FF,$(LIBS_FF))
	touch $@

# $(call write_view,LEVEL,MODE,CORNER,LIBS)
write_view = ABSTRACT_ODB=$(call results,$(1))/6_final.odb ABSTRACT_SPEF=$(BUILD)/$(1)/final.spef \
  ABSTRACT_SDC=$(BUILD)/$(1)/abstract/sdc/$(notdir $(if $(filter func,$(2)),$($(1)_SDC),$($(1)_SDC_SHIFT))) \
  ABSTRACT_LIBS='$(4) $(if $(filter func,$(2)),$($(1)_LIBS_$(3)),$($(1)_LIBS_SHIFT_$(3)))' \
  ABSTRACT_MODE=$(2) ABSTRACT_CORNER=$(3) ABSTRACT_NAME=$($(1)_TOP) ABSTRACT_DIR=$(BUILD)/$(1)/abstract \
  $(PNR_RUN) flow/write_abstract.tcl > $(call logs,$(1))/abstract_$(2)_$(3).log 2>&1 \
  || { tail -20 $(call logs,$(1))/abstract_$(2)_$(3).log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views of a routed level
# ---------------------------------------------------------------------------
# GDS, abstract LEF, Liberty of each mode at each corner, netlist,
# parasitics, and the constraints of each mode with the port budgets as
# numbers.
handoff-%: $(BUILD)/%/handoff/done ;

$(BUILD)/%/handoff/done: $(BUILD)/%/abstract/done flow/write_handoff_sdc.tcl
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(BUILD)/$*/final.gds $(dir $@)$($*_TOP).gds
	cp $(BUILD)/$*/final.v $(dir $@)$($*_TOP).v
	cp $(BUILD)/$*/final.spef $(dir $@)$($*_TOP).spef
	cp $(BUILD)/$*/abstract/*.lef $(BUILD)/$*/abstract/*.lib $(dir $@)
	for mode_sdc in $($*_SDC) $($*_SDC_SHIFT); do \
	  HANDOFF_ODB=$(call results,$*)/6_final.odb HANDOFF_SPEF=$(BUILD)/$*/final.spef \
	    HANDOFF_LIBS='$(LIBS_SS) $($*_LIBS_SS)' HANDOFF_MODE_SDC=$$mode_sdc \
	    HANDOFF_OUT=$(dir $@)$$(basename $$mode_sdc) \
	    $(PNR_RUN) flow/write_handoff_sdc.tcl > $(call logs,$*)/handoff_$$(basename $$mode_sdc .sdc).log 2>&1 \
	    || { tail -20 $(call logs,$*)/handoff_$$(basename $$mode_sdc .sdc).log; exit 1; }; \
	done
	touch $@

# ---------------------------------------------------------------------------
# CI: the partition through placement
# ---------------------------------------------------------------------------
ci-flow: equiv-hdmi_port check-hdmi_port test-check-floorplan-hdmi_port

# ---------------------------------------------------------------------------
# Four-state reset check: no unknown control output after reset
# ---------------------------------------------------------------------------
# The RTL of a level with its SRAM and clock-gate models and the check's
# testbench; $(1) is the level, $(2) the folder of the RTL.
xcheck_files = tests/xcheck/icg_model.sv \
  $(if $(filter secunda_mst,$(1)),$(2)/model/fakeram_256x64.sv) \
  $(addprefix $(2)/,$($(1)_RTL)) tests/xcheck/$(1)_xcheck_tb.sv

xcheck-%: FORCE
	@mkdir -p $(BUILD)/$*/xcheck
	@printf '%s\n' $(call xcheck_files,$*,.) > $(BUILD)/$*/xcheck/files.f
	$(call four_state_run,$(BUILD)/$*/xcheck/files.f,$*_xcheck_tb,$(BUILD)/$*/xcheck/run.log)
	@grep "XCHECK" $(BUILD)/$*/xcheck/run.log

# The check must fail on each spoiled copy of the RTL, for the reason that the
# copy's "fails:" line gives: one reset removed, and every regional gate
# closed in core reset, which only the gates' own assertion catches.
test-xcheck: FORCE
	@rm -rf $(BUILD)/xcheck_case && mkdir -p $(BUILD)/xcheck_case
	@for case in tests/cases/xcheck_*.patch; do \
	  name=$$(basename $$case .patch); folder=$(BUILD)/xcheck_case/$$name; \
	  expected=$$(sed -n 's/^fails: //p' $$case); \
	  mkdir -p $$folder && cp -r rtl model $$folder/; \
	  (cd $$folder && patch -s -p1 < $(CURDIR)/$$case); \
	  printf '%s\n' $(call xcheck_files,secunda_mst,$$folder) > $$folder/files.f; \
	  if $(SIM_EXE) sim -f $$folder/files.f --top secunda_mst_xcheck_tb --seed 1 \
	      > $$folder/run.log 2>&1 && grep -q "XCHECK PASS" $$folder/run.log; then \
	    echo "test-xcheck: $$name passed"; exit 1; \
	  fi; \
	  grep -qE "$$expected" $$folder/run.log \
	    || { echo "test-xcheck: $$name failed otherwise"; tail -3 $$folder/run.log; exit 1; }; \
	  echo "test-xcheck: $$name fails as it should: $$(grep -m1 -E "$$expected" $$folder/run.log)"; \
	done

# ---------------------------------------------------------------------------
# Top benches outside the sign-off command's twelve runs
# ---------------------------------------------------------------------------
# The error counters start near the top of their range, set through the
# hierarchy, since 2^32 errors cannot be simulated. The table-interrupt test
# also runs at the end of config_closed in the sign-off's bench.
top_bench_files = $(call json_list,designs/secunda_mst.json,files) tests/xcheck/icg_model.sv \
  model/fakeram_256x64.sv model/hdmi_model_pkg.sv model/mst_model_pkg.sv tb/ring_master.sv

bench-counters: FORCE
	@mkdir -p $(BUILD)/benches/counters
	@printf '%s\n' $(top_bench_files) tb/secunda_mst_counters_tb.sv > $(BUILD)/benches/counters/files.f
	$(SIM_EXE) sim -f $(BUILD)/benches/counters/files.f --top secunda_mst_counters_tb --seed 1 \
	  > $(BUILD)/benches/counters/run.log 2>&1 || { tail -5 $(BUILD)/benches/counters/run.log; exit 1; }
	@grep "COUNTERS PASS" $(BUILD)/benches/counters/run.log

bench-table-irq: FORCE
	@mkdir -p $(BUILD)/benches/table_irq
	@printf '%s\n' $(top_bench_files) tb/secunda_mst_tb.sv > $(BUILD)/benches/table_irq/files.f
	$(SIM_EXE) sim -f $(BUILD)/benches/table_irq/files.f --top secunda_mst_tb --seed 1 +test=table_irq \
	  > $(BUILD)/benches/table_irq/run.log 2>&1 || { tail -5 $(BUILD)/benches/table_irq/run.log; exit 1; }
	@grep -q "BENCH PASS" $(BUILD)/benches/table_irq/run.log \
	  || { echo "bench-table-irq: no BENCH PASS"; tail -5 $(BUILD)/benches/table_irq/run.log; exit 1; }
	@echo "bench-table-irq: $$(grep -m1 'BENCH PASS' $(BUILD)/benches/table_irq/run.log)"

.PHONY: bench-counters bench-table-irq

# Tests of the RTL mends with their failing cases, and the throughput
# figure against a slowed packer
include tests/mends.mk tests/throughput.mk

# ---------------------------------------------------------------------------
# Scan shift simulation through every chain of a routed level
# ---------------------------------------------------------------------------
scan_run = SCAN_SIM='$(SCAN_SIM)' BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/scan_shift.py

scan-%: $(BUILD)/%/final.gds FORCE
	@mkdir -p $(BUILD)/$*/reports
	$(scan_run) $* $(BUILD)/$*/final.v $($*_SCAN_ARGS) | tee $(BUILD)/$*/reports/scan_shift.txt

# The check must fail on every spoiled copy of the partition's netlist.
test-scan: $(BUILD)/hdmi_port/final.gds FORCE
	@mkdir -p $(BUILD)/scan
	@for case in tests/cases/scan_*.case; do \
	  name=$$(basename $$case .case); log=$(BUILD)/scan/$$name.log; \
	  if $(scan_run) hdmi_port $(BUILD)/hdmi_port/final.v --case $$case --out $(BUILD)/scan/$$name > $$log 2>&1; then \
	    echo "test-scan: $$name passed"; exit 1; \
	  fi; \
	  grep -qE "$$(sed -n 's/^# fails: //p' $$case)" $$log \
	    || { echo "test-scan: $$name failed otherwise"; tail -3 $$log; exit 1; }; \
	  echo "test-scan: $$name fails as it should: $$(grep -m1 -E 'FAIL \(|^scan_shift:' $$log)"; \
	done

# ---------------------------------------------------------------------------
# Flat timing of the whole block, and the figures drawn from it
# ---------------------------------------------------------------------------
FLAT_ENV = FLAT_LIBS_SS='$(LIBS_SS)' FLAT_LIBS_FF='$(LIBS_FF)' FLAT_SRAM_LIB=$(LIB_DIR)/fakeram_256x64.lib

# The copies' own crossings are bounded as the partition's constraints bound
# them, since the top's constraints reach only the crossings that leave them.
flat-timing:
	$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --extra-sdc tests/flat/partition_crossings.sdc

# The partition alone from the flow's own parasitics, in CI: both modes at
# SS and FF with the count of registers without a clock
flat-hdmi_port: $(BUILD)/hdmi_port/final.gds
	$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --level hdmi_port --from-flow \
	  --out $(BUILD)/flat/hdmi_port --jobs 4

clock-table:
	$(PYTHON) tests/flat/clock_table.py --build $(BUILD)

shares:
	$(FLAT_ENV) $(PYTHON) tests/flat/shares.py --build $(BUILD)

# Each check must fail on its case, for the reason the case gives: setup
# uncertainty on the partition alone, clock pins held low on the partition,
# limits that no tree meets, and the packer gate bypassed in a copy of the
# top netlist.
test-flat:
	@mkdir -p $(BUILD)/flat/cases
	@$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --level hdmi_port --modes func --corners SS \
	  --extra-sdc tests/cases/flat_timing_uncertainty.sdc --out $(BUILD)/flat/cases/timing \
	  > $(BUILD)/flat/cases/timing.log || true
	@grep -q "setup wns -" $(BUILD)/flat/cases/timing.log \
	  || { echo "test-flat: flat timing did not fail on setup"; tail -3 $(BUILD)/flat/cases/timing.log; exit 1; }
	@echo "test-flat: $$(grep -m1 'setup wns -' $(BUILD)/flat/cases/timing.log)"
	@$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --level hdmi_port --modes func --corners SS \
	  --extra-sdc tests/cases/flat_clock_pins_tied.sdc --out $(BUILD)/flat/cases/unclocked \
	  > $(BUILD)/flat/cases/unclocked.log || true
	@grep -qE "[1-9][0-9]* registers without a clock" $(BUILD)/flat/cases/unclocked.log \
	  || { echo "test-flat: flat timing did not fail on unclocked registers"; tail -3 $(BUILD)/flat/cases/unclocked.log; exit 1; }
	@echo "test-flat: $$(grep -m1 -E '[1-9][0-9]* registers without a clock' $(BUILD)/flat/cases/unclocked.log)"
	@$(PYTHON) tests/flat/clock_table.py --build $(BUILD) --limits tests/cases/flat_clock_tight.txt \
	  --doc $(BUILD)/flat/cases/clock_table.rst --text $(BUILD)/flat/cases/clock_table.txt \
	  > $(BUILD)/flat/cases/clock_table.log || true
	@grep -q "core_clk insertion .* against" $(BUILD)/flat/cases/clock_table.log \
	  || { echo "test-flat: the clock table did not fail on its limits"; tail -3 $(BUILD)/flat/cases/clock_table.log; exit 1; }
	@echo "test-flat: $$(grep -m1 'core_clk insertion .* against' $(BUILD)/flat/cases/clock_table.log)"
	@$(PYTHON) tests/cases/flat_ungate_packer.py $(BUILD)/signoff/secunda_mst/layout/final.v \
	  $(BUILD)/flat/cases/ungated_packer.v
	@$(FLAT_ENV) $(PYTHON) tests/flat/shares.py --build $(BUILD) --top-netlist $(BUILD)/flat/cases/ungated_packer.v \
	  --out $(BUILD)/flat/cases/shares > $(BUILD)/flat/cases/shares.log || true
	@grep -q "FAIL gated share" $(BUILD)/flat/cases/shares.log \
	  || { echo "test-flat: the shares did not fail on the ungated packer"; tail -3 $(BUILD)/flat/cases/shares.log; exit 1; }
	@echo "test-flat: $$(grep -m1 'FAIL gated share' $(BUILD)/flat/cases/shares.log)"

.PHONY: flat-timing flat-hdmi_port clock-table shares test-flat

# ---------------------------------------------------------------------------
# Sign-off: every level to GDS, the sign-off command, the project's checks
# ---------------------------------------------------------------------------
# The partition is signed off first, since the top's run reads its result,
# then the top, and then the project's own checks. The runs are recorded,
# unless SIGNOFF_RELEASE is set. A failing run or check does not stop the
# rest, and the target fails at the end if any failed.
OWN_CHECKS ?= xcheck-hdmi_port xcheck-secunda_mst test-xcheck bench-counters bench-table-irq bench-mends \
              test-mends test-throughput \
              scan-hdmi_port scan-secunda_mst test-scan flat-timing clock-table shares test-flat \
              test-handoff-hdmi_port test-handoff-secunda_mst

# With SIGNOFF_RELEASE=1 every run applies the release bars and compares
# its figures with the record instead of writing it, so that one make
# signoff is the release run of its checkout.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD   = $(if $(SIGNOFF_RELEASE),--release,--record)

# $(call signoff_level,LEVEL,OPTIONS)
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) --out $(BUILD)/signoff/$(1) \
  > $(BUILD)/signoff_$(1).log 2>&1

# $(call check_chain,CHECKS): each check in turn, failing at the end if any failed
check_chain = failed=0; for check in $(1); do $(MAKE) --no-print-directory $$check || failed=1; done; \
  exit $$failed

signoff: handoff-hdmi_port handoff-secunda_mst picture-hdmi_port picture-secunda_mst $(HANDOFF_LIB_COPIES)
	@status=0; \
	for level in hdmi_port secunda_mst; do \
	  $(call signoff_level,$$level,$(SIGNOFF_RECORD)) || status=1; \
	  tail -1 $(BUILD)/signoff_$$level.log; \
	done; \
	($(call check_chain,$(OWN_CHECKS))) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Power baseline from the sign-off runs
# ---------------------------------------------------------------------------
# Writes the power document from the runs in build/signoff, after make
# signoff. POWER_RUN names the run in the document.
POWER_RUN ?= the last make signoff

power-table:
	$(PYTHON) doc/gen_power_table.py doc/power_table.rst "$(POWER_RUN)" \
	  hdmi_port $(BUILD)/signoff/hdmi_port $(BUILD)/hdmi_port/final.v designs/hdmi_port.json \
	  secunda_mst $(BUILD)/signoff/secunda_mst $(BUILD)/secunda_mst/final.v designs/secunda_mst.json

# ---------------------------------------------------------------------------
# CI: sources and benches, the partition's flow, early sign-off of each level,
# and the scan shift check of the routed partition
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_FUNCTION  ?= lock,design,bench,mutants,coverage

ci: ci-function bench-counters bench-table-irq bench-mends test-mends test-throughput xcheck-hdmi_port xcheck-secunda_mst test-xcheck ci-flow ci-early \
    scan-hdmi_port test-scan flat-hdmi_port

ci-function:
	$(SIGNOFF) run signoff/hdmi_port.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) \
	  --out $(BUILD)/signoff/ci_hdmi_port
	$(SIGNOFF) run signoff/secunda_mst.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) \
	  --out $(BUILD)/signoff/ci_secunda_mst

ci-early: place-hdmi_port synth-secunda_mst
	$(SIGNOFF) run signoff/hdmi_port.toml --early $(BUILD)/hdmi_port/place.def \
	  --out $(BUILD)/signoff/early_hdmi_port
	$(SIGNOFF) run signoff/secunda_mst.toml --early $(BUILD)/secunda_mst/synth/netlist.v \
	  --out $(BUILD)/signoff/early_secunda_mst

# ---------------------------------------------------------------------------
# Read-back of the hand-off views
# ---------------------------------------------------------------------------
# The views of a level are read as a chip would read them: the Liberty of
# each mode and corner in static timing under one instance, the LEF,
# netlist, Liberty and GDS port lists and pin shapes side by side, the LEF in
# the router beside a small chip floorplan whose nets and grid reach the
# block's pins, the SPEF against the netlist, and each mode's constraints in
# static timing against the committed ones.
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_STA      ?= sta
HANDOFF_OPENROAD ?= openroad
HANDOFF_CASES    ?= $(wildcard tests/cases/handoff_*.py)

# Work folder of a level's read-back, beside its views unless HANDOFF_WORK
# names another root
handoff_work = $(if $(HANDOFF_WORK),$(HANDOFF_WORK)/$(1),$(BUILD)/$(1)/handoff_check)

# The kit's clock gates pass no rising edge in OpenSTA where ENA or SE is
# held at 1, as in shift. The timing sessions of the read-back therefore
# take a copy of the SEQ Liberty without that condition on GCLK, as sign-off
# does, so that the gated registers keep their clock.
HANDOFF_LIB_DIR    = $(BUILD)/handoff_liberty
HANDOFF_LIBS_SS    = $(foreach lib,$(LIBS_SS),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_LIB_COPIES = $(filter-out $(LIBS_SS),$(HANDOFF_LIBS_SS))

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational_fall;/ \
	  { sub(/when.*/, ""); count++ } { print; previous = $$0 } END { exit count == 0 }' $< > $@

# Netlist, SPEF and the timer's libraries of a set of views
handoff_design = HANDOFF_LEVEL=$($(1)_TOP) HANDOFF_NETLIST=$(2)/$($(1)_TOP).v HANDOFF_SPEF=$(2)/$($(1)_TOP).spef \
  HANDOFF_LIBS='$(HANDOFF_LIBS_SS) $($(1)_HANDOFF_LIBS)'

# $(call handoff_check,LEVEL,VIEWS,FOLDER): every check of one set of views.
# A step that fails leaves its checks out, and the verdict fails them. The
# SPEF session and the two constraint sessions run side by side.
handoff_check = rm -rf $(3) && mkdir -p $(3); \
  $(HANDOFF_PYTHON) tests/handoff/views.py netlist --level $($(1)_TOP) --views $(2) --out $(3) \
    > $(3)/netlist.log 2>&1 || true; \
  for mode in func shift; do for corner in ss tt ff; do \
    case $$mode in func) view=$$corner ;; *) view=$${mode}_$$corner ;; esac; \
    HANDOFF_LEVEL=$($(1)_TOP) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIB=$(2)/$($(1)_TOP)_$$view.lib \
      HANDOFF_OUT=$(3) HANDOFF_WRAPPER=$(3)/one_instance.v HANDOFF_PORTS=$(3)/netlist_ports.txt \
      HANDOFF_EXCEPTIONS=tests/handoff/untimed_ports.txt HANDOFF_CLOCKS='$($(1)_CLOCKS)' \
      $(HANDOFF_STA) -no_splash -no_init -threads 1 -exit tests/handoff/liberty_view.tcl \
      > $(3)/liberty_$$view.log 2>&1 || true; \
  done; done; \
  $(HANDOFF_PYTHON) tests/handoff/views.py compare --level $($(1)_TOP) --views $(2) --out $(3) \
    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt > $(3)/compare.log 2>&1 || true; \
  HANDOFF_LEF=$(2)/$($(1)_TOP).lef HANDOFF_CHIP=tests/handoff/$($(1)_TOP)_chip.v HANDOFF_CHIP_TOP=$($(1)_TOP)_chip \
    HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_CELL_LEFS='$(CELL_LEFS)' HANDOFF_SITE=asap7sc7p5t \
    HANDOFF_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl HANDOFF_ROUTING_LAYERS=M2-M7 \
    HANDOFF_PIN_LAYERS_H=M4 HANDOFF_PIN_LAYERS_V=M5 HANDOFF_OUT=$(3) \
    $(PNR_RUN) tests/handoff/chip_route.tcl > $(3)/route.log 2>&1 || true; \
  $(call handoff_references,$(1),$(2),$(3)); \
  ( $(call handoff_design,$(1),$(2)) HANDOFF_OUT=$(3) \
      $(HANDOFF_STA) -no_splash -no_init -exit tests/handoff/spef_nets.tcl > $(3)/spef_nets.log 2>&1; \
    $(HANDOFF_PYTHON) tests/handoff/views.py spef --level $($(1)_TOP) --views $(2) --out $(3) \
      > $(3)/spef.log 2>&1 ) & \
  for pair in func:$(notdir $($(1)_SDC)) shift:$(notdir $($(1)_SDC_SHIFT)); do \
    mode=$${pair%%:*}; reference=$$(cat $(3)/reference_$$mode.txt) || reference=none; \
    ( $(call handoff_design,$(1),$(2)) HANDOFF_MODE=$$mode HANDOFF_SDC=$(2)/$${pair\#*:} \
        HANDOFF_REFERENCE=$$reference HANDOFF_OUT=$(3) \
        $(HANDOFF_STA) -no_splash -no_init -exit tests/handoff/sdc_view.tcl > $(3)/sdc_$$mode.log 2>&1; \
      $(HANDOFF_PYTHON) tests/handoff/views.py sdc --level $($(1)_TOP) --mode $$mode --out $(3) \
        --reference $$reference >> $(3)/sdc_$$mode.log 2>&1 ) & \
  done; wait; \
  $(HANDOFF_PYTHON) tests/handoff/views.py verdict --level $($(1)_TOP) --out $(3)

# $(call handoff_references,LEVEL,VIEWS,FOLDER): the committed SDC of each
# mode as sign-off reads it, on the netlist and SPEF of the views. The
# spoiled cases mostly share the netlist and SPEF of the views, and the top's
# sessions take minutes, so each result is kept under the hash of all that
# it reads and written again only when that changes. A result whose inputs
# can't all be read is not kept. Both modes run side by side. The file
# reference_MODE.txt in the check's folder names the result, which is
# missing if its session failed.
handoff_references = store=$(call handoff_work,$(1))/reference; mkdir -p $$store; \
  for pair in func:$($(1)_SDC) shift:$($(1)_SDC_SHIFT); do \
    mode=$${pair%%:*}; sdc=$${pair\#*:}; \
    key=$$({ printf '%s\n' "$$sdc $(HANDOFF_LIBS_SS) $($(1)_HANDOFF_LIBS) $($(1)_HANDOFF_LEFS)"; \
      sha256sum $(2)/$($(1)_TOP).v $(2)/$($(1)_TOP).spef $(call sdc_files,$(1)) $(SIGNOFF_SDC_DIR)/sdc.tcl \
        tests/handoff/sdc_reference.tcl $(HANDOFF_LIBS_SS) $($(1)_HANDOFF_LIBS) $(TECH_LEF) $(CELL_LEFS) \
        $($(1)_HANDOFF_LEFS) | cut -c1-64; } | sha256sum | cut -c1-16) || key=""; \
    result=$$store/$${mode}_$$key.sdc; \
    test -n "$$key" || result=$(3)/reference_$$mode.sdc; \
    echo $$result > $(3)/reference_$$mode.txt; \
    test -f $$result || ( $(call handoff_design,$(1),$(2)) HANDOFF_LEFS='$(TECH_LEF) $(CELL_LEFS) $($(1)_HANDOFF_LEFS)' \
      HANDOFF_MODE_SDC=$$sdc HANDOFF_REFERENCE=$$result.part \
      $(HANDOFF_OPENROAD) -exit -no_init -no_splash -threads 2 tests/handoff/sdc_reference.tcl \
      > $${result%.sdc}.log 2>&1 && mv $$result.part $$result ) & \
  done; wait

# The views must pass every check, and each case (tests/cases/handoff_*.py)
# spoils a copy of one view so that the check its "fails:" line names fails
# with a line that matches the pattern given there. A failing case does not
# stop the rest, and the target fails at the end.
test-handoff-%: $(HANDOFF_LIB_COPIES) FORCE
	@test -f $(BUILD)/$*/handoff/done || { echo "test-handoff-$*: no views in $(BUILD)/$*/handoff"; exit 1; }
	@status=0; \
	$(call handoff_check,$*,$(BUILD)/$*/handoff,$(call handoff_work,$*)/views) || status=1; \
	for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .py); folder=$(call handoff_work,$*)/$$name; \
	  expected=$$(sed -n 's/^# fails: //p' $$case); check=$${expected%% *}; pattern=$${expected#* }; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if ! $(HANDOFF_PYTHON) $$case $(BUILD)/$*/handoff $$folder/spoiled $($*_TOP) > $$folder/spoil.log 2>&1; then \
	    echo "$$name: the views could not be spoiled"; tail -3 $$folder/spoil.log; status=1; \
	  elif ($(call handoff_check,$*,$$folder/spoiled,$$folder/check)) > $$folder/check.log 2>&1; then \
	    echo "$$name: every check passed the spoiled views"; status=1; \
	  elif ! grep -qE "^check $$check: FAIL.*$$pattern" $$folder/check/checks.txt; then \
	    echo "$$name: failed, but not at $$check"; grep ": FAIL" $$folder/check/checks.txt | cut -c1-200; status=1; \
	  else \
	    echo "$$name: $$check FAIL, $$(grep -m1 -E "^check $$check: FAIL" $$folder/check/checks.txt \
	      | sed 's/^[^:]*: FAIL //' | tr ';' '\n' | grep -m1 -E "$$pattern" | sed 's/^ //' | cut -c1-160)"; \
	  fi; \
	done; \
	exit $$status

.PHONY: ci ci-function ci-early ci-flow test-xcheck test-scan signoff flat-timing clock-table shares test-flat \
        power-table FORCE
FORCE:

