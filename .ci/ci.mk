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
	@$(STEP) slice-function        $(SIGNOFF) run signoff/dpu_slice.toml --only lock,design,bench,coverage,mutants
	@$(STEP) top-function          $(SIGNOFF) run signoff/lapis_dpu.toml --only lock,design,bench,coverage,mutants

# ---- Flow gate --------------------------------------------------------------
# flow-gate LEVEL=... GATE_STAGE=...   the stage's checks against signoff/pending
GATE_STAGE ?= place
flow-gate:
	$(PYTHON) scripts/flow_gate.py $(BUILD) $(LEVEL) $(GATE_STAGE)

# The gate on a stage report with planted misses: it must fail.
flow-gate-fault:
	@if $(PYTHON) scripts/flow_gate.py tests/cases/flow_gate dpu_slice place tests/cases/flow_gate/pending; then \
	  echo "flow gate passed a faulty stage report"; exit 1; \
	else echo "flow gate failed on the faulty stage report, as it must"; fi

# ---- Flow at full size ------------------------------------------------------
test-flow:
	@$(STEP) flow-gate-fault       $(MAKE) --no-print-directory flow-gate-fault
	@$(STEP) slice-flow            $(MAKE) --no-print-directory slice
	@$(STEP) slice-place-gate      $(MAKE) --no-print-directory flow-gate LEVEL=dpu_slice GATE_STAGE=place
	@$(STEP) slice-cts-gate        $(MAKE) --no-print-directory flow-gate LEVEL=dpu_slice GATE_STAGE=cts
	@$(STEP) slice-route-gate      $(MAKE) --no-print-directory flow-gate LEVEL=dpu_slice GATE_STAGE=route
	@$(STEP) slice-scan            $(MAKE) --no-print-directory own-scan-slice
	@$(STEP) slice-scan-fault      $(MAKE) --no-print-directory own-scan-slice-fault
	@$(STEP) slice-floorplan-check $(MAKE) --no-print-directory check-floorplan LEVEL=dpu_slice
	@$(STEP) floorplan-check-fault $(MAKE) --no-print-directory check-floorplan-fault
	@$(STEP) slice-early           $(SIGNOFF) run signoff/dpu_slice.toml --early $(BUILD)/dpu_slice/place.def
	@$(STEP) top-flow              $(MAKE) --no-print-directory top-route
	@$(STEP) top-place-gate        $(MAKE) --no-print-directory flow-gate LEVEL=lapis_dpu GATE_STAGE=place
	@$(STEP) top-cts-gate          $(MAKE) --no-print-directory flow-gate LEVEL=lapis_dpu GATE_STAGE=cts
	@$(STEP) top-route-gate        $(MAKE) --no-print-directory flow-gate LEVEL=lapis_dpu GATE_STAGE=route
	@$(STEP) top-scan              $(MAKE) --no-print-directory own-scan-top
	@$(STEP) top-scan-fault        $(MAKE) --no-print-directory own-scan-top-fault
	@$(STEP) top-floorplan-check   $(MAKE) --no-print-directory check-floorplan LEVEL=lapis_dpu
	@$(STEP) top-early             $(SIGNOFF) run signoff/lapis_dpu.toml --early $(BUILD)/lapis_dpu/place.def
	@$(STEP) slice-equiv           $(MAKE) --no-print-directory equiv-slice NETLIST=$(BUILD)/dpu_slice/final.v
	@$(STEP) top-equiv             $(MAKE) --no-print-directory equiv-top NETLIST=$(BUILD)/lapis_dpu/final.v
	@$(STEP) equiv-fault           $(MAKE) --no-print-directory equiv-fault

# ---- Own checks -------------------------------------------------------------
test-own:
	@$(STEP) reset-x               $(MAKE) --no-print-directory own-reset-x
	@$(STEP) reset-x-fault         $(MAKE) --no-print-directory own-reset-x-fault
	@$(STEP) latency               $(MAKE) --no-print-directory own-latency
	@$(STEP) latency-fault         $(MAKE) --no-print-directory own-latency-fault
	@$(STEP) reset-x-netlist       $(MAKE) --no-print-directory own-reset-x OWN_SOURCE=netlist
	@$(STEP) latency-netlist       $(MAKE) --no-print-directory own-latency OWN_SOURCE=netlist
	@$(STEP) slvt                  $(MAKE) --no-print-directory own-slvt OWN_TOP_NETLIST=$(BUILD)/lapis_dpu/final.v OWN_SLICE_NETLIST=$(BUILD)/dpu_slice/final.v
	@$(STEP) slvt-fault            $(MAKE) --no-print-directory own-slvt-fault
	@$(STEP) flat-timing           $(MAKE) --no-print-directory own-flat-timing
	@$(STEP) flat-timing-fault     $(MAKE) --no-print-directory own-flat-timing-fault
	@$(STEP) slice-budgets         $(MAKE) --no-print-directory own-slice-budgets
	@$(STEP) slice-budgets-fault   $(MAKE) --no-print-directory own-slice-budgets-fault

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory test-function
	@$(MAKE) --no-print-directory test-flow
	@$(MAKE) --no-print-directory test-own
	@passed=$$(grep -c ' PASS ' $(RESULTS) || true); \
	 failed=$$(grep -c ' FAIL ' $(RESULTS) || true); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

.PHONY: test test-function test-own test-flow flow-gate flow-gate-fault
