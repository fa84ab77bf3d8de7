# ===========================================================================
# throughput.mk
# Throughput figure against slowed copies of the packer
# ===========================================================================

# Each case (tests/cases/throughput_*.patch) slows a copy of the RTL. Its
# workload run must print a throughput figure above the goal and a line that
# matches the case's "fails:" pattern. The run may fail afterwards, because a
# packer at half pace also starves the link at its own rate.
MTP_CYCLES_GOAL  := 64
THROUGHPUT_CASES ?= $(wildcard tests/cases/throughput_*.patch)

test-throughput: FORCE
	@test -n "$(THROUGHPUT_CASES)" || { echo "test-throughput: no cases"; exit 1; }
	@rm -rf $(BUILD)/throughput_case && mkdir -p $(BUILD)/throughput_case
	@status=0; \
	for case in $(abspath $(THROUGHPUT_CASES)); do \
	  name=$$(basename $$case .patch); folder=$(BUILD)/throughput_case/$$name; \
	  expected=$$(sed -n 's/^fails: //p' $$case); \
	  mkdir -p $$folder && cp -r rtl model $$folder/; \
	  if ! (cd $$folder && patch -s -p1 < $$case); then \
	    echo "test-throughput: $$name does not apply"; status=1; continue; \
	  fi; \
	  sed -e "s|^rtl/|$$folder/rtl/|" -e "s|^model/|$$folder/model/|" tb/secunda_mst_tb.f > $$folder/files.f; \
	  $(SIM_EXE) sim -f $$folder/files.f --top secunda_mst_tb --seed 1 +test=workload \
	    > $$folder/run.log 2>&1 || true; \
	  figure=$$(sed -n 's/^FIGURE mtp_cycles \([0-9][0-9]*\)$$/\1/p' $$folder/run.log | tail -1); \
	  if [ -z "$$figure" ]; then \
	    echo "test-throughput: $$name printed no throughput figure"; tail -3 $$folder/run.log; status=1; \
	  elif [ "$$figure" -le $(MTP_CYCLES_GOAL) ]; then \
	    echo "test-throughput: $$name met the goal with $$figure core cycles per MTP"; status=1; \
	  elif [ -z "$$expected" ] || ! grep -qE "$$expected" $$folder/run.log; then \
	    echo "test-throughput: $$name gave $$figure core cycles per MTP, not \"$$expected\""; status=1; \
	  else \
	    echo "test-throughput: $$name fails as it should: $$(grep -m1 -E "$$expected" $$folder/run.log)"; \
	  fi; \
	done; \
	exit $$status

.PHONY: test-throughput
