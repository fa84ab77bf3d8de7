# ===========================================================================
# checks.mk
# Flat timing, clock table, shares and scan of ECO 2
# ===========================================================================

# Only the top's layout (build/secunda_mst_eco2) and sign-off outputs
# (build/signoff/secunda_mst_eco2) are new in the ECO. Its module is still
# secunda_mst, and the copies read the release's partition.
ECO2 ?= secunda_mst_eco2

# ---------------------------------------------------------------------------
# Flat timing, clock table and shares
# ---------------------------------------------------------------------------
# Two sessions at a time, since make signoff runs the levels' flat timing
# beside it.
flat-timing-eco2:
	$(FLAT_ENV) $(PYTHON) tests/flat/flat_timing.py --build $(BUILD) --signoff $(ECO2) \
	  --extra-sdc tests/flat/partition_crossings.sdc --out $(BUILD)/$(ECO2)/flat --jobs 2

clock-table-eco2:
	$(PYTHON) tests/flat/clock_table.py --build $(BUILD) --out $(BUILD)/$(ECO2)/flat \
	  --doc $(BUILD)/$(ECO2)/reports/clock_table.rst

shares-eco2:
	$(FLAT_ENV) $(PYTHON) tests/flat/shares.py --build $(BUILD) --signoff $(ECO2) --out $(BUILD)/$(ECO2)/flat

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
# The top's own arguments are reused, with the chain table written to the
# ECO's reports to keep the release's table in the integration notes.
ECO2_SCAN_ARGS = $(filter-out --table doc/scan_chains.rst,$(secunda_mst_SCAN_ARGS)) \
                 --table $(BUILD)/$(ECO2)/reports/scan_chains.rst

scan-eco2:
	@mkdir -p $(BUILD)/$(ECO2)/reports
	$(scan_run) secunda_mst $(BUILD)/$(ECO2)/final.v $(ECO2_SCAN_ARGS) --out $(BUILD)/$(ECO2)/scan \
	  | tee $(BUILD)/$(ECO2)/reports/scan_shift.txt

ECO2_OWN_CHECKS := flat-timing-eco2 clock-table-eco2 shares-eco2 scan-eco2

.PHONY: $(ECO2_OWN_CHECKS)
