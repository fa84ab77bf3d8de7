# ===========================================================================
# flow.mk
# Synthesis, layout and equivalence tools of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
EQ_EXE    := eqcheck

# Inputs whose content reruns a step
SYNTH_INPUTS       := tools/synth.tcl
EQUIVALENCE_INPUTS := tools/eqcheck_job.yaml.in

# One layout session on a script, and the stock flow run on the same tool.
PNR_RUN  = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# Commands of the layout tool's own, which the flow's hooks call by procedure
export PNR_COMMANDS := $(abspath tools/layout_commands.tcl)
PNR_COMMAND_FILES   := tools/layout_commands.tcl

# The same for the ECO scripts, apart so that an ECO's procedures leave the
# levels' own layout stages as they are
export ECO_COMMANDS := $(abspath tools/eco_commands.tcl)
ECO_COMMAND_FILES   := tools/eco_commands.tcl
PNR_VARS = OPENROAD_EXE=$(PNR_EXE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synth_run,LEVEL,FOLDER)
define synth_run
@mkdir -p $(2)
@SYNTH_TOP=$($(1)_TOP) SYNTH_OUT=$(2) SYNTH_THREADS=$(NUM_CORES) \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LIBS='$(LIBS_SS) $($(1)_LIBS_SS)' \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_WIRE_RC=$(WIRE_RC) \
  SYNTH_INCLUDE='$($(1)_INCLUDE)' SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
  SYNTH_RTL='$($(1)_RTL)' SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
@grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-9]\])' $(2)/synth.log | cut -c1-220 || true
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call equivalence_run,LEVEL,NETLIST,FOLDER). The checker refuses symbolic
# links and inputs in its own folder, so it runs in the real path of the
# folder with every input one level below.
define equivalence_run
rm -rf $(3) && mkdir -p $(3)/in/lib
cp $(2) $(3)/in/netlist.v
cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
for lib in $(LIBS_SS) $($(1)_LIBS_SS); do \
  name=$$(basename $$lib .gz); \
  case $$lib in *.gz) gunzip -c $$lib > $(3)/in/lib/$$name ;; *) cp $$lib $(3)/in/lib/$$name ;; esac; \
done
$(SYNTH_EXE) ref --top $($(1)_TOP) $(foreach lib,$(LIBS_SS) $($(1)_LIBS_SS),--lib $(lib)) \
  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $(foreach folder,$($(1)_INCLUDE),-I $(folder)) \
  $(foreach port,$($(1)_SCAN_OUT),--remove-port $(port)) \
  --findings $(3)/in/findings.txt -o $(3)/in/reference.v $($(1)_RTL) > $(3)/reference.log 2>&1 \
  || { tail -20 $(3)/reference.log; exit 1; }
touch $(3)/in/reference.v.boxes
sed -e 's|@TOP@|$($(1)_TOP)|g' \
    -e "s|@LIBS@|$$(cd $(3) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))|" \
    -e "s|@RESETS@|$(subst @, ,$(subst $(space),$(comma)@,$(subst :,:@,$($(1)_RESETS))))|" \
    -e 's|@SCAN_EN@|$($(1)_SCAN_EN)|g' -e 's|@THREADS@|$(NUM_CORES)|g' \
    tools/eqcheck_job.yaml.in > $(3)/job.yaml
cd $$(realpath $(3)) && { $(EQ_EXE) --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; }; \
  tail -5 eqcheck.log; echo "eqcheck exit $$status" > result.txt; test $$status -eq 0
endef

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
SIM_EXE := poppy

# $(call four_state_run,FILELIST,TOP,LOG): one run of the simulator from an
# unknown start, passing only on its PASS line
define four_state_run
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -5 $(3); exit 1; }
grep -q "XCHECK PASS" $(3) || { tail -5 $(3); exit 1; }
endef

# Scan shift run: the check's script fills in {files} and {top}
SCAN_SIM = $(SIM_EXE) sim -f {files} --top {top} --seed 1
