# Release run

RELEASE_DIR ?= build/release
# Take the thread count from the command line alone, never from the Makefile's
# default or the environment, so that a rerun repeats placement and repair.
# Without one, each level is built at the count of its recorded build: the
# partition at 8 threads and the top at 12 (runs history), so that the release
# repeats them.
RELEASE_THREADS := $(if $(filter command line,$(origin THREADS)),$(THREADS),12)
RELEASE_SLICE_THREADS := $(if $(filter command line,$(origin THREADS)),$(THREADS),8)
SIGNOFF_JOBS ?= $(RELEASE_THREADS)
SIGNOFF_CLEAN ?= 0
SIGNOFF_REPORTS ?=
RELEASE_ONLY ?=

.PHONY: signoff signoff-build signoff-checks

# Build every level, then check it
signoff:
	@$(MAKE) --no-print-directory signoff-build RELEASE_THREADS=$(RELEASE_THREADS) \
	  RELEASE_SLICE_THREADS=$(RELEASE_SLICE_THREADS)
	@$(MAKE) --no-print-directory signoff-checks THREADS=$(RELEASE_THREADS)

# Copy the stage logs of both levels next to the make output
release_logs = for level in $(SLICE_DIR) $(TOP_DIR); do \
  if [ -d $$level/logs ]; then \
    mkdir -p $(RELEASE_DIR)/build/$$(basename $$level) && cp -p $$level/logs/* $(RELEASE_DIR)/build/$$(basename $$level)/; \
  fi; \
done

# Run one stage target into its log
define release_stage
	@echo "=== make $(1) started $$(date +%H:%M:%S) at $(2) threads, log $(RELEASE_DIR)/build/$(1).log"
	@set -o pipefail; $(MAKE) --no-print-directory $(1) THREADS=$(2) 2>&1 | tee $(RELEASE_DIR)/build/$(1).log || \
	  { $(release_logs); echo "RELEASE FAIL: make $(1) failed, see $(RELEASE_DIR)/build/$(1).log"; exit 1; }
	@$(release_logs)
endef

# Rebuild both levels from empty folders
# A level folder that holds results stops the run, because clearing it destroys
# hours of layout. SIGNOFF_CLEAN=1 clears both level folders first.
signoff-build:
	@if [ "$(SIGNOFF_CLEAN)" = 1 ]; then \
	  echo "clearing $(SLICE_DIR) and $(TOP_DIR)"; \
	  rm -rf $(SLICE_DIR) $(TOP_DIR); \
	fi
	@for dir in $(SLICE_DIR) $(TOP_DIR); do \
	  if [ -n "$$(ls -A $$dir 2>/dev/null)" ]; then \
	    echo "RELEASE FAIL: $$dir holds results of an earlier build; move them away or give SIGNOFF_CLEAN=1"; \
	    exit 1; \
	  fi; \
	done
	@rm -rf $(RELEASE_DIR)/build
	@mkdir -p $(RELEASE_DIR)/build
	@echo "=== release build at $$(git rev-parse --short HEAD) ($$(git status --porcelain | wc -l) files changed), partition at $(RELEASE_SLICE_THREADS) threads, top at $(RELEASE_THREADS)"
	$(call release_stage,slice-final,$(RELEASE_SLICE_THREADS))
	$(call release_stage,slice-views,$(RELEASE_SLICE_THREADS))
	$(call release_stage,top-final,$(RELEASE_THREADS))

# Sign-off and the project's own checks on the levels as built
# SIGNOFF_REPORTS=build/signoff reads the verdicts of earlier sign-off runs in
# place of new ones, and RELEASE_ONLY=NAME,NAME runs some checks alone. Either
# makes the result PARTIAL, never PASS.
signoff-checks:
	@THREADS=$(RELEASE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) RELEASE_DIR=$(RELEASE_DIR) \
	  SLICE_DIR=$(SLICE_DIR) TOP_DIR=$(TOP_DIR) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) \
	  RELEASE_ONLY=$(RELEASE_ONLY) PYTHON=$(PYTHON) scripts/release_checks.sh
