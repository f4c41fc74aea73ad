# ============================================================================
# ci.mk : the test command of the README, as CI runs it
# ============================================================================
# make test      every step below, then 'N passed, N failed'
# Steps run in order and each records PASS or FAIL; a failed step does not
# stop the later ones, but the run exits non-zero.

SIGNOFF  ?= signoff
PYTHON   ?= /usr/bin/python3
CI_DIR    = $(BUILD)/ci
RESULTS   = $(CI_DIR)/results.txt
STEP      = .ci/step.sh $(RESULTS)

# ---- Function ---------------------------------------------------------------
test-function:
	@$(STEP) lock                  $(SIGNOFF) lock
	@$(STEP) model                 $(PYTHON) model/test_model.py
	@$(STEP) slice-function        $(SIGNOFF) run signoff/dpu_slice.toml --only lock,design,bench,mutants
	@$(STEP) top-function          $(SIGNOFF) run signoff/lapis_dpu.toml --only lock,design,bench,mutants

# ---- Flow at full size ------------------------------------------------------
test-flow:
	@$(STEP) slice-flow            $(MAKE) --no-print-directory slice
	@$(STEP) slice-floorplan-check $(MAKE) --no-print-directory check-floorplan LEVEL=dpu_slice
	@$(STEP) floorplan-check-fault $(MAKE) --no-print-directory check-floorplan-fault
	@$(STEP) slice-early           $(SIGNOFF) run signoff/dpu_slice.toml --early $(BUILD)/dpu_slice/place.def
	@$(STEP) top-flow              $(MAKE) --no-print-directory top
	@$(STEP) top-floorplan-check   $(MAKE) --no-print-directory check-floorplan LEVEL=lapis_dpu
	@$(STEP) top-early             $(SIGNOFF) run signoff/lapis_dpu.toml --early $(BUILD)/lapis_dpu/place.def

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory test-function
	@$(MAKE) --no-print-directory test-flow
	@passed=$$(grep -c ' PASS ' $(RESULTS) || true); \
	 failed=$$(grep -c ' FAIL ' $(RESULTS) || true); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

.PHONY: test test-function test-flow
