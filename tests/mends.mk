# ===========================================================================
# mends.mk
# Bench tests of three RTL mends and their failing cases
# ===========================================================================

# Each test runs standalone here. The top's two also run at the end of a
# sign-off run (port_restart and leftover), on another port.
MEND_PORT_TESTS := reset_stopped_clock
MEND_TOP_TESTS  := close_during_read frame_end_delay
MEND_CASES      := $(wildcard tests/cases/mend_*.patch)
MEND_TIMEOUT    ?= 600

# $(call mend_port_files,FOLDER) and $(call mend_top_files,FOLDER): a level's
# bench with the RTL and models of FOLDER
mend_port_files = $(addprefix $(1)/,$(hdmi_port_RTL) model/hdmi_model_pkg.sv) tb/ring_master.sv tb/hdmi_port_tb.sv
mend_top_files  = tests/xcheck/icg_model.sv \
  $(addprefix $(1)/,model/fakeram_256x64.sv $(secunda_mst_RTL) model/hdmi_model_pkg.sv model/mst_model_pkg.sv) \
  tb/ring_master.sv tb/secunda_mst_tb.sv

# $(call mend_run,FOLDER,TEST): one run of a test on the file lists in FOLDER
mend_run = case " $(MEND_PORT_TESTS) " in \
    *" $(2) "*) bench=hdmi_port ;; \
    *) bench=secunda_mst ;; \
  esac; \
  timeout $(MEND_TIMEOUT) $(SIM_EXE) sim -f $(1)/$$bench.f --top $${bench}_tb --seed 1 +test=$(2) > $(1)/$(2).log 2>&1

# ---------------------------------------------------------------------------
# Each test on the working tree's RTL
# ---------------------------------------------------------------------------
.PHONY: bench-mends
bench-mends: FORCE
	@rm -rf $(BUILD)/mends/bench && mkdir -p $(BUILD)/mends/bench
	@printf '%s\n' $(call mend_port_files,.) > $(BUILD)/mends/bench/hdmi_port.f
	@printf '%s\n' $(call mend_top_files,.) > $(BUILD)/mends/bench/secunda_mst.f
	@for test_name in $(MEND_PORT_TESTS) $(MEND_TOP_TESTS); do \
	  if ! { $(call mend_run,$(BUILD)/mends/bench,$$test_name); } \
	      || ! grep -q "BENCH PASS" $(BUILD)/mends/bench/$$test_name.log; then \
	    echo "bench-mends: $$test_name failed"; grep -m5 -E "MISMATCH|ERROR|BENCH FAIL" $(BUILD)/mends/bench/$$test_name.log; \
	    tail -3 $(BUILD)/mends/bench/$$test_name.log; exit 1; \
	  fi; \
	  echo "bench-mends: $$test_name: BENCH PASS"; \
	done

# ---------------------------------------------------------------------------
# Each failing case: a copy of rtl/ and model/ with one defect put back
# ---------------------------------------------------------------------------
# The case's "test:" line names the test and its "fails:" line the pattern
# that the failure must show. A case that passes, fails otherwise or cannot
# be applied fails the target.
.PHONY: test-mends
test-mends: FORCE
	@test -n "$(MEND_CASES)" || { echo "test-mends: no tests/cases/mend_*.patch"; exit 1; }
	@rm -rf $(BUILD)/mends/cases && mkdir -p $(BUILD)/mends/cases
	@for case in $(MEND_CASES); do \
	  name=$$(basename $$case .patch); folder=$(BUILD)/mends/cases/$$name; case_file=$$(realpath $$case); \
	  test_name=$$(sed -n 's/^test: //p' $$case); expected=$$(sed -n 's/^fails: //p' $$case); \
	  case " $(MEND_PORT_TESTS) $(MEND_TOP_TESTS) " in \
	    *" $$test_name "*) ;; \
	    *) echo "test-mends: $$name names no known test ($$test_name)"; exit 1 ;; \
	  esac; \
	  test -n "$$expected" || { echo "test-mends: $$name has no fails: line"; exit 1; }; \
	  mkdir -p $$folder && cp -r rtl model $$folder/; \
	  (cd $$folder && patch -s -p1 --no-backup-if-mismatch < $$case_file) \
	    || { echo "test-mends: $$name does not apply"; exit 1; }; \
	  printf '%s\n' $(call mend_port_files,$$folder) > $$folder/hdmi_port.f; \
	  printf '%s\n' $(call mend_top_files,$$folder) > $$folder/secunda_mst.f; \
	  if { $(call mend_run,$$folder,$$test_name); } && grep -q "BENCH PASS" $$folder/$$test_name.log; then \
	    echo "test-mends: $$name passed $$test_name"; exit 1; \
	  fi; \
	  grep -qE "$$expected" $$folder/$$test_name.log \
	    || { echo "test-mends: $$name failed otherwise"; tail -3 $$folder/$$test_name.log; exit 1; }; \
	  echo "test-mends: $$name fails $$test_name as it should: $$(grep -m1 -E "$$expected" $$folder/$$test_name.log)"; \
	done
