# ===========================================================================
# checks.mk
# Flat timing, clock table, shares and scan of ECO 1
# ===========================================================================

# Only the top's layout (build/secunda_mst_eco1) and sign-off outputs
# (build/signoff/secunda_mst_eco1) are new in the ECO. Its module is still
# secunda_mst, and the copies read the release's partition.
ECO1 ?= secunda_mst_eco1

# ---------------------------------------------------------------------------
# Flat timing, clock table and shares
# ---------------------------------------------------------------------------
# Two sessions at a time, since make signoff runs the levels' flat timing
# beside it.
flat-timing-eco1:
	$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --signoff $(ECO1) \
	  --extra-sdc tests/flat/partition_crossings.sdc --out $(BUILD)/$(ECO1)/flat --jobs 2

clock-table-eco1:
	$(PYTHON) tests/flat/clock_table.py --build $(BUILD) --out $(BUILD)/$(ECO1)/flat \
	  --doc $(BUILD)/$(ECO1)/reports/clock_table.rst

shares-eco1:
	$(FLAT_ENV) $(PYTHON) tests/flat/shares.py --build $(BUILD) --signoff $(ECO1) --out $(BUILD)/$(ECO1)/flat

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
# The top's own arguments are reused, with the chain table written to the
# ECO's reports to keep the release's table in the integration notes.
ECO1_SCAN_ARGS = $(filter-out --table doc/scan_chains.rst,$(secunda_mst_SCAN_ARGS)) \
                 --table $(BUILD)/$(ECO1)/reports/scan_chains.rst

scan-eco1:
	@mkdir -p $(BUILD)/$(ECO1)/reports
	$(scan_run) secunda_mst $(BUILD)/$(ECO1)/final.v $(ECO1_SCAN_ARGS) --out $(BUILD)/$(ECO1)/scan \
	  | tee $(BUILD)/$(ECO1)/reports/scan_shift.txt

ECO1_OWN_CHECKS := flat-timing-eco1 clock-table-eco1 shares-eco1 scan-eco1

.PHONY: $(ECO1_OWN_CHECKS)
