# Targets that sign-off does not measure

THREADS ?= 2
TARGET_DB ?= $(SLICE_DIR)/place.odb
TARGET_RUN := openroad -no_init -exit -threads $(THREADS)

.PHONY: targets

# Run every script, then fail if any missed
targets: $(TARGET_DB)
	@failed=0; \
	for script in slvt_share hold_buffer_area; do \
	  echo "== $$script on $(TARGET_DB)"; \
	  DATABASE=$(TARGET_DB) $(TARGET_RUN) scripts/targets/$$script.tcl | grep -E '^(PASS|FAIL)' || failed=1; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	$(MAKE) --no-print-directory slice-check THREADS=$(THREADS) || failed=1; \
	exit $$failed

# Clock taps on a database after the tree
CTS_DB ?= $(SLICE_DIR)/cts.odb
.PHONY: targets-clock
targets-clock: $(CTS_DB)
	DATABASE=$(CTS_DB) FLOW_DIR=flow SETTINGS=flow/ils_slice.settings.tcl \
	  $(TARGET_RUN) scripts/targets/clock_taps.tcl | grep -E '^(PASS|FAIL|INFO [0-9])'; exit $${PIPESTATUS[0]}
