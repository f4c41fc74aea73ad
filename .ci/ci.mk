# ============================================================================
# ci.mk : the test command of the README, as CI runs it
# ============================================================================
# make test      every step below, then 'N passed, N listed, N failed'
# The steps run in lanes, one after another, and the lanes run side by side.
# Each step records PASS, LISTED or FAIL. LISTED is a pass on rows of
# signoff/pending, whose keys stand below the step's line. A failed step does
# not stop the later ones, but the run exits non-zero.

SIGNOFF  ?= signoff
PYTHON   ?= /usr/bin/python3
CI_DIR    = $(BUILD)/ci
RESULTS   = $(CI_DIR)/results.txt
STEP      = .ci/step.sh $(RESULTS)

# ---- Threads ----------------------------------------------------------------
# Each lane has a fixed thread count, and the lanes that run at once add up
# to about the machine's 15 cores.
#
#   lane                 threads  steps
#   function             4        sign-off runs on the sources
#   slice, top           8        the layout flow, at its own NUM_CORES
#   slice checks         3        floorplan, the equivalence check's planted fault, early sign-off
#   top early            3        floorplan, early sign-off
#   sources              4        RTL benches and random starts, about five minutes
#   eco                  3        patched sources
#   eco stage            8        the slice's ECO stage after the slice and the patched sources
#   eco checks           4        the ECO'd slice's equivalence and sign-off runs, beside the top's flow
#   eco2                 8        the top's clock ECO and its gates once the top and the slice's ECO are done
#   eco3                 8        the top's response ECO after eco2
#   top equiv + flat     4 + 4    the handed-off top after eco3, in the stages' share, then
#                                 the eco3 stage's gate faults at 8 once the equivalence is done
#   netlists             4        the handed-off netlists' benches after eco3, about a minute,
#                                 beside the equivalence and flat lanes
#
# The flow keeps NUM_CORES at 8 because a layout repeats exactly only at the
# thread count it was made with. Flat timing gives the same figures at any
# count, so it runs at 4. An early sign-off run times each mode and corner in
# a session of its own, then audits the slow corner of each mode in one
# session at a time. The two early lanes therefore overlap mostly while one of
# them is on a single thread.
CI_FUNCTION_JOBS ?= 4
CI_EARLY_JOBS    ?= 3
CI_FLAT_THREADS  ?= 4
CI_ECO_JOBS      ?= 3
CI_LANES          = 14

# A step's make runs one job at a time, so that only the lanes add up.
CI_MAKE = $(MAKE) --no-print-directory -j1

# Each sign-off run of CI writes below the CI folder, so that it neither
# empties nor shares the folder of another run.
# $(call ci_signoff,CONFIG,CORES,STEP)
ci_signoff = $(SIGNOFF) run signoff/$(1).toml -j $(2) --out $(CI_DIR)/signoff/$(3)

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

# ---- Step table -------------------------------------------------------------
# Fake steps that print a listed miss of a scratch pending list: the one that
# exits 0 must be recorded LISTED, the one that exits 1 FAIL, and a listed
# line without its figure must fail. A make target that is only declared
# phony, as a check whose rules were lost, must fail too.
STEP_FAULT_DIR = $(CI_DIR)/step-fault
STEP_FAULT     = STEP_PENDING=$(STEP_FAULT_DIR)/pending .ci/step.sh $(STEP_FAULT_DIR)/results.txt

step-fault:
	@rm -rf $(STEP_FAULT_DIR)
	@mkdir -p $(STEP_FAULT_DIR)
	@echo "own-step.setup_SS  -1.0 ps" > $(STEP_FAULT_DIR)/pending
	@$(STEP_FAULT) exit-0 sh -c 'echo "LISTED own-step.setup_SS -1.0"' > /dev/null
	@$(STEP_FAULT) exit-1 sh -c 'echo "LISTED own-step.setup_SS -1.0"; exit 1' > /dev/null
	@$(STEP_FAULT) no-figure sh -c 'echo "LISTED own-step.setup_SS"' > /dev/null
	@printf '.PHONY: own-step\n' > $(STEP_FAULT_DIR)/empty.mk
	@$(STEP_FAULT) empty-target $(MAKE) --no-print-directory -f $(STEP_FAULT_DIR)/empty.mk own-step > /dev/null
	@if grep -q '^exit-0  *LISTED ' $(STEP_FAULT_DIR)/results.txt \
	   && grep -qx '    listed: own-step.setup_SS' $(STEP_FAULT_DIR)/results.txt \
	   && grep -q '^exit-1  *FAIL ' $(STEP_FAULT_DIR)/results.txt \
	   && grep -q '^no-figure  *FAIL ' $(STEP_FAULT_DIR)/results.txt \
	   && grep -q '^empty-target  *FAIL ' $(STEP_FAULT_DIR)/results.txt; then \
	  echo "step table: LISTED on exit 0, FAIL on exit 1, on a line without a figure and on an empty make target, as it must"; \
	else echo "step table recorded a listed step wrongly (see $(STEP_FAULT_DIR)/results.txt)"; exit 1; fi

# ---- Function ---------------------------------------------------------------
test-function:
	@$(STEP) lock                  $(SIGNOFF) lock
	@$(STEP) model                 $(PYTHON) model/test_model.py
	@$(STEP) slice-function        $(call ci_signoff,dpu_slice,$(CI_FUNCTION_JOBS),slice-function) --only lock,design,bench,coverage,mutants
	@$(STEP) top-function          $(call ci_signoff,lapis_dpu,$(CI_FUNCTION_JOBS),top-function) --only lock,design,bench,coverage,mutants

# ---- ECO ----------------------------------------------------------------------
# The patched sources at both levels: the slice's mutants and coverage here,
# the top's in make signoff, to keep CI within its time. The ECO stage then
# edits the slice that the slice lane routed.
test-eco:
	@$(STEP) eco-sources           $(CI_MAKE) eco-src eco3-src
	@$(STEP) slice-eco-function    $(call ci_signoff,dpu_slice_eco,$(CI_ECO_JOBS),slice-eco-function) --only lock,design,bench,coverage,mutants
	@$(STEP) top-eco-function      $(call ci_signoff,lapis_dpu_eco3,$(CI_ECO_JOBS),top-eco-function) --only design,bench

test-eco-stage: test-slice test-eco
	@$(STEP) slice-eco-stage       $(CI_MAKE) eco-slice

# The handed-off slice against the patched sources, then its frozen figures,
# goals, timing and netlists judged by sign-off
test-eco-checks: test-eco-stage
	@$(STEP) slice-equiv           $(CI_MAKE) equiv-eco-slice
	@$(STEP) slice-equiv-fault     $(CI_MAKE) equiv-eco-slice-fault
	@$(STEP) slice-eco-frozen      $(call ci_signoff,dpu_slice_eco,$(CI_ECO_JOBS),slice-eco-frozen) --only frozen,placement,goals,slack,equiv,rtl,gatesim

# The top's clock and port ECO on the routed top and the ECO'd slice, with
# its gates on release 1.4's top and on release 1.3's
test-eco2: test-top test-eco-stage
	@$(STEP) top-eco2-stage        $(CI_MAKE) eco2-stage
	@$(STEP) top-eco2-gates        $(CI_MAKE) eco2-gates
	@$(STEP) top-eco2-gates-fault  $(CI_MAKE) eco2-gates-fault

# The top's write response ECO on release 1.4's top, which is handed off
test-eco3: test-eco2
	@$(STEP) top-eco3-stage        $(CI_MAKE) eco3-stage

# ---- Handed-off top ---------------------------------------------------------
test-top-equiv: test-eco3
	@$(STEP) top-equiv             $(CI_MAKE) equiv-eco3-top
	@$(STEP) top-equiv-fault       $(CI_MAKE) equiv-eco3-top-fault
	@$(STEP) top-eco3-gates-fault  $(CI_MAKE) eco3-gates-fault
	@$(STEP) top-eco3-timing-fault $(CI_MAKE) eco3-gates-timing-fault

# ---- Sources and test cases -------------------------------------------------
# The RTL benches share build/checks/rtl/top.f, so they stay in one lane.
test-sources:
	@$(STEP) flow-gate-fault       $(CI_MAKE) flow-gate-fault
	@$(STEP) step-fault            $(CI_MAKE) step-fault
	@$(STEP) reset-x               $(CI_MAKE) own-reset-x
	@$(STEP) reset-x-fault         $(CI_MAKE) own-reset-x-fault
	@$(STEP) latency               $(CI_MAKE) own-latency
	@$(STEP) latency-fault         $(CI_MAKE) own-latency-fault
	@$(STEP) slvt-fault            $(CI_MAKE) own-slvt-fault
	@$(STEP) random-start          $(CI_MAKE) own-random-start
	@$(STEP) random-start-fault    $(CI_MAKE) own-random-start-fault

# ---- Slice flow -------------------------------------------------------------
test-slice:
	@$(STEP) slice-flow            $(CI_MAKE) slice
	@$(STEP) slice-place-gate      $(CI_MAKE) flow-gate LEVEL=dpu_slice GATE_STAGE=place
	@$(STEP) slice-cts-gate        $(CI_MAKE) flow-gate LEVEL=dpu_slice GATE_STAGE=cts
	@$(STEP) slice-route-gate      $(CI_MAKE) flow-gate LEVEL=dpu_slice GATE_STAGE=route

# ---- Top placement ----------------------------------------------------------
# Not a step: top-flow takes the placement up again if it failed here. The
# top's early lane needs no more than the placed top.
ci-top-place: test-slice
	@start=$$(date +%s); $(CI_MAKE) top > $(CI_DIR)/logs/top-place.log 2>&1; \
	 echo "top placement: exit $$?, $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/logs/top-place.log

# ---- Top flow ---------------------------------------------------------------
# Clock tree to GDS
test-top: ci-top-place
	@$(STEP) top-flow              $(CI_MAKE) top-route
	@$(STEP) top-place-gate        $(CI_MAKE) flow-gate LEVEL=lapis_dpu GATE_STAGE=place
	@$(STEP) top-cts-gate          $(CI_MAKE) flow-gate LEVEL=lapis_dpu GATE_STAGE=cts
	@$(STEP) top-route-gate        $(CI_MAKE) flow-gate LEVEL=lapis_dpu GATE_STAGE=route
	@$(STEP) top-eco-gate          $(CI_MAKE) flow-gate LEVEL=lapis_dpu GATE_STAGE=eco

# ---- Slice checks -----------------------------------------------------------
# The two floorplan checks of the slice write the same log, so they run one
# after the other. The equivalence check's planted fault needs only the
# slice's netlist.
test-slice-checks: test-slice
	@$(STEP) slice-floorplan-check $(CI_MAKE) check-floorplan LEVEL=dpu_slice
	@$(STEP) floorplan-check-fault $(CI_MAKE) check-floorplan-fault
	@$(STEP) equiv-fault           $(CI_MAKE) equiv-fault
	@$(STEP) slice-early           $(call ci_signoff,dpu_slice,$(CI_EARLY_JOBS),slice-early) --early $(BUILD)/dpu_slice/place.def

# ---- Top early sign-off -----------------------------------------------------
# Beside the top's clock tree and routing, which leave place.def as it is
test-top-early: ci-top-place
	@$(STEP) top-floorplan-check   $(CI_MAKE) check-floorplan LEVEL=lapis_dpu
	@$(STEP) top-early             $(call ci_signoff,lapis_dpu,$(CI_EARLY_JOBS),top-early) --early $(BUILD)/lapis_dpu/place.def

# ---- Handed-off netlists ----------------------------------------------------
# ECO 3's top with ECO 1's slice, simulated with the test case of the patched
# sources. The netlist benches share one file list, so they run one after the
# other.
CI_HANDOFF = OWN_SOURCE=netlist OWN_TOP_NETLIST=$(ECO3_TOP)/final.v OWN_SLICE_NETLIST=$(ECO_SLICE)/final.v \
             SCAN_NETLIST=$(ECO_SLICE)/final.v SCAN_TOP_NETLIST=$(ECO3_TOP)/final.v CHECKS=$(CI_DIR)/handoff \
             OWN_CASE=$(ECO3_SRC)/tests/cases/frame_32x32 OWN_FILES=$(ECO3_DIR)/files.f OWN_DESIGN=$(ECO3_DIR)/design.json

test-netlists: test-eco3
	@$(STEP) slice-scan            $(CI_MAKE) own-scan-slice $(CI_HANDOFF)
	@$(STEP) slice-scan-fault      $(CI_MAKE) own-scan-slice-fault $(CI_HANDOFF)
	@$(STEP) top-scan              $(CI_MAKE) own-scan-top $(CI_HANDOFF)
	@$(STEP) top-scan-fault        $(CI_MAKE) own-scan-top-fault $(CI_HANDOFF)
	@$(STEP) reset-x-netlist       $(CI_MAKE) own-reset-x $(CI_HANDOFF)
	@$(STEP) latency-netlist       $(CI_MAKE) own-latency $(CI_HANDOFF)
	@$(STEP) slvt                  $(CI_MAKE) own-slvt $(CI_HANDOFF)

# ---- Flat timing ------------------------------------------------------------
# The handed-off databases: ECO 3's top with ECO 1's slice. The four share
# one copy of the routed files, so they run one after the other.
CI_FLAT = NUM_CORES=$(CI_FLAT_THREADS) FLAT_TOP_DIR=$(ECO3_TOP) FLAT_SLICE_DIR=$(ECO_SLICE)

test-flat: test-eco3
	@$(STEP) flat-timing           $(CI_MAKE) own-flat-timing $(CI_FLAT)
	@$(STEP) flat-timing-fault     $(CI_MAKE) own-flat-timing-fault $(CI_FLAT)
	@$(STEP) slice-budgets         $(CI_MAKE) own-slice-budgets $(CI_FLAT)
	@$(STEP) slice-budgets-fault   $(CI_MAKE) own-slice-budgets-fault $(CI_FLAT)

# ---- Test -------------------------------------------------------------------
# The results are listed in the order below, whichever lane ran them. A step
# that left no line fails.
CI_STEPS = lock model slice-function top-function \
           flow-gate-fault step-fault slice-flow slice-place-gate slice-cts-gate slice-route-gate \
           slice-scan slice-scan-fault slice-floorplan-check floorplan-check-fault slice-early \
           top-flow top-place-gate top-cts-gate top-route-gate top-eco-gate top-scan top-scan-fault \
           top-floorplan-check top-early equiv-fault \
           reset-x reset-x-fault latency latency-fault reset-x-netlist latency-netlist \
           slvt slvt-fault random-start random-start-fault flat-timing flat-timing-fault \
           slice-budgets slice-budgets-fault \
           eco-sources slice-eco-function top-eco-function slice-eco-stage \
           slice-equiv slice-equiv-fault slice-eco-frozen \
           top-eco2-stage top-eco2-gates top-eco2-gates-fault top-eco3-stage top-equiv top-equiv-fault top-eco3-gates-fault \
           top-eco3-timing-fault

test-lanes: test-function test-sources test-slice test-top test-slice-checks test-top-early test-netlists test-flat \
            test-eco test-eco-stage test-eco-checks test-eco2 test-eco3 test-top-equiv

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/logs
	@touch $(RESULTS)
	@$(MAKE) --no-print-directory -j $(CI_LANES) test-lanes || echo "a lane stopped before its last step"
	@echo; echo "Results"
	@.ci/step.sh --summary $(RESULTS) $(CI_STEPS)

.PHONY: test test-lanes test-function test-eco test-eco-stage test-eco-checks test-eco2 test-eco3 test-top-equiv
.PHONY: test-sources test-slice test-top test-slice-checks test-top-early
.PHONY: test-netlists test-flat ci-top-place flow-gate flow-gate-fault step-fault
